TPMI pair selector integration guide
====================================

``tpmi_sel`` chooses, for every uplink UE with two antenna panels received at
two TRPs, the pair of rank-1 precoders that maximizes the sum rate over both
TRPs. It takes one UE's SRS channel estimates on the channel stream, scores
all 784 TPMI pairs in 32 subbands, and returns the best pair and its score on
the result stream. The block is hardened flat in ASAP7, and one layout is
signed off at two core clocks, 1474.56 MHz and 1597.44 MHz, so that you can
run it at either. The SoC carries four instances, one for each 100 MHz
carrier. The frozen
design has two hypothesis lanes (``LANES`` = 2), which you can read from bits
7:0 of the ``ID`` register and from ``lanes.txt`` among the hand-off views.

The ports, registers and transfers are in the interface description
(doc/interface.rst), and the algorithm and the derivation of the sizes are in
the specification (doc/specification.rst). Every figure below names the run
that made it. The run records are in runs/, and the figures are kept in
tables so that a later run can replace them. Figures that rest on the
macros' typical-only Liberty views are marked as estimates.

Throughput
----------

With two lanes a subband takes 392 cycles of ``clk``. In the bench's
sustained workload the block returned one result every 12,544 cycles
(runs/025), within the 13,000 cycles that two lanes are allowed: 8.51 us at
1474.56 MHz and 7.85 us at 1597.44 MHz, about 58 and 63 UEs in a 0.5 ms
slot. A UE that
arrives at an idle block gives its result a fixed number of cycles after its
last beat, which the interface description gives (Latency).

Outline and notch
-----------------

The block is an L. Its bounding box has the notch cut out at the upper
right, and the notch belongs to the PUSCH equalizer, which you place there.
The block has no cells, rows, grid, pins or wires in the notch. In the
abstract LEF the notch carries no obstruction, so your tools see it as free
space.

===================  ========================================================  ==========
 Figure               Value                                                     Run
===================  ========================================================  ==========
 Bounding box         220.320 by 220.320 um (48,541 um2)                        runs/025
 Notch                99.360 by 144.720 um, lower left at (120.960, 75.600)     runs/025
 Block area, the L    34,162 um2                                                runs/025
===================  ========================================================  ==========

Coordinates are from the lower left corner of the bounding box, in the
block's own orientation (R0).

Pins
----

Every signal pin is on the left or the bottom edge. The top edge, the right
edge and the two edges of the notch carry no pins. Pins on the left edge are
on M4 and pins on the bottom edge on M5. The table gives the span of each
group along its edge, from the lower left corner. The pins of releases 2.1
and 2.2 stand exactly where release 2.0's stand (runs/031, runs/032,
floorplan check).

=======  ======  =================================================  ======  ===================
 Edge     Layer   Pins                                               Count   Span (um)
=======  ======  =================================================  ======  ===================
 left     M4      ``clk``, at the height of the notch's lower edge   1       75.612
 left     M4      ``rst_n``, ``cfg_clk``                             2       83.580 to 83.676
 left     M4      ``cfg_rst_n`` and the AXI4-Lite ready and valid    6       88.668 to 89.148
                  outputs that it gates
 left     M4      other ``s_axil_*`` pins                            101     90.396 to 110.076
 left     M4      ``ch_ready``, ``ch_valid``, ``ch_last``,           195     114.588 to 186.492
                  ``ch_data``
 bottom   M5      ``scan_in``, ``scan_out``, ``scan_en``,            34      6.684 to 77.724
                  ``scan_mode``
 bottom   M5      ``res_valid``, ``res_ready``, ``res_data``         66      92.604 to 122.940
=======  ======  =================================================  ======  ===================

The bottom edge has no pins where the accumulator macros stand or where the
block's M5 straps reach the edge. The channel stream's budget (Port budgets)
assumes that the SRS channel estimator stands next to the upper half of the
left edge, and the result stream's larger budget allows for a longer way to
the uplink scheduler.

