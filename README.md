# TPMI pair selector (`tpmi_sel`)

`tpmi_sel` is the two-TRP uplink precoder selector of the base-station
baseband SoC. For every UE with two antenna panels it searches all 784 pairs
of rank-1 TPMIs (one per panel) over 32 subbands, scores each pair by the sum
of the MMSE rates at both TRPs, and returns the best pair to the uplink
scheduler. It is hardened flat in ASAP7 with two hypothesis lanes, eight
256x64 channel buffers and four 128x64 score accumulator macros (two per
lane), and one layout is signed off at two core clocks: 1474.56 MHz (the
base grade, configuration tpmi_sel) and 1597.44 MHz (the faster grade,
tpmi_sel_1597). The SoC carries four instances, one per carrier.

<img src="runs/layout.png" alt="Routed layout coloured by unit" width="360">

The picture shows the routed layout of release 2.2 (runs/032) with its cells
coloured by unit: the channel buffers and front end in the left column, the
product buffer at the inner corner of the L, and the two lanes with their
accumulators along the bottom edge. runs/layout_units.png is a larger copy.

Release 2.2 is signed off and replaces release 2.1 (commit 8e3bfd8,
runs/031) as the hand-off. It mends the AXI4-Lite slave's order of
transactions: a write is now carried out behind at most one read, also
when the master keeps a read address valid on every edge, where release 2.1
held the write back for as long as the reads went on (interface
description, Order). It keeps release 2.1's other function, its ports,
pins, outline, clocks and limits, on a new layout. `make signoff
SIGNOFF_ARGS=--record` gave SIGNOFF PASS for both configurations on one
layout, with every own check passing (runs/032), and the release run on a
fresh clone of commit 16260b8 passed too (runs/033). The figures below are
from runs/032 unless the last column names another run.

| Target | Specification | 1474.56 MHz (tpmi_sel) | 1597.44 MHz (tpmi_sel_1597) | Run |
|---|---|---|---|---|
| Core clock | 1474.56 MHz (678.168 ps) or 1597.44 MHz (626.001 ps) at SS, 5% OCV | setup +75.1 ps at SS, hold +10.5 ps at FF, in both modes | setup +22.9 ps at SS, hold +10.5 ps at FF, in both modes | runs/032 |
| Config clock | `clk` / 2, in phase (737.28 or 798.72 MHz) | trees 304.8 ps and 307.2 ps at SS, gap 2.4 ps (limit 20) | the same trees | runs/032 (own check) |
| Port budgets | 270, 340 and 610 ps from the mean arrival | met, port register skew 26.3 ps (limit 33.9) | met, port register skew 26.3 ps (limit 31.3) | runs/032 |
| Throughput | at most 13,000 cycles a UE with two lanes | 12,544 cycles (8.51 us) | 12,544 cycles (7.85 us) | runs/032 (bench) |
| Lanes | 2 to 4 | 2 | 2 | runs/001 |
| Hypothesis pipeline | at most 18 cycles, score add one cycle | 17 cycles from the broadcast to the score write on the RTL and on the routed netlist, both lanes | 17 cycles, the same run at 0.626001 ns | runs/032 (own check) |
| Cells | about 82,000 placed | 88,338 synthesized, 96,409 placed and 816 spares, none in use | one layout | runs/032 |
| Utilization | 63% at RTL freeze | 65.8% routed with the spares, within the own check's 63% +- 3 points | one layout | runs/032 (own check) |
| Die area | at most 52,324 um2 | 48,541 um2 (220.320 x 220.320 um) | one layout | runs/032 |
| SLVT share | at most 28% of cells | 14.77% (14,362 of 97,225) | one layout | runs/032 (own check) |
| Static IR drop | at most 3% per rail | 1.44% on VDD, 1.28% on VSS (estimate) | 1.52%, 1.35% (estimate) | runs/032 |
| Lane register fanout | at most 24 loads after routing | 23 in the lanes, 7 on the broadcast registers | one layout | runs/032 (own check) |
| DRC, LVS | no error beyond a stock block's | 0 router and 0 DRC violations, LVS clean | one layout | runs/032 |
| Power | at most 95.0 mW at 1474.56 MHz and 102.0 mW at 1597.44 MHz on the sustained workload (release 2.1) | 75.3 mW (estimate) | 80.2 mW (estimate) | runs/032 |
| Standard-cell power | at most 46.1 mW and 50.0 mW, 5% below release 2.0 (release 2.1) | 42.2 mW (estimate) | 45.7 mW (estimate) | runs/032 (own check) |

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
trees, Spare cells and Revision field). Release 1.4 keeps every cell of
release 1.3 in place and changes the write response and the version in
metal alone (runs/022). Release 2.0 makes that change in the RTL, shortens
the argmax compares, the column terms' final add and the Booth digits'
fanout without a cycle added, ends the scan chains beside their pins, and is
closed at 626.001 ps on a new outline from the 63% rule (specification,
Speed grade, and runs/024, runs/025). Its hold repair keeps 10 ps in hand
instead of 15, which took the first layout's routed utilization from
66.0% to 65.8% (runs/027). Release 2.1 gates every SRAM clock
pin on its port's accesses and three pipelines that release 2.0 clocked on
every cycle, extracts the routed stages as sign-off does, and draws 42% less
power at both grades on release 2.0's outline and pins (specification,
Power, and runs/029 to runs/031). Release 2.2 carries a write out behind at
most one read when the AXI4-Lite master keeps a read address valid, and is
laid out again with a scan enable tree built by place, bank copy gate nets
split into groups of four and a buffer of its own at each SRAM clock gate
(runs/032).

