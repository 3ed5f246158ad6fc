Metal change of release 1.4
===========================

Release 1.4 changes the write response and the version of release 1.3 in
metal alone (specification, Metal change of release 1.4). ``make
eco-layout`` rebuilt release 1.3's final database, found its DEF at runs/021's
checksum (8b8f4ffe...), and ran ``eco/metal_eco1.tcl`` on it. The change
took 15 s on eight threads. Then ``signoff run signoff/tpmi_sel_eco1.toml
--record`` signed the layout off, and ``make eco-own`` ran every own check
on it::

    PASS  frozen       15 of 15 items passed, 304 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_lanes=2 bench_ue_cycles=12544 synth_cells=82353 die_area_um2=47500
             cell_area_um2=15296 power_mw=128.06 setup_slack_ns=0.022629 hold_slack_ns=0.006874
             exceptions=12 excepted_endpoints=34 max_delays_ns=0.67817
    SIGNOFF PASS tpmi_sel_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff-own: scan-shift, reset-x, slvt-share, utilization, lane-fanout, latency,
                 clock-tree, spares and views-check pass, and each one's failing input fails

The run took 48 minutes with four jobs and wrote tpmi_sel_eco1's 16
figures to runs/signoff.csv. The changed bench caught 28 of 30 drawn
mutants and 19 of 20 in control logic, and reached every line and branch
of the patched RTL (1,247 and 617). The synthesis of the patched RTL, the
equivalence reference only, has 82,353 cells against release 1.3's 82,487.
The port register skew of ``clk`` is 29.8 ps at SS (limit 33.9), the IR
drop 2.15% on VDD and 2.29% on VSS, and the power 128.1 mW, all as in
release 1.3 to the figure shown (the last two are estimates).

Routing the touched nets alone
------------------------------

The first routes showed that the detailed router does not keep a net to
its guides' layers, and that a lower top layer reroutes the block. Each
attempt below started from the same edits and guides on M2 and M3.

=======  ===================================================  ==========  ================  ========================
 Try      Detailed route                                       Nets        Layers of the     Abstract
                                                               changed     new wires
=======  ===================================================  ==========  ================  ========================
 1        top layer M3                                         29,907      --                --, extraction refused
                                                               rerouted                      the 28,577 faults left
 2        M2 to M7                                             22          M2 to M6          M4, M5, M6 obstructions
                                                                                             changed
 3        blockages on M4 to M7 over the touched nets'         842         M2 to M7          --
          cells
 4        M2 to M7, the touched nets first                     22          M2 to M6          --
 5        blockages where the abstract is free, 0.05 um        163         M2 to M7          --
          clear of its shapes
 6        the same, 0.075 um clear on M4 to M7                 22          M2 to M5          equal
=======  ===================================================  ==========  ================  ========================

In try 1 the router reported every net with wire above M3 and routed it
anew (DRT-9675). In try 2 it left the guides for M4 where M2 is full, and
the abstract's obstructions on M4 to M6 grew round the new wires. In tries
3 and 5 the wires already in place broke the spacing to the blockages (the
check-only route of the base with try 5's blockages gave 547 metal spacing
faults), and the router moved 820 and 141 other nets to mend them. The
router takes a blockage as wide metal, which wants 0.072 um on M4 to M7, so
try 6 keeps 0.075 um clear of the abstract's shapes there and 0.03 um on
M3: the check-only route of the base then gave no fault. The committed
script (16bbe31 and later) is try 6 without the touched nets first, which
changed the same 22 nets on the same layers and kept the abstract, and
``scripts/def_changes.py`` compared its DEF with release 1.3's.

Edits
-----

The script's edit list (``build/tpmi_sel_eco1/reports/eco1_edits.txt``),
with release 1.3's net names.

===========================  =====  =====================  ==========================
 Cell                         Pin    Old net                New net
