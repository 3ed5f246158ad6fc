First whole sign-off
====================

The whole sign-off command ran on the routed layout of the commit that took
the flow through routing and GDS (two lanes, 119,031 placed cells), in both
modes and at SS, TT and FF. It took 39 min 41 s with four cores and 13.5 GB
at its peak. 26 checks passed, and three failed::

    FAIL  structure    4 of 6 items passed, 54 s
            fail constant_output: 15 constant outputs not listed under [[allow]] what = "constant_output": res_data[21], res_data[22], res_data[23], res_data[29], res_data[30] and 10 more
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axil_wdata[28], s_axil_wdata[29], s_axil_wdata[30], s_axil_wdata[31]
    FAIL  ir           0 of 2 items passed, 899 s
            fail drop/VDD: 4.4377 % (at most 3), 31.1 mV at g_lane[1].u_lane.g_acc[1].u_ram.u_macro (201.01, 16.944)
            fail drop/VSS: 3.4071 % (at most 3), 23.9 mV at g_lane[1].u_lane.g_acc[1].u_ram.u_macro (201.01, 16.56)
    PASS  slack        42 of 42 items passed, 841 s
    PASS  drc          3 of 3 items passed, 2205 s
    PASS  mutants      2 of 2 items passed, 2370 s
    SIGNOFF FAIL tpmi_sel (not signed off): 26 passed; failed: structure, ir, record

The constant outputs are the reserved bits of the result beat, and the
unread inputs the write-data bits above bit 27, which no register has. Both
are now listed under ``[[allow]]`` with their reasons.

The drop is worst at the accumulator macro of the far lane, in the lower
right corner under the notch. The M9 supply pins are the block's feed, and
with straps at a 21.6 um pitch the macro's current reaches them over long
M7 and M8 runs. The M7, M8 and M9 straps now have a 10.8 um pitch. The
record check fails until a whole run writes runs/signoff.csv.

Main figures of the run:

==========================  ===============
 Figure                      Value
==========================  ===============
 setup slack (func, SS)      +5.2 ps
 hold slack (func, FF)       +10.9 ps
 setup slack (shift, SS)     +406 ps
 clock skew                  14.1 ps
 port register skew          5.0 ps
 clk and cfg_clk at SS       286 and 277 ps
 router violations           0
 DRC violations              0
 power (workload)            154.6 mW
 IR drop                     4.44% (VDD)
 placed cells                119,031
 die                         229.4 x 231.1 um
 line and branch coverage    100% and 100%
 mutants caught              93.3% (95% in control)
 bench UE cycles             12,544
==========================  ===============

The power figure rests on the macros' typical-only Liberty (80.4 mW of it
is macro power) and is an estimate, as are the slacks of paths that touch
the macros.

Worst paths
-----------

The worst setup path at SS in ``func`` is the reset bound from ``cfg_rst_n``
to ``s_axil_arready`` (a ``set_max_delay``), so the report has no clock
uncertainty or reconvergence for it::

    Startpoint: cfg_rst_n (input port)
    Endpoint: s_axil_arready (output port clocked by cfg_clk)
         1    1.3314    0.0118    0.0037    0.0037 v cfg_rst_n (in)
         6    7.6778    0.0154    0.0208    0.0245 v input7222/Y (BUFx6f_ASAP7_75t_SL)
         1    1.2703    0.0261    0.0085    0.0409 v _164254_/Y (NOR2x2_ASAP7_75t_SL)
         1    4.0612    0.0119    0.0219    0.0627 v output7539/Y (BUFx6f_ASAP7_75t_SL)
                        0.0119    0.0003    0.0630 v s_axil_arready (out)
                                  0.6782    0.6782   max_delay
                                 -0.6100    0.0682   output external delay
                                            0.0052   slack (MET)

In ``shift`` it is ``rst_n`` into lane 1's reset flop, under the same bound::

    Startpoint: rst_n (input port)
    Endpoint: g_lane[1].u_lane.reset_q$_DFF_P_
         1    0.7509    0.0095    0.0021    0.0021 v rst_n (in)
         6   14.7330    0.1005    0.0703    0.1247 ^ _125258_/Y (AO32x2_ASAP7_75t_L)
         2    7.5329    0.1025    0.0767    0.2323 ^ rebuffer1768/Y (INVx1_ASAP7_75t_L)
                        0.1029    0.0040    0.2363 ^ g_lane[1].u_lane.reset_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  0.6782    0.6782   max_delay
                                 -0.0357    0.6424   library setup time
                                            0.4061   slack (MET)

The worst hold path at FF is the same in both modes, into a channel buffer's
data input::

    Startpoint: u_chan_in.wr_data_q[46]$_DFFE_PP_
    Endpoint: g_chan_buf[2].g_bank[1].u_buf.u_macro
         1    0.4977    0.0098    0.0285    0.1863 ^ u_chan_in.wr_data_q[46]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         4   10.0065    0.0318    0.0197    0.2060 ^ rebuffer1135/Y (BUFx2_ASAP7_75t_L)
         4   28.6501    0.0457    0.0155    0.2215 v rebuffer1136/Y (INVx4_ASAP7_75t_L)
                        0.0517    0.0160    0.2375 v g_chan_buf[2].g_bank[1].u_buf.u_macro/wd_in[46] (fakeram_256x64)
                                  0.0080    0.1913   clock uncertainty
                                 -0.0147    0.1766   clock reconvergence pessimism
                                  0.0500    0.2266   library hold time
                                            0.0109   slack (MET)
