Release sign-off of 2.0
=======================

A fresh clone of f9ce817 ran ``make signoff SIGNOFF_ARGS=--release`` on
eight threads with an empty home folder, from 06:42 to 08:04 (1 h 22 min). It rebuilt the
layout and the hand-off views from the sources, and the sign-off command
gave SIGNOFF PASS with its release bars for tpmi_sel and for tpmi_sel_1597
on that one layout. Each record check compared its 18 figures with
runs/signoff.csv and passed.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpmi_sel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpmi_sel_1597: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-own: scan-shift, reset-x, slvt-share, lane-fanout, latency, latency-1597, clock-tree,
                 clock-tree-1597, spares and views-check pass; utilization fails at 66.0%

The figures equal those of runs/025 at both grades: setup +67.2 ps and
+15.0 ps at SS, hold +10.6 ps at FF, 87,708 synthesized cells, 15,817 um2
of cells, 129.1 mW and 138.4 mW. The own checks gave runs/025's results,
with the routed utilization of 66.0% against 63% within 3 points as the one
miss, so ``make signoff`` ended with an error after the sign-off command had
passed both configurations.

Views that repeat
-----------------

The GDS is written without its write time (``flow/gds.py``). The clone's
final DEF and every view have the same SHA-256 as the build of runs/025 in
the working checkout, so two builds of one commit give the same files:

=============================  =================================================================
 File                           SHA-256, both builds
=============================  =================================================================
 ``final.def``                  fc73b52677e6b7ba93a6959c43a728dbf9a69ae23967ef779f98d8e4c894119e
 ``lanes.txt``                  f749f6887feb88e236b846dbaa8015625acb70de4a5bdb645ce11c3e9cb3d586
 ``tpmi_sel.gds``               8ce99fdfa58cb86fd3cd2c40456e5476c3c65df5b162984d6fd6d9464e80b744
 ``tpmi_sel.lef``               8b1a8cf8d77735c07ea9912aa8d848db81c10995178cfecea0ba163361f1271d
 ``tpmi_sel.spef``              1f2c94078805118620d14a808f2b9a884aaa5ed12767d0336371d66963fd6fff
 ``tpmi_sel.v``                 9e8746a6542b37e400e6611cec3948caa0a666ea45fdb433a7625bfbbdb2be95
 ``tpmi_sel_1597_func.sdc``     912d9824112a5cfd7026bcad6e10e2569239b71fe0e581fb51cdd7bd969433a9
 ``tpmi_sel_1597_shift.sdc``    83dde19bf9194b9763387b7b01335f867b8700fde2e30a9ec23dd343026d511e
 ``tpmi_sel_fast.lib``          e360f110305fb53a663a80fd85174b9a0c16736e3d240608d0e74960ff771915
 ``tpmi_sel_func.sdc``          1fc0528c8fb0518e513d524b2afe0f4098c11e8ec104aad17c376388566ac58e
 ``tpmi_sel_shift.sdc``         d602bbf0091d47c9c6a1786b67b60253c215b5ebf6d6250a9e5e28f24376472e
 ``tpmi_sel_slow.lib``          106cfb06591223a8ebf51ec9ccd2e0ceb63a60e5038c9a0554f14b8f8577a3fe
=============================  =================================================================

Beside the release run, a clean CI run of f9ce817 on the same machine
passed all nine steps in 11.5 minutes.

Not run here: the own checks' failing inputs, which runs/025 ran on the
same layout, and a scan capture pattern.
