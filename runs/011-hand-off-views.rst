Hand-off views
==============

The hand-off views of ``tpmi_sel`` were built from the routed layout of the
frozen RTL, the one that runs/009 signed off, and each was read back in the
tool that consumes it. ``make views`` now runs three router sessions on the
final database: the mission mode at SS and at FF, each of which writes its
timing model, and the shift mode, which writes only its SDC. It took 26 s on
four threads. You build and check the views with::

    make views
    make views-check
    make views-check-fails

``views-check`` reads what ``make views`` left in ``views/`` beside the
layout, so run it after every new layout. The layout used here was built
before commit 5dde102 changed three RTL files, so these views must be built
again with the next layout.

Views
-----

Every view passed its file check (``scripts/check_views.py``)::

    views: PASS notch            0 LEF shapes inside the notch from (125.280, 79.920) um
    views: PASS pins_def         407 LEF pins, 407 DEF pins, 0 differ in name, layer or place
    views: PASS pins_gds         447 of 447 LEF pin shapes found in the GDS with their labels
    views: PASS supplies         VDD 21 straps, VSS 21 straps on M9
    views: PASS liberty_slow     405 pins at 0.63 V, arcs from clk 489, from cfg_clk 170
    views: PASS corners          clk to res_valid at the smallest load: 471.7 ps at SS, 266.7 ps at FF
    views: PASS lanes            lanes.txt gives LANES 2, the netlist holds 2 lanes

=========================  ==================================================  ==================================
 View                       Contents                                           Checked against
=========================  ==================================================  ==================================
 ``tpmi_sel.lef``           228.528 x 228.960 um, 405 signal pins (305 on M4,   the DEF's pins and blockages, and
                            100 on M5), VDD and VSS on M9, no blockage of the   the GDS's pin shapes and labels
                            notch
 ``tpmi_sel_slow.lib``      timing model at SS (0.63 V), no driving cell        the routed database at SS
 ``tpmi_sel_fast.lib``      timing model at FF (0.77 V), no driving cell        the routed database at FF
 ``tpmi_sel.v``             routed netlist, 405 ports, two lanes                the LEF's pins, the reset bench
 ``tpmi_sel.spef``          parasitics of the routed layout                     identical to the layout's
 ``tpmi_sel_func.sdc``      mission mode, ``scan_en`` at 0, 802 port delays     clock periods, case analysis
 ``tpmi_sel_shift.sdc``     scan shift, ``scan_en`` at 1, 802 port delays       clock periods, case analysis
 ``tpmi_sel.gds``           merged GDS, top cell ``tpmi_sel``                   the LEF's pins
 ``lanes.txt``              ``LANES 2``                                         the lanes in the netlist
=========================  ==================================================  ==================================

Neither SDC holds a ``set_driving_cell``. The mission mode leaves its driver
out by the switch that the timing models use, and the shift mode's tester
driver is dropped from a copy of ``constraints/shift.sdc`` before it is read.
The port delays of both modes count from a register inside the block
(``-reference_pin``), as the constraints do.

Reading the views back
----------------------

The router read the technology LEF, the abstract and one timing model, and
linked a top that holds the block as its only instance. Every pin of the
abstract found a pin of the model at both corners::

    read views: PASS linked views_top, 405 block pins, 0 without a timing model

The simulator compiled the views' netlist with the kit's cell models and ran
the four-state reset bench on it::

    reset: 2983 values known
    RESET X PASS

The same figures were then taken from the top and from a router session with
``final.odb``, ``final.spef`` and ``constraints/func.sdc`` without the driver,
at the same corner. In both sessions the compared ports are timed from their
clock's edge at the clock port, because the mission mode's budgets count from
a register that the top can't see. An output's figure is its arrival, an
input's is its setup or hold time at the port, uncertainty included.

