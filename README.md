# TPMI pair selector (`tpmi_sel`)

`tpmi_sel` is the two-TRP uplink precoder selector of the base-station
baseband SoC. For every UE with two antenna panels it searches all 784 pairs
of rank-1 TPMIs (one per panel) over 32 subbands, scores each pair by the sum
of the MMSE rates at both TRPs, and returns the best pair to the uplink
scheduler. It is hardened flat in ASAP7 at 1474.56 MHz with two hypothesis
lanes, eight 256x64 channel buffers and four 128x64 score accumulator
macros (two per lane), and the SoC carries four instances, one per carrier.

<img src="runs/layout.png" alt="Routed layout coloured by unit" width="360">

The picture shows the routed layout of runs/020 with its cells coloured by unit: the
channel buffers and front end in the left column, the product buffer at the
inner corner of the L, and the two lanes with their accumulators along the
bottom edge. runs/layout_units.png is a larger copy.

Release 1.3 is commit 057e28a, the base for changes in metal. It carries 816
spare cells, a version field in the `ID` register that a change in metal
can rewrite, and a product buffer whose bank copy meets hold by its clock
structure, with no timing exception between registers in either mode. On a
fresh clone of that commit, `make signoff SIGNOFF_ARGS=--release` rebuilt
the layout and the hand-off views, gave SIGNOFF PASS with the sign-off
command's release bars, and every own check passed (runs/021).
signoff/pending is empty. The figures below come from the whole sign-off of
the same design (runs/020), which the release run repeated, unless the last
column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1474.56 MHz (678.168 ps) at SS, 5% OCV | setup +22.6 ps at SS, hold +7.3 ps at FF, in both modes | runs/020 |
| Config clock | 737.28 MHz, in phase with `clk` | trees 296.7 ps and 291.7 ps at SS, gap 5.0 ps (limit 20) | runs/020 (own check) |
| Port budgets | 270, 340 and 610 ps from the mean arrival | met, port register skew 29.8 ps (limit 33.9) | runs/020 |
| Throughput | at most 13,000 cycles a UE with two lanes | 12,544 cycles | runs/020 (bench) |
| Lanes | 2 to 4 | 2 | runs/001 |
| Hypothesis pipeline | at most 18 cycles, score add one cycle | 17 cycles from the broadcast to the score write on the RTL and on the routed netlist, both lanes | runs/020 (own check) |
| Cells | about 82,000 placed | 82,487 synthesized, 93,520 placed and 816 spares | runs/020 |
| Utilization | 63% at RTL freeze | 65.7% routed, spares included | runs/020 (own check) |
| Die area | at most 52,324 um2 | 47,500 um2 (217.728 x 218.160 um) | runs/020 |
| SLVT share | at most 28% of cells | 10.24% | runs/020 (own check) |
| Static IR drop | at most 3% per rail | 2.15% on VDD, 2.29% on VSS (estimate) | runs/020 |
| Lane register fanout | at most 24 loads after routing | 24 in the lanes, 7 on the broadcast registers | runs/020 (own check) |
| DRC, LVS | no error beyond a stock block's | 0 router and 0 DRC violations, LVS clean | runs/020 |
| Power | -- | 128.1 mW over the sustained workload (estimate) | runs/020 |

Figures that rest on the typical-only SRAM views (the IR drop, power and
every path through an SRAM) are estimates.

## Releases

Release 1.1 recovers area through clock gates on the storage registers, a
Gram MAC built as one carry-save tree split over two stages, and the
interferer channels rotated in place. The specification's section on area by
unit and its recovery gives the plan, its review (doc/design_review.rst) and
the result. Release 1.2 keeps that RTL and moves the hold check of the
product buffer's bank copy one cycle back, proved by assertions in the
testbench (runs/018). That takes about 3,700 hold cells out of the layout,
but holds in mission mode only. Release 1.3 removes that exception and
gates the active bank in the same groups as the fill bank, with each copy
gate fed one buffer ahead of its fill gate, so the copy meets hold in every
mode without hold cells. It adds 48 groups of spare cells and a version
field from tie cells for changes in metal, and widens the die by 0.864 um
to hold the spares at the utilization rule (runs/020, specification, Clock
trees, Spare cells and Revision field).

