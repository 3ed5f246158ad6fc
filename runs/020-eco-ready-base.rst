ECO-ready base: copy gates, spare cells and the revision field
==============================================================

Release 1.2 met the hold check of the product buffer's bank copy by moving
it one cycle back in both constraint files. That held in mission mode only,
so a scan capture edge could race on the copy. The cause was the clock
structure. One gate clocked all 2,101 active registers, and its large
subtree arrived at FF up to 11.6 ps away from the small subtrees of the fill
gates, while each copy path is a bare wire. e923657 gives the active bank a
copy gate for each fill group, so that every copy path runs between two
subtrees of the same size, and removes the exception. After the clock tree
is built, the flow places each copy gate beside its fill gate and moves its
clock pin onto the tree (d776a07).

Two ways of feeding the copy gates were built. Each copy gate on its fill
gate's leaf brought the two banks within
a few ps of each other on average, but per path the capture still came up
to 7 ps late, and repair put 516 hold cells on copy paths (layout r14). Each
copy gate on the net one buffer above that leaf clocks the active bank one
buffer ahead, 14 ps at FF on the same placement (layout r14a), which left no
hold cell on the copy and 463 fewer in the layout. The last is the default
(``COPY_GATE_FEED`` = above). Leaf buffers that then drive nothing are
removed.

===================================  =================  ================  =================
 Copy paths at FF (2,101 endpoints)   Release 1.2        Leaf feed, r14    This run
===================================  =================  ================  =================
 Fill bank's mean clock arrival       167.9 ps           173.1 ps          181.4 ps
 Active bank's mean clock arrival     166.0 ps           173.4 ps          163.3 ps
 Active less fill, per path           -11.6 to +7.5 ps   -5.9 to +7.2 ps   -32.7 to -7.0 ps
 Worst hold slack without exception   -4.9 ps            +14.4 ps          +21.9 ps
 Hold cells on the copy paths         0                  516               0
 Hold cells in the layout             2,994              3,959             3,763
===================================  =================  ================  =================

``make copy-clocks`` gave each column on the final database. Release 1.2
was rebuilt from 5d4aea6, whose design is that of its release commit
996f00e, and read with the new constraints, so its hold slack is what the
exception had hidden. The rebuild held the 2,994 hold cells of runs/018, so
release 1.2 still builds from its commit. r14 is the release 1.3
flow with the leaf feed on the release 1.2 outline.

The 48 spare groups (816 cells) go in after the first global placement
(f05f224). The first layouts showed two faults, both found by the review of
this job (doc/design_review.rst, E1 and E2). The flow took the revision
field's tie-high cell as the driving one for every bit, because synthesis
gives the free tie a net without loads, and split seven of the eight pairs
by 4 to 16 um. 9259bf4 finds the driving cell by its loads, pads it before
legalization, sets the free cell into that site and locks both. The spares
check, extended there to the group mix and the pairs, rejects all eight
pairs of the f05f224 layout and passes this one. The AXI4-Lite unit's spare
flops now take ``cfg_clk``.

``make spares`` on this run's layout counted them so (runs/layout_spares.png
shows the groups)::

    cell                      count      unit region              groups  cells
    AO22x1_ASAP7_75t_L           48      lane1                        10    170
    AOI21x1_ASAP7_75t_L          48      gram                          9    153
    AOI22x1_ASAP7_75t_L          48      lane0                         9    153
    BUFx2_ASAP7_75t_L            48      pbuf                          8    136
    INVx1_ASAP7_75t_L            96      axil                          2     34
    NAND2x1_ASAP7_75t_L          96      recip                         2     34
    NOR2x1_ASAP7_75t_L           96      sequencer                     2     34
    OAI21x1_ASAP7_75t_L          48      chan_in                       1     17
    OAI22x1_ASAP7_75t_L          48      counters                      1     17
    SDFHx1_ASAP7_75t_L           48      lane0_argmax                  1     17
    TIEHIx1_ASAP7_75t_L          48      lane1_argmax                  1     17
    TIELOx1_ASAP7_75t_L          48      result                        1     17
    XNOR2x1_ASAP7_75t_L          48      rotator                       1     17
    XOR2x1_ASAP7_75t_L           48
    total                       816
    placed cells 94336, without spares 93520, spares 816 (0.86%)
    widest group 3.8 um between cell origins

