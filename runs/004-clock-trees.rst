Clock trees
===========

The trees were built on the placement of run 003 (``make cts``). Figures are
from the placement estimate with clock wires on M5, and the clock-pin slew is
at TT, where sign-off limits it to 60 ps on ASAP7.

The first tree put each lane's gated branch 100 ps behind the free registers
and left 3,856 clock pins over the slew limit, all of them in the lanes::

    [INFO CTS-0901]  Latency 365.0 - 461.7 ps, skew 96.7 ps, largest slew at a register 128.7 ps

The lane clock gate stood at the bottom edge of its region, and the placer had
legalized every buffer of the branch to the region's top edge, 60 um away,
because tree and repair buffers join no region. The regions are therefore
dropped once the cells are placed, and each clock gate is moved to the middle
of its registers before the tree is built. The lanes stay in their columns
(one register of 8,228 moved across in later legalization).

The two accumulators' clock pins then had 83 ps of slew. Their buffer of
their own drove both pins at 25 fF each, so a macro with two clock pins now
gets a BUFx12f in place of a BUFx6f.

``cfg_clk`` has a tree of 201 registers, with 94 ps of insertion, and is
matched to ``clk`` by a chain of about ten BUFx4 behind its port.

=======================================  ===========  ===========  ===========  ==========
 Figure                                   first tree   gate moved   BUFx12f      limit
=======================================  ===========  ===========  ===========  ==========
 ``clk`` arrival at SS (ps)               358 - 479    328 - 362    328 - 344
 gated less free registers, TT (ps)       +29, +30     0, +1        0, +1
 port registers from the mean, SS (ps)    +51.5        +4.5         +4.5         30
 ``clk`` less ``cfg_clk`` mean, SS (ps)   +6           -4           -4           20
 clock-pin slew at TT (ps)                150          83           47           60
 hold buffers                             4,969        2,418        2,346
 WNS at SS after repair (ps)              -33.9        +5.9         +5.9
 hold at FF after repair (ps)             +5.0         +5.5         +5.5
 clock tree step                          35 s         50 s         50 s
=======================================  ===========  ===========  ===========  ==========

The port registers of ``clk`` in the first tree were the ends of scan chains
inside the lanes, which drive ``scan_out`` directly.

The flow's path reports of these runs were not kept, so no path is quoted.

Hold was repaired with a margin of 5 ps here. The routed run (005) raised it to
15 ps.
