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

Not checked by this run: the hand-off views (``make views``) were not rebuilt
in the clone. The power figure rests on the typical-only SRAM models and is
an estimate.
