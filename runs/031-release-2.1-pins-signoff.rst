Release 2.1 sign-off on release 2.0's pins
==========================================

Release 2.1 must keep release 2.0's pins. runs/030's layout kept their
edges, layers and regions, but the pin placer had put them at new positions
inside each region, since it places them from the netlist: the channel
stream spanned 154.428 to 184.668 um of the left edge instead of 114.588 to
186.492 um, and the result stream ended at 125.436 um instead of 122.940 um.
From b290d74 on, the floorplan places every pin from a map generated from
release 2.0's final DEF (``scripts/pin_map.py``, ``flow/pin_map.txt``), and
the floorplan check fails a pin that is off its mapped centre or layer
(``pin_map``). On the new layout the check reads::

    check: PASS pin_map                405 pins in pin_map.txt for 405 signal ports, 0 moved or missing

and the bad floorplan of ``make check-floorplan-fails``, whose ``res_valid``
is moved onto the notch's edge, fails it. Four layouts followed before one
passed every check.

Port register skew
------------------

The first layout with the mapped pins (b290d74) gave setup +14.5 ps at
626.001 ps and +66.7 ps at 678.168 ps at SS and hold +10.5 ps at FF, but
``make signoff SIGNOFF_ARGS=--record`` failed the port register skew at
the base grade, and the run was stopped there::

    FAIL  clocks       14 of 16 items passed, 1569 s
            fail port_skew/func/SS/clk: 0.053262 ns (at most 0.033908), u_result.head_q[30]$_DFFE_PP_/CLK at 0.3857, mean 0.3325; 15 of 285 port registers over
            fail port_skew/func/TT/clk: 0.036635 ns (at most 0.033908), u_result.head_q[30]$_DFFE_PP_/CLK at 0.2801, mean 0.2434; 15 of 285 port registers over
    SIGNOFF FAIL tpmi_sel (not signed off): 27 passed; failed: clocks

The tree builder had hung 15 result registers on ``clkbuf_leaf_81_clk`` at
(109.1, 66.2) um, which it fed from a buffer at (98.4, 104.8) um, 40 um up,
and that leaf's sinks arrived 50 ps after the neighbouring leaves. The tree
step had no rule for port registers. It now moves each port register whose
clock arrives more than 15 ps off its clock's mean (``PORT_SKEW_TARGET``) to
the leaf of the same branch root, with a sink within 15 um, that arrives
nearest the mean. A first try took the nearest leaf that arrived within
7.5 ps of the mean, at any distance, and moved registers up to 187 um. A
second, limited to leaves whose buffer stood within 20 um, moved 7
registers and left the late ones. Measured to the nearest sink, every late
register found a leaf between +14 and +22 ps on placement wires.

That layout read 12.0 ps of setup at 626.001 ps in the flow, on the path
from an accumulator's read port through the score add to the lane's score
copy (``sum_q``). The read clock arrived at 353 ps and the copy's at 305 ps,
since the lane's gated subtree ends about 45 ps before the SRAM clock that
is matched to the registers driving the SRAM. The score copy's only load is
the argmax compare, which has a cycle to itself, so each group of score copy
registers is now clocked through a BUFx6f of its own below its leaf
(582a40e). Its whole sign-off gave SIGNOFF PASS for both configurations,
with port skew 21.7 ps, setup +68.6 ps and +16.4 ps and hold +10.3 ps, but
the own clock-tree check failed at both grades::

    clocks: clock pin slew at tt: 20687 pins, worst 65.9 ps at u_search.u_pbuf.g_cross[8].u_c1_copy_gate.u_icg/CLK, limit 60 ps
    clocks: g_chan_buf[3].g_bank[1].u_buf.u_macro/clk                  ss  +28.2 ps from  83 registers: FAIL

Clock tree fixes
----------------

Seventeen bank copy gates hung on one level-4 net, up to 48 um from its
BUFx12. Moving them to a copy of the driver placed among them took the
slew down, but it also took load off the fill gates' branch, which then
arrived earlier, and 318 hold cells went onto the copy paths. A net with
more than eight copy gates now gets a BUFx16f instead, and the copy paths
take no hold cell.

