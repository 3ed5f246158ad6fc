Release sign-off of 1.2
=======================

A fresh clone of 996f00e ran ``make signoff SIGNOFF_ARGS=--release`` on
eight threads, from 15:54 to 16:47. It rebuilt the layout and the hand-off
views from the sources, and the sign-off command gave SIGNOFF PASS with its
release bars. The record check compared all 19 figures with runs/signoff.csv
and passed, and every own check passed.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tpmi_sel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_lanes=2 bench_ue_cycles=12544 synth_cells=82537 die_area_um2=47311
             cell_area_um2=15158 power_mw=127.7 setup_slack_ns=0.012982 hold_slack_ns=0.013228
             exceptions=14 excepted_endpoints=4236 multicycles=1

The figures equal those of runs/018. The clone's final DEF has the same
checksum as that of runs/018, so it holds the same 92,822 placed cells. The
mutant and coverage checks passed with the release's counting, which takes
the design's own bench alone.

The table gives the SHA-256 of the views and of the final DEF of this build.
The GDS holds the time at which it was written, so its checksum does not
repeat.

==========================  ================================================================
 File                        SHA-256
==========================  ================================================================
 ``lanes.txt``               f749f6887feb88e236b846dbaa8015625acb70de4a5bdb645ce11c3e9cb3d586
 ``tpmi_sel.gds``            8d5d4252c0b0c6ea0a42eaaa5b0cd8cecf1fe9e19708fb915261e1253f780c4b
 ``tpmi_sel.lef``            a462e3e390c3a89bfadbcf77fcc0f113953baa82ae407c1ea6bc319e8d13ad2f
 ``tpmi_sel.spef``           d4026a509ce8868cf0ed10a891be3a565644ebe975d6d23151a67f80e4d7a8de
 ``tpmi_sel.v``              8a1b105314bc0c8b6aca97710642d865f832992184da51d64c556a82a5322191
 ``tpmi_sel_fast.lib``       6ddf526e16e9ec1227811917763c0ec03460946c4fdd3d69bfdbee56a49606c3
 ``tpmi_sel_slow.lib``       faa9af9368d6a50b92d12c1f48f9fc359452b1cf510dc326101a060ec9e7e80c
 ``tpmi_sel_func.sdc``       11530a9a915c524497fff85df6e145139da0ddd23b29897e9fb1a3550d7f650b
 ``tpmi_sel_shift.sdc``      18cd70dca95939f6540c5da21eed69dbf50d32b75e5ae2863653420291d7ed91
 ``final.def``               410ffd2a33d57194cd1e7b9eb7e6ee71dfe7cdc6f0511070f97eb39ce4714e5e
==========================  ================================================================

A clean CI run of 996f00e passed 8 of 8 steps in 13 minutes. Still open and
not checked: a scan capture edge, which no mode of the sign-off times (runs/018).