It also found the two tie cells of each revision bit 0.162 um apart, one
cell's width, in one row.

With the spares in, layout r14 on the release 1.2 outline routed at 66.1%,
past the utilization bound. dd1b0e6 applies the 63% rule again with the
spare groups (94.5 um2) counted as part of the netlist, which gives a die of
217.728 by 218.160 um, 0.864 um wider. The next layout routed at 65.7%.

``make signoff SIGNOFF_ARGS=--record`` on eight threads then rebuilt the
layout of 6ddf2bd and ran the whole sign-off and every own check::

    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_lanes=2 bench_ue_cycles=12544 synth_cells=82487 die_area_um2=47500
             cell_area_um2=15296 power_mw=128.06 setup_slack_ns=0.022629 hold_slack_ns=0.007333
             exceptions=12 excepted_endpoints=34 max_delays_ns=0.67817
    drop/VSS: 2.2936 % (at most 3), 16.1 mV at g_lane[0].u_lane.g_acc[0].u_ram.u_macro
    port_skew/func/SS/clk: 0.029805 ns (at most 0.033908), u_search.u_pbuf.g_cross[4].active_c2_re[1]
    slvt: 9660 of 94336 logic cells are SLVT (10.24%), limit 28%
    utilization: PASS utilization 65.7% (cells 15296 um2, macros 6742 um2, core 33520 um2)
    fanout: PASS, no lane or broadcast register drives more than 24 loads
    latency: broadcast register to score write, RTL 17, netlist 17 cycles, limit 18
    clocks: PASS, clk and cfg_clk within 20.0 ps at every corner
    spares: placed cells 94336, without spares 93520, spares 816 (0.86%)

The twelve exceptions left are the reset pins' maximum delays and false hold
paths. No multicycle is left, and no exception lies between registers of one
clock in either mode. The sign-off counts 82,487 synthesized cells, where
the synthesis report gives 82,499. The figures went to runs/signoff.csv.

==============================  ==================  ==================
 Figure                          runs/018            This run
==============================  ==================  ==================
 Synthesized cells               82,537              82,487
 Placed cells, spares aside      92,822              93,520
 Spare cells                     --                  816
 Hold cells among them           2,994               3,763
 Hold cells on the bank copy     0 (exception)       0
 Clock tree buffers              about 1,930         about 1,974
 Die (um)                        216.864 x 218.160   217.728 x 218.160
 Cell area (um2)                 15,158.0            15,295.9
 Utilization, routed             65.6%               65.7%
 Setup slack at SS (ps)          +13.0               +22.6
 Hold slack at FF (ps)           +13.2               +7.3
 Port register skew, SS (ps)     10.4                29.8 (limit 33.9)
 SLVT share                      15.13%              10.24%
 Power on the workload (mW)      127.7               128.1
 Clock network power (mW)        10.9                11.4
 Static IR drop, VDD / VSS       2.16 / 2.41%        2.15 / 2.29%
 Mutants caught, all / control   28/30, 19/20        28/30, 19/20
==============================  ==================  ==================

The hold and clock counts come from the routed DEF by instance name
(``hold*``, ``clkbuf*``), so they are approximate. The port register skew
rose because some chain ends are active-bank registers, which are now
clocked one buffer ahead. Hold slack at FF fell to +7.3 ps on a scan input
port, while the ECO's own estimate was +11.7 ps.

Worst paths
-----------

The sign-off's reports (timing/func and timing/shift, setup at SS, hold at
FF) list these as the worst three paths of each mode.

======  ======  ==================================================  ==============================================================  ===========
 Mode    Check   Start                                               End                                                             Slack (ps)
