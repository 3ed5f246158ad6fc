Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case. The plan was fixed for every one, and the last column
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two scores a word in pair order, pair i+1 reads word i/2 on the
       edge that writes pair i, so its stored sum is lost from subband 1 on.
     - medium
     - Pair i lives in word i mod 98, half i div 98, so a word is read at
       least 97 cycles away from its write.
     - The macro model returns X on a read of the word being written. The
       bench's workload and the gate-level runs pass with it.
   * - R2
     - The kit's 256x64 model ORs each write into the old word, and the
       128x64 model has single-port pins that do not match its LEF.
     - medium
     - Own behavioural models with the LEF's pins, plain overwrite, the bit
       mask and X on a collision, named as the macros' models in the
       sign-off configuration.
     - The bench on RTL and both netlists with these models. The workload
       reuses each bank at least three times.
   * - R3
     - Three lanes leave lane 0 with 10 of 28 precoders, 280 cycles a
       subband and 140 words, more than one macro holds.
     - medium
     - ``LANES`` takes 2 or 4 only.
     - The first synthesis record states the lane count. The workload prints
       ``FIGURE lanes`` and the throughput goal is judged by sign-off.
   * - R4
     - With the argmax compare inside the score read, add and write, the
       path is about 730 ps at SS against 678 ps.
     - medium
     - The compare runs one stage later on a registered copy of the sum,
       outside the 18-cycle bound.
     - Placed and routed timing of the score path at SS, recorded in runs/.
       The bench checks the argmax and its tie rule.
   * - R5
     - A common phase on the interferer channel leaves every score unchanged
       but for rounding, so a wrong rotator passes an end-to-end test.
     - low
     - The rotator's width and rounding are fixed exactly, and the rotator
       has a unit test of its own.
     - The rotator bench against the model. Mutants in the rotator.
   * - R6
     - ``ch_ready`` and the AXI readies fall two edges after a reset
       asserts, so beats are accepted and lost.
     - high
     - Every ready and valid output is gated by the synchronized reset,
       which closes the ports two edges before the units are cleared (S3).
     - Bench runs with each reset falling in mid-transfer in both phases of
       both clocks, with an assertion that no handshake completes after the
       ports close and before the units leave reset.
   * - R7
     - A one-cycle event on ``clk`` is missed by ``cfg_clk`` about half of
       the time, and unequal trees need about 180 ps of hold padding.
     - medium
     - Events are counted on ``clk`` and read as stable values. Every
       signal from ``cfg_clk`` to ``clk`` is a level. The ``cfg_clk`` tree
       is built to the ``clk`` tree's insertion delay within 20 ps.
     - Bench runs that count results and dropped UEs against the model, with
       resets of each domain alone. The skew script's insertion-delay report.
   * - R8
     - A lane clock gate enabled only by pairs in flight is closed when the
       first pair after an idle gap arrives, and blocks the lane's reset.
     - medium
     - The enable is the broadcast valid, any valid bit up to the argmax, or
       the lane's reset.
     - The four-state reset simulation. Bench runs with the first UE after
       reset, long input gaps and long result back-pressure.
   * - R9
     - A mask written in mid-search first applies two UEs later, and a
       header between the two panels' writes mixes old and new masks.
     - low
     - Shadow masks are copied to the working masks by one commit write,
       which applies from the first header accepted after its response.
     - A bench run that commits in mid-search and checks which UE first uses
       the new masks. An all-zero mask gives the no-pair flag.
   * - R10
     - Measured from the clock pin, a 250 to 330 ps tree leaves too little
       of the 270 ps and 340 ps port budgets.
     - medium
     - Port budgets count from the mean clock arrival. Port registers stand
       beside their pins, and ``clk`` enters at the inner corner's height.
     - Sign-off's port budgets and port-register skew in every mode and
       corner.
   * - R11
     - Columns split at the inner corner leave the lanes under the notch
       about 68% dense against 58%.
     - low
     - Four columns of equal width W / 4, lane 2 straddling the corner.
     - The floorplan check reports the cell density of each lane region after
       placement.

Second review
-------------

