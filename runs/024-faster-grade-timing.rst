Release 1.4 at the faster clock, and a first layout at 626 ps
=============================================================

Release 1.4's routed database, as ``make eco-views`` built it at 18a13a5 in
the release run of runs/023 (final DEF f7b85265...), was timed at SS with
``clk`` at 626.001 ps and ``cfg_clk`` at 1252.002 ps. No flow step ran.
``make grade-timing`` sorts every setup endpoint within 60 ps of failing
into classes by unit and pipeline stage::

    env CORE_PERIOD=626.001 TIMING_DB=.../final.odb TIMING_SPEF=.../SS.spef TIMING_OUT=... \
      <router> scripts/grade_timing.tcl
    python3 scripts/timing_classes.py ...

=====================================  ===========  =========  ==========  =============
 Parasitics                             Period ps    Worst ps   Failing     TNS ps
=====================================  ===========  =========  ==========  =============
 Sign-off's extraction (SS.spef)        678.168      +22.5      0           0
 Sign-off's extraction (SS.spef)        626.001      -29.7      426         -3,366.8
 The router's own (final.spef)          678.168      +15.2      0           0
 The router's own (final.spef)          626.001      -36.9      659         -6,463.6
=====================================  ===========  =========  ==========  =============

At the base period, the script on sign-off's extraction finds sign-off's
worst path of runs/022 (``u_mac.y_i_q[33]`` to ``u_im...g_bit[14]``) at
+22.5 ps against sign-off's +22.6 ps, so the classes below rest on the same
timing as sign-off. The router's SPEF has about 11% more wire capacitance
(93.9 pF against 84.5 pF over the 101,778 nets that both hold) and reads
7 ps worse. The specification's section on the speed grade gives the
failing classes with their worst paths.

The worst path at the faster clock::

    Startpoint: u_search.u_pbuf.u_columns.g_port[3].g_part[3].sum_q[0]
    Endpoint: u_search.u_pbuf.u_columns.u_im[82]
     ... 10 full adders of a ripple carry, then two hold cells (73 ps)
                       36.8  924.3   clock reconvergence pessimism
                             -27.6   slack (VIOLATED)

The worst Gram MAC path is limited by the clock tree. Its launch register
``y_i_q[33]`` hangs ten buffers deep and its capture register eight deep, on
subtrees that part at the root buffer. The launch arrives at 325.2 ps (late)
and the capture at 269.5 ps (early), and reconvergence gives back 5.1 ps.

First layout at 626 ps
----------------------

The RTL with release 1.4's function (fba6fb9) went through the unchanged
flow at the faster period (layout g0, eight threads, 3 minutes to GDS).

=======================  ============  =============  ===========  ========
 Stage                    Setup, flow   Grade script   Hold, flow   SLVT
=======================  ============  =============  ===========  ========
 Placement (ideal)        -45.4 ps      -45.4 ps       +28.9 ps     12.4%
 Clock tree               -38.4 ps      -47.3 ps       +29.1 ps     11.3%
 Routed, final            +7.5 ps       +7.5 ps        +23.3 ps     16.2%
=======================  ============  =============  ===========  ========

Sign-off's slack, electrical and clocks groups on that layout with the
faster grade's limits passed: setup +10.2 ps, hold +13.8 ps. After
placement only two classes fail, the argmax (49 endpoints, -37.8 ps, a
ripple 22-bit compare of 14 levels behind a weak flop) and the ports
(``scan_out[1]``, -45.4 ps, a chain's last flop 63 ps of wire from its
pin). Every other class passes placement by 1.7 ps or more. After routing
the flow had met every class by sizing and SLVT cells.

Clock-tree tries on the Gram MAC
--------------------------------

The plan put each of the Gram MAC's and the rotator's register groups below
a clock buffer of its own, so that launch and capture share the path down to
it. Three runs from the placement of g0 tried it, each judged at the clock
tree stage with the grade script (estimated wires, propagated clocks):

===========================================  ===========  ======  ===========  =================
 Clock tree stage                             Gram MAC     CRPR    Quadratic    All classes
                                                                   forms
===========================================  ===========  ======  ===========  =================
 Tree builder's own (g0)                      -39.4 ps     18.9    -36.0 ps     -47.3, -3,414 ps
 Group root buffers (g0x)                     -44.6 ps     4.3     -29.3 ps     -46.7, -3,508 ps
 Group roots held from repair (g0y)           -46.8 ps     39.1    -70.2 ps     -74.6, -14,545 ps
 Held roots fed one level higher (g0z)        -52.2 ps     32.9    -63.5 ps     -76.0, -21,825 ps
===========================================  ===========  ======  ===========  =================

In g0x the timing repair cloned each group root (``clone_1_clkbuf_gram_mac``)
and the clones hung on different branches, so the common path was lost. Held
from repair (g0y), a root kept its common path and reconvergence gave back
39 ps on the MAC's worst path, but the groups' subtrees then arrived about
50 ps after their neighbours. The quadratic forms, which take the MAC's
sums, lost that, and setup repair stopped on a lane endpoint at -126 ps with
only 7.1% SLVT cells. Feeding the roots one level higher (g0z) moved the
late arrival elsewhere. None of the three beat the tree builder's own tree,
so the flow keeps it, and the MAC and the rotator are left to sizing, which
met them in g0 (+9.4 ps and +20.6 ps routed).

Not run here: hold by class, and the slack of the base grade on g0.