======  ======  ==================================================  ==============================================================  ===========
 func    setup   ``u_gram.u_mac.y_i_q[33]``                          ``u_gram.u_mac.u_im.g_group[3].g_bit[14].g_sum.sum_bit_q``      +22.6
 func    setup   ``u_pbuf.u_columns.g_port[3].g_part[3].sum_q[0]``   ``u_pbuf.u_columns.u_im[82]``                                   +24.6
 func    setup   ``u_pbuf.u_columns.negate[9]``                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[6]``               +25.0
 func    hold    ``scan_in[4]``                                      ``g_lane[0].u_lane.u_table.g_bank[1].g_entry[12].data_q[31]``   +7.3
 func    hold    ``ch_data[163]``                                    ``u_chan_in.beat_data_q[163]``                                  +7.6
 func    hold    ``scan_in[7]``                                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[16]``              +7.7
 shift   setup   ``rst_n``                                           ``u_chan_in.ready_q``                                           +457.2
 shift   setup   ``rst_n``                                           ``g_lane[1].u_lane.reset_q``                                    +465.8
 shift   setup   ``rst_n``                                           ``g_lane[0].u_lane.reset_q``                                    +471.8
 shift   hold    ``scan_in[4]``                                      ``g_lane[0].u_lane.u_table.g_bank[1].g_entry[12].data_q[31]``   +7.3
 shift   hold    ``ch_data[163]``                                    ``u_chan_in.beat_data_q[163]``                                  +7.6
 shift   hold    ``scan_in[7]``                                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[16]``              +7.7
======  ======  ==================================================  ==============================================================  ===========

Names in the product buffer and the Gram unit are given without their
leading ``u_search.``, and the registers' cell suffixes are left out. The
shift mode runs the clocks at 100 MHz, so its setup paths are the reset
pins' maximum delays. Its hold paths are those of mission mode, because
both modes have the same tree and the same delays at FF.

The worst setup path runs from the Gram MAC's multiplicand register
``y_i_q[33]`` through the Booth select (a BUFx3 with 22 loads), a partial
product and four full-adder levels into a carry-save sum register of the
first stage. Its logic takes 555 ps, but its launch clock arrives at 325 ps
and its capture clock at 269 ps at SS, since the launch register's branch of
the tree passes eleven buffers and the capture register's eight. That 56 ps
of skew limits the path. runs/018 had +13.0 ps with about 400 more clock
buffers than runs/016, and this layout +22.6 ps. The next change for it is
to bring the MAC's registers onto branches of one depth, or to give the
launch register's branch the capture branch's depth by useful skew after
the tree, and only then to split the Booth select's load.

Not checked and failed on the way
---------------------------------

* A trial sign-off of the f05f224 layout passed every check but ``record``,
  which compared its figures with release 1.2's (14 exceptions, one
  multicycle). That is expected before the new figures are recorded.
* ``make spares-fails`` failed on f05f224's layout, because its failing input
  matched only placed and not locked spares (E2).
* ``make equiv-steps`` stopped without a verdict in its register-by-register
  step on the 48 spare flops (E3). f2a04ae and d6627a2 leave the
  spares out of the mission-mode netlist, and both steps then proved the
  layout of the new outline equivalent.
* No change in metal of a revision bit was tried on the layout, and no scan
  capture pattern was simulated. Capture is covered by the mission-mode
  timing, which holds no exception between registers.
* ``make signoff-own-fails`` failed its SLVT and utilization inputs at
  first, because the damage script stopped on the kept spare and revision
  cells. The script now clears their ``dont_touch`` marks in its copy, and
  all nine failing inputs were rejected on this layout.
* A rebuild from the same flow scripts, in the trial sign-off, differed
  from the layout before it in the ECO's hold cells (fast-corner setup
  163.9 against 163.6 ps). The earlier build had run while the Makefile
  was being edited, which is the likely cause, but that was not proven.
  The release run (runs/021) repeated this run's final DEF exactly.