A second reading of the plan against the requirements, again with a failing
case for each finding, gave the four cases below. Each one held for the plan
as it was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``res_ready`` held low, two results fill the queue and a third
       UE finishes its search with no entry to write, while the lanes can't
       stall. The plan gave the sequencer no condition on queue space.
     - high
     - A UE starts its search only when the queue will have room for its
       result, so back-pressure stops the search and then ``ch_ready`` and
       never drops a UE.
     - The backpressure run holds ``res_ready`` low until both banks and
       the queue are full and checks every result.
   * - S2
     - Saturated or all-zero channels give equal maxima in several lanes,
       and a comparison that favours the lower lane picks a pair that
       depends on the lane count.
     - medium
     - Among equal scores the smallest 28 w1 + w2 wins. Each lane keeps its
       first maximum and the result unit compares pair indices on equal
       scores. The reference model follows the same rule.
     - The ties run, with saturated SINR, all-zero channels and ties that
       a lower-lane rule would get wrong at two and four lanes.
   * - S3
     - A reset pin falling between two edges pulled ``ch_ready``,
       ``res_valid`` and the AXI4-Lite handshakes low in mid-cycle, inside
       the input budget of a neighbour that keeps running.
     - high
     - The synchronizer samples the pin on assertion too. The ports close
       on the second edge that samples it low and the units are cleared two
       edges later.
     - A bench monitor that fails on any ready or valid change between two
       edges of its clock in mission mode, in the reset runs. Ordinary
       setup and hold timing of the synchronizer to the ports.
   * - S4
     - After the lanes drain, the lane tables of the next UE's first
       subband are loaded while the lane clock gate is closed, so subband 0
       is scored with the previous UE's tables.
     - medium
     - The lane tables are clocked by the free-running clock, not through
       the lane clock gate.
     - The backpressure run's last UE, sent after the lanes have drained.

Review of the area recovery
---------------------------

