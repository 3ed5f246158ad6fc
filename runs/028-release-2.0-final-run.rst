Release sign-off of 2.0 at 4c5b0f8
==================================

A fresh clone of 4c5b0f8 ran ``make signoff SIGNOFF_ARGS=--release`` on
eight threads with an empty home folder, from 10:30 to 12:19 (1 h 49 min,
with a CI run and the own checks' failing inputs beside it for the first
15 minutes). It rebuilt the layout and the hand-off views from the
sources, and the sign-off command gave SIGNOFF PASS with its release bars
for tpmi_sel and for tpmi_sel_1597 on that one layout. Each record check
compared its 18 figures with runs/signoff.csv and passed, and every own
check passed, so ``make signoff`` ended without an error.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpmi_sel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpmi_sel_1597: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    utilization: PASS utilization 65.8% (cells 15729 um2, macros 6742 um2, core 34162 um2),
             target 63% within 3 points
    signoff-own: scan-shift, reset-x, slvt-share, utilization, lane-fanout, latency, latency-1597,
                 clock-tree, clock-tree-1597, spares and views-check pass

The figures equal those of runs/027 at both grades: setup +66.7 ps and
+14.5 ps at SS, hold +6.8 ps at FF, 87,708 synthesized cells, 15,729 um2
of cells, 128.9 mW and 138.2 mW.

Views that repeat
-----------------

The clone's final DEF and every view have the same SHA-256 as the build of
runs/027 in the working checkout:

=============================  =================================================================
 File                           SHA-256, both builds
=============================  =================================================================
 ``final.def``                  b75b16806cdb12467ff8327da2263bca92adc79367bd96d35d88ea7d2346ebcd
 ``lanes.txt``                  f749f6887feb88e236b846dbaa8015625acb70de4a5bdb645ce11c3e9cb3d586
 ``tpmi_sel.gds``               11fc995322230f2c0b22b419ccce8a5950307f47b3f4f568e0a50d09740fa282
 ``tpmi_sel.lef``               6410111918c248a049b2b51bb90bcd169d03ed89f5a39ebe25b40202fdce2594
 ``tpmi_sel.spef``              4945f5a129322e4b7d918fec2a63fd6f5e83a6093710cb0981c428850a4527a9
 ``tpmi_sel.v``                 6b75f4e99bfc59fcf151191cbcf0c5c0bcc1dc502da61b6f9559dddb71ab446b
 ``tpmi_sel_1597_func.sdc``     95ebfe964abd93167265c3e6d6260de146c3cf81a85a3bb426b5f29b489aacb1
 ``tpmi_sel_1597_shift.sdc``    01991fd2f340117ae146975d899fe4d5916fbf8532473323552b8d6ee5717290
 ``tpmi_sel_fast.lib``          7e0c74cd1596c5e95e926adc73c7573d65510f022677b0f2b9f5ab39de0c42ce
 ``tpmi_sel_func.sdc``          0949e52a5551989f85c132f1d4d6dfc2e8a404dd3029ace4e29b00d04c2e5ab9
 ``tpmi_sel_shift.sdc``         4605f18ef74522685b8b2848b0a3bc8f06a24c00c55a59dc040170546f602658
 ``tpmi_sel_slow.lib``          a97bbb92464d2f9606f9eb3bb0334dec7a234d859ad34631d17c3ee78452a1f7
=============================  =================================================================

Beside the release run, a clean CI run of 4c5b0f8 on the same machine
passed all nine steps in 14.4 minutes.

Not run here: the own checks' failing inputs, which runs/027 ran on the
same layout, and a scan capture pattern.
