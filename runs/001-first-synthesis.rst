First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner (LVT, SS, 678 ps clock,
registers kept as written) with four lanes and with two, to set ``LANES``
from the planned size of about 82,000 placed cells. The runs used the flow's
synthesis script with the commit that added the RTL.

=======  ========  ==========  ==========  ========================================
 LANES    Cells     Registers   Area um2    Worst slack by the synthesis estimate
=======  ========  ==========  ==========  ========================================
 4        136,822   27,254      26,535      -115 ps (rotator table into the Booth tree)
 2        103,648   21,503      21,643      -110 ps (same path)
=======  ========  ==========  ==========  ========================================

One lane is about 17,000 cells (3,300 registers), and the search engine, which
does not scale with the lanes, about 52,000 (12,100 registers: two banks of
one subband's products, the channel registers and the Gram accumulators). Two
lanes come nearest to 82,000 cells, although they stay 26% above it, and four
lanes would pass the 110,000 cells at which the sign-off run still fits this
machine. ``LANES`` is therefore 2. A UE then takes 12,544 cycles (the bench's
workload), within the 13,000 that two lanes are allowed.

The worst path ran from the rotator's sine and cosine table straight into the
first stage of its Booth multipliers. The rotator now registers the table
output, which makes its latency 3. The next paths were the event counters,
which took the stream inputs into a 32-bit increment in one cycle, so the
events are now registered first.

Not done: the cell count against 82,000 is still open. The search engine's
two product banks and its channel registers are the largest part and the
place to reduce it.