Supplies and power grid
-----------------------

The block's supply pins ``VDD`` and ``VSS`` are its vertical M9 straps, 1.6 um
wide. The two nets alternate every 5.4 um, so each net repeats every 10.8 um,
from x = 4.0 um (``VSS``) to x = 214.6 um. Straps left of the notch run the
full height of the block, and straps under the notch stop 1 um below it. The
straps reach 9 nm past the top and bottom edges of the bounding box
(runs/005), so your floorplan must leave room for them.

=====  ===========  =============  =================  ==========
 Net    M9 straps    Full height    Under the notch    Run
=====  ===========  =============  =================  ==========
 VDD    20           11             9                  runs/025
 VSS    20           11             9                  runs/025
=====  ===========  =============  =================  ==========

Inside the block the grid runs from the row rails on M1 and M2 through straps
on M5 to M8 up to the M9 pins (specification, Power grid). Your grid must
connect to every M9 strap of both nets along its length and hold it at the
supply, because the block's IR-drop figure takes each M9 pin shape as an
ideal supply. The drop in your own grid adds to the block's.

=====  =================  ======  ======================
 Rail   Static drop        Limit   Run
=====  =================  ======  ======================
 VDD    1.44% (estimate)   3%      runs/031, 1474.56 MHz
 VDD    1.52% (estimate)   3%      runs/031, 1597.44 MHz
 VSS    1.28% (estimate)   3%      runs/031, 1474.56 MHz
 VSS    1.36% (estimate)   3%      runs/031, 1597.44 MHz
=====  =================  ======  ======================

The worst drop on both rails lies at an accumulator macro on the bottom
edge.

Clocks
------

``clk`` runs at 1474.56 MHz (678.168 ps) or, in the faster grade, at
1597.44 MHz (626.001 ps). ``cfg_clk`` must come from the same
source, divided by two in the SoC's clock controller, with every rising edge
of ``cfg_clk`` on a rising edge of ``clk`` at the block's pins. Paths between
the two clocks are timed as ordinary single-cycle paths, so you must deliver
both clocks edge-aligned at the pins. The block's timing takes no offset
between them.

The block balances its two trees against each other (specification, Clock
trees). To balance the block against its neighbours, take the mean
insertion delays below as the latency from each clock pin to the block's
registers. The pin column counts the register clock pins that each mean
takes in.

========  =======  =======  ==========  =========  =========  =====================
 Clock     Corner   Pins     Mean (ps)   Min (ps)   Max (ps)   Run
========  =======  =======  ==========  =========  =========  =====================
 clk       SS       20,200   304.8       260.3      339.9      runs/032 (own check)
 cfg_clk   SS       206      307.2       305.0      309.8      runs/032 (own check)
 clk       TT       20,200   225.4       191.0      251.9      runs/032 (own check)
 cfg_clk   TT       206      225.1       222.9      227.3      runs/032 (own check)
 clk       FF       20,200   180.1       151.8      202.8      runs/032 (own check)
 cfg_clk   FF       206      176.5       174.5      178.4      runs/032 (own check)
========  =======  =======  ==========  =========  =========  =====================

These come from ``make clock-tree`` (``scripts/report_clocks.tcl``), which
reads the routed layout's SPEF and writes ``build/own/clocks.rpt``. The
trees are the same at both grades. The
earliest ``clk`` pins belong to the product buffer's active bank, which is
clocked one buffer ahead of the rest on purpose (specification, Clock
trees).

The constraints (``constraints/func.sdc``) assume the following for both
clocks. Your clock network must stay within them.

=====================================  =======
 Assumption                             Value
=====================================  =======
 Setup uncertainty                      20 ps
 Hold uncertainty                       8 ps
 On-chip variation, cells and wires     5%
 On-chip variation, SRAM cell delays    10%
=====================================  =======

Resets
------