The plan in the specification's section on area by unit and its recovery
was given, with the requirements and the release 1.0 RTL, to one reviewer
who had no part in it, before the RTL was changed. The reviewer worked the
hand-over of the product buffer between subbands and UEs, the accumulator's
read-modify-write, the clock gates, resets and scan through the changed
units cycle by cycle. Four faults came back, and the plan was changed for
each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Item 4 moves the active bank's copy one cycle later, but the q_d1
       form reads the same bank at issue. On the hand-over edge of every
       subband the form adds the old subband's G(H0), so pairs (0,0) and
       (0,1) go out with the previous q_d1, and with X after reset. Moving
       the form's read too would put its 23-bit adder into a stage with
       28.6 ps of slack.
     - high
     - Item 4 is dropped. The fault goes with a copy of C_1 and C_2 one
       cycle after the rest of the bank, but the merged column-term stage
       is estimated at 666 ps of the 678 ps period, which leaves no margin
       for the broadcast. The carry-save register stays.
     - The bench's twelve runs on the unchanged broadcast timing.
   * - A2
     - One carry-save tree over all 56 Booth rows of a part has a column
       65 bits high at bit 12, ten levels of full adders, about 900 ps with
       the recoding against 678 ps.
     - medium
     - The tree is split over two stages, with the recoding and four adder
       levels in the first. The MAC keeps its five cycles, and it keeps
       about 400 register bits instead of 1,628.
     - The routed layout of runs/015, where no path of the MAC misses the
       clock at SS, and the bench's twelve runs for the values.
   * - A3
     - Rotated elements are 13 bits a part (I = Q = 2047 at angle 32 gives
       Q' = 2893), so in-place rotation into the 24-bit slots of the raw
       channel overflows, and the 64-bit capture shift no longer lines up
       with the elements.
     - low
     - The interferer channels get 26-bit slots, and the captured words are
       written to their slots. The rotated copies go for 768 bits, not 832.
     - The bench's twelve runs on the recovered RTL (runs/015). No case
       of the bench was written for the full-scale element that the
       finding names.
   * - A4
     - On the first job after an idle block the loader writes the local
       tables while the lane clock gate is closed, so a table gate behind
       the lane's gated clock would lose those writes.
     - low
     - The table's gates take the free-running clock, as the table does.
     - The directed run's latency case into an idle block.

Review of the changes for release 1.3
-------------------------------------

The copy gates of the product buffer, the revision field and the spare
cells were given, with the RTL, the constraints, the flow and a routed
layout of commit f05f224, to one reviewer who had no part in them, before
the layout runs of the release. The reviewer worked the gating of both
banks in shift, capture and reset, the copy under back-pressure and at a
UE's first subband, the revision field's read path, and the spares' effect
on scan, equivalence and the layout checks. Two serious faults and six
minor ones came back.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The flow took the revision field's tie-high cell as the driving cell
       of every bit, because synthesis gives the free cell a net without
       loads. For bits 1 to 7 it moved the driving tie-low cell away from
       the read multiplexer, and the two cells of each pair ended 4 to
       16 um apart, so no metal change could swap them. The flow's log
       still reported eight pairs side by side.
     - high
     - The driving cell is the one whose net has loads. It is padded on
       its right before legalization, the free cell is then put into that
       site, and both are locked.
     - The spares check now fails when a pair's cells are not adjacent in
       one row. It failed all eight pairs of f05f224's layout and passes
       runs/020, and its failing input moves one tie cell by 5 um.
   * - E2
     - The spares check's failing input moved the first spare cell whose
       DEF line says PLACED, but the flow locks every spare, which the DEF
       writes as FIXED, so nothing moved and ``make spares-fails`` failed
       on every layout.
     - high
     - The failing input takes either status.
     - ``make signoff-own-fails`` in runs/020.
   * - E3
     - The layout-against-synthesis step of ``make equiv-steps`` pairs
       registers one to one, and the 48 spare flops had no partner, so it
       ended without a verdict.
     - medium
     - The netlist written for the mission-mode comparison leaves out the
       spare cells, which have no function.
     - ``make equiv-steps`` on the layout of runs/020.
   * - E4
     - ``make copy-clocks`` took every product buffer register fed by
       another one through buffers, which counted 130 pipeline paths
       besides the 2,101 copy paths.
     - medium
     - The report takes only the active bank's registers.
     - The copy figures of runs/020.
   * - E5
     - The spares check counted groups and their spread only. A group that
       lost an inverter or had a cell swapped would pass.
     - medium
     - The check compares each group with the planned mix of 17 cells.
     - Its failing input, which removes the first inverter of every group.
   * - E6
     - The spare flops of the AXI4-Lite unit were clocked by ``clk``,
       while the unit runs on ``cfg_clk``, so a fix there would need its
       clock rewired and a chain changed.
     - low
     - The AXI4-Lite unit's spare flops take ``cfg_clk`` and go on its
       chain.
     - The scan chain table of runs/020 and ``make scan-shift``.
   * - E7
     - The README and the integration guide still described release 1.2's
       exception and asked for the active bank to be masked in scan
       capture, and no document described the copy gates, the spares or
       the revision field.
     - low
     - The specification (Clock trees, Spare cells, Revision field), the
       integration guide (Scan, Spare cells and the revision field) and the
       README describe them.
     - Reading the documents against runs/020.
   * - E8
     - ``COPY_GATE_FEED`` = above had not been built on the current flow,
       and the dead-buffer removal behind it had never run.
     - low
     - Both feeds were built on the same placement. The feed from above
       put no hold cell on the copy and 463 fewer in the layout, so it
       became the default, and it removed the leaf buffers it left idle.
     - runs/020, which gives both feeds' figures.

The reviewer found correct the copy enables (each of the 73 copy gates
takes the old single enable, and a mutant that misses the first subband's
copy or the hand-over copy fails four of four bench runs), the copy gates'
test enables, the absence of any exception between registers, the copy's
hold at FF as a single-cycle check in both modes (+14.4 ps), the revision
field's read path, and the spares' connections, placement and scan chains.
The reviewer did not run the sign-off command, a scan capture pattern or a
metal change of a revision bit.

Review of the metal change of release 1.4
-----------------------------------------

The change was given, with its RTL and testbench patches, the plan in gates
(specification, Metal change of release 1.4), release 1.3's routed netlist
and DEF and the change script, to one reviewer who had no part in it,
before the script first ran. The reviewer enumerated the plan's gates and
the patched RTL over all 4,096 addresses against the rule, simulated every
address with ``wstrb`` 0, 0xF, 0x1 and 0xE, a read and a write on one edge,
writes near each ``cfg_rst_n`` edge and back-to-back writes with ``bready``
low in a unit bench of its own, traced the polarities, the revision pairs
and the scan input of ``bresp_q[1]`` in the netlist, and read the flow for
its layers, antennas, LVS, chains and equivalence. No functional fault of
the RTL patch or the plan's gates came back. Four medium and five low
faults did, and the testbench's author and the routing runs added two
more.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The script let the router use M2 to M7. Around the address flops
       and the spare group the released abstract blocks M4 only in part
       (87%) and M5 to M7 less, so a new wire there changes the abstract,
       and wiring that the integrator placed over the block could meet it.
       The first route did take M4 to M6 and changed the abstract's
       obstructions on those layers.
     - medium
     - During the detailed route the script blocks M3 to M7 wherever the
       released abstract leaves them free, over the touched nets' cells,
       clear of the abstract's shapes by the spacing to wide metal.
     - ``make eco-views``, which finds the abstract equal to release 1.3's
       (runs/022).
   * - M2
     - The write-response test was in no run list, and the sign-off
       command allows twelve bench runs, which were all taken.
     - medium
     - The directed run ends with the whole write-response sweep, and
       ``+test=write_response`` runs it alone.
     - The bench check of tpmi_sel_eco1, on the RTL and at gate level.
   * - M3
     - The sweep missed aliases: a writable decode that ignores bits 7:6,
       bit 1 or bits 10:8 passed it.
     - medium
     - The sweep also writes 0x006, 0x007, 0x00D, 0x030, 0x034, 0x044,
       0x084, 0x104, 0x204 and 0x404, each off a writable address in the
       named bits alone.
     - Three mutant copies of the RTL, each of which now fails the
       directed run.
   * - M4
     - The sweep expected ``ID`` 0x5450_0202, so a four-lane build would
       fail.
     - low
     - It expects the lane count that the bench reads from ``ID``.
     - Reading the patch.
   * - M5
     - The plan gave the depth of the new path wrongly (four spare gates
       where three spares follow a base inverter).
     - low
     - The plan was reworded.
     - The touched paths' timing in runs/022.
   * - M6
     - The plan asked for antenna fixes, but the kit's rules hold no
       antenna ratios, so no check can fail on the new wires.
     - low
     - The plan says so, and the run record gives each new net's wire.
     - runs/022.
   * - M7
     - The specification said that a version change touches only M1 and
       the via above it, but the revision nets are routed on M2 and M3 and
       the change routes each such net anew.
     - low
     - The text says that the bit's net is routed again on the lower
       layers.
     - The changed layers of runs/022.
   * - M8
     - The old comparison's three cells keep their place without a load,
       so their faults can no longer be seen at a scan output.
     - low
     - None: a metal change can't remove them. The specification says so.
     - --
   * - M9
     - The mission-mode netlist for equivalence left out every spare cell,
       which would leave the AO32's A3 undriven after the change.
     - medium
     - It keeps the spares that a change uses and the tie cells that
       hold their other inputs.
     - ``make eco-equiv``.
   * - M10
     - The bench's read model expects SLVERR for a read of an unaligned
       address up to 0x028, where the slave returns OKAY and data 0. No
       test reads such an address.
     - low
     - None in this change, whose reads stay as they were. It is listed
       as open in the README.
     - --
   * - M11
     - With the detailed router's top layer at M3, every net with wire
       above it (29,907) was routed anew. With blockages over the whole
       region, wires already in place broke the spacing to them and 842
       nets changed, and with a clearance of 0.05 um, 163.
     - high
     - The blockages keep 0.075 um clear of the abstract's shapes on M4
       to M7, above the 0.072 um that the router keeps from a blockage,
       as from wide metal. The router then changes the 22 planned nets
       alone.
     - scripts/def_changes.py in runs/022.

The reviewer found correct the plan's gates against the rule over every
address and state (0 mismatches, and the base's AO32 gives the old rule
exactly), the patched RTL in simulation of every address, the polarities of
every input net, the AO32's pins, the scan input of ``bresp_q[1]``, the
fanout of the nets that gain a load (at most six), the revision pairs
(``ID`` reads 0x5450_0202 after the move) and the count of 22 nets. The
reviewer did not run timing, routing, LVS, the equivalence tool or the
sign-off command.

Review of the speed grade of release 2.0
----------------------------------------

The plan in the specification's section on the speed grade was given, with
the requirements, the architecture, the RTL, the constraints, the flow
scripts, release 1.4's sign-off records and its timing by class at
626.001 ps, to one reviewer who had no part in it, before any RTL change
landed. The reviewer read the trial layouts of runs/024, recomputed the
budgets and worked the function cases through the RTL. Two high, four
medium and two low faults came back.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - S1
     - The plan's clock fix, a subtree root for the Gram MAC fed one level
       higher, is the try of runs/024 that measured worst (MAC -52.2 ps,
       all classes -76.0 ps against -47.3 ps for the tree builder's tree).
       The MAC's registers sit at the mean arrival already (302.3 ps
       against 297.7 ps at SS), and its 56 ps come from the 5% derate on
       two branches that part at the root.
     - high
     - The plan keeps the tree builder's tree and leaves the MAC and the
       rotator to sizing.
     - ``make grade-timing`` on the release layout and the sign-off's
       setup at both grades (runs/025).
   * - S2
     - The faster grade's power check fails: the workload runs at the
       bench's default 0.678 ns, more than 1% slower than 0.626 ns, and the
       IR drop rests on that power.
     - high
     - ``signoff/tpmi_sel_1597.toml`` runs the workload at 0.626001 ns.
       Scaled power is about 137 mW and the drop about 2.5%.
     - The power and IR items of tpmi_sel_1597 in the release sign-off.
   * - S3
     - The argmax's worst path at 626 ps in release 1.4 is the result
       unit's compare of the lane maxima (+0.7 ps, 16 levels), which the
       plan did not touch, and in the trial layout it failed placement by
       19.5 ps. A non-strict comparator would let a later tie win.
     - medium
     - The result unit's compare gets the same strict prefix comparator.
     - The argmax class after placement, and the bench's ties run.
   * - S4
     - 28 of the 142 failing multiply endpoints start at the multiplicand
       registers (``num_q``, ``limited_q``, worst -15.4 ps), which feed
       every Booth row and which the digit copies do not touch.
     - medium
     - Left to sizing, as the specification says.
     - The lane multiply classes of ``make grade-timing`` on the release
       layout.
   * - S5
     - Sign-off's mission-mode session times the scan inputs (20,112 SI
       endpoints, ``scan_in[2]`` into a chain head at +37.7 ps at 626 ps),
       so a flow-only setup exception on SI pins hides paths that
       sign-off checks.
     - medium
     - The exception was taken out again (61a748a).
     - Sign-off's setup at both grades.
   * - S6
     - The cost given for an extra lane stage was 32 cycles a UE, but the
       subband rate does not depend on the lane depth: a stage adds one
       cycle of latency only. A stage before stage 8 must take the per-UE
       1/sigma2 load and the fixed stage numbers with it, or a UE's last
       pair is scaled with the next UE's noise.
     - medium
     - The specification gives the cost and the hazard. No stage was
       added.
     - The bench's workload (12,544 cycles a UE) and the latency check
       (17 cycles).
   * - S7
     - The failing port paths at 626 ps in release 1.4 are ``res_valid``
       and ``res_data[48]``, not chain ends, and the worst hold path ends on
       a lane table flop clocked at the mean, not on an early active-bank
       flop. Two chain tails were active-bank flops 29.8 ps from the mean,
       against a bound of 31.3 ps.
     - low
     - The specification says so. The chain ends are never active-bank
       flops, at either end.
     - Sign-off's port-register skew at both grades.
   * - S8
     - The argmax enable reaches 32 registers, not 42, the minimum reset
       time of 5.43 ns holds at the base grade only (5.01 ns at the faster
       one), and the interface and integration guides named one clock.
     - low
     - Corrected in the documents.
     - --