The channel buffer gate had been fed from a BUFx4 71 um away. The feed
search reads a net's arrival at its driver and misses that wire. Each SRAM
gate now tries the nets of the branches of its six nearest leaves and those
that already feed an SRAM gate, in the order of that estimate, and keeps
the first whose pin then arrives within 8 ps of its registers at SS on
placement wires. Limiting the candidates to drivers within 30 um instead
left the channel buffers 40 to 60 ps late, and a limit of four gates on a
net left two channel buffers 19 to 21 ps late on placement wires, so
neither was kept. The search
now runs after every other edit of the tree (copy gates, port registers,
score copies), because those edits change the arrival of the nets that the
gates hang on: run before them, it left two accumulator clocks of lane 0
19.7 and 20.4 ps after their registers in the routed layout.
Seven channel buffer gates then share one net, which gets a BUFx16f, since
on a BUFx12 they saw 61.9 ps of slew.

That layout (68aa163) passed the clock-tree check but read 66.02% of the L
core, 8 um2 over the utilization bound: the global-route repair upsized
3,848 cells against 2,833 in 582a40e's layout. With 8 ps of hold margin at
the tree and global-route stages, as the ECO keeps on extracted wires,
instead of 10 ps (d3a200b), the layout reads 65.8% with 2,754 hold cells.
An ECO hold margin of 7.5 ps instead of 8 ps, tried first, saved 40 hold
cells and 2 um2 and was not kept.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on d3a200b gave SIGNOFF PASS for
tpmi_sel and tpmi_sel_1597 on one layout, and every own check passed. Its figures are in runs/signoff.csv::

    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpmi_sel_1597: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures (tpmi_sel): synth_cells=87973 cell_area_um2=15735 power_mw=74.903
             setup_slack_ns=0.071352 hold_slack_ns=0.009658
    figures (tpmi_sel_1597): power_mw=79.680 setup_slack_ns=0.019185 hold_slack_ns=0.009658
    power table: PASS, power_mw 74.90 mW within 95.00, standard cells 41.77 mW within 46.10
    power table: PASS, power_mw 79.68 mW within 102.00, standard cells 45.22 mW within 50.00

Before and after
----------------

Release 2.0's figures are from runs/027 and the first release 2.1 layout's
from runs/030.

====================================  ===================  ===================  ===================
 Figure                                Release 2.0          runs/030             Release 2.1
====================================  ===================  ===================  ===================
 Synthesized cells                     87,708               87,973               87,973
 Placed cells with spares              97,672               98,405               97,926
 Cell area (sign-off)                  15,728.5 um2         15,755.8 um2         15,734.7 um2
 Utilization, routed                   65.8%                65.9%                65.8%
 Hold cells                            2,781                2,852                2,754
 Clock tree cells                      1,740                1,793                1,696
 SLVT share                            13.52%               15.00%               14.25%
 Setup at SS, 1474.56 MHz              +66.7 ps             +67.7 ps             +71.4 ps
 Setup at SS, 1597.44 MHz              +14.5 ps             +15.5 ps             +19.2 ps
 Hold at FF, both grades and modes     +6.8 ps              +9.6 ps              +9.7 ps
 Endpoints within 10, 25, 50 ps        0, 34, 840           0, 56, 1,113         0, 9, 636
 at 626.001 ps
 Port register skew                    12.7 ps              19.0 ps              16.8 ps
 Power, 1474.56 MHz (estimate)         128.9 mW             75.2 mW              74.9 mW
 Power, 1597.44 MHz (estimate)         138.2 mW             80.0 mW              79.7 mW
 Standard cells, 1474.56 MHz           48.6 mW              42.0 mW              41.8 mW
 Standard cells, 1597.44 MHz           52.6 mW              45.5 mW              45.2 mW
 Static IR drop, VDD and VSS, base     2.41%, 2.17%         1.44%, 1.43%         1.44%, 1.28%
 Static IR drop, VDD and VSS, faster   2.58%, 2.32%         1.52%, 1.55%         1.52%, 1.36%
 Mutants caught                        28 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 19 of 20
 Line and branch coverage              100%, 100%           100%, 100%           100%, 100%
====================================  ===================  ===================  ===================

The endpoint counts come from ``make grade-timing`` on the layout's SS
extraction at 626.001 ps. At 1474.56 MHz no endpoint lies within 60 ps of
zero setup slack.

Power
-----

``make power-table`` on each grade's run:

====================================  ==========  ============  ==========  ============
 mW                                    2.0, base   2.0, faster   2.1, base   2.1, faster