Each clock domain has its own active-low reset pin, ``rst_n`` for ``clk``
and ``cfg_rst_n`` for ``cfg_clk``. The pins are asynchronous, and each
enters a two-flop synchronizer that samples it on assertion and on release.
You can apply either reset alone, or both together, at any time, but both
clocks must run while a reset is low. No order is required between the two.

===============  ===================================  =====================================================
 Pin              Minimum low time                     Clears
===============  ===================================  =====================================================
 ``rst_n``        8 cycles of ``clk`` (5.43 ns, 5.01   channel input, bank states, search, lanes, result
                  ns at 1597.44 MHz)
                                                       queue, and the counters ``RESULT_COUNT``,
                                                       ``DROP_COUNT`` and ``UE_COUNT``
 ``cfg_rst_n``    4 cycles of ``cfg_clk`` (the same    AXI4-Lite slave, ``CTRL`` (to 0) and the shadow and
                  time)
                                                       working masks (to all ones)
===============  ===================================  =====================================================

``rst_n`` needs eight cycles because, when both resets fall together,
``CTRL`` and the masks are cleared only on the fourth ``cfg_clk`` edge, and the
channel input must not leave reset before then.

On each domain the ready and valid outputs close together. If edge 1 is the
first rising edge of the domain's clock that samples its reset pin low,
transfers still complete on edges 1 and 2, and the ready and valid outputs
are 0 from just after edge 2 until the domain leaves reset. They change only
on a rising edge of their clock, so a neighbour that keeps running sees a
clean handshake. At power-up their value is unknown until the second edge
that samples the reset pin low, so keep every handshake with the block off
until then.

===============  =====================================  ==============================================
 Pin              Ports that close                       First edge that can take a transfer
===============  =====================================  ==============================================
 ``rst_n``        ``ch_ready``, ``res_valid``            4th ``clk`` edge after ``rst_n`` rises
 ``cfg_rst_n``    ``s_axil_awready``, ``wready``,        4th ``cfg_clk`` edge after ``cfg_rst_n`` rises
                  ``arready``, ``bvalid``, ``rvalid``
===============  =====================================  ==============================================

These edges hold in mission mode. With ``scan_mode`` at 1 the channel input
and the AXI4-Lite slave can each take a transfer one edge earlier (interface
description, Reset).

With ``rst_n`` alone, every UE being received, waiting or searched is lost
without a result, and a result on the port is withdrawn. The registers keep
their values, so the stream reopens without software. With ``cfg_rst_n``
alone, an AXI4-Lite transaction in progress gets no response, and
``CTRL.enable`` is 0 afterwards, so the channel input takes no new header
until software sets it again. The UEs already accepted complete with the
masks they captured, and their results are delivered. After ``cfg_rst_n``,
with or without ``rst_n``, write the shadow masks and ``COMMIT`` if you need
other masks than all ones, and then set ``CTRL.enable``.

Port budgets
------------

Each port group has a budget for the part of the clock period that your side
uses. A budget counts from the mean arrival of the clock at the block's own
registers, not from the clock pin. On an input, your launch and wire may
take up to the budget after the clock edge. On an output, the block leaves
the budget for your wire and capture register, setup included. The minimum
input and output delays are 0 on every port.

===================================  =============  =============  ============================================
 Interface                            Clock          Budget (ps)    Ports
===================================  =============  =============  ============================================
 Channel stream                       ``clk``        270            ``ch_valid``, ``ch_data``, ``ch_last``,
                                                                    ``ch_ready``
 Result stream                        ``clk``        340            ``res_valid``, ``res_ready``, ``res_data``
 AXI4-Lite                            ``cfg_clk``    610            ``s_axil_*``
 Scan, chains 0 to 14 and controls    ``clk``        340            ``scan_en``, ``scan_mode``,
                                                                    ``scan_in[14:0]``, ``scan_out[14:0]``
 Scan, chain 15                       ``cfg_clk``    340            ``scan_in[15]``, ``scan_out[15]``