===========================  =====  =====================  ==========================
 ``spare_axil_0_mux2``        A1     ``spare_axil_0_high``  ``_022684_`` (a4)
 ``spare_axil_0_mux2``        A2     ``spare_axil_0_high``  ``_022683_`` (a3)
 ``spare_axil_0_mux2``        B1     ``spare_axil_0_high``  ``_017554_`` (!a4)
 ``spare_axil_0_mux2``        B2     ``spare_axil_0_high``  ``_017552_`` (!a2)
 ``spare_axil_0_mux2``        Y      --                     ``eco1_word_not_writable``
 ``spare_axil_0_nand2_0``     A      ``spare_axil_0_low``   ``_022767_`` (bits 11:8 clear)
 ``spare_axil_0_nand2_0``     B      ``spare_axil_0_low``   ``_022768_`` (bits 1:0 clear)
 ``spare_axil_0_nand2_0``     Y      --                     ``eco1_outer_bits_set``
 ``spare_axil_0_nand2_1``     A      ``spare_axil_0_low``   ``_017556_`` (!a6)
 ``spare_axil_0_nand2_1``     B      ``spare_axil_0_low``   ``_017557_`` (!a7)
 ``spare_axil_0_nand2_1``     Y      --                     ``eco1_bits_7_6_set``
 ``spare_axil_0_nor2_0``      A      ``spare_axil_0_high``  ``eco1_outer_bits_set``
 ``spare_axil_0_nor2_0``      B      ``spare_axil_0_high``  ``eco1_bits_7_6_set``
 ``spare_axil_0_nor2_0``      Y      --                     ``eco1_upper_clear``
 ``spare_axil_0_nor2_1``      A      ``spare_axil_0_high``  ``eco1_word_not_writable``
 ``spare_axil_0_nor2_1``      B      ``spare_axil_0_high``  ``_022685_`` (a5)
 ``spare_axil_0_nor2_1``      Y      --                     ``eco1_word_writable``
 ``spare_axil_0_aoi21``       A1     ``spare_axil_0_low``   ``eco1_word_writable``
 ``spare_axil_0_aoi21``       A2     ``spare_axil_0_low``   ``eco1_upper_clear``
 ``spare_axil_0_aoi21``       Y      --                     ``eco1_slverr``
 ``_147462_`` (AO32)          A3     ``_076415_``           ``eco1_slverr``
 ``_092490_`` (AO221)         B1     ``_023089_`` (u_high)  ``_056721_`` (u_low), bit 8
 ``_092494_`` (AO221)         B1     ``_023094_`` (u_low)   ``_056715_`` (u_high), bit 9
===========================  =====  =====================  ==========================

The nets whose pins changed are the 22 of the plan, and no other: the nine
input nets with one spare pin more, the six new nets, the comparison's
output with its load gone, the group's two tie nets with the used pins
gone, and the four revision nets. ``make eco-equiv`` lists them from the
two DEFs, and the equivalence tool proved the change's routed netlist (mission mode,
the spares not in use left out) equivalent to the patched RTL in 26 s.
``make eco-equiv-fails`` proved release 1.3's netlist not equivalent to it
(exit 1, 161 s).

Routing
-------

``scripts/def_changes.py`` compared the final DEFs: 22 nets changed, no
other net's wiring moved, and no wire changed above M5.

=======  ==============  ==================  ================
 Layer    Shapes changed  Wire removed (um)   Wire added (um)
=======  ==============  ==================  ================
 M1       95              --                  --
 M2       287             16.0                32.0
 M3       169             19.0                29.8
 M4       45              2.6                 75.9
 M5       7               --                  6.2
 V1       95              (vias)
 V2       130             (vias)
 V3       48              (vias)
 V4       14              (vias)
=======  ==============  ==================  ================

M1 changes only where a V1 via lands on a pin. The longest new net is
``_017552_`` with 17.1 um, then ``_022683_`` (15.3 um), ``_022768_`` (15.2 um)
and ``eco1_slverr`` (14.1 um). The kit's rules hold no antenna ratios, and
``check_antennas`` found no violation. The route left no rule violation
(``drt::check_drc``) and the wiring check no fault. The blockages left free
2.4 um2 of M3, 22.2 of M4, 72.5 of M5, 152.2 of M6 and 140.6 of M7 in the
242.0 um2 of the touched nets' regions, and ``make eco-views`` found the
abstract of release 1.4 equal to release 1.3's.

The sign-off's [frozen] check passed 15 of 15: base layers, placement,
ports, pins, pin order, outline and clock tree as in release 1.3, and V5
to M9 unchanged::

    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
           nets_rerouted 22 (at most 22)

