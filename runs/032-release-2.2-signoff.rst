Release 2.2: AXI4-Lite write order and its layout
=================================================

Release 2.1's AXI4-Lite slave took a read address on every edge on which
no response was outstanding, and a complete write waited for an edge on
which no read address was taken. A master that kept ``arvalid`` at 1 and
issued one read after another therefore held a write back for ever: in
the failing run 407 reads were taken over 814 ``cfg_clk`` cycles behind a
write of ``MASK1``, every one answered, and ``bvalid`` never rose. From
8f39a8e on, once a read has gone ahead of a complete write, ``arready``
stays 0 until that write has been carried out, so at most one read passes
a write and a read waits behind at most one write. ``tb/axil_order_tb.sv``
fails on release 2.1's RTL with no ``bvalid`` after 200 reads and passes
on the new RTL (519 reads, 84 writes, ``bvalid`` within 3 edges of the
write's address and data). The change adds one flop to the AXI4-Lite unit,
and synthesis gives 88,350 cells against 87,973.

CI's router check read the route stage's DRC report for the final stage,
so violations left by the ECO's reroute would have passed. From 9c1e571
on it reads ``final_drc.rpt``, the rule check of the final database, and
``make check-flow-fails`` sees it fail on a final database with four cells
moved off their wires (31 violations), on a report with a line it can't
read and on a missing report. On this layout it reads::

    check: PASS router_drc             0 violations and 0 unparsed lines in final_drc.rpt

New layout
----------

The one added flop moved every cell, and the first layout of the new RTL,
with release 2.1's scripts, failed two own checks::

    utilization: FAIL utilization            66.6% (cells 16008 um2, macros 6742 um2, core 34162 um2), target 63% within 3 points
    clocks: clock pin slew at tt: 20688 pins, worst 110.8 ps at g_chan_buf[1].g_bank[1].u_buf.u_clock_gate.u_icg/CLK, limit 60 ps

The same scripts on release 2.1's commit gave release 2.1's layout again,
to the byte (final DEF c7c3c9e0...), so the change of netlist, not the
machine, moved the layout. Three causes were found:

* Setup repair at the tree step had rebuilt the scan enable's tree, which
  electrical repair builds of small buffers, in 1,225 BUFx12f cells, 240
  um2 more. No path from ``scan_en`` is timed.
* All eight channel buffer gates hung on one leaf net, whose wire reached
  every channel buffer.
* Thirty bank copy gates hung on one level-5 net spread over the product
  buffer, under a BUFx16f, and saw up to 80 ps.

Fixes, in the order the layouts showed them (specification, Routing and
cells, Clock trees and Layout of the gates):

* The placement step takes out the tree that its repair hung below
  ``scan_en``'s port buffer and builds one by place: groups of up to 96
  enable pins under a buffer at their middle, groups of eight of those
  under a BUFx6f, 292 cells, which every repair leaves alone. Its leaves
  are sized for 250 ps of slew on placement wires: unsized BUFx4f leaves
  failed sign-off's electrical check at the faster grade with 1,407 pins
  up to 365 ps (limit 320).
* Each SRAM gate takes its clock through a BUFx6f of its own beside it,
  which the feed search hangs on the tree. The search takes every gate's
  buffer off the tree first and then searches again, up to three rounds,
  for each gate more than 8 ps off its registers with all the others in
  place. A buffer left on its first net had slowed the channel buffers'
  registers by 21 ps during the search, and two channel buffer clocks then
  came 26 ps after their registers.
* A net with more than four copy gates has them split into groups of four
  or fewer by place, each under a copy of the net's driver on its input.
  With groups of eight, a net of seven copy gates left alone saw 60.5 ps.
  The copy paths take no hold cell.

Layouts on the way, each a whole run of ``make gds``; the flow's setup slack
is at 626.001 ps after the ECO, hold at FF:

=====  ========================================  ===========  ============================  ==========  =========  ==========
 No.   Change against the row above              Utilization  Clock-tree check              Setup (ps)  Hold (ps)  Hold cells
=====  ========================================  ===========  ============================  ==========  =========  ==========
 1     release 2.1's scripts                     66.6%        fail, 110.8 ps of slew        +18.6       +10.3      2,724
 2     scan enable tree kept from setup repair   66.2%        fail, 72.4 ps at a copy gate  +8.4        +9.9       2,973
 3     copy gates in groups of eight, SRAM gate  66.1%        fail, channel buffers +46.3   +19.2       +10.2      3,275
       buffers, at most four on a net                         and -42.8 ps
 4     no limit of four                          66.1%        pass, 55.2 ps                 +8.1        +10.0      2,907
 5     leaves of a true 40 sinks                 66.5%        fail, 81.0 ps, channel        +13.1       +10.2      3,562
                                                              buffers -26.1 ps
 6     row 4 with the scan enable tree built by  66.0%        pass, 44.1 ps                 +13.2       +10.5      3,113
       place, BUFx4f leaves (1f1d5d5)
 7     leaves sized for 200 ps                   65.9%        fail, channel buffers +26.9   +16.4       +10.6      3,032
                                                              ps
 8     SRAM search with the gates off the tree   66.02%       pass, 52.9 ps                 +13.7       +10.3      2,889
 9     leaves sized for 250 ps, BUFx6f above,    65.9%        fail, 60.5 ps at a copy gate  +11.3       +9.9       2,555
       three rounds of the search
 10    copy gates in groups of four (e6fdaa9)    65.8%        pass, 39.6 ps                 +22.7       +10.5      2,575
=====  ========================================  ===========  ============================  ==========  =========  ==========

Row 6 passed the utilization and clock-tree checks, but sign-off's
electrical check at the faster
grade failed on the scan enable pins, which led to row 7. Row 8 was 12 um2
over the utilization bound of 66.0% (15,817 um2 of cells). Other runs were
not kept: row 3 without the SRAM gates' own buffers (66.02%, 64.0 ps of
slew), power recovery at global route (``repair_timing -recover_power``),
which gave nothing back under the ECO's setup margin of 16 ps, and hold
margins of 6 ps instead of 8 ps at every stage on rows 6 to 10. Those read
65.8% to 66.0% with setup +6.8 to +17.0 ps and hold +8.0 to +8.2 ps in the
flow, and passed or failed the clock-tree check as the rows with 8 ps did,
except on row 8, where an accumulator clock came 20.3 ps after its
registers. Release 2.1's hold margins are kept. Before the sign-off,
``signoff run signoff/tpmi_sel_1597.toml --only slack,electrical`` on row 10
passed both groups with setup +22.9 ps and hold +10.5 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on e6fdaa9 rebuilt row 10's layout
to the byte (final DEF e9d3c584...) and gave, in 1 h 47 min with a peak of
11.8 GB::

    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpmi_sel_1597: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures (tpmi_sel): synth_cells=88338 cell_area_um2=15738 power_mw=75.343
             setup_slack_ns=0.075074 hold_slack_ns=0.010485
    figures (tpmi_sel_1597): power_mw=80.156 setup_slack_ns=0.022907 hold_slack_ns=0.010485
    power table: PASS, power_mw 75.34 mW within 95.00, standard cells 42.21 mW within 46.10
    power table: PASS, power_mw 80.16 mW within 102.00, standard cells 45.70 mW within 50.00

