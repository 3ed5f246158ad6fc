Reset-gated ports and lane regions
==================================

The netlist was synthesized again after the RTL began to gate every ready and
valid port by the reset pin, and placed with the flow of the same change
(``make layout``, 8 threads). Timing is the placement estimate at SS with 5%
OCV and 20 ps uncertainty.

Reset to the AXI handshake outputs
----------------------------------

With the synchronizer out of the path, ``cfg_rst_n`` still missed the five
handshake outputs by 11 ps. The wire was short (the pin stood 10 um from the
outputs), and the whole path was four gates on LVT::

    cfg_rst_n (in)                      4.9
    input5776/Y (BUFx6f_ASAP7_75t_L)   29.9
    _175271_/Y (INVx2_ASAP7_75t_L)     40.9
    _110746_/Y (NOR2x1_ASAP7_75t_L)    53.4
    output6093/Y (BUFx6f_ASAP7_75t_L)  79.6
    s_axil_arready (out)               79.6   required 68.2

Setup repair may now swap SLVT cells in on failing paths, and only it: the
flow lifts ``SLVT_DONT_USE`` for ``repair_timing -setup`` alone, so electrical
and hold repair stay on LVT. ``cfg_rst_n`` was also moved to the foot of the
AXI4-Lite pins, among the five handshake outputs. The same four gates in SLVT
took 61.2 ps.

Lane regions
------------

The lanes mixed. Of lane 0's 4,114 registers, 2,819 stood in lane 1's column,
and both lanes crowded towards the inner corner. Each lane now has a region at
the bottom of its column (``flow/lanes.tcl``). Only registers carry the lane's
name in the flat netlist, so the lane's logic is found by tracing back from
its registers to the registers before them. A cell that feeds only one lane
belongs to it, which gave 22,142 and 22,069 cells (3,479 and 3,471 um2). Each
region is as high as these cells need at 55% (``LANE_UTILIZATION``), 62.6 um,
because the placer keeps every other cell out of a region. It refused regions
of the whole column height (GPL-0301, 113% outside them).

A first labeling carried the labels forward from the registers as well. It
left the logic between a lane's registers unlabeled wherever a shared signal
also reached it, so those cells were placed above the region, 20 to 30 um from
their registers. The worst path then ran out of lane 1's region and back, at
-39.5 ps.

==========================  ==========  ==========  =========  =============  ========
 Run                         WNS (ps)    TNS (ps)    SLVT       Lane columns   Place
==========================  ==========  ==========  =========  =============  ========
 resynthesized, LVT only     -11.4       -56.0       0          mixed          21 s
 SLVT repair, pin moved      +7.0        0           3.3%       mixed          19 s
 regions, forward labels     -39.5       -511.5      8.3%       54.4%, 54.7%   38 s
 regions, fan-in labels      -2.8        -3.5        4.8%       53.9%, 54.3%   38 s
==========================  ==========  ==========  =========  =============  ========

Register-to-register slack on ``clk`` was +14.4 ps before the regions. With
them, the last run missed by 2.8 ps in lane 1's argmax, which repair after the
clock tree closed. Every lane register then stood in its own column. The
column density counts all cells in the region over the rows that the
accumulators leave free.

Not checked here: the routability of the strip above the regions, which the
routing run covers.
