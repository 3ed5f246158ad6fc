Release sign-off
================

Release 1.0 is commit 74571aa. ``make signoff SIGNOFF_ARGS=--release``
ran on a fresh clone of that commit, on a new machine with 15 cores and
47 GB, in 61 minutes. It rebuilt the layout from the sources to GDS and the
hand-off views at eight threads, ran the sign-off command with the release
bars on four cores, and then ran the own checks. The commit carries the
design, constraints and flow of run 012 (fb03e12) unchanged, plus the
documents and runs/signoff.csv of that run.

With the release bars, coverage and mutants count only the design's own
testbench (the twelve runs of design.json). The unit and lane testbenches
listed as extra benches in signoff/tpmi_sel.toml are left out. The command
passed every check, and nothing was left unrun::

    PASS  coverage     9 of 9 items passed, 1660 s
    PASS  gatesim      24 of 24 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 3132 s
    PASS  mutants      2 of 2 items passed, 3339 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpmi_sel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that had nothing to judge are the frozen design (no ECO
configuration), antennas (ASAP7 has no antenna rules), committed views (none
are committed), hardened levels (the block is flat) and project faults (none
are listed). The own checks then passed on the same layout::

    scan-shift           pass       3 s
    reset-x              pass       2 s
    slvt-share           pass       1 s
    utilization          pass       1 s
    lane-fanout          pass       1 s
    latency              pass     158 s
    clock-tree           pass      10 s
    views-check          pass      11 s

Release bars
------------

The own testbench reached 99.84% of the lines (1,214 of 1,216) and 99.70% of
the branches (665 of 667), against 90%. The points not reached are two
entries of the generated rotator table (rtl/generated/rotator_rom.sv, lines
51 and 248). The mutant check caught 28 of 30 mutants over all modules and
19 of 20 in control logic::

    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    survivor 3 (all): rtl/reciprocal.sv:52: bit 0 of a constant inverted in 'lead_valid <= 1'b0;'
    survivor 28 (all): rtl/shift_saturate.sv:23: the value after 'overflow = overflow | value[k];' stuck at 0
    survivor 90 (control): rtl/tpmi_lane.sv:518: g_lane[1].u_lane.u_argmax.valid stuck at 1

These are the three survivors of run 012. Each fails a unit or lane
testbench (tb/README.rst), which the mutant check does not run against them.

Repeatability
-------------

The record check compared the run's figures with runs/signoff.csv, written by
run 012 on the previous machine, and every one matched. The figures below are
equal to the last printed digit. The ECO stage made the same edits (137 hold
cells added, one delay buffer of the ``cfg_clk`` tree removed). The DEF of
run 012 is gone with that machine's build, so the layouts were not compared
byte for byte.

=============================  ==============  ==============
 Figure                         Run 12          Run 13
=============================  ==============  ==============
 setup slack (SS)               +31.7 ps        +31.652 ps
 hold slack (FF)                +10.3 ps        +10.306 ps
 IR drop (VDD, VSS)             2.42%, 2.07%    2.419%, 2.074%
 port register skew (SS)        7.5 ps          7.497 ps
 power (estimate)               154.8 mW        154.84 mW
 synthesized cells              102,758         102,758
 placed cells                   112,376         112,376
 cell area                      17,315 um2      17,315.12 um2
 utilization, routed            65.1%           65.1%
 DRC and router markers         0 and 0         0 and 0
 SLVT share                     7.87%           7.87%
 largest lane register fanout   24 (broadcast   24 (broadcast
                                7)              7)
 hypothesis pipeline            17 cycles       17 cycles, RTL and netlist
 latency, RTL and netlist       12,692          12,692
 tree gaps at SS, TT, FF        8.5, 5.9, 2.7   8.5, 5.9, 2.7 ps
 cycles a UE (workload)         12,544          12,544
=============================  ==============  ==============

The power and IR drop figures and every path through an SRAM rest on the
typical-only SRAM views and are estimates.

Views
-----

The hand-off views of this run, in build/tpmi_sel/views, have these SHA-256
checksums (first 16 digits). Every view but the GDS holds no date, so a
rebuild of commit 74571aa at eight threads can be compared with them. The
GDS header holds the time it was written.

======================  ==================  =========
 View                    SHA-256             Bytes
======================  ==================  =========
 ``tpmi_sel.lef``        f4e64b8053c822f1    2,244,241
 ``tpmi_sel_slow.lib``   35d1d146f1640fc4    1,061,711
 ``tpmi_sel_fast.lib``   d18e17b7ce7a992c    1,056,784
 ``tpmi_sel.v``          c9c28953462165c2    19,628,520
 ``tpmi_sel.spef``       7cc92357e991fa71    110,852,248
 ``tpmi_sel_func.sdc``   1b71bed53b457e9a    151,735
 ``tpmi_sel_shift.sdc``  47593e0673502d20    138,753
 ``lanes.txt``           f749f6887feb88e2    8
 ``tpmi_sel.gds``        f1434ee2983eb38b    132,914,314
======================  ==================  =========

The final DEF of the run has the checksum 2e8080d9ebf1fd8c.
