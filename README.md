# TPMI pair selector (`tpmi_sel`)

`tpmi_sel` is the two-TRP uplink precoder selector of the base-station
baseband SoC. For every UE with two antenna panels it searches all 784 pairs
of rank-1 TPMIs (one per panel) over 32 subbands, scores each pair by the sum
of the MMSE rates at both TRPs, and returns the best pair to the uplink
scheduler. It is hardened flat in ASAP7 at 1474.56 MHz with two hypothesis
lanes, eight 256x64 channel buffers and four 128x64 score accumulator
macros (two per lane), and the SoC carries four instances, one per carrier.

<img src="runs/layout.png" alt="Placed and routed layout" width="360">

The block is **not signed off**. The whole sign-off run on a clean checkout
(runs/009) gave SIGNOFF PASS, and six of the seven own checks passed. The
utilization check failed at 66.5% of the L-shaped core after routing, against
63% within 3 points, and stands in signoff/pending. The figures below come
from the runs named in the last column (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1474.56 MHz (678.168 ps) at SS, 5% OCV | setup +24.5 ps at SS, hold +3.8 ps at FF | runs/009 |
| Config clock | 737.28 MHz, in phase with `clk` | trees 288.0 ps and 284.7 ps at SS, gap 3.3 ps | runs/009 (own check) |
| Port budgets | 270, 340 and 610 ps from the mean arrival | met, port register skew 7.4 ps | runs/009 |
| Throughput | at most 13,000 cycles a UE with two lanes | 12,544 cycles | runs/009 (bench) |
| Lanes | 2 to 4 | 2 | runs/001 |
| Hypothesis pipeline | at most 18 cycles, score add one cycle | 17 stages to the score write, unchanged on the routed netlist (12,692 cycles end to end) | runs/009 (own check) |
| Cells | about 82,000 placed | 102,874 synthesized, 119,533 placed in runs/007 | runs/009 |
| Utilization | 63% at RTL freeze | 64.2% after placement, 66.5% routed (open) | runs/009 (own checks) |
| SLVT share | at most 28% of cells | 7.38% | runs/009 (own check) |
| Static IR drop | at most 3% per rail | 2.42% on VDD, 2.08% on VSS | runs/009 |
| Lane register fanout | at most 24 loads after routing | 24 | runs/009 (own check) |
| DRC, LVS | no error beyond a stock block's | 0 router and 0 DRC violations, LVS clean | runs/009 |

What is open: the routed utilization, and the cell count, which is about a
quarter above the plan because the search engine holds two subbands of
products and the channel registers in flops. `make views` builds the
hand-off views (LEF with the notch free, Liberty at SS and FF, netlist, SPEF,
SDC, GDS, lane count) into build/tpmi_sel/views.

## RTL freeze

The RTL is frozen at commit befa3c2. Later RTL changes need a reason from a
report, a review or a failing test. The outline at the freeze, from which
the die area goal is to be set, is:

| Figure | Value |
|---|---|
| Bounding box | 228.528 x 228.960 um (52,324 um2) |
| Notch, upper right | 103.248 x 149.040 um |
| Core area over the L | 36,936 um2 |
| Utilization at freeze | 64.2% after placement, 66.5% routed (floorplan check and `make utilization`, runs/009) |

The Makefile fixes the outline (`DIE_WIDTH`, `DIE_HEIGHT`), so later
netlists keep it.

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

Build the layout from the sources with `make gds` (about three minutes on
eight threads), and run the whole sign-off and the own checks with
`make signoff` (about an hour; `SIGNOFF_ARGS=--record` writes the figures to
runs/signoff.csv).

## Tests

Run every test with:

    make ci

CI runs the same command through `.ci/run` in a fresh clone. The script
installs any missing Debian package, checks that the tools are on the path
and calls `make ci`. Every step runs even after one fails, the target fails
at the end, and the summary goes to build/ci/summary.txt. A clean run of
commit 575196e took 15 minutes on 15 cores, beside a whole sign-off run.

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
| `latency` | The directed test's latency from the last beat to `res_valid` on the RTL and on the routed netlist | equal |
| `clock-tree` | Insertion delay and skew of `clk` and `cfg_clk` at SS, TT and FF, and the gap between the two trees | 20 ps |

The block is flat, so flat timing across a hierarchy does not apply and has
no check.
