First layout of the recovered design
====================================

The RTL of the area recovery (e588a6b: clock gates on the storage registers,
the Gram MAC as one split carry-save tree, the interferer channels rotated in
place) was synthesized and laid out on eight threads with the outline left
to the sizing rule (``make gds`` with ``DIE_WIDTH`` and ``DIE_HEIGHT``
empty). The rule gave a 216.864 by 218.160 um die, which a9754ff then fixed in
the Makefile. A layout of fbca5fc with the fixed outline gave a DEF equal to
this one line for line, so the figures below hold for both.

Synthesis
---------

The twelve bench runs and the three unit benches passed on the new RTL
before the layout. Synthesis gave 82,537 cells, 19.7% fewer than release 1.0,
with 185 clock gates (two lane gates and 183 on storage). Of the 20,068
registers, 799 still hold through a multiplexer (11,137 in release 1.0).

=============================  ==============  ==============
 Unit                           Release 1.0     Recovered
=============================  ==============  ==============
 Gram unit, rotator aside       25,002          16,672
 Product buffer                 21,080          15,830
 Each lane                      22,045          19,410
 Channel input                  2,138           1,361
 Other units and shared         10,448          9,855
 Total                          102,758         82,537
=============================  ==============  ==============

With ``LANES`` = 4 the same RTL synthesizes to 116,528 cells (116,540 with the
12 macros in the count), against 135,853 for the release 1.0 RTL (runs/014).

Layout
------

::

    flow: 9452 of 94819 cells SLVT (9.97%)
    final: 10.99 s elapsed, 1511636 kB peak
    utilization: PASS utilization  65.8% (cells 15215 um2, macros 6742 um2, core 33393 um2),
                 target 63% within 3 points

The routed layout holds 94,819 cells, macros, taps, fill and decap aside,
against 112,376 in release 1.0. The flow read no negative slack after the tree, and
the router left no violation. ``signoff run --only slack,electrical`` on the
layout passed, with +25.0 ps of setup slack at SS and +13.3 ps of hold slack
at FF. The own checks for scan shift, four-state reset, SLVT share,
utilization, lane fanout, latency and clock trees passed, and the routed
netlist was proved equal to the RTL.

=============================  ==============  ==============
 Cells added by the layout      Release 1.0     Recovered
=============================  ==============  ==============
 Setup repair buffers           5,993           4,855
 Hold cells                     2,036           5,472
 Clock tree buffers             1,263           1,680
 Port buffers                   371             373
=============================  ==============  ==============

Hold cells
----------

The hold cells grew from 2,036 to 5,472. Of the new ones, 2,037 pad the copy
of the product buffer's fill bank into its active bank, which is now a plain
register-to-register path between two gated subtrees, where the hold
multiplexer of release 1.0 gave the path its own delay. The active bank's
gate drives 2,101 flops through four buffer levels, and its leaves arrived
up to 20 ps after those of the small fill-bank groups::

    170.6   ^ u_search.u_pbuf.g_cross[11].c1_im[15]$_DFF_P_/CLK
    190.1   ^ u_search.u_pbuf.active[1450]$_DFF_P_/CLK
     23.3     slack (MET), after a HB2xp67 on the path

Most of the rest pad scan links between flops of different gated subtrees.
Two further layouts tested settings against them. With ``HOLD_SLACK_MARGIN``
at 5 ps instead of 15 the layout held 95,003 cells, because the paths fall
short of zero hold slack and not only of the margin. With the tree builder's
skew bound at 15 ps or 10 ps instead of 25 ps the tree and the hold repair
came out the same, as the builder already balanced within its own estimate.
Both settings were left as they were.

Not done: the whole sign-off, which runs/016 records.
