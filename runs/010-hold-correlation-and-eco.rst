Hold correlation, leaf-ordered chains and the ECO stage
=======================================================

The layout of runs/009 carried 7,945 hold buffers and reached 66.5% routed
utilization, over the 66% that the floorplan target allows. The flow
repaired hold to 15 ps after the clock tree and after global routing, yet
sign-off found only +3.8 ps at FF. This run found where the two timings part,
and what the buffers were for.

Where the timings differ
------------------------

The 200 worst hold endpoints of sign-off at FF (the same 200 in ``func`` and
``shift``: 130 scan inputs, 47 SRAM inputs, 23 data inputs) were timed again
in the flow's own setting on the runs/009 layout, with three kinds of
parasitics. The table gives the flow's slack less sign-off's, in ps.

=========================================  ==================  ===============  ===============
 Parasitics in the flow                     SRAM inputs          data inputs      scan inputs
=========================================  ==================  ===============  ===============
 placement estimate (repair used these)     +28.1 mean, +57.4   +5.2, +7.4       +2.3, +31.6
 flow's extraction, no via resistance       +1.6 mean, +3.2     +0.5, +1.1       +0.2, +1.1
 sign-off's own SPEF                        +0.3 mean, +1.0     +0.1, +0.1       0.0, +0.1
=========================================  ==================  ===============  ===============

Corner, libraries, derates, uncertainty, the gated lane branches and
``scan_en`` left free in the flow change nothing: with sign-off's SPEF the
flow reads the same slack to 0.1 ps everywhere but at SRAM inputs (1.0 ps at
most). Two causes remain. Repair ran on estimated wires, which read the long
nets from ``u_chan_in.wr_data_q`` to the channel buffers' ``wd_in`` pins up
to 57 ps better than extraction. And the flow extracted with zero via
resistance, since the technology LEF gives none and the extractor reads it
from the database. The worst path of runs/009 at FF, in both modes::

    Startpoint: u_chan_in.wr_data_q[14]$_DFFE_PP_
    Endpoint: g_chan_buf[0].g_bank[1].u_buf.u_macro
         3    5.4979    0.0367    0.0427    0.1999 ^ u_chan_in.wr_data_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0821    0.0295    0.2401 v g_chan_buf[0].g_bank[1].u_buf.u_macro/wd_in[14] (fakeram_256x64)
                                  0.0500    0.2363   library hold time
                                            0.0038   slack (MET)

What the buffers were for
-------------------------

Each hold buffer was traced forward to the pins where its string ends. Of
7,945, 6,205 ended at scan inputs. The kit asks little of SI at FF (its hold
constraint is -4 to +5 ps over the table), but the chains were stitched by
location after the first placement, before the tree existed, so most shift
links joined flops on different clock leaves. A 30 ps clock-to-output then
had to cover the skew between leaves, 5% OCV on the branches that differ and
8 ps of uncertainty.

Fixes
-----

* The clock tree stage restitches the chains after the tree
  (``scan_restitch_by_leaf`` in flow/scan.tcl). Each clock's flops are taken
  leaf by leaf, leaves in serpentine order of their centres and flops nearest
  first within a leaf, and cut into chains of equal length as before. Of
  21,552 flops on 1,095 leaves, 1,092 links now cross between leaves.
* Hold repair may use the kit's delay cells (HB1 to HB4), which the thin-cell
  rule of the flow had barred, so one cell replaces a string of buffers.
  Electrical repair follows it, because HB1 driving four SRAM mask pins broke
  the 320 ps slew limit in the first trial (370 ps on ``hold12273/Y``).
* The extraction gets the via resistances of the kit's RC settings.
* A new ``eco`` stage after routing (flow/eco.tcl) times the extracted wires,
  matches the two trees again, and repairs electrical limits, setup and hold
  to a 5 ps margin with the routed cells locked, then reroutes the nets whose
  pins changed. It reports every edit and saves its own database. The final
  database, netlist, SPEF, GDS and views are taken from it.

After the fixes the flow's extraction still reads SRAM inputs better than
sign-off's, by 1.7 ps on average and 3.5 ps at most (scan inputs within
1.0 ps, data inputs within 0.8 ps, on the new layout). The ECO's margin of
5 ps covers that.

