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
