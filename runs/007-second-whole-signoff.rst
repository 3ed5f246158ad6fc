Second whole sign-off
=====================

The whole sign-off command ran with ``--record`` on the layout of the commit
that moved the M7 to M9 straps to a 10.8 um pitch (119,533 placed cells), in
41 minutes on four cores. Every check passed its items, and the verdict was
still FAIL for reasons outside the design::

    FAIL  ir           2 of 3 items passed, 1151 s
            fail pending/*: nothing fails under the pending row tpmi_sel:ir: remove the row
    FAIL  exceptions   2 of 3 items passed, 1580 s
            fail reasons: 1 of 14 exceptions have no reason ... set_max_delay at constraints/func.sdc:77
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tpmi_sel:record: remove the row
    SIGNOFF FAIL tpmi_sel (not signed off): 26 passed; failed: ir, exceptions, record

The IR drop is now 2.42% (4.44% before), so the ir and record rows have left
signoff/pending, and runs/signoff.csv holds the recorded figures. The
exceptions failure came from an edit of func.sdc (a guard around the driving
cell for the hand-off views) made while the run was going: the line it names
moved by three lines under it. An early sign-off run on the committed
constraints passes all three exceptions items. A clean whole run on the
committed sources has not been made yet, so the block is not signed off.

=========================  ==============  ==============
 Figure                     Run 6           Run 7
=========================  ==============  ==============
 setup slack (func, SS)     +5.2 ps         +7.0 ps
 hold slack (func, FF)      +10.9 ps        +6.8 ps
 IR drop (VDD)              4.44%           2.42%
 clock skew                 14.1 ps         11.0 ps
 port register skew         5.0 ps          5.1 ps
 power (estimate)           154.6 mW        155.0 mW
 placed cells               119,031         119,533
 DRC and router markers     0 and 0         0 and 0
=========================  ==============  ==============

Worst paths
-----------

As in run 6, the worst setup path at SS in ``func`` is a reset bound, here
from ``cfg_rst_n`` to ``s_axil_rvalid``::

    Startpoint: cfg_rst_n (input port)
    Endpoint: s_axil_rvalid (output port clocked by cfg_clk)
         1    1.3781    0.0120    0.0038    0.0038 v cfg_rst_n (in)
         6    4.2632    0.0112    0.0184    0.0222 v input7222/Y (BUFx6f_ASAP7_75t_SL)
         1    1.3501    0.0118    0.0204    0.0426 v _164248_/Y (AND2x2_ASAP7_75t_SL)
         1    4.0456    0.0109    0.0183    0.0609 v output7578/Y (BUFx6f_ASAP7_75t_SL)
                        0.0110    0.0003    0.0612 v s_axil_rvalid (out)
                                  0.6782    0.6782   max_delay
                                 -0.6100    0.0682   output external delay
                                            0.0070   slack (MET)

In ``shift`` it is ``rst_n`` into lane 1's reset flop::

    Startpoint: rst_n (input port)
    Endpoint: g_lane[1].u_lane.reset_q$_DFF_P_
         1    0.5537    0.0088    0.0015    0.0015 v rst_n (in)
         6   17.9010    0.1202    0.0775    0.1261 ^ _125258_/Y (AO32x2_ASAP7_75t_L)
         2    6.3128    0.0867    0.0676    0.2217 ^ rebuffer1768/Y (INVx1_ASAP7_75t_L)
                        0.0871    0.0033    0.2250 ^ g_lane[1].u_lane.reset_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  0.6782    0.6782   max_delay
                                 -0.0347    0.6435   library setup time
                                            0.4185   slack (MET)

The worst hold path at FF is the same in both modes::

    Startpoint: u_chan_in.wr_data_q[13]$_DFFE_PP_
    Endpoint: g_chan_buf[3].g_bank[0].u_buf.u_macro
         3    4.3574    0.0313    0.0398    0.2181 ^ u_chan_in.wr_data_q[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         8   58.5943    0.0585    0.0121    0.2302 v _137018_/Y (INVx6_ASAP7_75t_L)
                        0.0778    0.0266    0.2568 v g_chan_buf[3].g_bank[0].u_buf.u_macro/wd_in[13] (fakeram_256x64)
                                  0.0080    0.2144   clock uncertainty
                                 -0.0144    0.2000   clock reconvergence pessimism
                                  0.0500    0.2500   library hold time
                                            0.0068   slack (MET)