Results
-------

The layout after the fixes was built from commit 25ea4aa (RTL of 5dde102,
whose synthesized netlist is identical to the frozen one's) and timed with
``signoff run --only slack,electrical``.

=====================================  ==================  ==================
 Figure                                 runs/009            this run
=====================================  ==================  ==================
 hold cells, all                        7,945               2,036
 on scan links                          6,205 (+82 mixed)   871 (+8 mixed)
 on data paths into flops               934                 481
 on logic ahead of flops                300                 231
 on SRAM inputs                         424                 445
 standard cells after layout            118,546             112,376
 cell and macro area                    24,715 um2          24,220 um2
 routed utilization (own check)         66.5%               65.1%
 sign-off setup, SS                     +24.5 ps            +31.7 ps
 sign-off hold, FF, func and shift      +3.8 ps             +10.3 ps
 flow's final hold, FF                  +6.3 ps             +13.0 ps
 ECO edits                              --                  137 cells added, 1 removed
=====================================  ==================  ==================

The worst setup path at SS in ``func`` is in lane 0, from
``u_trp1.num_q[9]`` to ``u_trp1.u_scale.sum_q[26]``::

    Startpoint: g_lane[0].u_lane.u_trp1.num_q[9]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_trp1.u_scale.sum_q[26]$_DFF_P_
         3    2.9319    0.0488    0.0782    0.3976 ^ g_lane[0].u_lane.u_trp1.num_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        19   12.0692    0.0566    0.0336    0.4312 v _116753_/Y (INVx2_ASAP7_75t_SL)
         1    1.4773    0.0579    0.0660    0.5916 v _152169_/SN (FAx1_ASAP7_75t_L)
         1    1.4957    0.0587    0.0678    0.7598 v _188474_/SN (FAx1_ASAP7_75t_L)
         1    0.5855    0.0118    0.0246    0.9149 v _190980_/Y (AO21x1_ASAP7_75t_L)
                        0.0118    0.0000    0.9150 v g_lane[0].u_lane.u_trp1.u_scale.sum_q[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 -0.0200    0.9314   clock uncertainty
                                  0.0317    0.9630   clock reconvergence pessimism
                                 -0.0164    0.9466   library setup time
                                            0.0317   slack (MET)

In ``shift`` it is the bound from ``rst_n`` into lane 1's reset flop::

    Startpoint: rst_n (input port)
    Endpoint: g_lane[1].u_lane.reset_q$_DFF_P_
         1    0.7325    0.0094    0.0020    0.0020 v rst_n (in)
         3    8.9253    0.0553    0.0625    0.0875 v _174426_/Y (AO32x2_ASAP7_75t_L)
         2   10.9898    0.1392    0.0672    0.2298 ^ rebuffer6801/Y (INVx1_ASAP7_75t_L)
                        0.1406    0.0082    0.2381 ^ g_lane[1].u_lane.reset_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  0.6782    0.6782   max_delay
                                 -0.0385    0.6397   library setup time
                                            0.4016   slack (MET)

The worst hold path is still a channel buffer's data input, in both modes::

    Startpoint: u_chan_in.wr_data_q[61]$_DFFE_PP_
    Endpoint: g_chan_buf[1].g_bank[1].u_buf.u_macro
         4    9.9133    0.0627    0.0512    0.2131 ^ u_chan_in.wr_data_q[61]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0449    0.0094    0.2518 v g_chan_buf[1].g_bank[1].u_buf.u_macro/wd_in[61] (fakeram_256x64)
                                  0.0080    0.2015   clock uncertainty
                                 -0.0100    0.1915   clock reconvergence pessimism
                                  0.0500    0.2415   library hold time
                                            0.0103   slack (MET)

The worst scan link is ``u_search.u_recip.step_rest[0][5]`` to
``step_exp[0][0]/SI`` at +13.3 ps. Paths into the SRAMs rest on their
typical-only views and are estimates.

Not checked in this run: the whole sign-off, which follows on a clean clone.
The 50 ps hold time of the SRAM views sets the channel buffers' data inputs
apart from everything else. It is the kit's figure, taken as it stands.
