Clean whole sign-off
====================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 575196e
(the RTL of befa3c2, the twelve bench runs and the fixed outline). It rebuilt
the layout from the sources to GDS and ran the sign-off command with four
cores in 57 minutes, while CI ran beside it on another clone. The command
passed every check::

    PASS  drc          3 of 3 items passed, 3142 s
    PASS  mutants      2 of 2 items passed, 3371 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The antenna check is not applicable because the kit has no antenna rules,
and frozen, rebuilt, levels and faults have nothing to judge in a flat block
without an ECO. The figures of this run are in runs/signoff.csv.

The own checks ran on the same layout. Six passed, and one failed::

    utilization: FAIL utilization  66.5% (cells 17808 um2, macros 6742 um2, core 36936 um2),
                 target 63% within 3 points

The placed design stands at 64.2%, so the miss comes from the clock trees and
hold repair after placement (runs/008). It is listed in signoff/pending, and
the block is not signed off while it stands.

=============================  ==============  ==============
 Figure                         Run 7           Run 9
=============================  ==============  ==============
 setup slack (SS)               +7.0 ps         +24.5 ps
 hold slack (FF)                +6.8 ps         +3.8 ps
 IR drop (VDD, VSS)             2.42%           2.42%, 2.08%
 port register skew (SS)        5.1 ps          7.4 ps
 clock trees at SS              --              clk 288.0 ps, cfg_clk 284.7 ps
 power (estimate)               155.0 mW        155.1 mW
 synthesized cells              104,114         102,874
 DRC and router markers         0 and 0         0 and 0
 mutants caught                 28 of 30        28 of 30
 line and branch coverage       99.8%, 99.7%    100%, 100%
 SLVT share                     9.8%            7.38%
 largest lane register fanout   24              24
 latency, RTL and netlist       12,692          12,692
 utilization, routed            65.9%           66.5%
=============================  ==============  ==============

The rebuilt layout has the same DEF as the befa3c2 layout of runs/008, and
its timing reports are the same as that run's. The worst setup path at SS in
``func`` runs through the full adders of lane 0::

    Startpoint: g_lane[0].u_lane.v_controls_q[11]$_DFF_P_
    Endpoint: g_lane[0].u_lane.x1_re_q[22]$_DFF_P_
        22   13.8237    0.1005    0.1104    0.4286 ^ g_lane[0].u_lane.v_controls_q[11]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
         2    3.2175    0.1169    0.1061    0.6067 v _160564_/SN (FAx1_ASAP7_75t_L)
         3    2.6745    0.1028    0.1172    0.7240 v _160570_/SN (FAx1_ASAP7_75t_L)
         1    1.4322    0.0191    0.0314    0.9163 ^ _190662_/Y (MAJx2_ASAP7_75t_L)
                        0.0191    0.0003    0.9167 ^ g_lane[0].u_lane.x1_re_q[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 -0.0200    0.9324   clock uncertainty
                                  0.0325    0.9649   clock reconvergence pessimism
                                 -0.0237    0.9412   library setup time
                                            0.0245   slack (MET)

In ``shift`` it is the bound from ``rst_n`` to the channel input's
``ready_q``::

    Startpoint: rst_n (input port)
    Endpoint: u_chan_in.ready_q$_DFF_P_
         1    0.7398    0.0098    0.0023    0.0023 ^ rst_n (in)
         2   14.3644    0.0954    0.0814    0.1331 ^ _176390_/Y (AO22x2_ASAP7_75t_L)
         1    0.6196    0.0140    0.0242    0.2504 ^ _190915_/Y (AO21x1_ASAP7_75t_L)
                        0.0140    0.0000    0.2505 ^ u_chan_in.ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  0.6782    0.6782   max_delay
                                 -0.0229    0.6552   library setup time
                                            0.4048   slack (MET)

The worst hold path at FF is the same in both modes::

    Startpoint: u_chan_in.wr_data_q[14]$_DFFE_PP_
    Endpoint: g_chan_buf[0].g_bank[1].u_buf.u_macro
         3    5.4979    0.0367    0.0427    0.1999 ^ u_chan_in.wr_data_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         8   66.4063    0.0544    0.0107    0.2106 v rebuffer996/Y (INVx8_ASAP7_75t_L)
                        0.0821    0.0295    0.2401 v g_chan_buf[0].g_bank[1].u_buf.u_macro/wd_in[14] (fakeram_256x64)
                                  0.0080    0.1955   clock uncertainty
                                 -0.0092    0.1863   clock reconvergence pessimism
                                  0.0500    0.2363   library hold time
                                            0.0038   slack (MET)

Not checked by this run: the hand-off views (``make views``) were not rebuilt
in the clone. The power figure rests on the typical-only SRAM models and is
an estimate.