The reviewer found sound the figures of the faster grade (626.001 ps,
1.252002 ns, 52.2 ps, 7.85 us, 63 UEs a slot), the bound on the port
registers (5% of the period binds at 626 ps), the claim that every other
check met at 626 ps is met at 678 ps, the bank copy's hold, which does not
depend on the period, the throughput of 12,544 cycles, the result queue's
credit, the lane clock gate's enable over the duplicated digit registers,
which need no reset and are on the chains, and the 17 cycles of the
pipeline after the three RTL changes.

Review of the power recovery of release 2.1
-------------------------------------------

The plan in the specification's section on power was given, with the RTL
changes for the SRAM clock gates and the divider and Gram MAC gates, the
flow's change to the clock tree stage and a trial layout of them, to one
reviewer who had no part in them, before the RTL changes landed. The
reviewer worked the gates' enable timing at 626.001 ps, read data held
while a clock is stopped, the accumulator's switch from its first macro to
its second and subband 0, the channel buffers' bank switch, both resets,
scan shift and capture, hold at the SRAM inputs, the balance of the new
leaves, equivalence, the power check's activity and the divider and MAC
gates. Three faults and one error in the documents came back.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each SRAM gate was fed from two tree levels above the nearest
       leaf, and the gate and the pin buffer are slower than those levels.
       The SRAM clock pins arrived 11.7 to 40.2 ps after the mean of the
       registers that drive them at SS, against 6.6 to 18.7 ps in release
       2.0. An accumulator's write clock at 198.8 ps against ``score_q`` at
       154.1 ps at FF took hold cells on its write data (``hold9803``,
       82 ps at SS), which the read, add and write loop carries: +13.5 ps
       at SS at 626.001 ps against release 2.0's +14.5 ps.
     - medium
     - Each SRAM gate is hung from the net on its nearest leaf's branch
       whose arrival best matches the mean arrival of the registers that
       drive the SRAM, at the fast corner.
     - The clock-tree check holds every SRAM clock pin within 20 ps of its
       registers at SS and fails on a gate four buffers late. The loop's
       slack at 626.001 ps in runs/029 and runs/030.
   * - P2
     - Five SRAM gates hung on one net of nine loads, up to 89 um from its
       driver, saw 74.6 ps of clock slew at TT, over the 60 ps of the
       clock tree table, and 32 bank copy gates of the rebuilt tree were
       over it too. No check measured the slew at clock pins.
     - medium
     - The gates hang from nets found by arrival, and a tree net that
       feeds three SRAM gates or more gets a BUFx12. The clock-tree check
       measures the slew at every register, gate and SRAM clock pin at TT.
     - The clock-tree check, which found 70.3 ps at four channel buffer
       gates on one BUFx6f in the first sign-off of runs/030 and passes
       the release layout, and fails on an SRAM pin driven by a delay
       cell.
   * - P3
     - The four-state reset check probed only the lane gates and valid
       bits. A netlist whose MAC and divider valid bits or channel input
       write enables take X on every edge still passed, with the new gates'
       enables and the SRAM clocks unknown after reset.
     - low
     - The check probes the enables of the sixteen SRAM gates and of the
       five pipeline gates.
     - ``make reset-x-fails`` with a channel input write enable and a
       divider valid bit that capture X: both gates are named.
   * - P4
     - The specification counted the newly gated flops wrong and gave the
       sixteen clock pins as 63.5 mW beside a table with 63.18 mW.
     - low
     - Corrected in the specification.
     - --