====================================  ==========  ============  ==========  ============
 Macro clock pins, the kit's models    63.18       68.43         15.95       17.27
 Macro estimate of the specification   15.60       15.60         15.60       15.60
 Other macro pins and macro leakage    1.59        1.59          1.59        1.59
 Clock network                         10.56       11.43         7.85        8.50
 Registers                             22.53       24.40         18.25       19.76
 Hold cells                            0.14        0.15          0.11        0.12
 Spares and ties                       0.09        0.09          0.09        0.09
 Combinational logic                   15.00       16.25         15.22       16.49
 Standard-cell leakage                 0.24        0.24          0.25        0.25
 Total (``power_mw``)                  128.92      138.19        74.90       79.68
 Standard cells                        48.56       52.57         41.77       45.22
====================================  ==========  ============  ==========  ============

The RTL is runs/030's, so the SRAM clock duties are those that runs/030
gives: a channel buffer's clock runs on 1.52% of the workload's cycles, an
accumulator's read clock on 47.97% and its write clock on 49.52%. Against
runs/030 the clock network takes 0.28 mW less at the base grade, with 97
fewer tree cells, and the registers 0.07 mW more.

Worst paths
-----------

From sign-off's reports. Names leave out the registers' cell suffixes.

========  ======  ======  ============================================  ============================================  ===========
 Grade     Mode    Check   Start                                         End                                           Slack (ps)
========  ======  ======  ============================================  ============================================  ===========
 1474.56   func    setup   ``...u_lane.g_acc[1].u_ram.u_macro``          ``g_lane[1].u_lane.sum_q[17]``                +71.4
 1474.56   func    setup   ``res_ready``                                 ``u_result.tail_valid_q``                     +73.0
 1474.56   func    setup   ``...u_lane.g_acc[1].u_ram.u_macro``          ``g_lane[1].u_lane.sum_q[19]``                +73.5
 1474.56   shift   setup   ``rst_n``                                     ``g_lane[1].u_lane.reset_q``                  +478.8
 1474.56   shift   setup   ``rst_n``                                     ``g_lane[0].u_lane.reset_q``                  +481.2
 1474.56   shift   setup   ``cfg_rst_n``                                 ``u_axil.awready_q``                          +507.5
 1597.44   func    setup   ``...u_lane.g_acc[1].u_ram.u_macro``          ``g_lane[1].u_lane.sum_q[17]``                +19.2
 1597.44   func    setup   ``res_ready``                                 ``u_result.tail_valid_q``                     +20.8
 1597.44   func    setup   ``...u_lane.g_acc[1].u_ram.u_macro``          ``g_lane[1].u_lane.sum_q[19]``                +21.3
 1597.44   shift   setup   ``rst_n``                                     ``g_lane[1].u_lane.reset_q``                  +426.7
 1597.44   shift   setup   ``rst_n``                                     ``g_lane[0].u_lane.reset_q``                  +429.1
 1597.44   shift   setup   ``cfg_rst_n``                                 ``u_axil.awready_q``                          +455.3
 both      both    hold    ``u_chan_in.wr_data_q[21]``                   ``g_chan_buf[1].g_bank[1].u_buf.u_macro``     +9.7
 both      both    hold    ``u_chan_in.wr_data_q[21]``                   ``g_chan_buf[1].g_bank[0].u_buf.u_macro``     +9.9
 both      both    hold    ``...u_gram.u_store.u_rot.in_i_q[1]``         ``...u_gram.u_store.u_rot.in_i_q[2]``         +10.5
========  ======  ======  ============================================  ============================================  ===========

Clock trees and IR drop
-----------------------

From ``make clock-tree`` on the final SPEF:

========  =======  =======  ========  =======  =======  ========
 Clock     Corner   Flops    Mean ps   Min ps   Max ps   Skew ps
========  =======  =======  ========  =======  =======  ========
 clk       SS       20,200   331.1     289.6    363.7    74.0
 cfg_clk   SS       205      332.4     330.5    335.2    4.7
 clk       FF       20,200   192.1     167.2    211.7    44.4
 cfg_clk   FF       205      191.7     190.1    193.7    3.7
========  =======  =======  ========  =======  =======  ========

The two trees' mean arrivals lie 1.4 ps apart at SS, 1.8 ps at TT and
0.3 ps at FF (limit 20 ps). The clk tree's mean at SS is 28.5 ps later than
runs/030's 302.6 ps. The cause was not traced.

