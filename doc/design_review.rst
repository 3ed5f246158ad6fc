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
