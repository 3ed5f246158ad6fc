Whole sign-off of the recovered design
======================================

``make signoff SIGNOFF_ARGS=--record`` on eight threads rebuilt the layout of
c6be27e from its sources and ran the whole sign-off and every own check. It
gave SIGNOFF PASS, and every own check passed. The run wrote its main figures
to runs/signoff.csv, which f69aaaa commits.

::

    figures: bench_lanes=2 bench_ue_cycles=12544 synth_cells=82537 die_area_um2=47311
             cell_area_um2=15296 power_mw=125.89 setup_slack_ns=0.023429 hold_slack_ns=0.012717
    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slvt: 10751 of 96132 logic cells are SLVT (11.18%), limit 28%
    utilization: PASS utilization  66.0% (cells 15296 um2, macros 6742 um2, core 33393 um2)
    fanout: PASS, no lane or broadcast register drives more than 24 loads
    latency: broadcast register to score write, RTL 17, netlist 17 cycles, limit 18

Between runs/015 and this run three changes landed, each after a check
failed on it. The whole sign-off of fbca5fc could not run its RTL check,
because the unpacked channel and Gram arrays, now written under a clock gate
for each element, read as memories under several clocks, which its reader
cannot map. c6be27e declares them packed, with the same 82,537 cells. One
channel buffer was clocked about 100 ps ahead of the registers, because its
clock buffer hung on a tree leaf that feeds a clock gate, and 0f745de hangs
SRAM clocks only on leaves that drive registers. On that layout the setup
repair took out the buffer of ``res_ready`` and the electrical check failed,
so 377cf18 keeps each port's wire to its buffer under dont_touch.

===============================  ==============  ==============  ==============
 Figure                           Release 1.0     runs/015        This run
===============================  ==============  ==============  ==============
 Synthesized cells                102,758         82,537          82,537
 Placed cells                     112,376         94,819          96,132
 Hold cells among them            2,036           5,472           6,718
 Cell area (um2)                  17,315.1        --              15,296.1
 Setup slack at SS (ps)           +31.7           +25.0           +23.4
 Hold slack at FF (ps)            +10.3           +13.3           +12.7
 Power on the workload (mW)       154.8           --              125.9
 Static IR drop, VDD / VSS        2.42 / 2.07%    --              2.15 / 2.41%
===============================  ==============  ==============  ==============

The placed cells stand 1,132 above the 95,000 of the target, although
runs/015 and the layout of 377cf18 (94,693) were below it. The difference is
the hold repair, which padded 6,718 cells here against 5,472. The netlists
differ only in register names, and the tree and the hold padding of the copy
from the fill bank into the active bank moved with them. A layout with a
multicycle hold exception on that copy, with an assertion bound into the
product buffer that no fill-bank register is written on the copy edge, held
92,824 cells, but its flow read a setup miss of 20.6 ps at SS, and there was
no time left in this session to close it. It was not committed.

The mutant check caught 28 of 30 and 19 of 20, with the same three survivors
as release 1.0. Coverage by the design's own bench was 99.8% of lines.

Not done: the figures of runs/015 marked -- were not measured there.