===================================  =============  =============  ============================================

The budgets are the same in ps at both grades, so your side keeps what it
had and the block's side has 52.2 ps less at 1597.44 MHz. The registers on
port paths lie within 16.8 ps of their clock's mean arrival (runs/031),
against sign-off's bound of 5% of the period, 33.9 ps and 31.3 ps.

The budgets assume that a BUFx2_ASAP7_75t_L drives every input and that every
output drives 4 fF. The reset pins have no budget. Only the wire from each
reset pin to its synchronizer is bounded, at one ``clk`` period, inside the
block.

Scan
----

Every flop is on one of 16 scan chains except the four flops of the two reset
synchronizers. The 48 spare flops are on the chains too, with their D pins
tied low, the two of the AXI4-Lite unit on the ``cfg_clk`` chain. No chain mixes the two clocks. In shift mode the tester drives
both clock pins at 100 MHz with rising edges together, holds ``scan_en`` and
``scan_mode`` at 1, and changes the reset pins only while the clocks are
stopped. ``scan_mode`` bypasses the reset synchronizers for the units, so the
units' resets come straight from the pins. The ports stay gated by the
synchronizers' second flops, which go on sampling the pins, so they close and
open two edges after a pin changes, as in mission mode. In mission mode
``scan_en`` and ``scan_mode`` must be 0.

A capture edge (``scan_en`` at 0 between shifts) clocks the mission logic,
with every clock gate following its own enable. The mission-mode constraints
time every path between registers of one clock as a single-cycle path, with
no multicycle or false path, so their hold checks hold for any state that is
shifted in, and their setup checks hold for any capture clock up to
1474.56 MHz. Capture therefore needs no masking, and that includes the
product buffer's active bank. In release 1.2 the bank's copy had its hold
check moved one cycle back, which held only in mission mode. Release 1.3
gates the active bank in the same groups as the fill bank and removes that
exception (specification, Clock trees). Hold the reset pins steady through
a capture edge, because ``scan_mode`` takes the units' resets straight from
the pins.

The shift constraints (``constraints/shift.sdc``) give every port a budget of
2 ns on each side at 100 MHz.

================================  ============  ======  ==============  =========
 Chains                            Clock         Flops   Polarity        Run
================================  ============  ======  ==============  =========
 1, 2, 4 to 6, 8 to 10, 12 to 14   ``clk``       1,346   non-inverting   runs/031
 0, 3, 7, 11                       ``clk``       1,345   inverting       runs/031
 15                                ``cfg_clk``   203     inverting       runs/031
================================  ============  ======  ==============  =========

An inverting chain delivers at ``scan_out`` the complement of the bit shifted
in at ``scan_in``. The chains are stitched along the clock leaves after the
clock tree, so their lengths and polarity can change with every layout. Take
them from the hand-off netlist with::

    python3 scripts/scan_chains.py build/tpmi_sel/views/tpmi_sel.v -o chains.txt

The script prints each chain's length and polarity and fails if a chain
forks, stops or leaves a scan flop out. ``make scan-shift`` shifts a pattern
through every chain of the routed netlist in the simulator.

Spare cells and the revision field
----------------------------------

The layout carries 48 groups of spare cells (816 cells), for a later fix in
metal alone. Each group holds two inverters, a BUFx2, two NAND2, two NOR2,
an AOI21, an OAI21, an AOI22, an OAI22, an XOR2, an XNOR2, an AO22 (the
2-input multiplexer, with an inverter on its select), a scan flop and a
tie-high and a tie-low cell. The spares' inputs are tied, their outputs are
free, and every spare cell is named ``spare_<unit>_<group>_<cell>``
(for example ``spare_axil_0_nand2_1``), so you can find a group by the unit
it sits in. The specification (Spare cells) gives the groups of each unit.
They are placed cells. Count them in the block's area and leakage, and
leave them in any netlist flow at the top: they are ``dont_touch`` in the
block's database and must stay that way.

