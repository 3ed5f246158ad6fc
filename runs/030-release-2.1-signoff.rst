Release 2.1 sign-off
====================

This layout's pins stood at new positions inside their regions. The
release layout places them from release 2.0's pin map, and its sign-off is
runs/031.

``make signoff SIGNOFF_ARGS=--record`` was run twice on release 2.1's
layout. The first run, on 6c9ce2f, gave SIGNOFF PASS for tpmi_sel and
tpmi_sel_1597, but the own clock-tree check failed at both grades::

    clocks: g_chan_buf[1].g_bank[1].u_buf.u_clock_gate.u_icg/CLK slew 70.3 ps at tt
    clocks: clock pin slew at tt: 20687 pins, worst 70.3 ps at
            g_chan_buf[1].g_bank[1].u_buf.u_clock_gate.u_icg/CLK, limit 60 ps
    clocks: FAIL, 1 of the tree gap at each corner, the clock pin slew and the SRAM clock arrivals

With leaves of up to 40 sinks, the feed by arrival hung six of the eight
channel buffer gates on one BUFx6f (``clkbuf_leaf_20_clk``), which also
drove four tree buffers and a seventh gate, and the gates at the far end of
the row of channel buffers saw 63.6 to 70.3 ps of slew at TT, over the
60 ps of the clock tree table. A first fix, at most two SRAM gates on a net
and the branches of the four nearest leaves to choose from, hung gates on
nets high in the tree: their pins then lay up to 40 ps after their
registers, and the slew reached 76.0 ps. The fix that was kept (762a4bf)
leaves the feed as it was and gives each tree net that feeds three SRAM
gates or more a BUFx12. Three nets got one, and the worst clock pin slew
at TT fell to 55.6 ps.

The second run, on 762a4bf, gave SIGNOFF PASS for both configurations and
every own check passed. Its figures are in runs/signoff.csv::

    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpmi_sel_1597: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures (tpmi_sel): synth_cells=87973 cell_area_um2=15756 power_mw=75.152
             setup_slack_ns=0.067705 hold_slack_ns=0.009613
    figures (tpmi_sel_1597): power_mw=79.950 setup_slack_ns=0.015526 hold_slack_ns=0.009613
    power table: PASS, power_mw 75.15 mW within 95.00, standard cells 42.02 mW within 46.10
    power table: PASS, power_mw 79.95 mW within 102.00, standard cells 45.49 mW within 50.00

Before and after
----------------

Release 2.0's figures are from runs/027.

====================================  ===================  ===================
 Figure                                Release 2.0          Release 2.1
====================================  ===================  ===================
 Synthesized cells                     87,708               87,973
 Placed cells with spares              97,672               98,405
 Cell area (sign-off)                  15,728.5 um2         15,755.8 um2
 Utilization, routed                   65.8%                65.9%
 Hold cells                            2,781                2,852
 Clock tree cells                      1,740                1,793
 SLVT share                            13.52%               15.00%
 Setup at SS, 1474.56 MHz              +66.7 ps             +67.7 ps
 Setup at SS, 1597.44 MHz              +14.5 ps             +15.5 ps
 Hold at FF, both grades and modes     +6.8 ps              +9.6 ps
 Endpoints within 10, 25, 50 ps        0, 34, 840           0, 56, 1,113
 at 626.001 ps
 Port register skew                    12.7 ps              19.0 ps
 Power, 1474.56 MHz (estimate)         128.9 mW             75.2 mW
 Power, 1597.44 MHz (estimate)         138.2 mW             80.0 mW
 Standard cells, 1474.56 MHz           48.6 mW              42.0 mW
 Standard cells, 1597.44 MHz           52.6 mW              45.5 mW
 Static IR drop, VDD and VSS, base     2.41%, 2.17%         1.44%, 1.43%
 Static IR drop, VDD and VSS, faster   2.58%, 2.32%         1.52%, 1.55%
 Mutants caught                        28 of 30, 19 of 20   29 of 30, 19 of 20
 Line and branch coverage              100%, 100%           100%, 100%
====================================  ===================  ===================

At 1474.56 MHz no endpoint lies within 60 ps of zero setup slack. The
endpoint counts come from ``make grade-timing`` on sign-off's SS
extraction.

Power
-----

``make power-table`` on each grade's run (``make duty`` for the duties):