SRAM clock pins against the mean arrival of the registers that drive them,
at SS (limit 20 ps): channel buffers -11.4 to -4.6 ps, accumulators -4.0 to
+4.5 ps. The worst clock pin slew at TT is 58.3 ps, at a bank copy gate on
the net that the BUFx16f drives (limit 60 ps). Static IR drop is 1.44% on
VDD and 1.28% on VSS at 1474.56 MHz, and 1.52% and 1.36% at 1597.44 MHz
(limit 3%).

The pictures runs/layout.png and runs/layout_units.png show this layout
coloured by unit, and runs/layout_spares.png its spare cells.

Own checks
----------

=================  =======  =============================================================
 Check              Result   Figure
=================  =======  =============================================================
 scan-shift         pass     16 chains, 20,389 scan flops, 1,474 shift cycles
 reset-x            pass     RTL and netlist, with the enables of the 21 gates probed
 slvt-share         pass     13,955 of 97,926 cells SLVT, 14.25% (limit 28%)
 utilization        pass     65.8% (limit 63% within 3 points)
 lane-fanout        pass     24 loads at most in the lanes, 6 on the broadcast registers
 latency            pass     17 cycles, 12,692 cycles from the last beat to ``res_valid``
 latency-1597       pass     the same at 0.626001 ns
 clock-tree         pass     gap 1.4 ps at SS, clock pin slew 58.3 ps at TT, SRAM clocks
                             within 11.4 ps
 clock-tree-1597    pass     the same with the faster grade's constraints
 spares             pass     816 spare cells, 48 groups, none in use, version 0x02
 views-check        pass     the views read back, 14 port figures within 0.5 ps
 power-table        pass     74.90 mW (limit 95.0), standard cells 41.77 mW (limit 46.1)
 power-table-1597   pass     79.68 mW (limit 102.0), standard cells 45.22 mW (limit 50.0)
=================  =======  =============================================================

``make signoff-own-fails`` fed each own check a damaged copy of this layout,
its netlist or its sign-off run, and every check rejected its damage
(scan-shift, reset-x, slvt-share, utilization, lane-fanout, latency,
clock-tree, spares, views-check and power-table). ``make
check-floorplan-fails`` showed the new ``pin_map`` item failing on its bad
floorplan.

Views
-----

SHA-256 of the views that ``make views`` wrote from this layout, and of the
final DEF:

==========================  ================================================================
 File                       SHA-256
==========================  ================================================================
 lanes.txt                  f749f6887feb88e236b846dbaa8015625acb70de4a5bdb645ce11c3e9cb3d586
 tpmi_sel.gds               49b3dc26d57d73211fe5637b8debd5c970241d6590f07d5628cb1c2ea60b2e44
 tpmi_sel.lef               cca8c39cb1a3f66c8fec1a1a1974271f44de71849df2803b8303f3adb0b01901
 tpmi_sel.spef              eb0b6bc8b50cd004c8a242c93ae31cd4c7471a7b3ba99cc76efd1f776640e238
 tpmi_sel.v                 53b50837c20632310a48e02df7e71edc947dc8826e1983f2d65c88fef1e8ba82
 tpmi_sel_1597_func.sdc     2518243f95eabfef23d89e05839dffd0f10b55fbc1196c8d0928e14da061fdd1
 tpmi_sel_1597_shift.sdc    e5e42f54de32324a1b094d932ddff2bb3cec0091ae52aa2cde7bbaacac62c2c8
 tpmi_sel_fast.lib          d7ef792161dae287d9f048ae7bae13ef5c4ce473a6d7aafc7928045ec88f1f95
 tpmi_sel_func.sdc          e9bcab24052445940c3f9e43f324cad1a78452f38041eef61737171fa033343c
 tpmi_sel_shift.sdc         b6e57448db0d994ec17cc93f8dee4233ed7bc73c0ee97280a0316741c83ddd2e
 tpmi_sel_slow.lib          2cd29f3e689b676705c9c58e15cab5374bc9192a9797a621066b7da7b5ea49b4
 final.def                  c7c3c9e07c1974f9b0db7bac48170f10dbd8dcf4163813712e8ff48bdcdf7bc6
==========================  ================================================================

Not run here: a scan capture pattern, and the release run on a fresh clone.