=============================  ===========  ==========
 Figure                         Value        Run
=============================  ===========  ==========
 Spare cells                    816          runs/031
 Placed cells with spares       97,926       runs/031
 Placed cells without spares    97,110       runs/031
=============================  ===========  ==========

runs/layout_spares.png shows the groups on the routed layout.

Bits 15:8 of the ``ID`` register give the version of the metal layers,
0x01 in release 1.3 and 0x02 in releases 1.4, 2.0, 2.1 and 2.2. Each bit is driven by one of
a side-by-side pair of tie cells (``u_axil.g_revision[N].u_tie.u_high``
and ``u_low``), and an ECO that changes the function raises the version by
moving a bit's connection from one cell of its pair to the other in metal.
Read the version at boot, so that software can tell the releases apart.

Release 2.0
-----------

Release 2.0 is a new base, laid out afresh and signed off at two core
clocks on one layout. Its function is release 1.4's, now in the RTL: a
write to an address that is not ``CTRL``, ``COMMIT``, ``MASK1`` or
``MASK2`` returns SLVERR and changes nothing, and ``ID`` reads 0x54500202
with two lanes. The layout is closed at 626.001 ps, so the base grade has
52.2 ps more on every core-clock path.

==============================  =========================================================
 For the integrator              Release 2.0 against release 1.4
==============================  =========================================================
 Register behaviour              Unchanged: SLVERR for a write to any address but the four
                                 writable registers, version 0x02 in ``ID``
 Pins, edges, order, supplies    Unchanged, and the pin map's order along each edge is
                                 the same
 Function and ports              Unchanged, and so are the latency and the throughput in
                                 cycles
 Outline                         220.320 by 220.320 um, against 217.728 by 218.160 um,
                                 from the 63% rule on the new netlist. The notch keeps its
                                 proportions and the pins their edges and order, at new
                                 coordinates
 Netlist and views               New, from a new layout. The spare cells are all unused
                                 again
 Constraints                     The same budgets in ps. For 1597.44 MHz use
                                 ``tpmi_sel_1597_func.sdc`` and ``tpmi_sel_1597_shift.sdc``
 Power                           Given for each grade below
==============================  =========================================================

Sign your top off with the views of release 2.0 and the constraints of the
grade that you run.

Release 2.1
-----------

Release 2.1 keeps release 2.0's function, ports, outline, clocks and
constraints, and takes power out. Every SRAM clock pin now has a clock gate
of its own, which passes the clock only on the edges where the SRAM is
accessed, and the divider, the Gram MAC and the product buffer's column
terms take their clock through gates that open only while they work
(specification, Power). The layout is new and closed again at 626.001 ps.

==============================  =========================================================
 For the integrator              Release 2.1 against release 2.0
==============================  =========================================================
 Pins, edges, supplies           Unchanged. Every pin stands at release 2.0's
                                 position, on the same layer, and the supplies are
                                 the same (table Pins)
 Outline                         Unchanged, 220.320 by 220.320 um
 Function, ports, registers      Unchanged: the same latency and throughput in cycles,
                                 version 0x02 in ``ID``
 Constraints and timing          The same budgets and constraints at both grades. The
                                 timing models are new, from the new layout
 Netlist and views               New, from a new layout, with 21 more clock gates (16 at
                                 the SRAM clock pins). The spare cells are all unused
 SRAM clocks                     Each SRAM clock pin is driven through its own gate, so an
                                 SRAM sees a clock edge only when it is read or written.
                                 Nothing outside the block depends on that
 Power                           74.9 mW at 1474.56 MHz and 79.7 mW at 1597.44 MHz,
                                 against 128.9 mW and 138.2 mW (estimates), split
                                 below
==============================  =========================================================

Sign your top off with the views of release 2.1 and the constraints of the
grade that you run.

Release 2.2
-----------

