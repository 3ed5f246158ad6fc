Routing and final views
=======================

The whole flow ran from synthesis to GDS in ``build/tpmi_sel`` (``make gds``,
8 threads) in about 3 minutes. Signals route on M2 to M7 with M1 for pin
access, and the clock trees on M4 to M7. Fillers and decap cells are placed
before detailed routing, because the decap cells carry M1 obstructions.

Global routing ended without overflow, 16% of the M2 to M7 tracks in use. The
tightest place, beside lane 1's accumulator pins, was 119% of what detailed
routing can fill over 0.1% of the die. Detailed routing was clean after six
iterations, and ``check_antennas`` and the wiring check found nothing (ASAP7
has no antenna rules).

Rule check at the notch
-----------------------

The first routed layout had one marker from the rule check, which the router
had set aside as a fault among cells::

    violation type: Lef58EolKeepOut
        srcs: net:VSS obstruction:
        bbox = (125.6940, 79.9200) - (125.7120, 79.9200) on Layer M2

The M2 rail on the row edge under the notch ended 18 nm short of the notch's
blockage, inside its line-end keep-out. The rows beside the notch now end four
sites short of it, and the check is clean.

Clock trees after extraction
----------------------------

The trees matched within 10 ps on the placement estimate, but after routing
the extracted ``clk`` tree arrived 30 ps before ``cfg_clk`` at SS. The
estimates put the long ``clk`` wires about 30 ps slower than extraction does,
and the ``cfg_clk`` delay is almost all in its delay buffers. The final stage
now reads the routed layout's SPEF, takes out or adds delay buffers behind the
clock ports where the trees stand more than 10 ps apart, and routes the
changed nets again before it writes the views.

===============================  ==========  ==========  ==========
 ``clk`` less ``cfg_clk`` (ps)    SS          TT          FF
===============================  ==========  ==========  ==========
 after the tree, estimated        +4.5                    +9.6
 routed, extracted                -30.5       -22.0       -15.0
 one delay buffer removed         -6.1        -4.0        -0.8
===============================  ==========  ==========  ==========

At TT the largest clock-pin slew is 47 ps (an accumulator's ``rclk``), the
gated lane branches arrive within 2 ps of the free registers, and every port
register lies within 5 ps of its clock's mean arrival.

Hold margin and lane fanout
---------------------------

The first route repaired hold with a margin of 5 ps, which left 0.9 ps after
extraction and 0.3 ps at sign-off. Hold repair now keeps 15 ps in hand
(``HOLD_SLACK_MARGIN``). The hold buffers, 8,516 in all, mostly pad the scan
shift paths, which the flow times with the scan enable left free: in the run
before the fanout limit, their chains ended on 5,749 scan inputs, 459 data
inputs and 199 macro inputs.

Nine lane registers drove 25 to 41 loads after routing (the accumulators'
``low_first_q`` and ``high_first_q``, and shift amounts in the TRP units).
Every repair now buffers nets of more than 24 loads, which the flow sets with
``set_max_fanout``. The largest lane register fanout is now 24. It cost 143 um2
and 3,179 cells, and placement then missed by 61 ps on ``scan_in[1]`` into its
chain's first flop, which timing repair after the tree closed. Register to
register, placement met with 16.1 ps to spare.

Reset paths in shift mode
-------------------------

Sign-off failed in the ``shift`` mode only, by 1.5 ns at every corner, on the
paths from the reset pins to the seven ready and valid outputs that they
gate. The shift constraints bound the resets at 678 ps and give every output
2 ns of output delay, so no such path could meet its bound. These paths are
now false in shift mode (``constraints/shift.sdc``). With that, the sdc,
constrained and exceptions checks passed as well (23, 19 and 3 items).

Figures
-------

The final column is the last run, on the RTL that resets the AXI response
codes. Its extracted trees stood 43 ps apart at SS, and the final stage took
out two delay buffers (+4.9 ps at SS, +8.1 ps at FF after that).

===========================  =============  =============  =============
 Figure                       first route    final          sign-off
===========================  =============  =============  =============
 setup at SS, func (ps)       +6.9           +5.0           +5.2
 TNS at SS (ps)               0              0
 hold at FF, func (ps)        +0.9           +11.7          +10.9
 hold at SS (ps)              +7.4           +19.3          +20.8
 setup in shift, SS (ps)                                    +406
 rule check markers           1              0
 standard cells               111,932        119,031
 SLVT share                   7.8%           8.7%
 cells and macros (um2)       24,332         24,783
 signal wire (um)             591,132        599,178
 lane columns, bottom strip   55.5%, 54.9%   55.5%, 54.9%
 hold buffers                                7,565
===========================  =============  =============  =============

The sign-off column is ``signoff run signoff/tpmi_sel.toml --only
slack,electrical`` on the final DEF. Both groups passed (42 and 13 items). On
the layout of the run before, with the older RTL, the placement, routing and
clocks groups passed too (4, 6 and 16 items): no router marker, 4.8 ps of port
skew, and ``clk`` within 2 ps of ``cfg_clk`` at every corner.

The flow's path reports of these runs were not kept. The sign-off column has
the slacks of runs/006, which quotes the worst paths.

Stage times of the last run: synthesis 6 s, floorplan 6 s, placement 39 s,
clock tree 67 s, routing 31 s, final ECO and views 29 s, GDS 10 s.

Not checked
-----------

The M9 straps reach 9 nm past the bottom edge of the die (260 shapes of the
two supplies). The power, IR, DRC and LVS checks, the gate-level runs and the
equivalence check were not run on this layout.