| Figure | Release 1.0 | Run | Release 1.1 | Run | Release 1.2 | Run | Release 1.3 | Run | Release 1.4 | Run | Release 2.0 | Run | Release 2.1 | Run | Release 2.2 | Run |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Synthesized cells | 102,758 | runs/013 | 82,537 | runs/016 | 82,537 | runs/018 | 82,487 | runs/020 | 82,487, the patched RTL 82,353 for equivalence only | runs/022 | 87,708 | runs/027 | 87,973 | runs/031 | 88,338 | runs/032 |
| Placed cells, spares aside | 112,376 | runs/013 | 96,132 | runs/016 | 92,822 | runs/018 | 93,520 | runs/020 | 93,520 | runs/022 | 96,856 | runs/027 | 97,110 | runs/031 | 96,409 | runs/032 |
| Cell area | 17,315.1 um2 | runs/013 | 15,296.1 um2 | runs/016 | 15,158.0 um2 | runs/018 | 15,295.9 um2 | runs/020 | 15,295.9 um2 | runs/022 | 15,728.5 um2 | runs/027 | 15,734.7 um2 | runs/031 | 15,738.0 um2 | runs/032 |
| Die area | 52,324 um2 (228.528 x 228.960 um) | runs/013 | 47,311 um2 (216.864 x 218.160 um) | runs/016 | 47,311 um2 | runs/018 | 47,500 um2 (217.728 x 218.160 um) | runs/020 | 47,500 um2 | runs/022 | 48,541 um2 (220.320 x 220.320 um) | runs/027 | 48,541 um2 (220.320 x 220.320 um) | runs/031 | 48,541 um2 (220.320 x 220.320 um) | runs/032 |
| Utilization, routed | 65.1% | runs/013 | 66.0% | runs/016 | 65.6% | runs/018 | 65.7% | runs/020 | 65.7% | runs/022 | 65.8% | runs/027 | 65.8% | runs/031 | 65.8% | runs/032 |
| Power at 1474.56 MHz | 154.8 mW | runs/013 | 125.9 mW | runs/016 | 127.7 mW | runs/018 | 128.1 mW | runs/020 | 128.1 mW | runs/022 | 128.9 mW | runs/027 | 74.9 mW | runs/031 | 75.3 mW | runs/032 |
| Power at 1597.44 MHz | -- | -- | -- | -- | -- | -- | -- | -- | -- | -- | 138.2 mW | runs/027 | 79.7 mW | runs/031 | 80.2 mW | runs/032 |
| Standard-cell power at 1474.56 MHz | -- | -- | -- | -- | -- | -- | -- | -- | -- | -- | 48.6 mW | runs/027 | 41.8 mW | runs/031 | 42.2 mW | runs/032 |
| Standard-cell power at 1597.44 MHz | -- | -- | -- | -- | -- | -- | -- | -- | -- | -- | 52.6 mW | runs/027 | 45.2 mW | runs/031 | 45.7 mW | runs/032 |
| Worst setup slack, SS, at 1474.56 MHz | +31.7 ps | runs/013 | +23.4 ps | runs/016 | +13.0 ps | runs/018 | +22.6 ps | runs/020 | +22.6 ps | runs/022 | +66.7 ps | runs/027 | +71.4 ps | runs/031 | +75.1 ps | runs/032 |
| Worst setup slack, SS, at 1597.44 MHz | -- | -- | -- | -- | -- | -- | -- | -- | -- | -- | +14.5 ps | runs/027 | +19.2 ps | runs/031 | +22.9 ps | runs/032 |
| Worst hold slack, FF | +10.3 ps | runs/013 | +12.7 ps | runs/016 | +13.2 ps | runs/018 | +7.3 ps | runs/020 | +6.9 ps | runs/022 | +6.8 ps | runs/027 | +9.7 ps | runs/031 | +10.5 ps | runs/032 |
| Cycles a UE | 12,544 | runs/013 | 12,544 | runs/016 | 12,544 | runs/018 | 12,544 | runs/020 | 12,544 | runs/022 | 12,544 | runs/027 | 12,544 | runs/031 | 12,544 | runs/032 |
| Spare cells | -- | -- | -- | -- | -- | -- | 816 | runs/020 | 816, 6 in use | runs/022 | 816 | runs/027 | 816 | runs/031 | 816 | runs/032 |
| Hold cells, on the bank copy | -- | -- | 6,718, about 2,000 | runs/016 | 2,994, 0 (exception) | runs/018 | 3,763, 0 | runs/020 | 3,763, 0 | runs/022 | 2,781, 0 | runs/027 | 2,754, 0 | runs/031 | 2,575, 0 | runs/032 |
| Version field (`ID` bits 15:8) | -- | -- | -- | -- | -- | -- | 0x01 | runs/020 | 0x02 | runs/022 | 0x02 | runs/027 | 0x02 | runs/031 | 0x02 | runs/032 |
| Change | first release | runs/013 | area recovery | runs/016 | bank copy exception | runs/018 | copy gates, spares, version field | runs/020 | SLVERR for writes to no writable register, in metal | runs/022 | release 1.4's function in the RTL, closed at 626 ps, new outline, hold repair margin 10 ps | runs/027 | gated SRAM clocks and pipelines, extraction as sign-off's, release 2.0's pin map | runs/031 | AXI4-Lite write behind at most one read, scan enable tree by place, copy gate groups of four, own buffer at each SRAM gate | runs/032 |
| Spares used | -- | -- | -- | -- | -- | -- | -- | -- | 6 of group axil 0 (AO22, 2 NAND2, 2 NOR2, AOI21) | runs/022 | -- | -- | -- | -- | -- | -- |
| Nets rerouted | -- | -- | -- | -- | -- | -- | -- | -- | 22 | runs/022 | -- | -- | -- | -- | -- | -- |
| Layers changed | all | runs/013 | all | runs/016 | all | runs/018 | all | runs/020 | M1 to M5, V1 to V4 | runs/022 | all | runs/027 | all | runs/031 | all | runs/032 |