Release 2.2 mends the AXI4-Lite slave's order of transactions. Once a read
has gone ahead of a complete write, the slave takes no further read address
until that write has been carried out, so a master that keeps ``arvalid``
at 1 no longer holds a write back, and a read still waits behind at most one
write (interface description, Order). Release 2.1 held such a write back for
as long as the reads went on. The layout is new and keeps release 2.0's
outline and pins.

==============================  =========================================================
 For the integrator              Release 2.2 against release 2.1
==============================  =========================================================
 Pins, edges, supplies           Unchanged. Every pin stands at release 2.0's
                                 position, on the same layer, and the supplies are
                                 the same (table Pins)
 Outline                         Unchanged, 220.320 by 220.320 um
 AXI4-Lite                       A write is carried out behind at most one read,
                                 whatever the master does with ``arvalid``. Nothing
                                 else changes at the ports, and the registers and
                                 responses are the same
 Function, latency               Unchanged: the same latency and throughput in cycles,
                                 version 0x02 in ``ID``
 Constraints and timing          The same budgets and constraints at both grades. The
                                 timing models are new, from the new layout
 Netlist and views               New, from a new layout with one more flop in the
                                 AXI4-Lite unit. The spare cells are all unused
 Power                           75.3 mW at 1474.56 MHz and 80.2 mW at
                                 1597.44 MHz (estimates), split below
==============================  =========================================================

Sign your top off with the views of release 2.2 and the constraints of the
grade that you run.

Power
-----

The power figure comes from the bench's sustained workload (``+test=workload``),
eight UEs back to back with ``res_ready`` held at 1, so that each channel
buffer bank is used four times. Both clocks run at full rate, at each
grade's period, and the activity of that run is applied at TT. The activity
comes from a run without cell delays, so glitch power is left out. The macro
power rests on the macros' typical-only Liberty views and the per-macro
figures of the sign-off limits, so every figure is an estimate. ``make
power-table`` splits sign-off's power by instance. The SRAM clock pins are
given as the kit's models charge them, 1.345 pJ on every edge that reaches
the pin, and a production macro spends less on its clock than that.

============================================  ============  ============  =========
 Part                                          1474.56 MHz   1597.44 MHz   Run
============================================  ============  ============  =========
 SRAM clock pins, as the kit's models charge   15.95 mW      17.27 mW      runs/032
 SRAMs, the specification's estimate           15.60 mW      15.60 mW      runs/032
 SRAMs, other pins and leakage                 1.59 mW       1.59 mW       runs/032
 Clock network                                 8.32 mW       9.01 mW       runs/032
 Registers                                     18.29 mW      19.81 mW      runs/032
 Logic, hold cells, spares, leakage            15.60 mW      16.86 mW      runs/032
 Total                                         75.34 mW      80.16 mW      runs/032
 Standard cells (total less the SRAMs)         42.21 mW      45.70 mW      runs/032
 Release 2.0's total                           128.92 mW     138.19 mW     runs/027
============================================  ============  ============  =========

At that power the static IR drop is 1.44% on VDD and 1.28% on VSS at the
base grade, and 1.52% and 1.35% at the faster one (runs/032), so take your
share of the drop from the grade that you run.

Hand-off views
--------------

The hand-off is release 2.2. ``make views`` writes its views into
``build/tpmi_sel/views`` from the final database of ``make gds``
(``final.odb``, ``final.spef`` and ``final.gds``), which the ECO stage
after routing leaves. The timing models and constraints are written without
the driving cell, because a driver would count its own delay into every
arc. The timing models hold no period, so they serve both grades, and each
grade has its own constraints.

============================  =============================================================
 File                          Content and how it is made