| Figure | Release 1.0 | Run | Release 1.1 | Run | Release 1.2 | Run | Release 1.3 | Run |
|---|---|---|---|---|---|---|---|---|
| Synthesized cells | 102,758 | runs/013 | 82,537 | runs/016 | 82,537 | runs/018 | 82,487 | runs/020 |
| Placed cells, spares aside | 112,376 | runs/013 | 96,132 | runs/016 | 92,822 | runs/018 | 93,520 | runs/020 |
| Cell area | 17,315.1 um2 | runs/013 | 15,296.1 um2 | runs/016 | 15,158.0 um2 | runs/018 | 15,295.9 um2 | runs/020 |
| Die area | 52,324 um2 (228.528 x 228.960 um) | runs/013 | 47,311 um2 (216.864 x 218.160 um) | runs/016 | 47,311 um2 | runs/018 | 47,500 um2 (217.728 x 218.160 um) | runs/020 |
| Utilization, routed | 65.1% | runs/013 | 66.0% | runs/016 | 65.6% | runs/018 | 65.7% | runs/020 |
| Power | 154.8 mW | runs/013 | 125.9 mW | runs/016 | 127.7 mW | runs/018 | 128.1 mW | runs/020 |
| Worst setup slack, SS | +31.7 ps | runs/013 | +23.4 ps | runs/016 | +13.0 ps | runs/018 | +22.6 ps | runs/020 |
| Worst hold slack, FF | +10.3 ps | runs/013 | +12.7 ps | runs/016 | +13.2 ps | runs/018 | +7.3 ps | runs/020 |
| Cycles a UE | 12,544 | runs/013 | 12,544 | runs/016 | 12,544 | runs/018 | 12,544 | runs/020 |
| Spare cells | -- | -- | -- | -- | -- | -- | 816 | runs/020 |
| Hold cells, on the bank copy | -- | -- | 6,718, about 2,000 | runs/016 | 2,994, 0 (exception) | runs/018 | 3,763, 0 | runs/020 |

Release 1.0 is commit 74571aa. It still builds from its own commit, with the
outline and scripts it had. In a fresh clone of this repository run:

    git checkout 74571aa
    make gds

and `make signoff SIGNOFF_ARGS=--release` signs it off as runs/013 did.

Release 1.1 is commit f69aaaa and builds in the same way (runs/017).

Release 1.2 is commit 996f00e and builds in the same way (runs/019). Its
layout was rebuilt from 5d4aea6, which holds the same design, for the
comparison in runs/020 and came out with runs/018's 2,994 hold cells.

What is open:

- The placed cells, 93,520 without the spares, are under the recovery's
  target of 95,000 but above the plan's 82,000 for four lanes. The hold
  cells swing by several hundred between layouts of one netlist.
- The spare cells are not yet proven usable by a change in metal: no metal
  change of a spare or a revision bit was tried on the layout.
- With `LANES` = 4 the recovered RTL synthesizes to 116,528 cells, above the
  110,000 at which the sign-off run fits one level, and at 63% it would need
  about 14% more core than the release 1.0 outline holds (specification, Lane
  count).
- Three mutants of the sign-off's draw (28 of 30 caught, bar 85%) still
  count as survivors there, although a unit or lane testbench fails on each
  (tb/README.rst). The top testbench alone reaches 99.8% of the lines.
- The timing models carry no OCV, so doc/integration.rst asks you to derate
  the block at the top.

## Hand-off

`make views` builds the hand-off views from the final database into
build/tpmi_sel/views, and `make views-check` reads each one back
(runs/011). doc/integration.rst is the integrator's guide, and runs/021
gives the checksums of the views of release 1.3 (runs/019 those of 1.2,
runs/017 those of 1.1 and runs/013 those of 1.0).