===================================  =========  ==========  ===================  ===========  ===============
Port figure                          Corner     Model (ps)  Model, derated (ps)  Layout (ps)  Difference (ps)
===================================  =========  ==========  ===================  ===========  ===============
clk to res_valid                     SS, late   482.39      506.51               506.73       -0.22
clk to ch_ready                      SS, late   536.73      563.57               563.30       +0.27
ch_valid at clk                      SS, late   -13.13      -13.13               -13.13       +0.00
ch_data at clk (worst bit)           SS, late   -44.54      -44.54               -44.54       +0.00
cfg_clk to s_axil_rdata (worst bit)  SS, late   423.42      444.60               444.41       +0.19
s_axil_awvalid at cfg_clk            SS, late   27.00       27.00                27.00        +0.00
s_axil_wdata at cfg_clk (worst bit)  SS, late   -76.34      -76.34               -76.34       +0.00
clk to res_valid                     FF, early  241.73      229.64               229.87       -0.23
clk to ch_ready                      FF, early  237.99      226.09               226.16       -0.07
ch_valid at clk                      FF, early  131.52      131.52               131.52       +0.00
ch_data at clk (worst bit)           FF, early  140.78      140.78               140.78       +0.00
cfg_clk to s_axil_rdata (worst bit)  FF, early  216.40      205.58               205.66       -0.08
s_axil_awvalid at cfg_clk            FF, early  107.06      107.06               107.06       +0.00
s_axil_wdata at cfg_clk (worst bit)  FF, early  127.90      127.90               127.90       +0.00
===================================  =========  ==========  ===================  ===========  ===============

The setup and hold arcs of the models match the layout exactly. The
clock-to-output arcs do not hold the block's on-chip variation: as read, they
are 5% short at SS (24.3 ps on ``res_valid``) and 5% long at FF (11.9 ps),
which makes both checks at the top optimistic. With the mode's
``set_timing_derate -early 0.95`` and ``-late 1.05`` applied at the top, every
figure comes within 0.3 ps of the layout's. The check allows 2 ps. A top that
times this block must therefore derate the block's cell by the same 5%.

No figure here rests on the typical-only SRAM views. No path runs from an
input port to a memory pin, or from a memory to an output port, so every port
arc of the models starts or ends at a flop.

Checks that fail
----------------

``make views-check-fails`` moves ``ch_data[0]`` into the notch in a copy of
the LEF, and reads the FF model as if it were the SS one. Both were
rejected::

    views: FAIL notch            1 LEF shapes inside the notch from (125.280, 79.920) um
    views: FAIL pins_def         407 LEF pins, 407 DEF pins, 1 differ in name, layer or place
    views: FAIL pins_gds         446 of 447 LEF pin shapes found in the GDS with their labels
    views: FAIL arcs_slow        1 of 7 port figures within 2.0 ps of the layout's
    views:      clk to res_valid: -218.97 ps

The views built before this run had no shift mode SDC and kept the mission
mode's under the old name, so they failed the file check (``7 of 9 views``).

Not checked
-----------

The shift mode has no timing model, only its SDC, and the typical corner has
no view. Only the seven port figures above were compared, at one load (4 fF)
and an ideal input slew. The netlist ran through reset only, with no traffic.
The GDS was compared with the LEF at its pins alone, and no DRC or LVS ran on
the views. The bench that runs the netlist is shown to fail on a damaged
netlist by ``reset-x-fails`` and was not damaged here.

The models give ``ch_ready`` arcs from both clocks, because the enable bit of
``CTRL`` (``cfg_clk``) reaches it through logic, and the 15 reserved
``res_data`` bits have no arc, because they are constant. At FF an input must
not change earlier than 131.5 ps after the edge at the ``clk`` pin (140.8 ps on
``ch_data``), because the block's tree delays its registers. The mission
mode's budgets count from a register's clock and so allow for this. The
abstract holds about 30,000 obstructions on the implant layers (LVTN, LVTP,
SLVTN, SLVTP). Right of the notch's edge they end at y = 79.889 um, below the
notch, and they were left as the router wrote them.

``make -n views`` with another ``BUILD_DIR`` always lists a full rebuild,
because the stamps hold the paths of their inputs. The views here were built
with ``-o`` on ``final.odb`` and ``final.gds`` of a copied layout.
