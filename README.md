# TPMI pair selector (`tpmi_sel`)

`tpmi_sel` is the two-TRP uplink precoder selector of the base-station
baseband SoC. For every UE with two antenna panels it searches all 784 pairs
of rank-1 TPMIs (one per panel) over 32 subbands, scores each pair by the sum
of the MMSE rates at both TRPs, and returns the best pair to the uplink
scheduler. It is hardened flat in ASAP7 at 1474.56 MHz with two hypothesis
lanes, eight 256x64 channel buffers and four 128x64 score accumulator
macros (two per lane), and the SoC carries four instances, one per carrier.

<img src="runs/layout.png" alt="Routed layout coloured by unit" width="360">

The picture shows the routed layout with its cells coloured by unit: the
channel buffers and front end in the left column, the product buffer at the
inner corner of the L, and the two lanes with their accumulators along the
bottom edge. runs/layout_units.png is a larger copy.

Release 1.0 is commit 74571aa. On a fresh clone of that commit,
`make signoff SIGNOFF_ARGS=--release` rebuilt the layout and the hand-off
views, gave SIGNOFF PASS with the sign-off command's release bars, and every
own check passed (runs/013). signoff/pending is empty, so the block is
signed off. The figures below come from that run unless the last column
names another. They equal those of the closing run of fb03e12 (runs/012),
which has the same design, constraints and flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1474.56 MHz (678.168 ps) at SS, 5% OCV | setup +31.7 ps at SS, hold +10.3 ps at FF, in both modes | runs/013 |
| Config clock | 737.28 MHz, in phase with `clk` | trees 295.2 ps and 303.8 ps at SS, gap 8.5 ps (limit 20) | runs/013 (own check) |
| Port budgets | 270, 340 and 610 ps from the mean arrival | met, port register skew 7.5 ps | runs/013 |
| Throughput | at most 13,000 cycles a UE with two lanes | 12,544 cycles | runs/013 (bench) |
| Lanes | 2 to 4 | 2 | runs/001 |
| Hypothesis pipeline | at most 18 cycles, score add one cycle | 17 cycles from the broadcast to the score write on the RTL and on the routed netlist, both lanes (12,692 cycles end to end on both) | runs/013 (own check) |
| Cells | about 82,000 placed | 102,758 synthesized, 112,376 placed | runs/013 |
| Utilization | 63% at RTL freeze | 65.1% routed | runs/013 (own check) |
| Die area | at most 52,324 um2 | 52,324 um2 (228.528 x 228.960 um) | runs/013 |
| SLVT share | at most 28% of cells | 7.87% | runs/013 (own check) |
| Static IR drop | at most 3% per rail | 2.42% on VDD, 2.07% on VSS (estimate) | runs/013 |
| Lane register fanout | at most 24 loads after routing | 24 in the lanes, 7 on the broadcast registers | runs/013 (own check) |
| DRC, LVS | no error beyond a stock block's | 0 router and 0 DRC violations, LVS clean | runs/013 |
| Power | -- | 154.8 mW over the sustained workload (estimate) | runs/013 |

Figures that rest on the typical-only SRAM views (the IR drop, power and
every path through an SRAM) are estimates.

What is open: the cell count is about a quarter above the plan, because the
search engine holds two subbands of products and the channel registers in
flops. Three mutants of the sign-off's draw (28 of 30 caught, bar 85%) still
count as survivors there, although a unit or lane testbench now fails on
each (tb/README.rst). The top testbench alone reaches 99.84% of the lines
and 99.70% of the branches, and the further benches reach the rest. The timing models
carry no OCV, so doc/integration.rst asks you to derate the block at the top.

## Hand-off

`make views` builds the hand-off views from the final database into
build/tpmi_sel/views, and `make views-check` reads each one back
(runs/011). doc/integration.rst is the integrator's guide, and runs/013
gives the checksums of the views of release 1.0.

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

The RTL was frozen at commit befa3c2 with a 228.528 x 228.960 um outline
(52,324 um2 bounding box, 103.248 x 149.040 um notch, 36,936 um2 of core over
the L), which the Makefile fixes (`DIE_WIDTH`, `DIE_HEIGHT`). Since then one
RTL change landed, with its reason from the equivalence report: commit
5dde102 keeps every array read inside its array, so that equivalence runs
with X in the RTL free.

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
eight threads). The flow's stages are synthesis, floorplan, placement, clock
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
commit f808b27 took 14 minutes on 15 cores.

| Step | Target | What it checks | Time |
|---|---|---|---|
| Model | `ci-model` | The reference model's self-test | 2 s |
| Sign-off, sources | `ci-signoff` | Lock, design, bench, mutants and coverage | 5 min |
| Layout | `ci-flow` | The flow at full size through routing and GDS | 3 min |
| Flow check | `check-flow` | Constraints that match, no unconstrained endpoint in either mode, legal macros, connected supplies, no unrouted net, no router violation, and slack at both corners unless signoff/pending lists it | 6 s |
| Equivalence | `equiv` | The routed netlist against the RTL from both resets, in mission mode, with X in the RTL free | 1 min |
| Early sign-off | `ci-early` | Constraints and taps on the placed DEF | 2.5 min |
| Floorplan | `check-floorplan` | Utilization over the L-shaped core, the notch, pin sides, macros, keep-outs, scan chains, routing layers and lane density | 1 s |
| Floorplan check fails | `check-floorplan-fails` | The floorplan check rejects a layout with a pin on the notch's edge and an accumulator in the notch | 2 s |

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
| `views-check` | The hand-off views read back: the abstract against the layout's pins and the notch, the models in the router against the layout's port timing, the netlist through the reset bench | 2 ps |

The block is flat, so flat timing across a hierarchy does not apply and has
no check.