Each release builds from its own commit. In a fresh clone of this
repository run, for example for release 1.0:

    git checkout 74571aa
    make gds

and `make signoff SIGNOFF_ARGS=--release` signs it off as runs/013 did.
Release 1.1 is commit f69aaaa (runs/017) and release 1.2 commit 996f00e
(runs/019), which build in the same way. Release 1.3 is commit 057e28a and
builds with `make gds` (runs/021). Release 1.4 is commit 18a13a5, where
`make eco-views` builds release 1.3's layout, makes the metal change on it
and writes release 1.4's views into build/tpmi_sel_eco1/views (runs/023).
Release 1.4's base can't be rebuilt from a later commit, since its RTL and
scripts have changed. Release 2.0 is commit 4c5b0f8 and builds with `make
gds` (runs/028); its first layout, built from f9ce817, missed the
utilization check (runs/025, runs/026). Release 2.1 is commit 8e3bfd8 and
builds with `make gds` (runs/031); its first layout, of 762a4bf, had the
pins at new positions (runs/030), and it had no release run on a fresh
clone. Release 2.2 is commit 16260b8, builds with `make gds` (runs/032) and
was signed off with the release bars on a fresh clone (runs/033).

What is open:

- The utilization reads 65.8%, and the layouts of release 2.2's RTL on the
  way read 65.8% to 66.6% against the own check's bound of 66.0%, so a new
  layout can miss the bound by chance (runs/032).