====================================  ==========  ============  ==========  ============
 mW                                    2.0, base   2.0, faster   2.1, base   2.1, faster
====================================  ==========  ============  ==========  ============
 Macro clock pins, the kit's models    63.18       68.43         15.95       17.27
 Macro estimate of the specification   15.60       15.60         15.60       15.60
 Other macro pins and macro leakage    1.59        1.59          1.59        1.59
 Clock network                         10.56       11.43         8.13        8.80
 Registers                             22.53       24.40         18.18       19.68
 Hold cells                            0.14        0.15          0.16        0.17
 Spares and ties                       0.09        0.09          0.09        0.09
 Combinational logic                   15.00       16.25         15.22       16.48
 Standard-cell leakage                 0.24        0.24          0.25        0.25
 Total (``power_mw``)                  128.92      138.19        75.15       79.95
 Standard cells                        48.56       52.57         42.02       45.49
====================================  ==========  ============  ==========  ============

By unit at the base grade, the channel buffers fall from 42.56 mW to
11.12 mW, the accumulators from 38.17 mW to 22.12 mW, the Gram unit from
6.83 mW to 4.58 mW, the reciprocals and sequencer from 3.33 mW to 1.35 mW
and the product buffer from 5.11 mW to 2.50 mW. The lanes stay at 15.8 mW
and 16.2 mW, since they work on every cycle of a search.

The SRAM clock pins follow their ports exactly: a channel buffer's clock
runs on 1.52% of the workload's cycles, an accumulator's read clock on
47.97% and its write clock on 49.52%, the duties that ``make duty``
measures on the RTL, with no enabled cycle left without its edge. The
divider is clocked on 23.75% of the cycles, and the column terms' output
stage on 7.08%. Of the 53.8 mW saved at the base grade, 47.2 mW are the
kit's clock energy on SRAM edges that no longer reach the pins, an estimate
of the models, and 6.5 mW are standard cells.

Worst paths
-----------

From sign-off's reports. Names leave out the registers' cell suffixes.

========  ======  ======  ==========================================  ==========================================  ===========
 Grade     Mode    Check   Start                                       End                                         Slack (ps)
========  ======  ======  ==========================================  ==========================================  ===========
 1474.56   func    setup   ``g_lane[0].u_lane.u_trp1.limited_q[14]``   ``...u_trp1.u_interference.sum_q[27]``      +67.7
 1474.56   func    setup   ``g_lane[0].u_lane.u_trp1.limited_q[14]``   ``...u_trp1.u_interference.sum_q[30]``      +68.4
 1474.56   func    setup   ``g_lane[0].u_lane.u_trp2.limited_q[14]``   ``...u_trp2.u_interference.sum_q[29]``      +69.5
 1474.56   shift   setup   ``rst_n``                                   ``u_chan_in.ready_q``                       +450.9
 1474.56   shift   setup   ``rst_n``                                   ``g_lane[1].u_lane.reset_q``                +479.7
 1474.56   shift   setup   ``rst_n``                                   ``g_lane[0].u_lane.reset_q``                +481.1
 1597.44   func    setup   ``g_lane[0].u_lane.u_trp1.limited_q[14]``   ``...u_trp1.u_interference.sum_q[27]``      +15.5
 1597.44   func    setup   ``g_lane[0].u_lane.u_trp1.limited_q[14]``   ``...u_trp1.u_interference.sum_q[30]``      +16.3
 1597.44   func    setup   ``g_lane[0].u_lane.u_trp2.limited_q[14]``   ``...u_trp2.u_interference.sum_q[29]``      +17.3
 1597.44   shift   setup   ``rst_n``                                   ``u_chan_in.ready_q``                       +398.7
 1597.44   shift   setup   ``rst_n``                                   ``g_lane[1].u_lane.reset_q``                +427.5
 1597.44   shift   setup   ``rst_n``                                   ``g_lane[0].u_lane.reset_q``                +428.9
 both      both    hold    ``u_chan_in.wr_data_q[34]``                 ``g_chan_buf[0].g_bank[1].u_buf.u_macro``   +9.6
 both      both    hold    ``u_chan_in.wr_data_q[44]``                 ``g_chan_buf[3].g_bank[1].u_buf.u_macro``   +9.9
 both      both    hold    ``u_axil.ctrl_enable_q``                    ``u_axil.w_data_q[14]``                     +10.2