The figures went to runs/signoff.csv (16260b8).

Before and after
----------------

Release 2.1's figures are from runs/031.

====================================  ===================  ===================
 Figure                                Release 2.1          Release 2.2
====================================  ===================  ===================
 Synthesized cells (sign-off)          87,973               88,338
 Placed cells with spares              97,926               97,225
 Cell area (sign-off)                  15,734.7 um2         15,738.0 um2
 Utilization, routed                   65.8%                65.8%
 Hold cells                            2,754                2,575
 Clock tree cells                      1,696                1,763
 Scan enable tree                      1,294 cells          292 cells
 SLVT share                            14.25%               14.77%
 Setup at SS, 1474.56 MHz              +71.4 ps             +75.1 ps
 Setup at SS, 1597.44 MHz              +19.2 ps             +22.9 ps
 Hold at FF, both grades and modes     +9.7 ps              +10.5 ps
 Endpoints within 10, 25, 50 ps        0, 9, 636            0, 8, 431
 at 626.001 ps
 Port register skew                    16.8 ps              26.3 ps
 Power, 1474.56 MHz (estimate)         74.9 mW              75.3 mW
 Power, 1597.44 MHz (estimate)         79.7 mW              80.2 mW
 Standard cells, 1474.56 MHz           41.8 mW              42.2 mW
 Standard cells, 1597.44 MHz           45.2 mW              45.7 mW
 Static IR drop, VDD and VSS, base     1.44%, 1.28%         1.44%, 1.28%
 Static IR drop, VDD and VSS, faster   1.52%, 1.36%         1.52%, 1.35%
 Mutants caught                        29 of 30, 19 of 20   29 of 30, 19 of 20
 Line and branch coverage              100%, 100%           100%, 100%
