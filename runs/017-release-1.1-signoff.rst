Release sign-off of 1.1
=======================

A fresh clone of f69aaaa ran ``make signoff SIGNOFF_ARGS=--release`` on
eight threads, from 10:20 to 11:05. It rebuilt the layout and the hand-off
views from the sources, and the sign-off command gave SIGNOFF PASS with its
release bars. The record check compared all 18 figures with runs/signoff.csv
and passed, and every own check passed.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpmi_sel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_lanes=2 bench_ue_cycles=12544 synth_cells=82537 die_area_um2=47311
             cell_area_um2=15296 power_mw=125.89 setup_slack_ns=0.023429 hold_slack_ns=0.012717

The figures equal those of runs/016, and the clone's routed layout holds the
same 96,132 placed cells. The mutant and coverage checks passed with the
release's counting, the design's own bench alone.

SHA-256 of the views and of the final DEF of this build. The GDS holds the
time at which it was written, so its checksum does not repeat.

==========================  ================================================================
 File                        SHA-256
==========================  ================================================================
 ``lanes.txt``               f749f6887feb88e236b846dbaa8015625acb70de4a5bdb645ce11c3e9cb3d586
 ``tpmi_sel.gds``            a081caccacdc23aa7c0fa6dea4a5d894128ea5e2fb13f5e2f7caaf70867ec855
 ``tpmi_sel.lef``            c86216347a5247c694f2ce4b9ee1a224c5009c998fe39a349ae185446778e15e
 ``tpmi_sel.spef``           6a5346cd6d98bdea963ed65569651685d6bd8b0cba310847911bb0dcd39c6162
 ``tpmi_sel.v``              a6a9d119f5af7beaf5462c5480e6ff33828917092fe195f51b822ce9f8b9ca14
 ``tpmi_sel_fast.lib``       e84c0a615f6c8c612273a9cbdec68f62b3743ac9fd5432d36d36cb5925250c8d
 ``tpmi_sel_slow.lib``       72ca7e5b874f6307312a180de2c8e09d01db467450ad1b23254042d8ad763951
 ``tpmi_sel_func.sdc``       8863581a7ccd2a719ad8cdc1fd2569ed107d946a710321fd934d3886f48fe58d
 ``tpmi_sel_shift.sdc``      a987ea7114a5ce9f0757389b9b5f131d7ba3ef37f3e920eb1febe2c04f38e2f1
 ``final.def``               6a18972e8c54aa985738b835e46250cdd1799966187a97cb1fccf33a2e371ab3
==========================  ================================================================

Not done or still open: the target of at most 95,000 placed cells is missed
by 1,132 (README). A clean CI run of 813f8db found that the
netlist script could not drop the scan-output ports of nets that the flow now
keeps under dont_touch. The fix touches only that script, which the release
run uses for no check it counts, and landed after the release commit.
