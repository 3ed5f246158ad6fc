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
