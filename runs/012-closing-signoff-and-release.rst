Closing sign-off
================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
fb03e12, with the leaf-ordered scan chains, the delay cells for hold and the
ECO stage of runs/010, the RTL of 5dde102, the unit and lane testbenches of
the former mutant survivors, and the hand-off views in the run. It rebuilt
the layout from the sources to GDS and the views, ran the sign-off command
on four cores and then the own checks. The command passed every check::

    PASS  drc          3 of 3 items passed, 2688 s
    PASS  mutants      2 of 2 items passed, 2918 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran on the same layout, and all eight passed::

    scan-shift           pass       4 s
    reset-x              pass       2 s
    slvt-share           pass       1 s
    utilization          pass       1 s
    lane-fanout          pass       0 s
    latency              pass     159 s
    clock-tree           pass       9 s
    views-check          pass      11 s

signoff/pending was empty. The figures of this run are in runs/signoff.csv.
The layout's DEF is byte for byte the one that a trial run of commit 283a11b
(the same RTL, constraints and flow scripts) built an hour earlier in another
clone, so the flow repeats exactly at eight threads. The README's pictures
were drawn from that trial layout.

Release
-------

The release run (``signoff run signoff/tpmi_sel.toml --release``) did not
fit into the session that made this run, so it was made later on a clone of
commit 74571aa, which carries this run's design and figures (run 013).

Worst paths
-----------

The worst setup path at SS in ``func`` is inside lane 0, from the numerator
register into the multiply by 1/sigma2::

    Startpoint: g_lane[0].u_lane.u_trp1.num_q[9]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_trp1.u_scale.sum_q[26]$_DFF_P_
         3    2.9319    0.0488    0.0782    0.3976 ^ g_lane[0].u_lane.u_trp1.num_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        19   12.0692    0.0566    0.0336    0.4312 v _116753_/Y (INVx2_ASAP7_75t_SL)
                                            0.9150   data arrival time
                                 -0.0200    0.9314   clock uncertainty
                                  0.0317    0.9630   clock reconvergence pessimism
                                 -0.0164    0.9466   library setup time
                                            0.0317   slack (MET)

In ``shift`` the worst setup path at SS is ``rst_n`` into
``g_lane[1].u_lane.reset_q`` under its 678 ps bound, at +401.6 ps. The worst
hold path at FF is the same in both modes, a channel buffer's data input::

    Startpoint: u_chan_in.wr_data_q[61]$_DFFE_PP_
    Endpoint: g_chan_buf[1].g_bank[1].u_buf.u_macro
         4    9.9133    0.0627    0.0512    0.2131 ^ u_chan_in.wr_data_q[61]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0449    0.0094    0.2518 v g_chan_buf[1].g_bank[1].u_buf.u_macro/wd_in[61] (fakeram_256x64)
                                  0.0080    0.2015   clock uncertainty
                                 -0.0100    0.1915   clock reconvergence pessimism
                                  0.0500    0.2415   library hold time
                                            0.0103   slack (MET)

Figures
-------

=============================  ==============  ==============
 Figure                         Run 9           Run 12
=============================  ==============  ==============
 setup slack (SS)               +24.5 ps        +31.7 ps
 hold slack (FF)                +3.8 ps         +10.3 ps
 IR drop (VDD, VSS)             2.42%, 2.08%    2.42%, 2.07%
 port register skew (SS)        7.4 ps          7.5 ps
 clock trees at SS              288.0, 284.7    295.2, 303.8
 power (estimate)               155.1 mW        154.8 mW
 synthesized cells              102,874         102,758
 placed cells                   118,546         112,376
 cell area                      17,808 um2      17,315 um2
 utilization, routed            66.5%           65.1%
 DRC and router markers         0 and 0         0 and 0
 mutants caught                 28 of 30        28 of 30
 line and branch coverage       100%, 100%      100%, 100%
 SLVT share                     7.38%           7.87%
 largest lane register fanout   24              24 (broadcast 7)
 hypothesis pipeline            --              17 cycles, RTL and netlist
 latency, RTL and netlist       12,692          12,692
=============================  ==============  ==============

The power and IR drop figures and every path through an SRAM rest on the
typical-only SRAM views and are estimates. The three mutants that the
sign-off's draw still counts as survivors (the reciprocal unit's lead valid
bit, the clamp of P, lane 1's argmax valid bit) each fail a unit or lane
testbench, which the mutant check does not run against its mutants
(tb/README.rst).
