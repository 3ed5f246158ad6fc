Runs
====

Every run that decided something is listed here, newest last. Slacks are at
SS with 5% OCV and 20 ps setup uncertainty (hold at FF), from the stage's own
estimate unless the stage column says sign-off. Each run has a record in this
folder.

=====  ===================  =============  ==========  ==========  ==========  ==========  =======  =========  ==============================
 Run    Stage reached        LANES, cells   WNS (ps)    TNS (ps)    Hold (ps)   Overflow    DRC      Area um2   Record
=====  ===================  =============  ==========  ==========  ==========  ==========  =======  =========  ==============================
 1      synthesis            4, 136,822     -115 est.   --          --          --          --       26,535     001-first-synthesis.rst
 1      synthesis            2, 103,648     -110 est.   --          --          --          --       21,643     001-first-synthesis.rst
 2      placement            2, 103,648     -72.0       -604.2      --          --          --       23,369     002-first-placement.rst
 3      placement            2, 119,031*    +3.6        0           -9.5        --          --       24,617     003-reset-ports-and-lanes.rst
 4      clock tree           2, 119,031*    +5.9        0           +5.5        --          --       24,617     004-clock-trees.rst
 5      final (routed)       2, 119,031*    +5.0        0           +11.7       0           0        24,617     005-routing-and-final.rst
 6      sign-off, whole      2, 119,031*    +5.2        0           +10.9       0           0        24,617     006-first-whole-signoff.rst
 7      sign-off, whole      2, 119,533*    +7.0        0           +6.8        0           0        24,658     007-second-whole-signoff.rst
 8      sign-off, partial    2, 102,874     +24.5       0           +3.8        0           --       24,550     008-synchronized-reset.rst
 9      sign-off, whole      2, 102,874     +24.5       0           +3.8        0           0        24,550     009-clean-whole-signoff.rst
 10     sign-off, partial    2, 112,376*    +31.7       0           +10.3       0           0        24,220     010-hold-correlation-and-eco.rst
 11     hand-off views       2, 118,546*    --          --          --          --          --       --         011-hand-off-views.rst
 12     sign-off, whole      2, 102,758     +31.7       0           +10.3       0           0        24,057     012-closing-signoff-and-release.rst
 13     sign-off, release    2, 102,758     +31.7       0           +10.3       0           0        24,057     013-release-signoff.rst
 14     synthesis            2, 102,770     --          --          --          --          --       21,543     014-area-by-unit.rst
 15     sign-off, partial    2, 94,819*     +25.0       0           +13.3       0           0        --         015-recovered-layout.rst
 16     sign-off, whole      2, 82,537      +23.4       0           +12.7       0           0        22,038     016-recovered-signoff.rst
 17     sign-off, release    2, 82,537      +23.4       0           +12.7       0           0        22,038     017-release-1.1-signoff.rst
 18     sign-off, whole      2, 82,537      +13.0       0           +13.2       0           0        21,900     018-bank-copy-exception.rst
 19     sign-off, release    2, 82,537      +13.0       0           +13.2       0           0        21,900     019-release-1.2-signoff.rst
 20     sign-off, whole      2, 82,487      +22.6       0           +7.3        0           0        22,038     020-eco-ready-base.rst
 21     sign-off, release    2, 82,487      +22.6       0           +7.3        0           0        22,038     021-release-1.3-signoff.rst
 22     sign-off, whole      2, 82,353      +22.6       0           +6.9        0           0        22,038     022-metal-change-release-1.4.rst
 23     sign-off, release    2, 82,353      +22.6       0           +6.9        0           0        22,038     023-release-1.4-signoff.rst
 24     STA at 626 ps        2, 82,353      -29.7       -3,366.8    --          --          --       22,038     024-faster-grade-timing.rst
 24     sign-off, partial    2, 84,981      +10.2       0           +13.8       0           --       22,362*    024-faster-grade-timing.rst
 25     sign-off, whole      2, 87,708      +15.0       0           +10.6       0           0        22,558     025-release-2.0-signoff.rst
 26     sign-off, release    2, 87,708      +15.0       0           +10.6       0           0        22,558     026-release-2.0-signoff.rst
 27     sign-off, whole      2, 87,708      +14.5       0           +6.8        0           0        22,471     027-hold-margin-signoff.rst
 28     sign-off, release    2, 87,708      +14.5       0           +6.8        0           0        22,471     028-release-2.0-final-run.rst
 29     final (routed)       2, 87,973      +16.7       0           +10.0       0           0        22,484     029-power-recovery-layouts.rst
 30     sign-off, whole      2, 87,973      +15.5       0           +9.6        0           0        22,497     030-release-2.1-signoff.rst
 31     sign-off, whole      2, 87,973      +19.2       0           +9.7        0           0        22,476     031-release-2.1-pins-signoff.rst
 32     final (routed)       2, 88,338      +18.6       0           +10.3       0           0        22,750     032-release-2.2-signoff.rst
 32     sign-off, whole      2, 88,338      +22.9       0           +10.5       0           0        22,480     032-release-2.2-signoff.rst
 33     sign-off, release    2, 88,338      +22.9       0           +10.5       0           0        22,480     033-release-2.2-release-run.rst
=====  ===================  =============  ==========  ==========  ==========  ==========  =======  =========  ==============================

Rows marked * count placed cells (taps, fill and repair buffers aside, as sign-off counts them); the others count synthesized cells. Area is cells and macros. Runs 22 and 23 are the metal change of release 1.4 on release 1.3's layout, whose synthesized count is that of the patched RTL, the equivalence reference. From run 24 on, WNS is at the faster grade's 626.001 ps: the first row of run 24 times release 1.4's layout at that period, the second row is the first layout at 626 ps (area marked * is the flow's design area), run 25 gives +67.2 ps at the base grade, and run 27 +66.7 ps. Run 29 gives the best trial layout of the power recovery (r27), timed by sign-off, run 30 +67.7 ps at the base grade, and run 31, on release 2.0's pins, +71.4 ps. The first row of run 32 is the first layout of release 2.2's RTL with release 2.1's scripts, which failed the utilization and clock-tree checks, and the second row is the signed-off layout, +75.1 ps at the base grade.
