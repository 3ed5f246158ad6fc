Power recovery layouts
======================

Release 2.0 draws 128.9 mW at 1474.56 MHz in sign-off's power check, and
``make power-table`` on its runs (runs/027) puts half of it in the sixteen
SRAM clock pins, which the kit's models charge 1.345 pJ an edge whether or
not the SRAM is selected::

    power table: /var/cache/tpmi_build/rel20_signoff/tpmi_sel
    sign-off: power_mw 128.92, macro_power_mw 80.36, standard cells 48.56
    mac.clk  macro clock pins (Liberty energy x activity)               63.18  49.0%
    clk.net  clock network (buffers, inverters, clock gates)            10.56   8.2%
    regs     registers (DFF*, SDF*)                                     22.53  17.5%
    comb     combinational logic, port and repair buffers               15.00  11.6%

``make duty`` on release 2.0's RTL found the channel buffers enabled on
1.52% of the workload's cycles and the accumulator ports on 48.0% (read)
and 49.5% (write), and the divider (960 flops) loading on about 21% of the
cycles it is clocked on. These runs laid out the gates of the
specification's section on power one change at a time, at the faster
period, and timed each with ``signoff run --only slack,electrical`` at
626.001 ps and some with ``--only power`` at 1474.56 MHz.

============  =============================  ==========  ======  ===========  =============  ========  =============
 Layout        Change over the row above      Cells um2   Util.   Hold cells   Setup 626 ps   Hold FF   Power, cells
============  =============================  ==========  ======  ===========  =============  ========  =============
 release 2.0   runs/027                       15,728.5    65.8%   2,781        +14.5          +6.8      128.9, 48.6
 r21           SRAM, divider and MAC gates,   15,789.4    66.0%   2,872        +13.5          +9.1      78.2, 45.0
               SRAM gates fed two levels
               above the leaf
 r22           chains by leaf arrival in      15,709.3    65.7%   2,536        +7.2           +7.4      --
               windows
 r23           column terms' gates            15,797.9    66.0%   2,537        +11.2          +9.1      --
 r24           SRAM gates fed by arrival      15,773.5    65.9%   2,437        +19.2          +9.9      76.5, 43.4
 r25           extraction as sign-off's,      15,791.9    66.0%   2,748        +19.2          +10.2     --
               ECO margins 16 ps setup and
               8 ps hold
 r26           tree stage's hold margin       15,794.4    66.0%   2,810        --             --        --
               8 ps
 r27           clock leaves of up to 40       15,742.7    65.8%   3,020        +16.7          +10.0     75.1, 41.9
               sinks
============  =============================  ==========  ======  ===========  =============  ========  =============

Cells are the standard-cell area of the final database, utilization is the
own check's over the L core (the bound is 66.0%), setup is sign-off's at SS
and hold sign-off's at FF, both in ps, and power is sign-off's total and
standard-cell power in mW at 1474.56 MHz. r24 and c32 were built with six
threads, the others with eight.

Findings
--------

SRAM clock arrival. Fed from a fixed two levels above its nearest leaf, an
SRAM gate and its pin buffer put the SRAM clock pin 11.7 to 40.2 ps after
the mean of the registers that drive it at SS (review finding P1). The
accumulators' registers hang below the lane gates, so their write clocks
were the latest, and hold repair padded their write data: r22's worst path
is the read, add and write loop at +7.2 ps, with three hold buffers on it::

    g_lane[1].u_lane.g_acc[0].u_ram.u_macro/rclk (fakeregfile_128x64)   0.3448
    ...rdata_out[2] ... _154357_/Y (XOR2x2_ASAP7_75t_SL)                   0.7830
    hold9930/Y (BUFx2_ASAP7_75t_SL)                                         0.8021
    hold11490/Y (BUFx4_ASAP7_75t_L)                                         0.8487
    hold11491/Y (BUFx2_ASAP7_75t_L)                                         0.8829
    g_lane[1].u_lane.g_acc[0].u_ram.u_macro/wdata_in[16]                    0.8836
    slack (MET)                                                             0.0072

At FF the launching ``score_q[16]`` was clocked at 155.9 ps and the write
clock at 192.7 ps. r24 hangs each gate from the branch net whose arrival
best matches its registers (within 4 to 9 ps at the fast corner on
placement parasitics), which put the SRAM clocks at -6.7 to +15.8 ps at SS
after routing and the loop at +19.2 ps.

Scan links. Ordering the leaves of each 21.6 um window by arrival took 336
hold cells out of r21 (r22), but after routing the leaves that a padded link
joins arrive within 3 ps of each other in nine of ten cases (r25: deciles
-2.8 to +2.8 ps). Of r25's 1,470 links between leaves, 908 carry hold cells,
540 of them into an earlier leaf. Those cells come from the OCV of the leaf
buffers that the two flops do not share and from the repair's margin, not
from skew. The window order lengthens the scan wires by 6.2% (53.0 mm to
56.2 mm in r21 and r22) and was kept for the hold cells it saves.

Extraction. On release 2.0's layout the router's extractor put 3 to 4% more
capacitance on the long nets to the channel buffers' ``wd_in`` pins than
sign-off's extraction, with the same rules file and via resistances (M2
+26%, M3 +12%, M4 +7% and M5 +8% per um by a fit over 22,405 nets, M6 and M7
within 3%). The extra load slows the cells on the data path, so over the 512
SRAM data inputs the flow read hold 1.66 ps better on average and 4.87 ps at
most. Matching each net's total capacitance alone closed the gap, and
resistance, slew and the pin's shapes were ruled out. OpenROAD's extractor,
run on the stage's DEF as sign-off runs it, gives sign-off's SPEF apart from
its date line, and the flow's timer then reads those paths 0.22 ps better on
average and 0.79 ps at most, all at the SRAM pin buffers. From r25 on the
route, ECO and final stages extract that way, and the ECO keeps 8 ps of
hold (release 2.0's +6.8 ps plus that residue) and 16 ps of setup in hand.
On r25 the flow read 19.3 ps and 10.2 ps where sign-off read 19.2 ps and
10.2 ps. The ECO added 569 hold cells on r25 against 258 on r24, which read
the old extraction with a 5 ps margin.

Tree size. The gated pipelines take about 2,900 flops off the ungated tree.
With the 24-load limit that the flow sets for the lane registers, which the
tree builder takes as its cluster size, the tree grew from 1,740 cells
(281.7 um2, release 2.0) to 2,145 (324.8 um2), and r23 to r26 sat at the
edge of the utilization bound. Clusters of up to 40 sinks (r27) give 1,793
tree cells (271.2 um2) and 8.1 mW of clock network power against 9.7 mW in
r24, with every clock pin within 60 ps of slew at TT and 272 more hold cells
than r25. Clusters of 32 (c32, six threads) gave 1,677 tree cells but 428 more
hold cells and 66.1%, which fails the bound. Lowering the tree stage's hold
margin from 10 ps to 8 ps (r26) moved the hold cells to the ECO and saved
nothing.

r27's flow, with the ECO's hold repair also kept to the setup margin, gave
r27's netlist exactly, and its whole sign-off is the first run of runs/030,
where the clock-tree check found 70.3 ps of clock slew at four channel
buffer gates.

Not checked
-----------

* r24 was built with a clock tree script whose printout of the arrival
  offsets was scaled by 10^12. Its sixteen feed nets equal those of r25,
  built with the committed script.
* r24 and c32 were built with six threads, and r26 and c32 were not timed.
* The power of r22, r23, r25 and r26 was not measured.
