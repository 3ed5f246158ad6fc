Release 2.0: the layout at 626 ps and its sign-off at both grades
=================================================================

The layout of f9ce817 (RTL frozen at bfeb7ba, outline from df6552a) was
built with ``make gds`` on eight threads, closed at the faster grade's
626.001 ps, and signed off with ``make signoff SIGNOFF_ARGS=--record``. The
sign-off command gave SIGNOFF PASS for tpmi_sel at 1474.56 MHz and for
tpmi_sel_1597 at 1597.44 MHz on that one layout, 28 checks passed each. Of
the own checks every one passed but ``utilization``, which read 66.0%
against 63% within 3 points.

::

    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpmi_sel_1597: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures (tpmi_sel_1597): synth_cells=87708 die_area_um2=48541 cell_area_um2=15817 power_mw=138.43
             period_ns=0.626 setup_slack_ns=0.015036 hold_slack_ns=0.010647
    utilization: FAIL utilization 66.0% (cells 15817 um2, macros 6742 um2, core 34162 um2),
             target 63% within 3 points

What changed since the first layout at 626 ps
---------------------------------------------

Against the layout g0 of runs/024 (release 1.4's function, unchanged flow),
this layout has the RTL changes of the plan (a prefix comparator in the
lane maximum and in the result unit's compare of the lane keys, the lane's
compare on its own copies of the maximum and its found bit, the column
terms' final add on the prefix adder, and each Booth digit of r and 1/sigma2
in two registers), the scan chains ending beside their pins, the
constraints read again once the clock wires have parasitics, setup repair
allowed to size scan flops up, and the outline of the rule at the RTL
freeze. The synthesized netlist grew from 84,981 to 87,708 cells.

The grade script (``make grade-timing``) on the two layouts, at 626 ps:

=====================================  ==============  ==============
 Class, worst slack                     g0 (runs/024)   Release 2.0
=====================================  ==============  ==============
 Placement, all classes                 -45.4 ps        -27.0 ps
 Placement, argmax                      -37.8 ps        +12.0 ps
 Placement, ports                       -45.4 ps        +7.6 ps
 Placement, Gram MAC                    +1.7 ps         -27.0 ps
 Routed, router's SPEF, all classes     +7.5 ps         +15.4 ps
 Sign-off setup at 626 ps               +10.2 ps        +15.0 ps
 Sign-off hold at FF                    +13.8 ps        +10.6 ps
 SLVT cells                             16.2%           14.3%
=====================================  ==============  ==============

The placed design comes within 4.3% of the period (27.0 ps of 626 ps). Its
worst paths are the Gram MAC's, where an operand register drives a wide
fanout: on the wider die the operands sit farther from their products.
Every class passes after the tree and routing. The routed layout has no
router and no DRC violation.

Worst paths
-----------

From sign-off's reports. Names leave out the registers' cell suffixes.

=========  =======  =======  =============================  =============================================  ============
 Grade      Mode     Check    Start                          End                                            Slack (ps)
=========  =======  =======  =============================  =============================================  ============
 1474.56    func     setup    ``res_ready``                  ``u_result.head_q[24]``                        +67.2
 1474.56    func     setup    ``res_ready``                  ``u_result.head_q[23]``                        +69.0
 1474.56    func     setup    ``res_ready``                  ``u_result.head_q[7]``                         +70.7
 1474.56    shift    setup    ``rst_n``                      ``g_lane[0].u_lane.reset_q``                   +468.6
 1474.56    shift    setup    ``rst_n``                      ``g_lane[1].u_lane.reset_q``                   +468.9
 1474.56    shift    setup    ``rst_n``                      ``u_chan_in.ready_q``                          +498.4
 1597.44    func     setup    ``res_ready``                  ``u_result.head_q[24]``                        +15.0
 1597.44    func     setup    ``res_ready``                  ``u_result.head_q[23]``                        +16.8
 1597.44    func     setup    ``res_ready``                  ``u_result.head_q[7]``                         +18.5
 1597.44    shift    setup    ``rst_n``                      ``g_lane[0].u_lane.reset_q``                   +416.4
 1597.44    shift    setup    ``rst_n``                      ``g_lane[1].u_lane.reset_q``                   +416.8
 1597.44    shift    setup    ``rst_n``                      ``u_chan_in.ready_q``                          +446.2
 both       both     hold     ``u_chan_in.wr_data_q[33]``    ``g_chan_buf[2].g_bank[1].u_buf.u_macro``      +10.6
 both       both     hold     ``u_chan_in.wr_data_q[17]``    ``g_chan_buf[2].g_bank[0].u_buf.u_macro``      +11.7
 both       both     hold     ``u_chan_in.wr_data_q[47]``    ``u_search.u_gram.u_store.u_rot.in_q_q[4]``    +11.7
=========  =======  =======  =============================  =============================================  ============

Hold does not depend on the period, so both grades give the same paths at
FF, in both modes. The worst hold path is now an SRAM data input, at
+10.6 ps against release 1.4's +6.9 ps at ``scan_in[4]``: the port-fed
chain heads sit beside their pins and no longer lead the list. The shift
mode's setup is led by the reset pins' bound of one core period.

Setup endpoints near zero slack at SS, from the grade script on sign-off's
extraction (every endpoint within 60 ps is listed):

===================  ==============  ==============  ==============
 Grade                Within 10 ps    Within 25 ps    Within 50 ps
===================  ==============  ==============  ==============
 1474.56 MHz          0               0               0
 1597.44 MHz          0               13              629
===================  ==============  ==============  ==============

Clock trees, power and IR drop
------------------------------

From ``make clock-tree`` on the final SPEF, the same with either grade's
constraints:

=========  =======  ========  =========  ========  ========  ========
 Clock      Corner   Flops     Mean ps    Min ps    Max ps    Skew ps
=========  =======  ========  =========  ========  ========  ========
 clk        SS       20,185    294.2      260.5     327.4     66.9
 cfg_clk    SS       205       292.2      291.0     293.0     2.0
 clk        FF       20,185    171.2      153.0     191.9     38.9
 cfg_clk    FF       205       168.2      167.2     169.1     1.8
=========  =======  ========  =========  ========  ========  ========

The two trees' mean arrivals lie 2.0 ps apart at SS, 1.5 ps at TT and
3.0 ps at FF (limit 20 ps). Sign-off's port-register skew is 13.7 ps at
both grades (bound 33.9 ps and 31.3 ps), against release 1.4's 29.8 ps.

====================================  ==============  ==============
 Figure (estimate)                     1474.56 MHz     1597.44 MHz
====================================  ==============  ==============
 Power on the sustained workload       129.1 mW        138.4 mW
 Clock network                         10.6 mW         11.4 mW
 Macros                                80.4 mW         85.6 mW
 Leakage                               1.8 mW          1.8 mW
 Static IR drop, VDD                   2.41%           2.58%
 Static IR drop, VSS                   2.17%           2.32%
====================================  ==============  ==============

The faster grade's configuration runs the bench's workload at 0.626001 ns,
since sign-off's power check wants the signed-off period within 1%. Both
drops are under 3%, and both peak at an accumulator macro.

Own checks
----------

===================  ========  ===============================================================
 Check                Result    Figure
===================  ========  ===============================================================
 scan-shift           pass      16 chains, 20,374 scan flops, 1,473 shift cycles
 reset-x              pass      RTL and netlist
 slvt-share           pass      14,137 of 98,837 cells SLVT, 14.30% (limit 28%)
 utilization          FAIL      66.0% (limit 63% within 3 points)
 lane-fanout          pass      24 loads at most in the lanes, 3 on the broadcast registers
 latency              pass      17 cycles, 12,692 cycles from the last beat to ``res_valid``
 latency-1597         pass      the same at 0.626001 ns
 clock-tree           pass      gap 2.0 ps at SS
 clock-tree-1597      pass      the same with the faster grade's constraints
 spares               pass      816 spare cells, 48 groups, none in use, version 0x02
 views-check          pass      14 port figures within 2 ps, the SDC of both grades
===================  ========  ===============================================================

The routed cells take 15,817 um2, 6.4% more than the 14,872 um2 that sized
the outline at the RTL freeze, and with the macros that is 66.0% of the L
core, about 12 um2 over the bound. The growth is the repair at 626 ps: 3,814
hold cells, 13,536 setup repair buffers and the scan flops sized up. The
release keeps this layout with the miss. It is not in signoff/pending:
the locked list of open items admits only rows of the sign-off command's
own checks, and a row under another key fails the lock check. A trial
layout with the die one step (0.432 um) wider, built beside the release run
from the same netlist, read 66.1% (15,889 um2 of cells over 34,257 um2):
its repair added 72 um2 more than the 95 um2 of core that the step gave, and
it routed at +6.6 ps with the router's own SPEF. A second trial kept the
outline and set the hold repair's margin (``HOLD_SLACK_MARGIN``) to 10 ps
in place of 15 ps. It read 65.8% (15,729 um2), with 2,781 hold cells
against 3,814, and routed at +9.8 ps at 626 ps with the router's SPEF, but
the flow's own hold at FF fell from +14.2 ps to +8.4 ps. Neither trial was
signed off: each is a new layout, which needs its own whole sign-off, and
the second gives back hold margin that this release gained.

The picture runs/layout_units.png shows this layout coloured by unit, and
runs/layout_spares.png its spare cells.

``make signoff-own-fails`` fed each own check a damaged copy of this
layout or its netlist, and every check rejected its damage (scan-shift,
reset-x, slvt-share, utilization, lane-fanout, latency, clock-tree, spares
and views-check). ``make views-check-fails`` passed too.

Not run here: a scan capture pattern.