====================================  ===================  ===================

The endpoint counts come from ``make grade-timing`` on the layout's SS
extraction at 626.001 ps. The port register skew is the worst register
on a port path against its clock's mean arrival at SS, ``u_result.head_q[43]``
at 331.2 ps against 304.9 ps (limit 33.9 ps at the base grade and 31.3 ps
at the faster one).

Power
-----

``make power-table`` on each grade's run:

====================================  ==========  ============  ==========  ============
 mW                                    2.1, base   2.1, faster   2.2, base   2.2, faster
====================================  ==========  ============  ==========  ============
 Macro clock pins, the kit's models    15.95       17.27         15.95       17.27
 Macro estimate of the specification   15.60       15.60         15.60       15.60
 Other macro pins and macro leakage    1.59        1.59          1.59        1.59
 Clock network                         7.85        8.50          8.32        9.01
 Registers                             18.25       19.76         18.29       19.81
 Hold cells                            0.11        0.12          0.16        0.17
 Spares and ties                       0.09        0.09          0.09        0.09
 Combinational logic                   15.22       16.49         15.09       16.34
 Standard-cell leakage                 0.25        0.25          0.26        0.26
 Total (``power_mw``)                  74.90       79.68         75.34       80.16
 Standard cells                        41.77       45.22         42.21       45.70
====================================  ==========  ============  ==========  ============

The clock network takes 0.47 mW more at the base grade, with 67 more tree
cells, among them the 16 buffers beside the SRAM gates and the 16 copies of
tree drivers that feed copy gates.

Worst paths
-----------

From sign-off's reports. Names leave out the registers' cell suffixes.

========  ======  ======  ============================================  ============================================  ===========
 Grade     Mode    Check   Start                                         End                                           Slack (ps)
========  ======  ======  ============================================  ============================================  ===========
 1474.56   func    setup   ``...u_lane.g_acc[1].u_ram.u_macro``          ``...u_lane.g_acc[1].u_ram.u_macro``          +75.1
 1474.56   func    setup   ``u_result.head_valid_q``                     ``res_valid``                                 +129.3
 1474.56   shift   setup   ``rst_n``                                     ``g_lane[1].u_lane.reset_q``                  +467.4
 1597.44   func    setup   ``...u_lane.g_acc[1].u_ram.u_macro``          ``...u_lane.g_acc[1].u_ram.u_macro``          +22.9
 1597.44   func    setup   ``u_result.head_valid_q``                     ``res_valid``                                 +77.1
 1597.44   shift   setup   ``rst_n``                                     ``g_lane[1].u_lane.reset_q``                  +415.2
 both      both    hold    ``u_search.u_gram.u_mac.y_q_q[11]``           ``u_search.u_gram.u_mac.x_q_q[50]`` (SI)      +10.5
========  ======  ======  ============================================  ============================================  ===========

The worst setup path runs from lane 1's accumulator read port through the
score add to its write port (``rdata_out[41]`` to ``wdata_in[44]``).

Clock trees and IR drop
-----------------------

From ``make clock-tree`` on the final SPEF:

========  =======  =======  ========  =======  =======  ========
 Clock     Corner   Flops    Mean ps   Min ps   Max ps   Skew ps
========  =======  =======  ========  =======  =======  ========
 clk       SS       20,200   304.8     260.3     339.9   79.6
 cfg_clk   SS       206      307.2     305.0     309.8   4.8
 clk       FF       20,200   180.1     151.8     202.8   51.0
 cfg_clk   FF       206      176.5     174.5     178.4   3.9
========  =======  =======  ========  =======  =======  ========