Timing of the touched paths
---------------------------

From the script's own timing, on the base's and then the change's
extraction, with the mission-mode constraints:

==========================================  ===========  ===========  ===========  ===========
 Path                                        Setup SS,    Setup SS,    Hold FF,     Hold FF,
                                             before       after        before       after
==========================================  ===========  ===========  ===========  ===========
 Through A3 of the response's AO32           +1067.6 ps   +1049.8 ps   +54.1 ps     +62.2 ps
 Into ``rdata_q[8]`` (version bit 8)         +359.2 ps    +358.9 ps    +26.2 ps     +26.3 ps
 Into ``rdata_q[9]`` (version bit 9)         +359.8 ps    +359.8 ps    +26.4 ps     +26.5 ps
==========================================  ===========  ===========  ===========  ===========

The sign-off's worst paths of each mode, release 1.3 (runs/021) against
release 1.4:

======  ======  ==================================================  ==============================================================  ========  ========
 Mode    Check   Start                                               End                                                             1.3 (ps)  1.4 (ps)
======  ======  ==================================================  ==============================================================  ========  ========
 func    setup   ``u_gram.u_mac.y_i_q[33]``                          ``u_gram.u_mac.u_im.g_group[3].g_bit[14].g_sum.sum_bit_q``      +22.6     +22.6
 func    setup   ``u_pbuf.u_columns.g_port[3].g_part[3].sum_q[0]``   ``u_pbuf.u_columns.u_im[82]``                                   +24.6     +24.6
 func    setup   ``u_pbuf.u_columns.negate[9]``                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[6]``               +25.0     +25.0
 func    hold    ``scan_in[4]``                                      ``g_lane[0].u_lane.u_table.g_bank[1].g_entry[12].data_q[31]``   +7.3      +6.9
 func    hold    ``ch_data[163]``                                    ``u_chan_in.beat_data_q[163]``                                  +7.6      +7.2
 func    hold    ``scan_in[7]``                                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[16]``              +7.7      +7.3
 shift   setup   ``rst_n``                                           ``u_chan_in.ready_q``                                           +457.2    +457.2
 shift   setup   ``rst_n``                                           ``g_lane[1].u_lane.reset_q``                                    +465.8    +465.8
 shift   setup   ``rst_n``                                           ``g_lane[0].u_lane.reset_q``                                    +471.8    +471.8
 shift   hold    ``scan_in[4]``                                      ``g_lane[0].u_lane.u_table.g_bank[1].g_entry[12].data_q[31]``   +7.3      +6.9
 shift   hold    ``ch_data[163]``                                    ``u_chan_in.beat_data_q[163]``                                  +7.6      +7.2
 shift   hold    ``scan_in[7]``                                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[16]``              +7.7      +7.3
======  ======  ==================================================  ==============================================================  ========  ========

Names in the product buffer and the Gram unit are given without their
leading ``u_search.``. Setup is unchanged. The three worst hold paths, all
port paths into ``clk`` registers far from the change, lost 0.4 ps each.
The own check's clock tree figures moved by at most 0.1 ps, and the change
touched no net of these paths, so the cause was not found. The port
budgets of the AXI4-Lite ports now refer to ``mask2_shadow_q[12]`` in place
of ``mask2_shadow_q[14]`` (the views' SDC), which shows that the new wires'
coupling moved the ``cfg_clk`` arrivals slightly.

Views
-----

``make eco-views`` wrote release 1.4's views from the change's database.
The abstract and ``lanes.txt`` equal release 1.3's, and the others changed.
runs/023 gives their checksums from the release run.

The picture
-----------

runs/layout_eco1.png (``make eco-picture``) shows the change's corner at
the left edge, x 0 to 16 um and y 95 to 123 um: the six spares in use in
red, the other cells on a changed net in blue, and the new wires of the 22
nets in black. The address flops sit at the left edge, the spare group
about 10 um to their right, the response's AO32 and register below, and
the two revision pairs with their read multiplexer cells at the top.

What was not checked
--------------------

No scan capture pattern was simulated. The three cells of the old
comparison have no load now, and their faults can't be seen at a scan
output. The SRAM views are typical only, so the IR drop, the power and the
SRAM paths are estimates.
