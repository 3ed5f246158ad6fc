Hold margin and the utilization bound
=====================================

The release candidate f9ce817 (runs/025) missed the own utilization check
at 66.0% of the L core, about 12 um2 of cells over the bound of 63% within
3 points. Its 3,814 hold cells took 253.6 um2, and more than half of them
padded scan links. This run found which links they were and why, set the
hold repair's margin (``HOLD_SLACK_MARGIN``) from 15 ps to 10 ps at
a6cd533, and signed off the new layout at both grades with
``make signoff SIGNOFF_ARGS=--record`` at 4c5b0f8. The sign-off command gave
SIGNOFF PASS for tpmi_sel and tpmi_sel_1597, and every own check passed,
the utilization at 65.8%.

::

    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpmi_sel_1597: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures (tpmi_sel_1597): synth_cells=87708 die_area_um2=48541 cell_area_um2=15729 power_mw=138.19
             period_ns=0.626 setup_slack_ns=0.014493 hold_slack_ns=0.006762
    utilization: PASS utilization 65.8% (cells 15729 um2, macros 6742 um2, core 34162 um2),
             target 63% within 3 points

Where the hold cells were
-------------------------

Each hold cell of the final database was followed forward to the pin that
its string of hold cells ends at:

=================================  =====================  =====================
 Pin at the end of the string       f9ce817                4c5b0f8
=================================  =====================  =====================
 Scan input of a flop               2,070 (129.0 um2)      1,027 (64.5 um2)
 Data input of a flop               1,177 (87.3 um2)       1,180 (85.9 um2)
 SRAM input                         272 (18.0 um2)         257 (16.9 um2)
 Logic gate                         295 (19.3 um2)         317 (20.7 um2)
 All                                3,814 (253.6 um2)      2,781 (187.9 um2)
=================================  =====================  =====================

The clock stage restitches the chains by clock leaf, so 18,870 of the
20,207 scan links join two flops on one leaf. Timed at FF on the final
SPEF with the functional constraints, the clock arrivals of the two flops
of such a link differed by 2.5 ps at most (0.0 ps on average) on
f9ce817's layout, and a leaf's flops spread by 0.8 ps on average. These links have no skew to speak of.
Their hold slack is the scan flop's clock-to-output and the wire, less the
scan input's hold time and the 8 ps uncertainty: without a hold cell, 9.8 ps
at least and 19.5 ps on average on the new layout. The 15 ps margin padded
each one that fell below 15 ps with a delay cell, 1,015 links in all:

=================================  ================  ================
 Scan links                         f9ce817           4c5b0f8
=================================  ================  ================
 Within a leaf, with a hold cell    1,015 of 18,870   34 of 18,870
 Between leaves, with hold cells    988 of 1,337      836 of 1,337
 Hold cells between leaves          1,066             988
=================================  ================  ================

The 15 ps margin dates from runs/005, when the first route had kept 0.3 ps
at sign-off. Runs/010 then found where the flow and sign-off parted (the
estimated wires of the long SRAM data nets and the missing via resistance),
gave the flow the via resistances and added the ECO stage, which repairs
hold on the extracted routed wires with a margin of 5 ps. Since then the
margin after the tree and after global routing has only to carry the
layout through detailed routing to that stage, and 10 ps does that: the
routed layout read -3.8 ps at FF before the ECO and +8.4 ps after it.
The margin is not taken lower, because runs/015 saw a margin of 5 ps give
more cells, not fewer.

Before and after
----------------

The netlist, the outline and the placement are unchanged, and the layout
is the second trial of runs/025 built again from the committed setting (its
final DEF has the same SHA-256, b75b1680...).

=========================================  ==============  ==============
 Figure                                     f9ce817         4c5b0f8
=========================================  ==============  ==============
 Hold cells                                 3,814           2,781
 Cell area (sign-off)                       15,816.7 um2    15,728.5 um2
 Utilization, routed                        66.0%, a miss   65.8%
 Placed cells with spares                   98,837          97,672
 SLVT share                                 14.30%          13.52%
 Setup at SS, 1474.56 MHz                   +67.2 ps        +66.7 ps
 Setup at SS, 1597.44 MHz                   +15.0 ps        +14.5 ps
 Hold at FF, both grades and modes          +10.6 ps        +6.8 ps
 Flow's hold at FF after the ECO stage      +11.8 ps        +8.4 ps
 Endpoints within 10, 25, 50 ps at 626 ps   0, 13, 629      0, 34, 840
 Port register skew                         13.7 ps         12.7 ps
 Power, 1474.56 MHz (estimate)              129.1 mW        128.9 mW
 Power, 1597.44 MHz (estimate)              138.4 mW        138.2 mW
=========================================  ==============  ==============

The hold margin that the layout gives back is at an SRAM data input, as
before: the flow reads those paths up to 3.5 ps better than sign-off
(runs/010), and the ECO's 5 ps margin leaves +6.8 ps at sign-off. The
endpoint counts come from ``make grade-timing`` on sign-off's SS
extraction. At 1474.56 MHz no endpoint lies within 60 ps of zero.

