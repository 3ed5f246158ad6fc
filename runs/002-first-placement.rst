First placement
===============

The two-lane netlist was placed with the flow of the commit that added the
constraints and the flow (scan flops swapped, chains stitched after the first
global placement, timing-driven placement, repair of setup). The die came out
228.5 um by 229.0 um (cells 16,462 um2 and macros 6,742 um2 before scan).

Setup at SS with 5% OCV and 20 ps uncertainty, from the placement estimate:

=====================================  ==========  ===========
 Path group                             WNS (ps)    TNS (ps)
=====================================  ==========  ===========
 all                                    -72.0       -604.2
 register to register on ``clk``        -23.2
 ``cfg_rst_n`` to AXI outputs           -72.0
=====================================  ==========  ===========

The worst paths ran from ``cfg_rst_n`` to the five AXI handshake outputs::

    cfg_rst_n (in)                      3.2
    input6134/Y (BUFx6f)               23.8
    _109765_/Y (INVx4)                 32.6
    _110056_/Y (OA222x2)               92.5
    _110059_/Y (NOR2x1)               109.0
    output6491/Y (BUFx3)              139.6
    s_axil_wready (out)               140.2   required 68.2 (max delay 678.2 - output delay 610)

The reset bound of 678 ps less the AXI output delay of 610 ps leaves 68 ps,
and the port buffers alone take about 50 ps of it, so no path through a
flop's clear arc can meet it. The fix in the RTL gates every ready and valid
port by the reset pin itself, and the handshake registers keep the ports
closed until each unit leaves reset (the bench's reset runs still pass).

On ``clk`` the worst register paths are the interferer quadratic form in the
Gram unit (-23 ps, a select register with a fanout of 17 feeding a chain of
full adders) and the lane's sum of the two TRPs (-18 ps). Both are within the
5% of the period (34 ps) that the placement goal allows, and timing repair
after the clock tree has to close them.