The two trees' mean arrivals lie 2.4 ps apart at SS, 0.2 ps at TT and
3.6 ps at FF (limit 20 ps). SRAM clock pins against the mean arrival of the
registers that drive them, at SS (limit 20 ps): channel buffers -15.1 to
+4.7 ps, accumulators -1.6 to +14.8 ps. The worst clock pin slew at TT is
39.6 ps, at a clock gate of the Gram unit's store (limit 60 ps). Static IR
drop is 1.44% on VDD and 1.28% on VSS at 1474.56 MHz, and 1.52% and 1.35%
at 1597.44 MHz (limit 3%).

The pictures runs/layout.png and runs/layout_units.png show this layout
coloured by unit, and runs/layout_spares.png its spare cells.

Own checks
----------

=================  =======  =============================================================
 Check              Result   Figure
=================  =======  =============================================================
 scan-shift         pass     16 chains, 20,390 scan flops
 reset-x            pass     RTL and netlist
 slvt-share         pass     14,362 of 97,225 cells SLVT, 14.77% (limit 28%)
 utilization        pass     65.8% (limit 63% within 3 points)
 lane-fanout        pass     23 loads at most in the lanes, 7 on the broadcast registers
 latency            pass     17 cycles, 12,692 cycles from the last beat to ``res_valid``
 latency-1597       pass     the same at 0.626001 ns
 clock-tree         pass     gap 2.4 ps at SS, clock pin slew 39.6 ps at TT, SRAM clocks
                             within 15.1 ps
 clock-tree-1597    pass     the same with the faster grade's constraints
 spares             pass     816 spare cells, 48 groups, none in use, version 0x02
 views-check        pass     the views read back, 14 port figures within 0.2 ps
 power-table        pass     75.34 mW (limit 95.0), standard cells 42.21 mW (limit 46.1)
 power-table-1597   pass     80.16 mW (limit 102.0), standard cells 45.70 mW (limit 50.0)
=================  =======  =============================================================

``make signoff-own-fails`` fed each own check a damaged copy of this layout,
its netlist or its sign-off run, and every check rejected its damage
(scan-shift, reset-x, slvt-share, utilization, lane-fanout, latency,
clock-tree, spares, views-check and power-table). ``make check-flow-fails``
in CI showed the router check failing on its three bad inputs.

Views
-----

SHA-256 of the views that ``make views`` wrote from this layout, and of the
final DEF:

==========================  ================================================================
 File                       SHA-256
==========================  ================================================================
 lanes.txt                  f749f6887feb88e236b846dbaa8015625acb70de4a5bdb645ce11c3e9cb3d586
 tpmi_sel.gds               034fd3af53ca2152a977e7c68411aa4e4500bf38715292526bdc49dc69121943
 tpmi_sel.lef               fd2915927815f1e54c3b4150f3e70b7652ec71efb7f32f5ee83c04db7594011d
 tpmi_sel.spef              5f37dfbc018ffa5737fa22105dffd7f5ad8f412a35289109f664e1be889a3388
 tpmi_sel.v                 0a5868b11ce6867bb116cd273e7cedbb4e18dfb3ff2ecfc59ee1d6004c96cf35
 tpmi_sel_1597_func.sdc     e15d9b80a9c85de8d8ae5409429dab0a0b694d2c7c7f62dfc393cf2a20a6ae52
 tpmi_sel_1597_shift.sdc    a99b37b8513493ae6f7f889e5c8dad03b208dae298bd93f7538d385cc30d2e18
 tpmi_sel_fast.lib          f95c1cf1b3a10ed806987e18e31b6b74aa8f91253556209e5589040d12541530
 tpmi_sel_func.sdc          0e5d56c10b644f09fe1e0b4ed03c882800fc72b3c303dd9fb9dab57b8cc4b557
 tpmi_sel_shift.sdc         d20bd23ae8c7c8ab022c035fdca9c926dac4bd602b0d8838f5aa4b0fefc6f574
 tpmi_sel_slow.lib          6aa7f056694107796b7d4f778d3fe74d620dc8020e770577e8fea2b6f3e0849f
 final.def                  e9d3c5841a5c6cd00c6d258e4ae4a624a4b286ccfb830c1d4d3026b05bd8ed37
==========================  ================================================================

Not run here: a scan capture pattern. The release run on a fresh clone is
runs/033.
