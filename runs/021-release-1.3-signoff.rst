Release sign-off of 1.3
=======================

A fresh clone of 057e28a ran ``make signoff SIGNOFF_ARGS=--release`` on
eight threads with an empty home folder, from 21:34 to 22:29. It rebuilt the
layout and the hand-off views from the sources, and the sign-off command
gave SIGNOFF PASS with its release bars. The record check compared all 18
figures with runs/signoff.csv and passed, and every own check passed.

::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_lanes=2 bench_ue_cycles=12544 synth_cells=82487 die_area_um2=47500
             cell_area_um2=15296 power_mw=128.06 setup_slack_ns=0.022629 hold_slack_ns=0.007333
             exceptions=12 excepted_endpoints=34 max_delays_ns=0.67817
    SIGNOFF PASS tpmi_sel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-own: scan-shift, reset-x, slvt-share, utilization, lane-fanout, latency,
                 clock-tree, spares and views-check pass

The figures equal those of runs/020, and the clone's final DEF has the same
checksum as that of runs/020, so it holds the same 93,520 placed cells and
816 spares. The worst paths of each mode in the sign-off's reports are
those of runs/020.

======  ======  ==================================================  ==============================================================  ===========
 Mode    Check   Start                                               End                                                             Slack (ps)
======  ======  ==================================================  ==============================================================  ===========
 func    setup   ``u_gram.u_mac.y_i_q[33]``                          ``u_gram.u_mac.u_im.g_group[3].g_bit[14].g_sum.sum_bit_q``      +22.6
 func    setup   ``u_pbuf.u_columns.g_port[3].g_part[3].sum_q[0]``   ``u_pbuf.u_columns.u_im[82]``                                   +24.6
 func    setup   ``u_pbuf.u_columns.negate[9]``                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[6]``               +25.0
 func    hold    ``scan_in[4]``                                      ``g_lane[0].u_lane.u_table.g_bank[1].g_entry[12].data_q[31]``   +7.3
 func    hold    ``ch_data[163]``                                    ``u_chan_in.beat_data_q[163]``                                  +7.6
 func    hold    ``scan_in[7]``                                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[16]``              +7.7
 shift   setup   ``rst_n``                                           ``u_chan_in.ready_q``                                           +457.2
 shift   setup   ``rst_n``                                           ``g_lane[1].u_lane.reset_q``                                    +465.8
 shift   setup   ``rst_n``                                           ``g_lane[0].u_lane.reset_q``                                    +471.8
 shift   hold    ``scan_in[4]``                                      ``g_lane[0].u_lane.u_table.g_bank[1].g_entry[12].data_q[31]``   +7.3
 shift   hold    ``ch_data[163]``                                    ``u_chan_in.beat_data_q[163]``                                  +7.6
 shift   hold    ``scan_in[7]``                                      ``u_pbuf.u_columns.g_port[3].g_part[2].sum_q[16]``              +7.7
======  ======  ==================================================  ==============================================================  ===========

Names in the product buffer and the Gram unit are given without their
leading ``u_search.``, and the registers' cell suffixes are left out. The
worst setup path is limited by 56 ps of clock skew between its launch and
capture branches, as runs/020 explains, and the next change for it is to
bring the Gram MAC's registers onto branches of one depth.

The table gives the SHA-256 of the views and of the final DEF of this build.
The GDS holds the time at which it was written, so its checksum does not
repeat.

=======================  =================================================================
 File                     SHA-256
=======================  =================================================================
 ``lanes.txt``            f749f6887feb88e236b846dbaa8015625acb70de4a5bdb645ce11c3e9cb3d586
 ``tpmi_sel.gds``         33936ea8c7094e65f215b2144fb3d809a2f6de59ce977983d92966cd1f56f953
 ``tpmi_sel.lef``         bb77bc4a9590f0dba8b7cee5492b771d85181e26c5bd928c5f863899794488cb
 ``tpmi_sel.spef``        3839eeeaf646821e8d93ba5e05c5b56e78918c74c7dc02df37486e41741abb58
 ``tpmi_sel.v``           53225511bc12cb891ba36ee0fc5964b89d77cd332b48e1c7b4e48e1125e3b590
 ``tpmi_sel_fast.lib``    e2869525a2818eff053f427f08223d802c57794858c898dd223111205b97eb33
 ``tpmi_sel_slow.lib``    4318d47b0f4cdfd4064b8755dee7bd16a1825cfa861722a79db01c95271648af
 ``tpmi_sel_func.sdc``    9ed131be52c70b4a9c5957000e7bebeea4a11253f55f5d88e212fb47b200fc5a
 ``tpmi_sel_shift.sdc``   026b01352d2dd9ee89687b4b27f387658971364575037dda6e0c70ce2fb5f51b
 ``final.def``            8b8f4ffe89c79ba140d2126aefb892bdc1f6eeab2e6076edcfe8be0b90bd5f24
=======================  =================================================================

A clean CI run of 057e28a (``.ci/run`` with no home folder) passed 8 of 8
steps in 15 minutes. Still open and not checked: a change in metal of a
spare cell or a revision bit on this layout, and a scan capture pattern in
simulation.