- The 63% rule on release 2.2's netlist, with the spare groups counted, asks
  for a 220.473 um square before rounding, 0.153 um over release 2.0's
  outline, which release 2.2 keeps so that the pins and abstract stay
  release 2.0's (63.1% of the core at the RTL freeze).
- The SRAM clock feeds are chosen on placement wires, and the flow does not
  correct them after routing. The routed layout reads -15.1 to +14.8 ps
  against the clock-tree check's 20 ps (runs/032).
- The SRAM clock power is the kit's model, 1.345 pJ on every edge that
  reaches the pin; a production macro spends less on its clock, so the
  saving of the SRAM gates is an estimate (specification, Power).
- The hold cells that pad scan links between clock leaves stay at about
  1,000. Ordering the leaves by arrival took 336 out in a trial, but most of
  the rest come from OCV on the leaf buffers and the repair's margin, not
  from skew (runs/029).
- The Gram MAC's launch and capture registers still hang on subtrees that
  part near the root, and three tries at a subtree of their own were worse
  than the tree builder's tree (runs/024). The MAC meets both grades by
  sizing.
- No scan capture pattern was simulated, and the SRAM clock assertions
  never see `scan_en` at 1 (tb/README.rst).
- The testbench's read model expects SLVERR for a read of an unaligned
  address up to 0x028, where the slave answers OKAY with data 0. No run
  reads such an address (tb/README.rst).
- One mutant of the sign-off's draw (29 of 30 caught, bar 85%) and one of
  the control draw (19 of 20) survive, the reciprocal's lead valid bit and
  lane 1's argmax valid bit, although a unit or lane testbench fails on
  each (tb/README.rst). The sign-off's mutant check builds its benches on a
  flattened copy, where the SRAM clock and column terms checks find nothing
  to bind to. The top testbench alone reaches 99.8% of the lines and 99.7% of
  the branches, and 100% of both with the further benches.
- The SRAM views are typical only, so the power, the IR drop and every path
  through a macro are estimates.
- The timing models carry no OCV, so doc/integration.rst asks you to derate
  the block at the top.
- With `LANES` = 4, release 1.1's RTL synthesized to 116,528 cells, above
  the 110,000 at which the sign-off run fits one level (specification, Lane
  count). Release 2.2's RTL was not synthesized with four lanes.

## Hand-off

