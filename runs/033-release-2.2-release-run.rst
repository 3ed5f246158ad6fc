Release 2.2 release run
=======================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of 16260b8,
with an empty ``HOME``, beside a CI run of f9a35f2 on the same machine. It
rebuilt the layout from the sources, wrote the views, ran the sign-off
command at both grades with the release bars and then the own checks::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpmi_sel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpmi_sel_1597: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv, which
the whole sign-off of runs/032 wrote: 75.3 mW and 80.2 mW, setup +75.1 ps
and +22.9 ps at SS, hold +10.5 ps at FF, 88,338 synthesized cells and
15,738 um2 of cells.

All thirteen own checks passed (scan-shift, reset-x, slvt-share,
utilization, lane-fanout, latency, latency-1597, clock-tree,
clock-tree-1597, spares, views-check, power-table, power-table-1597), and
the make target ended with status 0 after 1 h 46 min, with a peak of
11.2 GB.

The clone's final DEF and every view but the SPEF have the same SHA-256 as
runs/032's. The SPEF differs in its ``*DATE`` line alone, the time of
extraction, and the rest of it is equal.

Not run here: the own checks' failing inputs, which runs/032 ran on the
same layout, and a scan capture pattern.
