# TPMI pair selector (`tpmi_sel`)

`tpmi_sel` is the two-TRP uplink precoder selector of the base-station
baseband SoC. For every UE with two antenna panels it searches all 784 pairs
of rank-1 TPMIs (one per panel) over 32 subbands, scores each pair by the sum
of the MMSE rates at both TRPs, and returns the best pair to the uplink
scheduler. It is hardened flat in ASAP7 at 1474.56 MHz with two hypothesis
lanes, eight 256x64 channel buffers and four 128x64 score accumulator
macros (two per lane), and the SoC carries four instances, one per carrier.

<img src="runs/layout.png" alt="Placed and routed layout" width="360">

The block is **not signed off**. The second whole sign-off run (runs/007)
passed every item of every check on the routed layout, but its verdict is
FAIL: two pending rows had nothing left under them, and the exceptions check
read the functional SDC while it was being edited. A clean whole run on the
committed sources is the next step. The figures below come from the runs
named in the last column (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1474.56 MHz (678.168 ps) at SS, 5% OCV | setup +7.0 ps at SS, hold +6.8 ps at FF | runs/007 |
| Config clock | 737.28 MHz, in phase with `clk` | trees 286 ps and 277 ps at SS, skew 14 ps | runs/006 |
| Port budgets | 270, 340 and 610 ps from the mean arrival | met, port register skew 5.0 ps | runs/006 |
| Throughput | at most 13,000 cycles a UE with two lanes | 12,544 cycles | runs/006 (bench) |
| Lanes | 2 to 4 | 2 | runs/001 |
| Hypothesis pipeline | at most 18 cycles, score add one cycle | 17 stages to the score write, unchanged on the routed netlist (12,692 cycles end to end) | own latency check |
| Cells | about 82,000 placed | 119,533 placed (104,114 synthesized) | runs/007 |
| Utilization | 63% at RTL freeze | 63.7% after placement, 65.9% routed | floorplan and own checks |
| SLVT share | at most 28% of cells | 9.8% | own check |
| Static IR drop | at most 3% per rail | 2.42% (4.44% before the denser straps) | runs/007 |
| Lane register fanout | at most 24 loads after routing | 24 | own check |
| DRC, LVS | no error beyond a stock block's | 0 router and 0 DRC violations, LVS clean | runs/006 |

What is open: a clean whole sign-off run, and the cell count, which is 46%
above the plan because the search engine holds two subbands of products and
the channel registers in flops. `make views` builds the hand-off views (LEF
with the notch free, Liberty at SS and FF, netlist, SPEF, SDC, GDS, lane
count) into build/tpmi_sel/views. The RTL is not yet frozen.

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
`make signoff` (about 45 minutes).

## Tests

Run every test with:

    make ci

CI runs the same command through `.ci/run` in a fresh clone. The script
installs any missing Debian package, checks that the tools are on the path
and calls `make ci`. Every step runs even after one fails, the target fails
at the end, and the summary goes to build/ci/summary.txt. A clean run took
11 minutes on 15 cores.

| Step | Target | What it checks | Time |
|---|---|---|---|
| Model | `ci-model` | The reference model's self-test | 2 s |
| Sign-off, sources | `ci-signoff` | Lock, design, bench, mutants and coverage | 5 min |
| Layout | `ci-flow` | The flow at full size through routing and GDS | 3 min |
| Flow check | `check-flow` | Constraints that match, no unconstrained endpoint in either mode, legal macros, connected supplies, no unrouted net, no router violation, and slack at both corners unless signoff/pending lists it | 6 s |
| Equivalence | `equiv` | The synthesized netlist against the RTL, then the routed netlist against it register by register, in mission mode | 1 min |
| Early sign-off | `ci-early` | Constraints and taps on the placed DEF | 2.5 min |
| Floorplan | `check-floorplan` | Utilization over the L-shaped core, the notch, pin sides, macros, keep-outs, scan chains, routing layers and lane density | 1 s |
| Floorplan check fails | `check-floorplan-fails` | The floorplan check rejects a layout with a pin on the notch's edge and an accumulator in the notch | 2 s |

The direct proof of the layout against the RTL ran out of 30 minutes, so CI
proves it in the two steps above (`make equiv-direct` repeats the direct
proof).

## Own sign-off checks

The checks in signoff.mk cover what the sign-off command does not measure.
Run them all with `make signoff-own`, or one at a time by target. Each ends
with PASS or FAIL, and `make signoff-own-fails` feeds each a damaged netlist
or database and passes only if every check rejects it.

| Target | What it checks | Limit |
|---|---|---|
| `scan-shift` | A pattern shifted through all 16 chains in shift mode leaves every `scan_out` after exactly the chain's length, with the polarity traced from the netlist | every bit |
| `reset-x` | After both resets at their minimum length, no control output is X in a four-state run of the RTL and of the netlist, and the lane clock-gate enables and valid bits are known. `scan_out` is a test output and is not judged in functional mode | no X |
| `slvt-share` | SLVT logic cells over all logic cells, taps, fill, decap and macros aside | 28% |
| `utilization` | Cells and macros over the core area without the notch | 63% within 3 points |
| `lane-fanout` | Loads of every register in the lanes and of the broadcast registers that feed them | 24 |
| `latency` | The directed test's latency from the last beat to `res_valid` on the RTL and on the routed netlist | equal |
| `clock-tree` | Insertion delay and skew of `clk` and `cfg_clk` at SS, TT and FF, and the gap between the two trees | 20 ps |

The block is flat, so flat timing across a hierarchy does not apply and has
no check.