========  ======  ======  ==========================================  ==========================================  ===========

The worst hold paths still end at channel buffer data inputs, now 9.6 ps
against release 2.0's 6.8 ps, since the flow extracts as sign-off does and
its ECO keeps 8 ps in hand. The flow read 9.8 ps on that path.

Clock trees and IR drop
-----------------------

From ``make clock-tree`` on the final SPEF:

========  =======  =======  ========  =======  =======  ========
 Clock     Corner   Flops    Mean ps   Min ps   Max ps   Skew ps
========  =======  =======  ========  =======  =======  ========
 clk       SS       20,200   302.6     264.9    332.2    67.3
 cfg_clk   SS       205      307.1     305.5    310.1    4.6
 clk       FF       20,200   178.5     154.0    196.4    42.4
 cfg_clk   FF       205      176.9     176.1    177.9    1.8
========  =======  =======  ========  =======  =======  ========

The two trees' mean arrivals lie 4.5 ps apart at SS, 1.8 ps at TT and
1.6 ps at FF (limit 20 ps).

SRAM clock pins against the mean arrival of the registers that drive them,
at SS (limit 20 ps): channel buffers -12.3 to -4.1 ps, accumulators +0.6 to +17.3 ps. The
worst clock pin slew at TT is 55.6 ps, at a bank copy gate (limit 60 ps).
Static IR drop is 1.44% on VDD and 1.43% on VSS at 1474.56 MHz, and 1.52% and 1.55% at
1597.44 MHz (limit 3%).

The pictures runs/layout.png and runs/layout_units.png show this layout
coloured by unit, and runs/layout_spares.png its spare cells.

Own checks
----------

=================  =======  =============================================================
 Check              Result   Figure
=================  =======  =============================================================
 scan-shift         pass     16 chains, 20,389 scan flops, 1,474 shift cycles
 reset-x            pass     RTL and netlist, with the enables of the 21 new gates probed
 slvt-share         pass     14,756 of 98,405 cells SLVT, 15.00% (limit 28%)
 utilization        pass     65.9% (limit 63% within 3 points)
 lane-fanout        pass     24 loads at most in the lanes, 8 on the broadcast registers
 latency            pass     17 cycles, 12,692 cycles from the last beat to ``res_valid``
 latency-1597       pass     the same at 0.626001 ns
 clock-tree         pass     gap 4.5 ps at SS, clock pin slew 55.6 ps at TT, SRAM clocks
                             within 17.3 ps
 clock-tree-1597    pass     the same with the faster grade's constraints
 spares             pass     816 spare cells, 48 groups, none in use, version 0x02
 views-check        pass     the views read back, 14 port figures within 0.3 ps
 power-table        pass     75.15 mW (limit 95.0), standard cells 42.02 mW (limit 46.1)
 power-table-1597   pass     79.95 mW (limit 102.0), standard cells 45.49 mW (limit 50.0)
=================  =======  =============================================================

``make signoff-own-fails`` fed each own check a damaged copy of this layout,
its netlist or its sign-off run, and every check rejected its damage
(scan-shift, reset-x, slvt-share, utilization, lane-fanout, latency,
clock-tree, spares, views-check and power-table). ``make
macro-clock-checks-fails`` and ``make column-terms-checks-fails`` showed the
two new bench checks rejecting their damaged RTL copies (on the RTL of
f240b7a, which is this layout's).

Views
-----

SHA-256 of the views that ``make views`` wrote from this layout, and of the
final DEF, the first 16 digits:

========================  =================
 File                      SHA-256
========================  =================
 lanes.txt                 f749f6887feb88e2
 tpmi_sel.gds              d0d54f443603d532
 tpmi_sel.lef              76f469dda28d733e
 tpmi_sel.spef             9e8a5d2f8f2793a5
 tpmi_sel.v                48ad2d451e96bde3
 tpmi_sel_1597_func.sdc    88a212d7ea9ae716
 tpmi_sel_1597_shift.sdc   071efc135b9596a4
 tpmi_sel_fast.lib         36f4e686d19a2c9d
 tpmi_sel_func.sdc         51250f4fa65931c6
 tpmi_sel_shift.sdc        763179196c937f5d
 tpmi_sel_slow.lib         e07e65330e5ef3bd
 final.def                 e6c331c4a300cf9b
========================  =================

Not run here: a scan capture pattern, and the release run on a fresh clone.