============================  =============================================================
 ``tpmi_sel.lef``              Abstract with the pins, the M9 supply straps and obstructions,
                               with the notch free, from the routed layout
 ``tpmi_sel_slow.lib``         Timing model of the mission mode at SS, from the routed
                               layout, its SPEF and the SS libraries alone
 ``tpmi_sel_fast.lib``         The same at FF
 ``tpmi_sel.v``                Routed netlist with the scan chains stitched
 ``tpmi_sel.spef``             Parasitics of the routed layout, a copy of ``final.spef``.
                               Its ``*DATE`` line holds the time of extraction, so two
                               builds of one commit differ in that line alone
 ``tpmi_sel_func.sdc``         Mission-mode constraints at 1474.56 MHz, with the port
                               budgets referred to a register at the mean clock arrival
 ``tpmi_sel_shift.sdc``        Shift-mode constraints of that grade, written the same way
 ``tpmi_sel_1597_func.sdc``    Mission-mode constraints at 1597.44 MHz, the same budgets
                               in ps
 ``tpmi_sel_1597_shift.sdc``   Shift-mode constraints of that grade
 ``tpmi_sel.gds``              Layout, a copy of ``final.gds``, with the cells merged in and
                               the two SRAM macros as empty cells. It holds no write time,
                               so two builds of one commit give the same file
 ``lanes.txt``                 The lane count, read from ``rtl/tpmi_sel.sv``
============================  =============================================================

``make views-check`` reads the views back. It checks every file against the
layout, links the abstract and each timing model as the only instance of a
top in the router, compares the models' port timing with the routed database
at SS and FF, and runs the netlist through reset in the simulator (runs/011).
Run it after every new layout. The closing sign-off builds the views and
reads them back among its own checks (runs/032). runs/032 lists the
checksums of the views of release 2.2, runs/031 those of release 2.1,
runs/028 those of release 2.0,
runs/023 those of release 1.4,
runs/021 those of release 1.3, runs/019 those of release 1.2, runs/017
those of release 1.1 and runs/013 those of release 1.0, so that you can
check a rebuild or a copy against them.

The kit has no layout of the two SRAM macros, so their cells in the GDS are
empty and the layout check takes them as their LEF pins.

On-chip variation
~~~~~~~~~~~~~~~~~

The block is timed with 5% on-chip variation, a derate of 0.95 early and
1.05 late on cells and nets, and 0.90 early and 1.10 late on the SRAMs' cells
(``constraints/func.sdc``). The Liberty models carry no on-chip variation.
As read, their clock-to-output arcs are 5% short at SS and 5% long at FF,
which makes both the setup and the hold check at the top optimistic
(runs/011). You must therefore apply the same derate, 0.95 early
and 1.05 late, to the block's cell at the top. No port arc passes through an
SRAM, so the SRAMs' derate needs nothing further, and the models' setup and
hold times at the inputs already match the layout.

===================  ===========  ==========  ==========  ==========  ==========
 Arc                  Corner       Model       Derated     Layout      Run
===================  ===========  ==========  ==========  ==========  ==========
 clk to res_valid     SS, late     484.1 ps    508.3 ps    508.3 ps    runs/032
 clk to res_valid     FF, early    259.6 ps    246.6 ps    246.7 ps    runs/032
===================  ===========  ==========  ==========  ==========  ==========

``make views-check`` compares seven port figures at each corner in this way.
With the derate, all 14 came within 0.2 ps of the layout's, against a limit
of 2 ps (runs/032).

What is open
------------

Release 2.2 is signed off at both grades on one layout (runs/032), and its
release run on a fresh clone is runs/033. These points remain open:

* One mutant of the sign-off's draw and one of its control draw survive,
  although a unit or lane test fails on each (tb/README.rst).
* The SRAM views are typical only. The power, the IR drop and the slack of
  every path through a macro are estimates until real memory views replace
  them. The SRAM clock power is the kit's model of 1.345 pJ an edge.
* The timing models carry no on-chip variation (section above).
* No scan capture pattern was simulated.
* The block holds 96,409 placed cells without its 816 spares (88,338
  synthesized), above the plan's 82,000.