Release 2.2's views are the hand-off. `make views` builds them from the
final database into build/tpmi_sel/views, and `make views-check` reads them
back. doc/integration.rst is the integrator's guide and says what release
2.2 changes for you. runs/032 gives the checksums of release 2.2's views,
which the release run on a fresh clone rebuilt to the byte but for the
SPEF's date line (runs/033),
runs/031 those of release 2.1, and runs/028 those of release 2.0 from two
builds of its commit, which are equal, since the GDS holds no write time
(runs/023 gives those of 1.4,
runs/021 of 1.3, runs/019 of 1.2, runs/017 of 1.1 and runs/013 of 1.0).

| View | File |
|---|---|
| Layout | `tpmi_sel.gds` (merged with the cells' layouts) |
| Abstract | `tpmi_sel.lef`, the notch free, supply pins on M9 |
| Timing models | `tpmi_sel_slow.lib` (SS) and `tpmi_sel_fast.lib` (FF), without OCV, for both grades |
| Netlist | `tpmi_sel.v` |
| Parasitics | `tpmi_sel.spef` |
| Constraints, 1474.56 MHz | `tpmi_sel_func.sdc`, `tpmi_sel_shift.sdc` |
| Constraints, 1597.44 MHz | `tpmi_sel_1597_func.sdc`, `tpmi_sel_1597_shift.sdc` |
| Lane count | `lanes.txt` (`LANES 2`) |

## RTL freeze

The RTL of release 2.2 was frozen at 8f39a8e. The 63% rule on its netlist,
synthesized at 626.001 ps with the spare groups counted, asks for a 220.473
um square before rounding, 0.153 um over release 2.0's 220.320 um. Release
2.2 keeps release 2.0's outline and pins, at 63.1% of the core by the
rule's estimate (specification, Release 2.2).

The RTL of release 2.1 was frozen at f240b7a. The 63% rule on its netlist,
synthesized at 626.001 ps with the spare groups counted, asks for a 220.285
um square before rounding, within a site of release 2.0's 220.320 um, so
release 2.1 keeps release 2.0's outline (specification, Outcome of release
2.1).

The RTL of release 2.0 was frozen at bfeb7ba, and its outline set at
df6552a by the 63% rule on the netlist synthesized at 626.001 ps with the
spare groups counted: a 220.320 x 220.320 um bounding box (48,541 um2, a
99.360 x 144.720 um notch, 34,162 um2 of core over the L), which the
Makefile fixes (`DIE_WIDTH`, `DIE_HEIGHT`). Release 1.3's outline was
217.728 x 218.160 um (dd1b0e6), which release 1.4 kept, releases 1.1 and
1.2 had 216.864 x 218.160 um (a9754ff), and release 1.0 228.528 x 228.960
um (befa3c2).

## Using it

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, and doc/design_review.rst keeps the review of the plan
and of each later change. The reference model and the test cases are in
model/ and tests/cases/, and the testbenches in tb/.

You need the sign-off command `signoff`, which is the project's sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout,
Verilator, Python 3 and the team's synthesis, place-and-route, simulation
and equivalence tools. tools/README.rst names them and the step each one
runs.

    make gds          # the layout, closed at 626.001 ps (about seven minutes on eight threads)
    make views        # the hand-off views, with the constraints of both grades
    make views-check  # read the views back
    make signoff      # layout, views, both sign-off configurations and the own checks

The constraints read the grade's core period from `CORE_PERIOD`, in ps,
which the Makefile sets to 626.001 for synthesis and layout and to each
grade's period for the checks that read it. The flow's stages are
synthesis, floorplan, placement, clock tree (which also restitches the scan
chains by clock leaf), routing, an ECO on the extracted routed layout
(flow/eco.tcl, which reports each edit and makes none when nothing is left
to fix) and the final database, each saved in build/tpmi_sel. `make
grade-timing` breaks the setup slack of a stage down by unit and pipeline
stage at the grade's period (`GRADE_STAGE`, and `GRADE_SPEF=placement` or
`tree` for a stage without routed parasitics). `make spares-picture` draws
the spare cells (runs/layout_spares.png), and `make copy-clocks` reports the
clock arrivals and hold of the product buffer's bank copy. `make signoff`
runs the sign-off command on tpmi_sel and on tpmi_sel_1597, one after the
other, then the own checks (1 h 47 min in runs/032; `SIGNOFF_ARGS=--record` writes the
figures to runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the
release bars).