The reviewer found sound the gates' enable timing (+149.1 ps at the SRAM
gates, +118.6 ps at the MAC gate and +177.2 ps at the divider's at SS, hold
+50.4 ps at FF), the held read data, checked by assertions over ten bench
runs (every stage-16 add uses the word that its macro read on the edge
before, every channel store capture follows a read of the selected bank),
the switch from pair 195 to 196 (the first macro writes word 97 while the
second reads word 0) and subband 0 (no read, 784 writes a lane), the bank
switch, both resets, the gates' test enables in shift and capture (scan
shift passed, shift-mode hold +25.8 ps at SS), equivalence of the routed
netlist with the RTL, the power check's activity (every pin annotated, the
gated clock rates equal to the RTL's counts) and the divider and MAC gates,
whose consumers all read the valid bit. The reviewer did not run the IR
drop, the faster grade's power, the mutants, the gate-level runs, DRC or
LVS, and reviewed the working tree of the time, before the column terms'
gates and the scan and extraction changes.

A second reviewer who had no part in the work took the later parts of the
plan before the release layout: the column terms' gates, the order of the
scan links, the SRAM gates' feed by arrival, the extraction in a session of
its own with the ECO's margins, and the new clock and reset checks. Two
faults of medium severity and six minor ones came back.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A copy of the column terms whose sum stage misses a bank copy while
       the selects are held (the first subband after an idle gap, with w1
       at 0) passes every run of the bench, so no test saw the claim that
       the gated terms equal release 2.0's.
     - medium
     - The bench compares the broadcast terms on every edge with the same
       unit held open by its test enable (``tb/column_terms_checks.sv``),
       in ``tb/run_bench.sh`` and in the further bench of the sign-off.
     - ``make column-terms-checks-fails``: the RTL passes, the damaged copy
       fails ``directed`` and ``workload`` on the comparison.
   * - Q2
     - A failed extraction left the stage's database in place, so the
       next ``make`` took the stage as done and the ECO read an older
       run's ``route.spef``.
     - medium
     - A failed extraction deletes its stage's database and SPEF, and make
       deletes the target of a failed stage (``.DELETE_ON_ERROR``).
     - By construction; the stage scripts stop on the extractor's exit
       status.
   * - Q3
     - The ECO's hold repair could spend setup below the 16 ps margin.
     - low
     - The hold repair keeps the setup margin too.
     - runs/030.
   * - Q4
     - The comment on the scan order claimed that a link inside a window
       needs no hold cell. In r22, 394 of 859 such links still had one.
     - low
     - The comment says what the order aims at, and runs/029 gives what
       it gained.
     - runs/029.
   * - Q5
     - A scan capture edge can load the column terms differently from
       release 2.0, since the selects it holds were shifted in.
     - low
     - The specification limits the claim to mission mode from the third
       edge of a reset.
     - --
   * - Q6
     - The clock-tree check counted the SRAM clock pins twice and would
       pass silently if no clock gate matched its pattern.
     - low
     - Each pin is counted once, and fewer than 16 clock gates fail the
       check.
     - The clock-tree check's output.
   * - Q7
     - The flow's search for the registers that drive an SRAM (four cells
       deep) finds 35 to 41 of the check's 42 for the accumulators.
     - low
     - None. The flow's figure only picks a net, and the check holds the
       result to 20 ps.
     - The clock-tree check.
   * - Q8
     - r24 was built with a clock tree script whose printed offsets were
       scaled by 10^12.
     - low
     - Noted in runs/029. Its feed nets equal r25's.
     - runs/029.

The second reviewer found sound the column terms in mission mode (0
mismatches over 454,624 compared cycles in seven two-state runs and 128,824
in three four-state runs, with the gates closed on about 94% of the
cycles), the chains after the restitch (every flop on one chain, no chain
mixing the clocks, 15 chains of 1,345 or 1,346 flops and one of 203), the
SRAM gates' feed (r23 to r24: SRAM clocks from +13.3 to +46.3 ps to -6.7 to
+15.8 ps at SS, 49 fewer hold cells at SRAM inputs), the extraction (r25's
``final.spef`` equals sign-off's SS SPEF but for its date), and the clock
and reset checks' corners and counts. The reviewer did not simulate scan
capture and did not review the clock leaves of 40 sinks.