| View | File |
|---|---|
| Layout | `tpmi_sel.gds` (merged with the cells' layouts) |
| Abstract | `tpmi_sel.lef`, the notch free, supply pins on M9 |
| Timing models | `tpmi_sel_slow.lib` (SS) and `tpmi_sel_fast.lib` (FF), without OCV |
| Netlist | `tpmi_sel.v` |
| Parasitics | `tpmi_sel.spef` |
| Constraints | `tpmi_sel_func.sdc`, `tpmi_sel_shift.sdc` |
| Lane count | `lanes.txt` (`LANES 2`) |

## RTL freeze

The outline of release 1.3 was set at dd1b0e6 by the 63% rule with the
spare groups counted: a 217.728 x 218.160 um bounding box (47,500 um2, a
98.064 x 142.560 um notch, 33,520 um2 of core over the L), which the
Makefile fixes (`DIE_WIDTH`, `DIE_HEIGHT`). The RTL of release 1.1 was
frozen at commit c6be27e with a 216.864 x 218.160 um outline (a9754ff),
which release 1.2 kept. Release 1.0 was frozen at befa3c2 with a 228.528 x
228.960 um outline.

## Using it

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, and doc/design_review.rst keeps the review of the plan.
The reference model and the test cases are in model/ and tests/cases/, and
the testbenches in tb/.

You need the sign-off command `signoff`, which is the project's sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout,
Verilator, Python 3 and the team's synthesis, place-and-route, simulation
and equivalence tools. tools/README.rst names them and the step each one
runs.

Build the layout from the sources with `make gds` (about five minutes on
eight threads). `make spares-picture` draws the spare cells
(runs/layout_spares.png), and `make copy-clocks` reports the clock arrivals
and hold of the product buffer's bank copy. The flow's stages are synthesis, floorplan, placement, clock
tree (which also restitches the scan chains by clock leaf), routing, an ECO
on the extracted routed layout (flow/eco.tcl, which reports each edit and
makes none when nothing is left to fix) and the final database, each saved
in build/tpmi_sel. Run the whole sign-off, the hand-off views and the own
checks with `make signoff` (about an hour; `SIGNOFF_ARGS=--record` writes the
figures to runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release
bars).

## Tests

Run every test with:

    make ci

CI runs the same command through `.ci/run` in a fresh clone. The script
installs any missing Debian package, checks that the tools are on the path
and calls `make ci`. Every step runs even after one fails, the target fails
at the end, and the summary goes to build/ci/summary.txt. A clean run of
commit 057e28a passed all eight steps in 15 minutes on 15 cores.

| Step | Target | What it checks | Time |
|---|---|---|---|
| Model | `ci-model` | The reference model's self-test | 3 s |
| Sign-off, sources | `ci-signoff` | Lock, design, bench, mutants and coverage | 7.5 min |
| Layout | `ci-flow` | The flow at full size through routing and GDS | 3.5 min |
| Flow check | `check-flow` | Constraints that match, no unconstrained endpoint in either mode, legal macros, connected supplies, no unrouted net, no router violation, and slack at both corners unless signoff/pending lists it | 10 s |
| Equivalence | `equiv` | The routed netlist against the RTL from both resets, in mission mode, with X in the RTL free | 40 s |
| Early sign-off | `ci-early` | Constraints and taps on the placed DEF | 3 min |
| Floorplan | `check-floorplan` | Utilization over the L-shaped core, the notch, pin sides, macros, keep-outs, scan chains, routing layers and lane density | 1 s |
| Floorplan check fails | `check-floorplan-fails` | The floorplan check rejects a layout with a pin on the notch's edge and an accumulator in the notch | 1 s |

`make equiv-steps` proves the same in two steps, the synthesized netlist
against the RTL and the routed netlist against the synthesized one register
by register, so that you can tell whether synthesis or the layout lost the
function.

## Own sign-off checks

The checks in signoff.mk cover what the sign-off command does not measure.
Run them all with `make signoff-own`, or one at a time by target. Each ends
with PASS or FAIL, and `make signoff-own-fails` feeds each a damaged netlist
or database and passes only if every check rejects it.

| Target | What it checks | Limit |
|---|---|---|
| `scan-shift` | A pattern shifted through all 16 chains in shift mode leaves every `scan_out` after exactly the chain's length, with the polarity traced from the netlist | every bit |
| `reset-x` | After both resets at their minimum length, no control output is X in a four-state run of the RTL and of the netlist from the second edge that samples each reset low, and the lane clock-gate enables and valid bits are known. `scan_out` is a test output and is not judged in functional mode | no X |
| `slvt-share` | SLVT logic cells over all logic cells, taps, fill, decap and macros aside | 28% |
| `utilization` | Cells and macros over the core area without the notch | 63% within 3 points |
| `lane-fanout` | Loads of every register in the lanes and of the broadcast registers that feed them | 24 |
| `latency` | Cycles from a subband's broadcast to its score write at the accumulator macros, and from the last beat to `res_valid`, in the directed test on the RTL and on the routed netlist | 18, and equal |
| `clock-tree` | Insertion delay and skew of `clk` and `cfg_clk` at SS, TT and FF, and the gap between the two trees | 20 ps |
| `spares` | Spare cells by type and unit region, each group's 17 cells kept together, and the revision field's tie cells side by side in one row | the plan's mix, 48 groups |
| `views-check` | The hand-off views read back: the abstract against the layout's pins and the notch, the models in the router against the layout's port timing, the netlist through the reset bench | 2 ps |

The block is flat, so flat timing across a hierarchy does not apply and has
no check.