## Tests

Run every test with:

    make ci

CI runs the same command through `.ci/run` in a fresh clone. The script
installs any missing Debian package, checks that the tools are on the path
and calls `make ci`. Every step runs even after one fails, the target fails
at the end, and the summary goes to build/ci/summary.txt. A clean run of commit f9a35f2 passed all ten steps in 16.4 minutes on 15 cores, beside a release run on the same machine, and the times below are from that run. CI builds
the layout but signs it off at neither grade: the whole sign-off runs
outside CI, in `make signoff`. The faster grade's configuration reads the
same RTL, bench and runs as the base grade's, so CI runs its lock, design
and bench and leaves out its mutants and coverage, which would repeat the
base grade's.

| Step | Target | What it checks | Time |
|---|---|---|---|
| Model | `ci-model` | The reference model's self-test | 2 s |
| Sign-off, sources | `ci-signoff` | Lock, design, bench, mutants and coverage of tpmi_sel | 6.6 min |
| Sign-off, faster grade | `ci-signoff-1597` | Lock, design and bench of tpmi_sel_1597 | 51 s |
| Layout | `ci-flow` | The flow at full size through routing and GDS, at 626.001 ps | 5.2 min |
| Flow check | `check-flow` | Constraints that match, no unconstrained endpoint in either mode, legal macros, connected supplies, no unrouted net, no violation in the final database's rule check, and slack at both corners at 626.001 ps unless signoff/pending lists it | 7 s |
| Flow check fails | `check-flow-fails` | The flow check rejects the final stage when four cells are moved off their wires, when its rule check holds a line it can't read, and when the rule check is missing | 11 s |
| Equivalence | `equiv` | The routed netlist against the RTL from both resets, in mission mode, with X in the RTL free | 35 s |
| Early sign-off | `ci-early` | Constraints and taps on the placed DEF | 2.8 min |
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
or database and passes only if every check rejects it. The latency and
clock-tree checks run at each grade, with the grade's period.

| Target | What it checks | Limit |
|---|---|---|
| `scan-shift` | A pattern shifted through all 16 chains in shift mode leaves every `scan_out` after exactly the chain's length, with the polarity traced from the netlist | every bit |
| `reset-x` | After both resets at their minimum length, no control output is X in a four-state run of the RTL and of the netlist from the second edge that samples each reset low, and the lane clock-gate enables and valid bits are known. `scan_out` is a test output and is not judged in functional mode | no X |
| `slvt-share` | SLVT logic cells over all logic cells, taps, fill, decap and macros aside | 28% |
| `utilization` | Cells and macros over the core area without the notch | 63% within 3 points |
| `lane-fanout` | Loads of every register in the lanes and of the broadcast registers that feed them | 24 |
| `latency`, `latency-1597` | Cycles from a subband's broadcast to its score write at the accumulator macros, and from the last beat to `res_valid`, in the directed test on the RTL and on the routed netlist, at each grade's period | 18, and equal |
| `clock-tree`, `clock-tree-1597` | Insertion delay and skew of `clk` and `cfg_clk` at SS, TT and FF, and the gap between the two trees, with each grade's constraints | 20 ps |
| `spares` | Spare cells by type and unit region, each group's 17 cells kept together, the revision field's tie cells side by side in one row, the spares in use against a metal change's plan, and the version that the tie pairs give | the plan's mix, 48 groups, none in use, 0x02 |
| `views-check` | The hand-off views read back: the abstract against the layout's pins and the notch, the SDC of each grade and mode, the models in the router against the layout's port timing, the netlist through the reset bench | 2 ps |

The block is flat, so flat timing across a hierarchy does not apply and has
no check.