Worst paths
-----------

From sign-off's reports. Names leave out the registers' cell suffixes.

=========  =======  =======  =======================================  ===========================================  ============
 Grade      Mode     Check    Start                                    End                                          Slack (ps)
=========  =======  =======  =======================================  ===========================================  ============
 1474.56    func     setup    ``res_ready``                            ``u_result.head_q[24]``                      +66.7
 1474.56    func     setup    ``g_lane[0].u_lane.u_controls_q[13]``    ``g_lane[0].u_lane.x2_im_q[16]``             +67.9
 1474.56    func     setup    ``g_lane[0].u_lane.u_controls_q[13]``    ``g_lane[0].u_lane.x2_im_q[20]``             +68.4
 1474.56    shift    setup    ``rst_n``                                ``g_lane[0].u_lane.reset_q``                 +471.0
 1474.56    shift    setup    ``rst_n``                                ``g_lane[1].u_lane.reset_q``                 +471.1
 1474.56    shift    setup    ``rst_n``                                ``u_chan_in.ready_q``                        +502.6
 1597.44    func     setup    ``res_ready``                            ``u_result.head_q[24]``                      +14.5
 1597.44    func     setup    ``g_lane[0].u_lane.u_controls_q[13]``    ``g_lane[0].u_lane.x2_im_q[16]``             +15.7
 1597.44    func     setup    ``g_lane[0].u_lane.u_controls_q[13]``    ``g_lane[0].u_lane.x2_im_q[20]``             +16.2
 1597.44    shift    setup    ``rst_n``                                ``g_lane[0].u_lane.reset_q``                 +418.8
 1597.44    shift    setup    ``rst_n``                                ``g_lane[1].u_lane.reset_q``                 +418.9
 1597.44    shift    setup    ``rst_n``                                ``u_chan_in.ready_q``                        +450.4
 both       both     hold     ``u_chan_in.wr_data_q[32]``              ``g_chan_buf[3].g_bank[1].u_buf.u_macro``    +6.8
 both       both     hold     ``u_chan_in.wr_data_q[2]``               ``g_chan_buf[2].g_bank[1].u_buf.u_macro``    +7.8
 both       both     hold     ``u_search.u_gram.u_mac.y_i_q[19]``      ``u_search.u_gram.u_mac.x_q_q[11]``          +9.5
=========  =======  =======  =======================================  ===========================================  ============

Clock trees, power and IR drop
------------------------------

From ``make clock-tree`` on the final SPEF, the same with either grade's
constraints:

=========  =======  ========  =========  ========  ========  ========
 Clock      Corner   Flops     Mean ps    Min ps    Max ps    Skew ps
=========  =======  ========  =========  ========  ========  ========
 clk        SS       20,185    293.0      258.5     325.8     67.2
 cfg_clk    SS       205       292.3      291.0     293.1     2.1
 clk        FF       20,185    170.6      151.8     190.9     39.2
 cfg_clk    FF       205       168.2      167.3     169.1     1.8
=========  =======  ========  =========  ========  ========  ========

The two trees' mean arrivals lie 0.7 ps apart at SS, 0.6 ps at TT and
2.4 ps at FF (limit 20 ps).

====================================  ==============  ==============
 Figure (estimate)                     1474.56 MHz     1597.44 MHz
====================================  ==============  ==============
 Power on the sustained workload       128.9 mW        138.2 mW
 Clock network                         10.6 mW         11.4 mW
 Registers                             22.7 mW         24.6 mW
 Logic                                 15.3 mW         16.5 mW
 Macros                                80.4 mW         85.6 mW
 Leakage                               1.8 mW          1.8 mW
 Static IR drop, VDD                   2.41%           2.58%
 Static IR drop, VSS                   2.17%           2.32%
====================================  ==============  ==============

The pictures runs/layout.png and runs/layout_units.png show this layout
coloured by unit, and runs/layout_spares.png its spare cells.

Own checks
----------

===================  ========  ===============================================================
 Check                Result    Figure
===================  ========  ===============================================================
 scan-shift           pass      16 chains, 20,374 scan flops, 1,473 shift cycles
 reset-x              pass      RTL and netlist
 slvt-share           pass      13,209 of 97,672 cells SLVT, 13.52% (limit 28%)
 utilization          pass      65.8% (limit 63% within 3 points)
 lane-fanout          pass      24 loads at most in the lanes, 3 on the broadcast registers
 latency              pass      17 cycles, 12,692 cycles from the last beat to ``res_valid``
 latency-1597         pass      the same at 0.626001 ns
 clock-tree           pass      gap 0.7 ps at SS
 clock-tree-1597      pass      the same with the faster grade's constraints
 spares               pass      816 spare cells, 48 groups, none in use, version 0x02
 views-check          pass      the views read back, the SDC of both grades
===================  ========  ===============================================================

``make signoff-own-fails`` fed each own check a damaged copy of this layout
or its netlist, and every check rejected its damage (scan-shift, reset-x,
slvt-share, utilization, lane-fanout, latency, clock-tree, spares and
views-check).

Not run here: a scan capture pattern.
