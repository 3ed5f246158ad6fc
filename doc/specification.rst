TPMI pair selector specification
================================

The TPMI pair selector (``tpmi_sel``) chooses, for every uplink UE with two
antenna panels that is received at two TRPs, the pair of rank-1 precoders (one
TPMI per panel) that maximizes the sum rate over both TRPs. It takes the SRS
channel estimates of one UE from the channel estimator, scores all 784 pairs
in each of 32 subbands, and hands the best pair and its score to the uplink
scheduler. The block is hardened flat in ASAP7 and signed off at 1474.56 MHz
and at 1597.44 MHz (section Speed grade), with two
hypothesis lanes. The SoC carries four instances, one for each 100 MHz
carrier.

This document is the specification of the frozen design. Ports and
registers are listed in the interface description (doc/interface.rst), and
the integration guide (doc/integration.rst) tells you how to place and
connect the block. Every number format below is bit-exact, and the reference
model (``model/tpmi_model.py``) computes exactly what is written here.

Operation
---------

A UE arrives on the channel stream as one header beat and 256 channel beats.
Once its last beat has been accepted and the framing checked, the UE waits in
one of two channel-buffer banks until the search engine is free. The search
takes 32 subbands. For each subband the Gram unit forms the Gram matrices,
cross products, quadratic forms and reciprocals, and the hypothesis lanes then
score every precoder pair, one pair per lane per cycle. The scores are summed
over the subbands in the score accumulator, and during the last subband every
lane keeps its best pair. The result unit compares the lane maxima and sends
the best pair on the result stream.

While one UE is searched, the next UE is loaded into the other bank, and the
Gram unit prepares subband s+1 while the lanes score subband s. With the two
lanes of the frozen design a new result is therefore ready every 32 x 392
cycles plus a short gap.

Signal model
------------

For a pair (w1, w2), panel 1 is the desired signal at TRP 1 and panel 2 the
interferer, and the roles swap at TRP 2. With the MMSE receiver and one
interferer, the SINR at TRP t follows from the Sherman-Morrison identity::

    SINR_t = (q_d - |x|^2 * r) / sigma2_t
    q_d = wd^H G_d wd      q_i = wi^H G_i wi
    r   = 1 / (sigma2_t + q_i)      x = wi^H C wd

G_d and G_i are the 4x4 Gram matrices of the desired and the interfering
panel's channel at that TRP, and C = H_i^H H_d is their cross product. The
score of a pair in one subband is log2(1 + SINR_1) + log2(1 + SINR_2). The
pair with the largest sum over the 32 subbands wins.

The channels are named H(t,p) for TRP t and panel p. Channel index c numbers
them in stream order:

===  =====  =====  ============================  ======================
 c   TRP    Panel  Role                          Rotated
===  =====  =====  ============================  ======================
 0   1      1      desired at TRP 1              no
 1   1      2      interferer at TRP 1           yes, ramp of panel 2
 2   2      1      interferer at TRP 2           yes, ramp of panel 1
 3   2      2      desired at TRP 2              no
===  =====  =====  ============================  ======================

So G_d1 = G(H0), G_i1 = G(H1), C_1 = H1^H H0, and G_d2 = G(H3),
G_i2 = G(H2), C_2 = H2^H H3.

Codebook
--------

The 28 precoders are those of 3GPP TS 38.211, Table 6.3.1.5-3 (precoding
matrix W for single-layer transmission using four antenna ports with
transform precoding disabled). Every precoder is 1/2 times a vector w' whose
entries are 0, +1, -1, +j or -j. The block works with w' and folds the factors
of 1/2 into the noise scale (see below), so no multiplier is needed for any
quadratic or bilinear form.

======  ======================  ======  ======================
 TPMI   w' (ports 0 to 3)        TPMI   w' (ports 0 to 3)
======  ======================  ======  ======================
 0      1, 0, 0, 0               14     1, 1, -1, -1
 1      0, 1, 0, 0               15     1, 1, -j, -j
 2      0, 0, 1, 0               16     1, j, 1, j
 3      0, 0, 0, 1               17     1, j, j, -1
 4      1, 0, 1, 0               18     1, j, -1, -j
 5      1, 0, -1, 0              19     1, j, -j, 1
 6      1, 0, j, 0               20     1, -1, 1, -1
 7      1, 0, -j, 0              21     1, -1, j, -j
 8      0, 1, 0, 1               22     1, -1, -1, 1
 9      0, 1, 0, -1              23     1, -1, -j, j
 10     0, 1, 0, j               24     1, -j, 1, -j
 11     0, 1, 0, -j              25     1, -j, j, 1
 12     1, 1, 1, 1               26     1, -j, -1, j
 13     1, 1, j, j               27     1, -j, -j, -1
======  ======================  ======  ======================

Pair order and lane mapping
---------------------------

The 784 pairs of a subband are scored in order of w1 (outer loop, 0 to 27)
and w2 (inner loop). With L lanes (``LANES``, 2 or 4), lane k takes
w2 = k + L j for j = 0 to 28/L - 1, so all lanes work on the same w1 in
every cycle. A subband takes 784 / L cycles: 196 with four lanes and 392
with two. Inside lane k the pair (w1, w2 = k + L j) has the lane pair index
i = w1 (28/L) + j. The global pair index is 28 w1 + w2.

Channel stream
--------------

Beats are 192 bits wide and transfer on a rising edge of ``clk`` where
``ch_valid`` and ``ch_ready`` are both 1. The first beat of a UE is its header:

===========  ========  ===================================================
 Bits         Field     Meaning
===========  ========  ===================================================
 15:0         tag       UE tag, returned with the result
 53:32        noise_1   N_1, noise term at TRP 1, unsigned (see below)
 85:64        noise_2   N_2, noise term at TRP 2, unsigned
 111:96       dphi_1    phase step per subband of panel 1, unsigned
 127:112      dphi_2    phase step per subband of panel 2, unsigned
 others       --        reserved, ignored
===========  ========  ===================================================

The 256 channel beats follow. Channel beat b (0 to 255) carries subband
s = b / 8, channel c = (b / 2) mod 4 and half h = b mod 2. A subband's
channel is a 4x4 complex matrix H[r][u], r the receive port and u the UE port.
Element e = 4 r + u sits in half e / 8, at bits [24 (e mod 8) +: 24] of the
beat: bits 11:0 are I and bits 23:12 are Q, both two's complement.
``ch_last`` must be 1 on the last channel beat and 0 on every other beat.

The channel input accepts at most one beat every three cycles: after each
accepted beat ``ch_ready`` stays low for at least two cycles, while the beat
is written to the channel buffer. ``ch_ready`` is also low while the channel
input waits for a header and no bank is free, while ``CTRL.enable`` is 0 and
a header is expected, and while ``rst_n`` is low.

The header's working masks are sampled when the header beat is accepted
(see Masks).

Framing errors
~~~~~~~~~~~~~~

A UE is malformed when ``ch_last`` is 1 on the header or on any channel beat
before the 256th, or 0 on the 256th. A malformed UE gives no result, its bank
is freed, and ``DROP_COUNT`` counts it once, on the beat that shows the
error (for a missing ``ch_last``, the 256th channel beat). On an early
``ch_last`` the next beat is taken as a new header. On a missing ``ch_last`` the channel input
discards beats up to and including the next beat with ``ch_last`` = 1, and the
beat after that is taken as a header.

Channel buffers
---------------

There are eight single-port 256x64 macros, one per channel c and bank (A or
B). A UE is written to one bank: the first UE after reset goes to bank A,
and each later UE goes to the other bank from its predecessor once that bank
is free, except that a UE that follows a dropped UE goes to the dropped UE's
bank. A subband's channel (384 bits) is packed into six 64-bit words at
address 6 s + k, word k holding bits [64 k +: 64] of the two beats taken
together (half 0 in bits 191:0). A bank is free again once the Gram unit has
read the UE's last subband.

Rotator
-------

The interferer channels H1 and H2 are rotated by a per-subband phase ramp
from the panel's timing offset: H1 by the ramp of panel 2, H2 by the ramp of
panel 1. In subband s the phase is theta = (s dphi_p) mod 2^16, in units of
2 pi / 2^16, and the table index is a = theta[15:8]. The table holds::

    COS[a] = floor(2047 cos(2 pi a / 256) + 0.5)
    SIN[a] = floor(2047 sin(2 pi a / 256) + 0.5)

Each element H = I + jQ becomes, with arithmetic right shifts::

    I' = (I COS[a] - Q SIN[a] + 1024) >> 11
    Q' = (I SIN[a] + Q COS[a] + 1024) >> 11

I' and Q' are 13-bit two's complement and never overflow (``|I'| <= 4094``).
The rotator is applied in every subband, also at angle 0, where COS[0] = 2047
makes it differ from the identity by rounding. The unrotated channels H0 and
H3 are sign-extended to 13 bits. A common
phase on a subband's interferer channel changes the scores only by rounding,
so the rotator has a unit test of its own against the model.

Gram unit
---------

For each subband the Gram unit forms, from the 13-bit elements::

    G(H)[a][b] = sum over r of conj(H[r][a]) H[r][b]        for H0..H3
    C_1[a][b]  = sum over r of conj(H1[r][a]) H0[r][b]
    C_2[a][b]  = sum over r of conj(H2[r][a]) H3[r][b]

These are 1,024 real products a subband. The sums are exact (they fit in 27
bits with sign), and each real and imaginary part is then rounded half up and saturated
to 18 bits::

    Z18 = sat18((Z + 128) >> 8)        sat18 clamps to [-131072, 131071]

Only the upper triangle of a Gram matrix is needed (G is Hermitian). The
imaginary parts of its diagonal are zero.

Quadratic forms
~~~~~~~~~~~~~~~

For each precoder w' and Gram matrix G (18-bit entries)::

    q' = sum over a of |w'_a|^2 G[a][a]
       + 2 sum over a < b of Re(conj(w'_a) w'_b G[a][b])

Every term is a sign change or selection of Re or Im, so q' is an exact
integer, held as 23-bit two's complement. The lane uses q_d1[w1] = q'(G(H0),
w1), q_d2[w2] = q'(G(H3), w2), and the interferer forms q_i1[w2] =
q'(G(H1), w2) and q_i2[w1] = q'(G(H2), w1).

Noise scale
~~~~~~~~~~~

With w = w'/2 and G in units of 256 LSB^2 (after the shift by 8),
SINR = (q_d' - ``|x'|^2`` r') / N, with N = sigma2 / 64 in LSB^2 of the channel
estimate per receive port, and r' = 1 / (N + q_i'). The header's noise fields
carry N directly. A noise field of 0 is taken as N = 1 everywhere, in 1/N and
in the sums D = N + q_i'.

Reciprocal
~~~~~~~~~~

A reciprocal of a positive integer D (1 <= D < 2^23) is held as a 16-bit
mantissa M and a 5-bit exponent E::

    E = floor(log2 D)                          (0 to 22)
    M = min(floor(2^(E + 16) / D), 65535)
    1/D ~ M 2^-(E + 16)

The Gram unit forms 56 reciprocals a subband, r_1[w2] of D = N_1 + q_i1[w2]
and r_2[w1] of D = N_2 + q_i2[w1], with D clamped to at least 1, and two a UE,
of D = N_1 and D = N_2.

Column terms
~~~~~~~~~~~~

When w1 changes, the product buffer forms, with 21-bit components::

    v = C_1 w1'          v_a = sum over b of C_1[a][b] w1'_b
    u = C_2^H w1'        u_a = sum over b of conj(C_2[b][a]) w1'_b

Hypothesis lanes
----------------

Each lane scores one pair a cycle at both TRPs. For the pair (w1, w2)::

    x_1 = sum over a of conj(w2'_a) v_a           (23-bit components)
    x_2 = sum over a of conj(w2'_a) u_a           (|x_2| equals |w1'^H C_2 w2'|)

At TRP t, with desired form q_d, interferer reciprocal (M, E), noise
reciprocal (M_N, E_N) and bilinear form x = X_I + j X_Q::

    S    = X_I^2 + X_Q^2                          (44 bits, exact)
    P    = min(S >> E, 2^24 - 1)                  (24 bits)
    Y    = (P M) >> 16                            (24 bits)
    num  = max(q_d - Y, 0)                        (q_d signed, num 22 bits)
    Z    = (num M_N) >> (E_N + 8)
    sinr = min(Z, 65535)                          (unsigned Q8.8)

TRP 1 uses q_d1[w1], r_1[w2] and 1/N_1; TRP 2 uses q_d2[w2], r_2[w1] and
1/N_2.

log2(1 + SINR)
~~~~~~~~~~~~~~

The SINR is converted with a 64-entry table and linear interpolation. For
sinr = 0 the result is 0. Otherwise, with p = floor(log2 sinr) (0 to 15)::

    n     = sinr << (15 - p)                      (16 bits, bit 15 set)
    i     = 4 p + n[14:13]                        (table index)
    f     = n[12:0]                               (13-bit fraction)
    lg    = BASE[i] + ((DELTA[i] f + 4096) >> 13)

The table, for i = 4 p + k, holds::

    s0 = 2^p (4 + k) / 4        s1 = 2^p (5 + k) / 4
    BASE[i]  = floor(4096 log2(1 + s0 / 256) + 0.5)
    DELTA[i] = floor(4096 log2(1 + s1 / 256) + 0.5) - BASE[i]

lg is unsigned Q4.12 (16 bits), and DELTA fits in 11 bits. The subband score
of a pair is lg_1 + lg_2 (17 bits).

Score accumulator and argmax
----------------------------

Each lane owns one two-port 128x64 macro with four lanes, or two with two
lanes (the first for lane pair indices 0 to 195, the second for 196 to 391).
A word holds two 32-bit scores. Lane pair index i (within the macro) lives in
word i mod 98, half i div 98 (bits 31:0 or 63:32), so a word is never read on
the edge that writes it. In subband 0 the sum is written without a read (zero
in place of the read), and in subbands 1 to 31 the stored sum is read, added
and written back in one cycle, using the bit mask. Sums are 22 bits (five
guard bits over the subband score), zero-extended to 32, and never saturate.

During subband 31 every lane keeps a running maximum over its allowed pairs,
compared on a registered copy of the sum. A pair replaces the maximum only if
its score is strictly larger, so among equal scores the first pair in the
lane's order wins. The result unit compares the lane maxima and, among equal
scores, takes the smallest global pair index. The winner is therefore the
allowed pair with the highest score and, among those, the smallest
28 w1 + w2.

Masks
-----

``MASK1`` and ``MASK2`` (28 bits each, bit n for TPMI n) allow precoders of
panel 1 and panel 2. A pair is allowed when mask1[w1] and mask2[w2] are both
1. A masked pair is scored but never wins. A UE whose masks allow no pair
gives a result with the no-pair flag set, TPMIs 0 and score 0.

Software writes the shadow masks and then writes ``COMMIT``, which copies
both shadow masks to the working masks on one edge of ``cfg_clk``. That edge
is the one on which ``s_axil_bvalid`` rises for the commit write. A UE uses
the working masks at the ``clk`` edge that accepts its header: a header
accepted on that ``cfg_clk`` edge or earlier uses the old masks, and a header
accepted later uses the new ones.

Result stream
-------------

A result is a 64-bit beat on ``res_data``, valid while ``res_valid`` is 1 and
taken on a ``clk`` edge with ``res_ready`` = 1. ``res_valid`` and
``res_data`` hold until taken.

=========  =========  ================================================
 Bits       Field      Meaning
=========  =========  ================================================
 15:0       tag        the UE's tag from its header
 20:16      tpmi_1     winning TPMI of panel 1 (w1)
 28:24      tpmi_2     winning TPMI of panel 2 (w2)
 31         no_pair    the masks allowed no pair
 53:32      score      sum of the subband scores of the winner
 others     --         0
=========  =========  ================================================

Results leave in the order in which the UEs' headers were accepted, for the
UEs that were not dropped. The result queue holds two results. A UE starts its
search only when the queue will have room for its result, so results are
never lost under back-pressure. A long stall of ``res_ready`` stops the search
and then, once both banks are full, the channel stream.

Schedule and throughput
-----------------------

A UE's search starts once its last beat has been accepted and the search
engine has finished its predecessor's Gram work. Subband s+1 is formed while
subband s is scored, and the next UE's subband 0 while the last subband of
the current one is scored. With four lanes the steady state is one result
every 6,600 cycles or fewer, and with two lanes every 13,000 or fewer. The
bench's sustained workload prints ``FIGURE ue_cycles N``, the cycles between
two results, and ``FIGURE lanes N``, read from the ID register.

Latency
~~~~~~~

The hypothesis pipeline runs from the broadcast register in the product
buffer to the write of the score: at most 18 cycles, fixed in RTL. The score
read, add and write is one cycle. For a UE that arrives at an idle block with
``res_ready`` held at 1, ``res_valid`` rises a fixed number of cycles after the
edge that accepts the UE's last beat. That number is given in the interface
description and checked by the bench.

Clocks, resets and modes
------------------------

======================  =====================  ==========================================
 Clock                   Period, base / fast    Domain
======================  =====================  ==========================================
 ``clk``                 0.678168 / 0.626001    everything but the control interface
                         ns
 ``cfg_clk``             1.356336 / 1.252002    AXI4-Lite slave and registers
                         ns
======================  =====================  ==========================================

``cfg_clk`` is divided by two from the core clock in the SoC's clock
controller, and its rising edges coincide with every second rising edge of
``clk`` at the block's pins. Transfers between the two clocks are ordinary
single-cycle paths and need no synchronizer. Every signal from ``cfg_clk``
to ``clk`` is a level. Events on ``clk`` (results, dropped UEs, headers) are
counted by counters on ``clk``, and an AXI read samples their value.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. The pins are asynchronous to the clocks. A
two-flop synchronizer in each domain samples its pin on every rising edge, on
assertion as well as on release, and the synchronized reset reaches the units
through one register stage per unit as a synchronous reset. Only control
registers are reset. The clocks must run while a reset is low.

Every ready and valid output is gated by its domain's synchronized reset. If
edge 1 is the first rising edge of the domain's clock that samples the reset
pin low, the ready and valid outputs fall just after edge 2 and stay 0 until
the unit behind them leaves reset. Transfers can complete on edges 1 and 2,
on which every unit still runs normally, and no transfer is taken on edge 3
because the units count only what the ports show. The units are cleared on
edge 4. Until then a transfer already taken is carried out as usual, in the order
that the interface description gives (a write whose address and data were
taken changes its register once no read goes ahead of it, but its response
is never shown), and the clear then loses it with the rest of the state. No port
completes a transfer while the logic behind it is in reset, and in mission
mode a ready or valid output changes only on a rising edge of its clock,
never between two, so a neighbour that keeps running sees a clean
handshake.

Minimum reset length: ``rst_n`` low for at least 8 cycles of ``clk`` and
``cfg_rst_n`` low for at least 4 cycles of ``cfg_clk``, the same time (5.43 ns
at the base grade, 5.01 ns at the faster one).
Both resets may be applied together or alone, at any time, while the clocks
run. Each length gives every unit of its domain at least two edges in reset,
even when the synchronizer misses the first one, and the lanes need two
because their registers take the reset through the lane clock gate. The
longer ``rst_n`` is needed when both resets fall together: ``CTRL`` and the
masks are cleared on the fourth ``cfg_clk`` edge, and the channel input must
not leave reset before then, or it could take a header under the values that
the registers held before the reset.

``rst_n`` alone
  Clears the channel input, the bank states, the search, the lanes, the
  result queue and the counters on ``clk`` (``RESULT_COUNT``,
  ``DROP_COUNT``, ``UE_COUNT``). UEs being received, waiting or searched are
  lost without a result, and a result on the port is withdrawn. The AXI4-Lite
  slave and the registers on ``cfg_clk`` keep working. The first ``clk`` edge
  on which ``ch_ready`` can be 1 is the fourth after ``rst_n`` rises.

``cfg_rst_n`` alone
  Clears the AXI4-Lite slave (a transaction in progress is abandoned and gets
  no response) and sets ``CTRL`` to 0 and the shadow and working masks to all
  ones. With ``CTRL.enable`` at 0 the channel input accepts no new header, but
  the UE being received and every UE waiting or searched complete with the
  masks they captured, and their results are delivered. The first ``cfg_clk``
  edge on which an AXI ready can be 1 is the fourth after ``cfg_rst_n`` rises.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
from the tester, ``scan_en`` and ``scan_mode`` are 1 and the reset
synchronizers are bypassed for the units, so the units' resets come straight
from their pins. The ports stay gated by the synchronizers' second flops,
which keep sampling the pins, so they close and open two edges after a pin
changes as in mission mode. Every flop is on one of 16 scan chains except the reset synchronizers' flops,
and no chain mixes the two clocks. Each lane has its own clock gate, enabled
while the broadcast register holds a valid pair for it, while any of its
stages up to the argmax holds a valid pair, or while the lane is in reset; its
test enable is ``scan_en``.

Storage registers take their clock through gates of their own instead of
holding their value through a multiplexer. These are the product buffer's
banks, the channel registers and stored Gram matrices of the Gram unit, the
lanes' local tables, and the header, result and counter registers of the
control units, 183 gates in all besides the two lane gates. Each gate opens
on the cycle in which its registers are written, with the same write decode
that the registers had as an enable, and its test enable is ``scan_en``, so
that every gate is open in shift mode. Registers with a reset that sit behind
such a gate (the event counters and the AXI4-Lite masks) have the reset in
the gate's enable. The local tables' gates run from the free-running clock,
not from the lane gate, because the table loader writes them while a lane is
idle. Registers that take an input port or drive an output port keep their
enables, so that their clocks arrive at the mean arrival of the tree.

Size and floorplan
------------------

This section gives the sizes of the frozen design and the reasons for them.
Every figure names the run that made it. The run records are in runs/, and
runs/runs.rst lists them. Figures that rest on the macros' typical-only
Liberty views are marked as estimates.

Lane count
~~~~~~~~~~

The plan sized the block at about 82,000 placed cells. The first synthesis of
the whole RTL (runs/001) measured both lane counts. A lane costs about 17,000
cells, and the search engine, which is the same for any lane count, about
52,000. The whole flat sign-off run fits the machine up to about 110,000
synthesized cells. Four lanes pass that by a quarter, so ``LANES`` is 2. Two
lanes take 392 cycles a subband and still meet the goal of 13,000 cycles a
UE.

==================================  ===========  ===========  ==========
 Figure                              4 lanes      2 lanes      Run
==================================  ===========  ===========  ==========
 Synthesized cells, first RTL        136,822      103,648      runs/001
 Synthesized cells, release 1.0      135,853      102,758      runs/014
 Synthesized cells, release 1.1      116,528      82,537       runs/015
 Cycles between results, workload                 12,544       runs/016
==================================  ===========  ===========  ==========

The release 1.1 netlist stays 25% under the size at which the sign-off run
fits. With four lanes it would still pass that size by 6%, and at 63%
utilization its cells and macros would need about 42,100 um2 of L-shaped
core, 14% more than the release 1.0 outline holds (36,936 um2). Four lanes
therefore do not fit the release 1.0 outline at the planned utilization.

Cells and area by unit
~~~~~~~~~~~~~~~~~~~~~~

The synthesized netlist is flat, and only registers and macros keep the
instance name of their unit. Each logic cell is therefore counted to the unit
whose registers and macros it feeds, through the logic up to the registers
before it, as ``flow/lanes.tcl`` does for the lanes. A cell that feeds more
than one unit, or only output ports, is counted as shared. Cell areas are the
synthesis library's, and macro areas are the LEF outlines. The figures are
those of the release 1.1 synthesized netlist (runs/015), and
``scripts/cells_by_unit.py`` writes the table from it::

    python3 scripts/cells_by_unit.py build/tpmi_sel/synth.v \
        --cells build/tpmi_sel/reports/synth_cells.rpt \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
              $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef

The script fails if a register or macro belongs to no unit. The last column
gives release 1.0's cells from the same script (runs/012).

==================================  ========  ==========  ===========  ===================================  ===========
 Unit (instance)                     Cells     Registers   Area (um2)   Macros                               Cells, 1.0
==================================  ========  ==========  ===========  ===================================  ===========
 Channel input (``u_chan_in``)       1,361     660         259.4        8 x fakeram_256x64, 5,617.9 um2      2,138
 Rotator (``u_rot``)                 2,528     332         359.4                                             2,512
 Gram unit (``u_gram``)              16,672    3,571       2,605.0                                           25,002
 Reciprocal (``u_recip``)            3,570     960         528.2                                             3,688
 Sequencer and table loader          910       324         158.3                                             1,191
 Product buffer (``u_pbuf``)         15,830    5,519       2,598.7                                           21,080
 Lane 0                              19,415    4,114       2,957.9      2 x fakeregfile_128x64, 561.8 um2    22,063
 Lane 1                              19,404    4,114       2,957.6      2 x fakeregfile_128x64, 561.8 um2    22,027
 Result unit (``u_result``)          652       169         95.2                                              715
 Event counters (``u_counters``)     378       100         55.2                                              427
 AXI4-Lite slave and registers       759       201         111.3                                             786
 Reset synchronizers                 6         4           1.3                                               6
 Shared                              1,052     0           57.6                                              1,123
 Total                               82,537    20,068      12,745.1     12 macros, 6,741.5 um2               102,758
==================================  ========  ==========  ===========  ===================================  ===========

The Gram unit's row leaves out the rotator inside it. The channel buffers are
listed with the channel input, which writes them, together with the logic
that feeds only them. The plan's 82,000 placed cells for four lanes give a
lane a share of about 12,500 cells and the rest of the block about 25,000.
Each lane now holds about 19,400 cells, 55% over its share, and the rest of
the block 43,718, 75% over. Most of the rest is still the two subbands of
products in the product buffer (5,519 registers) and the Gram unit's channel
registers and stored matrices, which the recovery kept at full width and
rate (see below).

Layout adds the scan flops' extra area, the port and repair buffers, the
clock trees, the hold cells (most of them the kit's delay cells) and the
spare cells. The routed layout of runs/020 holds 94,336 cells, macros, taps
and fill aside, of which 816 are spares and 3,763 are hold cells. Without
the spares it holds 93,520 cells. The copy of the product buffer's fill
bank into its active bank is timed as an ordinary single-cycle path, and
the clock structure that keeps its hold cells few is described under Clock
trees.

Area by unit and its recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 holds 102,758 synthesized and 112,376 placed cells against the
plan's 82,000 placed cells for four lanes. Two lanes should take about a
third less, near 55,000 placed cells. The figures below come from the release
1.0 RTL synthesized with every module kept (runs/014). The target of the
recovery is at most 95,000 placed cells at the same function, clock,
throughput and targets.

Where the cells go
^^^^^^^^^^^^^^^^^^

A register bit costs two cells, since the kit's flip-flops have an inverted
output only and synthesis keeps each register with its RTL polarity. A bit
with an enable costs a third cell, the multiplexer that holds it. Of 21,556
register bits, 11,137 hold through such a multiplexer (runs/014), and 15,596
inverters sit behind flip-flops.

==========================  ========  ==========  =========  =========  ==============================================
 Unit                        Cells     Registers   Storage    Pipeline   Arithmetic
==========================  ========  ==========  =========  =========  ==============================================
 Gram unit                   25,053    5,059       2,769      2,290      16 Booth multipliers 13 x 13, two 9-row
                                                                         trees and adders of 28 bits, two 11-row form
                                                                         trees of 23 bits
 Rotator                     2,512     332         0          332        four Booth multipliers 12 x 12, 24-bit adds
 Reciprocal                  3,688     960         0          960        15 subtractors of 24 bits
 Product buffer              21,080    5,519       4,207      1,312      16 four-term sums of 21 bits, one form tree
 Each lane                   22,062    4,114       1,496      2,618      per TRP a 23-bit sum of squares, 24 x 16,
                                                                         22 x 16 and 13 x 11 multipliers, two shifts,
                                                                         a 64-entry table; two 4-term bilinear sums,
                                                                         two 22-bit score adders
 Channel input and control   5,069     1,452       1,168      284
==========================  ========  ==========  =========  =========  ==============================================

Storage counts the bits that hold through a multiplexer, pipeline the
others, control registers among them. No register exists only for scan. The
last row holds the channel input, sequencer, table loader, result unit, event
counters and AXI4-Lite registers. The rows come
from the kept-module synthesis, so they differ from the flat table above by a
few cells.

Rates
^^^^^

Two lanes score a subband in 392 cycles. The Gram unit's job for a subband
takes 120 cycles: six cycles of channel reads, 72 Gram entries at one a cycle
on 16 real multipliers, 32 rotations, 56 interferer forms and 58
reciprocals. The Gram unit, the rotator and the reciprocal are therefore
built for a subband rate about three times that of two lanes.

Their rate is kept all the same. The first job of a UE that arrives at an
idle block lies on the latency to its result, 12,692 cycles, of which 148 are
fixed (see the interface description), and the testbench checks that
latency exactly. Sharing the multipliers over four cycles an entry would
stretch the job to about 300 cycles. Sharing over two would still take 144
cycles for the entries alone. The rotator's 32 rotations and the 56
back-to-back reciprocals sit on the same chain from the channel reads to the
end of the job. The schedule of the job is therefore left as it is, and the
throughput stays at 12,544 cycles a UE.

Product buffer
^^^^^^^^^^^^^^

The two banks must stay whole. The column terms need every entry of C_1 and
C_2 at every change of w1, up to the last w1 of the subband, and w1 = 27 uses
all four ports, so no entry of the active bank is free before the last 14
cycles of a subband. The Gram unit writes the next subband's 42 entries at
one a cycle, which does not fit into those 14 cycles, and the lanes need the
whole of r_2 and q_d1 from their first pair on. The banks' cost is the hold
multiplexer on each of their 4,202 bits, which a clock gate per written entry
of the fill bank and a copy gate per entry group of the active bank remove.

Lanes
^^^^^

Each register is as wide as its format needs. The column terms take 21 bits
because four 18-bit terms with a sign change reach 2^19, the bilinear sums 23
bits because four such terms reach 2^21, the sum of squares 46 bits, and the
SINR 16 bits after saturation. Every multiplier and both log2 tables work on
a new pair each cycle, so none can be shared within a lane. The local tables
need two banks, because one loader port fills the next subband's 28 entries
while the lanes read theirs every cycle, and their 2,520 entry bits hold
through multiplexers. Each of the 17 stages holds logic, and the worst setup
paths of runs/012 end within 32 ps of the clock, so no stage is spare.

The worst setup path of runs/012 runs from ``u_trp1.num_q`` through its
polarity inverter, which drives 19 loads, into two rows of full adders of the
noise scale's multiplier. The 22-bit difference is the multiplicand and the
per-UE noise reciprocal is the recoded operand, so each bit of the difference
feeds all nine Booth rows. Recoding the difference instead would give twelve
rows, so the structure is the smaller one, and the path is bound by fanout
rather than by depth.

Plan
^^^^

#. Clock gates on storage. The product buffer's fill bank (a gate per entry
   that the Gram unit or the reciprocal writes) and active bank (one gate),
   the channel registers and stored Gram matrices of the Gram unit, the
   lanes' local tables (a gate per entry) and the header and result
   registers of the control units get clock gates through the ``clock_gate``
   wrapper, with ``scan_en`` on the test enable. About 9,500 hold
   multiplexers go for about 200 gates. Port registers and registers with a
   reset keep their multiplexers. The table gates take the free-running
   clock, because the loader writes the tables while the lane's own gate can
   be closed.
#. The Gram MAC compresses the Booth partial products of all its products of
   one part in a carry-save tree split over two stages, instead of 16
   multipliers that each register their own tree. One tree in one stage
   would be ten adder levels deep, too slow for the clock. The MAC keeps its
   five cycles and about 400 of its 1,628 register bits.
#. The interferer channels are rotated in place, in slots of 26 bits that
   the captured words are written to, which removes 768 bits of rotated
   copies. Every entry reads a channel only after its rotation is complete.

The review of this plan (doc/design_review.rst) also dropped a fourth item,
the column terms' carry-save register, because its merged stage would leave
no margin at the clock. The plan keeps every port's behaviour, cycle by
cycle. A synthesis of release 1.0 with a clock gate on every enable removed
14,072 cells, more than its 11,137 multiplexers, since the inverters that
fed only those multiplexers go with them (runs/014). The plan should
therefore remove about 15,000 synthesized cells, which by the ratio of
release 1.0 gives about 95,000 placed cells, at the target. The clock tree
gains a subtree behind each gate, and each gate's enable is timed as a
clock-gating check.

Result
^^^^^^

The recovered RTL synthesizes to 82,537 cells, 19.7% below release 1.0. Its
first layout held 94,819 cells (runs/015), and the layout of release 1.1 held
96,132, 14.5% below release 1.0 and 1,132 above the target of 95,000
(runs/016). The two differ in their hold cells, which swing by more than a
thousand between layouts of netlists that differ only in register names. By the
synthesis figure of each step, which its commit message gives, the clock
gates took about 15,900 cells out of the product buffer, the Gram unit, the
lanes' tables and the control units, more than the multiplexers alone, since
inverters that fed only those multiplexers went with them. The Gram MAC's
split tree took about 3,700 cells and the in-place rotation about 1,900. The
steps add up to a little more than the whole, because synthesis moves a few
hundred cells between runs. The layout gave back part of the gain as hold
cells on the copy into the active bank (runs/015). With the copy's hold
check moved one cycle back, the layout of runs/018 holds 92,822 cells, 17.4%
below release 1.0 and under the target. Release 1.3 meets the copy's hold
by its clock structure instead (see Clock trees), and its layout holds
93,520 cells without the spares (runs/020), also under the target. The
throughput stays at 12,544 cycles a UE and the latency at 12,692 cycles,
because no schedule changed.

Outline
~~~~~~~

The outline is an L. The die is the bounding box W by H, and a notch of
0.45 W by 0.65 H at the upper right belongs to the PUSCH equalizer. The notch
has a hard placement blockage and routing blockages on every layer, with no
rows, no grid and no pins. The core over the L is 0.7075 W H, which holds the
cells and macros at 63% utilization (``UTILIZATION``). The floorplan step
counts the netlist's flops at the size of their scan twins and the spare
groups that placement adds, takes a square die, and rounds W up to 0.432 um
and H up to 2.16 um, where the rows and the M4 tracks meet. The notch corner
is rounded down to the same grids. The outline is set at each RTL freeze.
Release 1.0 had a 228.528 by 228.960 um die, releases 1.1 and 1.2 a 216.864
by 218.160 um die from the recovered netlist's cells, and releases 1.3 and
1.4 a 217.728 by 218.160 um die, the first with the 48 spare groups (94.5
um2) counted as part of the netlist. For release 2.0 the rule was applied
again at the RTL freeze (bfeb7ba), to the netlist synthesized at the faster
grade's period with the spare groups counted. Its 14,872 um2 of cells at
scan size and 6,742 um2 of macros give a 220.320 by 220.320 um die, more
than a row and a site from release 1.3's outline, so the outline changes.
The Makefile fixes it (``DIE_WIDTH`` and ``DIE_HEIGHT``). The L, the notch's
proportions, the pin edges and order, the supplies on M8 and M9 and the
order of the macros are those of release 1.3.

==================================  ===============================================  =====================================
 Figure                              Value                                            Run
==================================  ===============================================  =====================================
 Bounding box, W by H                220.320 by 220.320 um (48,541 um2)               runs/025
 Notch                               99.360 by 144.720 um, from (120.960, 75.600)     runs/025 (floorplan log)
 Core over the L                     34,162 um2                                       runs/025 (floorplan check)
 Cells at the floorplan              14,872 um2 at scan size with spares, macros      runs/025 (floorplan log)
                                     aside
 Utilization after placement         64.5%                                            runs/025 (floorplan check)
 Utilization after routing           65.8%, against 63% within 3 points               runs/027 (own checks)
==================================  ===============================================  =====================================

Data flows from the upper left to the bottom edge. The stream enters on the
upper half of the left edge, and the AXI4-Lite pins sit below it. The channel
buffers stand across the top of the left column, and the channel input,
rotator, Gram unit and product buffer fill the column below them, with the
product buffer at the inner corner of the L. The lanes fill the bottom strip
and end in their accumulators at the bottom edge. The result unit sits near
x = W / 2 beside the result pins on the bottom edge. The integration guide
(doc/integration.rst) gives the pin map.

Release 2.0's pins were placed by the pin placer inside the region of each
group. From release 2.1 on, the floorplan places every pin at its position in
release 2.0's layout, from a pin map (``flow/pin_map.txt``) generated by
``scripts/pin_map.py`` from that layout's final DEF, so a new netlist moves no
pin. With ``PIN_MAP`` empty, the pins are placed afresh in their regions.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The eight channel buffers (16.72 by 42.0 um) stand in two rows of four under
the top edge. The two banks of a channel face each other across a routing
channel, bank A mirrored (MY) and bank B unmirrored (R0), so that both pin
edges open onto it. The four accumulators (8.36 by 33.6 um, R0) stand on the
bottom edge, two near the middle of each lane's column. Every macro keeps a
halo of 1.08 um (``MACRO_HALO``) free of cells. The positions below are the
lower left corners in runs/012 (floorplan log).

==================================  =========================  ==========================
 Macros                              x (um)                     y (um)
==================================  =========================  ==========================
 Channels 0 and 1, banks A and B     22.788, 55.620 and         186.960
                                     74.628, 107.460
 Channels 2 and 3, banks A and B     the same                   142.800
 Lane 0 accumulators                 57.294 and 81.918          0
 Lane 1 accumulators                 171.342 and 195.966        0
==================================  =========================  ==========================

==========================================  =========  ==========
 Gap                                         um         Run
==========================================  =========  ==========
 Between the banks of one channel            16.112     runs/012
 Between two channels in a row               2.288      runs/012
 Between the two rows                        2.160      runs/012
 From the channel buffers to the notch       1.100      runs/012
 Between the two accumulators of a lane      16.264     runs/012
==========================================  =========  ==========

The bank channel is ``SRAM_CHANNEL`` (16.2 um) snapped to the 0.432 um macro
grid. The gaps between channels and rows are the two halos, rounded up to the
grids.

Lane columns
~~~~~~~~~~~~

The lanes stand in columns of equal width W / 2 (114.264 um), side by side
in the bottom strip, so lane 1 lies almost wholly under the notch. During placement each
lane's cells are held in a region at the bottom of its column, as high as
they need at 55% density (``LANE_UTILIZATION``). The region is dropped before
the clock tree, because tree and repair buffers join no region (runs/004).

=========================================  ====================  ==========================
 Figure                                     Value                 Run
=========================================  ====================  ==========================
 Lane region height                         62.640 um             runs/012 (floorplan log)
 Lane cells held in the regions             22,072 and 22,038     runs/012 (floorplan log)
 Density of the regions after routing       54.8% and 54.7%       runs/012 (floorplan check)
=========================================  ====================  ==========================

Power grid
~~~~~~~~~~

The grid (``flow/pdn.tcl``) follows the rows with rails on M1 and M2 and
rises through straps on M5 to M9. The block's supply pins are its M9 straps,
and the M9 straps stop at the notch. The macros' M4 supply pins join the M5
straps above them. Each strap layer carries VDD and VSS at the pitch below,
offset from each other by half of it.

=======  ===========  ===========
 Layer    Width (um)   Pitch (um)
=======  ===========  ===========
 M1, M2   0.018        rows
 M5       0.120        5.4
 M6       0.288        5.4
 M7       0.544        10.8
 M8       1.600        10.8
 M9       1.600        10.8
=======  ===========  ===========

Static IR drop is held to 3% per rail, with 1.2 mW for each channel buffer
and 1.5 mW for each accumulator macro. With the M7 to M9 straps at a 21.6 um
pitch the drop was 4.44% on VDD at lane 1's second accumulator (runs/006),
because that macro's current reached the M9 pins over long M7 and M8 runs.
Halving the pitch gave the figures below. The drop rests on the typical-only
macro views and is an estimate.

======  ==================  =========================================  ==========
 Rail    Drop (estimate)     Where                                      Run
======  ==================  =========================================  ==========
 VDD     2.42% (16.9 mV)     lane 0, second accumulator                 runs/012
 VSS     2.07% (14.5 mV)     lane 1, second accumulator                 runs/012
======  ==================  =========================================  ==========

Clock trees
~~~~~~~~~~~

Transfers between ``clk`` and ``cfg_clk`` are single-cycle paths, so the two
trees must end at nearly the same time. The ``cfg_clk`` tree's mean insertion
delay is held within 20 ps of the ``clk`` tree's at SS, TT and FF, which
keeps the crossings free of hold padding. The ``cfg_clk`` tree is far
smaller than the ``clk`` tree, so the flow lengthens it by BUFx4 delay
buffers behind its port until the two means lie within 10 ps
(``flow/balance.tcl``), and corrects that again on the extracted layout.
Every port register lies within 5% of the period of its clock's mean
arrival, because the port budgets count from that mean. The tree builder
does not know that rule, so after the tree is built the flow moves each port
register whose clock arrives more than 15 ps off its clock's mean at SS on
placement wires (``PORT_SKEW_TARGET``) to the leaf of the same branch root
whose sinks arrive nearest the mean, among the leaves with a sink within
15 um. In release 2.1's layout the builder had hung 15 result registers on a
leaf drawn 40 um down from a late branch, 53 ps after the mean at SS, and
sign-off failed the port skew. With the move, the release layout reads
16.8 ps (runs/031).

======================================  ===========  =============  ==========================
 Figure                                  Limit        Measured       Run
======================================  ===========  =============  ==========================
 ``clk`` mean insertion delay, SS                     295.2 ps       runs/012 (own check)
 ``cfg_clk`` mean insertion delay, SS                 303.8 ps       runs/012 (own check)
 Gap between the trees, SS, TT and FF    20 ps        8.5, 5.9 and   runs/012 (own check)
                                                      2.7 ps
 ``cfg_clk`` delay buffers                            9              runs/012 (final netlist)
 Port register skew, ``clk``, SS         33.9 ps      7.5 ps         runs/012
 Clock pin slew, TT                      60 ps        22.2 ps        runs/012
======================================  ===========  =============  ==========================

The integration guide gives both trees at every corner for balancing at the
SoC.

Every storage register sits behind a clock gate of its own, and the tree
builder balances gated subtrees only coarsely. The product buffer's copy of
the fill bank into the active bank ends at 2,101 registers over bare
register-to-register paths between such subtrees. With one gate on the whole active bank, its large
subtree and the small subtrees of the fill gates ended at different times,
and the copy took about 2,000 hold cells at FF (runs/016). The active bank
is therefore gated in the same groups as the fill bank. Each fill gate
(for example ``u_search.u_pbuf.g_r2[3].u_gate``) has a copy gate that clocks
the active registers of the same entries (``g_r2[3].u_copy_gate``), so
that each copy path runs between two subtrees of equal size. After the tree
is built, the flow places each copy gate beside its fill gate and moves its
clock pin onto the net that drives the fill gate's clock leaf
(``COPY_GATE_FEED`` = above), or onto a copy of that net's driver where the
net would carry more than four copy gates (Layout of the gates). Launch and
capture clocks then share every buffer above the copy gate, and the active
bank is clocked one buffer ahead of the fill bank at every corner, so the bare copy paths meet hold
without delay cells. The copy paths are bare wires, so the earlier capture
takes little of their setup slack at SS. Fed from the leaf itself,
the two banks ended within a few ps of each other, and hold repair still
padded a few hundred copy paths (see the table). The copy's hold check is
an ordinary single-cycle check in both modes, and neither constraint file
holds a multicycle or false path between registers of one clock. The
testbench still asserts that the active bank is written only on an edge
that writes no fill register (``tb/pbuf_checks.sv``).

======================================  =================  =================  =================  ==========
 Copy paths at FF (2,101 endpoints)      Release 1.2        Leaf feed          Release 1.3        Run
======================================  =================  =================  =================  ==========
 Fill bank's mean arrival                167.9 ps           173.1 ps           181.4 ps           runs/020
 Active bank's mean arrival              166.0 ps           173.4 ps           163.3 ps           runs/020
 Active less fill, per path              -11.6 to +7.5 ps   -5.9 to +7.2 ps    -32.7 to -7.0 ps   runs/020
 Worst hold slack, no exception          -4.9 ps            +14.4 ps           +21.9 ps           runs/020
 Hold cells on the copy paths            0                  516                0                  runs/020
 Hold cells in the layout                2,994              3,959              3,763              runs/020
======================================  =================  =================  =================  ==========

``make copy-clocks`` reports these figures on the final database. The
release 1.2 column was read from a rebuild of its commit with the release
1.3 constraints, which no longer move the copy's hold check, and the leaf
column from a layout of the release 1.3 flow with ``COPY_GATE_FEED`` = leaf
on the release 1.2 outline.

Routing and cells
~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, with M1 for pin access, and M8 and M9 carry power.
Cells are LVT, and setup repair alone may swap in SLVT cells, on at most 28%
of cells. After routing, no register in the lane pipeline drives more than 24
loads, so the broadcast is a tree of registers.

No path from ``scan_en`` is timed, so its tree needs only a clean slew. The
placement step builds it by place below the port's buffer: the 20,668 scan
enable and clock gate test enable pins in groups of up to 96 under a buffer
at the middle of each, and those buffers in groups of eight under a BUFx6f,
292 cells in all. Each leaf buffer is sized for 250 ps of slew at its pins
on placement wires, by the cells' slew per fF at SS, since BUFx4f leaves saw
up to 365 ps once routed, over the libraries' 320 ps. Every repair leaves
the tree alone. Built by electrical repair to
the 24-load limit, the tree took 1,405 cells (93 um2), and setup repair once
rebuilt it in 1,225 BUFx12f cells, 240 um2 more, which took the layout to
66.6% of the L core (runs/032).

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a later functional fix can be
made in metal alone. A group of 17 cells holds what a typical control or
datapath fix needs: two inverters, a BUFx2, two NAND2, two NOR2, an AOI21,
an OAI21, an AOI22, an OAI22, an XOR2, an XNOR2, an AO22, a scan flop
(SDFHx1) and one tie-high and one tie-low cell for their inputs. The kit has
no 2-input multiplexer, so the AO22 with one of the group's inverters on the
select serves as one. All cells are LVT, at the smallest drive, because a
fix in metal cannot resize them.

The synthesized netlist holds 82,499 cells (synthesis report), so 1% is
about 825 cells, and 48 groups give 816. That is enough for a fix of a few dozen gates in any
unit, and it leaves every unit at least one group within a short route. The
groups are shared among the units by their logic cells, with four times the
weight at the control units, whose fixes are the most likely and whose logic
is small. A unit's groups are spread over its cells by halving their
bounding box until each part has one group, which goes to the part's median
cell. The lanes' groups stay inside their lane's region.

=====================  ==========  ========  ========  =====================
 Unit                   Cells       Weight    Groups    Cells for a group
=====================  ==========  ========  ========  =====================
 Lane 0                 19,713      1         9         2,190
 Lane 1                 19,315      1         10        1,932
 Gram unit              16,537      1         9         1,837
 Product buffer         15,967      1         8         1,996
 Reciprocal             3,594       1         2         1,797
 Rotator                2,544       1         1         2,544
 Channel input          1,486       1         1         1,486
 Sequencer, loader      963         4         2         482
 AXI4-Lite registers    778         4         2         389
 Result                 679         4         1         679
 Event counters         449         4         1         449
 Lane 0 argmax          122         4         1         122
 Lane 1 argmax          128         4         1         128
=====================  ==========  ========  ========  =====================

The cells are counted at the first placement of runs/020. There, 5,436
cells, such as the port buffers and the logic that drives only ports, reach
no unit's register and count for no unit.

The flow inserts the spares after the first global placement and holds them
in place through the timing-driven placement. Each group is placed as a
block of two rows, and the detailed placer makes it legal with the rest,
after which the spares are locked. Every input is tied, to the group's
tie-low cell for the inverters, the buffer, the NAND, AOI gates and the
flop's D pin, and to its tie-high cell for the others, at most 19 loads a
tie. The outputs are free, except the flop's, which drives the next scan
input. The cells and their nets are marked ``dont_touch``, so repair, the
ECO stage and detailed placement leave them as they are. The spare flops
are marked only after the clock tree is built, because the tree builder
stops on a ``dont_touch`` flop.

The spare flops are on the scan chains, with ``scan_en`` on their scan
enable. Those of the AXI4-Lite unit are clocked by ``cfg_clk`` and the
others by ``clk``. The sign-off's scan checks want every
flop on a chain, and a spare flop that an ECO later uses is then already
scanned, so the fix changes no chain. Their D pins are tied low, so each
captures 0 in a scan test. The equivalence proof takes registers free, not
paired one to one, so the spare flops, which drive only their chains,
change nothing there.

==================================  ====================  ==========
 Figure                              Value                 Run
==================================  ====================  ==========
 Spare cells                         816 (0.84%)           runs/027
 Placed cells with spares            97,672                runs/027
 Placed cells without spares         96,856                runs/027
 Widest group                        3.8 um                runs/027
==================================  ====================  ==========

``make spares`` counts the spares by type and unit region on the final
layout and draws them (runs/layout_spares.png).

Revision field
~~~~~~~~~~~~~~

Bits 15:8 of the ``ID`` register hold the version, 0x02 in this release.
Each bit comes from a ``revision_tie`` cell that holds one kept tie-high
and one kept tie-low cell (``u_axil.g_revision[N].u_tie.u_high`` and
``u_low``). Only the cell of the bit's value drives the bit's net, which
runs to the read multiplexer, and the other cell's output is left free.
Synthesis keeps both cells and does not fold the constant into the
multiplexer, and the flow places the free cell right beside the driving
one and marks both, and the bit's net, ``dont_touch``.

To change the version in an ECO, you change, for each bit that flips, the
connection of its net from the output pin of the driving tie cell to the
output pin of its neighbour. The bit's net is routed again from the other
cell, on the lower metal layers, and no cell moves. Raise the version with every ECO that
changes the function, so that software can tell the two apart from the
``ID`` register.

Change of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Release 1.4 made one change in metal alone, on release 1.3's layout: a
write to an address that is not ``CTRL``, ``COMMIT``, ``MASK1`` or
``MASK2`` returns SLVERR, and ``ID`` bits 15:8 read 0x02. Six spare cells of
the AXI4-Lite unit's group formed the new decode, two revision bits moved
within their tie pairs, and 22 nets were routed again (runs/022). The
specification of commit 18a13a5 gives that change gate by gate. Release 2.0
has the same function in its RTL, where the write response is
``writable ? OKAY : SLVERR`` and the version is 0x02 from the tie pairs,
and its layout holds all 48 spare groups unused again.

Speed grade
-----------

Release 2.0 is one layout signed off at two core clocks. The base grade runs
``clk`` at 1474.56 MHz (678.168 ps, configuration ``tpmi_sel``), and the
faster grade at 1597.44 MHz, 52 times the 30.72 MHz sample clock (626.001 ps,
configuration ``tpmi_sel_1597``). ``cfg_clk`` is divided by two and in phase
at both. The two configurations read the same RTL, netlist, GDS and abstract,
and their constraints differ only in the core period, which the SDC reads
from ``CORE_PERIOD``. The ports, budgets in ps, uncertainties, corners, OCV,
layers, IR drop, SLVT share and fanout limits are those of the base grade.
``LANES`` stays 2, so a UE still takes 12,544 cycles (7.85 us at the faster
clock, about 63 UEs in a 0.5 ms slot instead of 58). The layout is closed at
the faster period, since every path that meets it meets the base period with
52.2 ps to spare.

Release 1.4 at the faster clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's routed database, as ``make eco-views`` builds it at 18a13a5,
was timed at SS with the faster clocks and no change (``make grade-timing``,
runs/024). With sign-off's extraction, 426 endpoints fail, with a total
negative slack of -3,367 ps and a worst slack of -29.7 ps. The same script
at the base period gives +22.5 ps on the path that sign-off reports at
+22.6 ps. The router's own SPEF, whose wire capacitance is about 11% higher,
gives -36.9 ps and 659 failing endpoints. The classes that fail are these,
with the worst path's logic depth, its cell delay (clock-to-output included),
the launch and capture clock arrivals (late and early derated) and the part
of their difference that reconvergence gives back:

==============================  ======  =======  ======  =====  ======  ======  =======  ====
 Class                          Worst   Failing  TNS     Depth  Cells   Launch  Capture  CRPR
                                ps               ps             ps      ps      ps       ps
==============================  ======  =======  ======  =====  ======  ======  =======  ====
 Gram MAC                        -29.7   124     -1,254   10     550     325     270      5
 Product buffer column terms     -27.6    35       -379   18     605     328     282     37
 Score read, add and write       -24.2    19       -177   10     576     341     295     45
 Lane, 1/sigma2 multiply, 1st    -20.8    73       -501    8     592     317     272     35
 Rotator                         -19.3    20       -134   10     544     327     267     10
 Lane, r multiply, 1st           -18.5    69       -479   13     592     323     277     39
 Quadratic forms                 -16.3    23       -156   13     562     324     276     23
 Lane, squarer, 2nd              -13.3    18        -94   13     584     319     274     29
 Control and sequencer           -11.1     2        -19   14     569     308     270     10
 Lane, bilinear forms            -10.8    28       -124   14     579     324     281     33
 Lane, squarer, 1st               -7.3    12        -41    7     556     321     276     26
 Reciprocal                       -4.9     1         -5   16     570     310     270     29
 Ports                            -2.4     2         -4    2     207     327     276      5
==============================  ======  =======  ======  =====  ======  ======  =======  ====

Every other class passes: the argmax by 0.7 ps, the lane's later stages by
6 ps or more, the channel input by 32 ps, and the broadcast to the lanes by
more than 60 ps, so its bend at the corner of the L needs nothing. No path
runs between ``cfg_clk`` and ``clk`` within 60 ps of failing.

A trial layout of the same RTL at the faster period, with the flow unchanged
(runs/024), shows what the flow's repair does alone. After placement, with
ideal clocks, only two classes fail: the argmax by 37.8 ps and the ports by
45.4 ps (``scan_out[1]``, whose chain ends 63 ps of wire from its pin).
After routing the flow reads +7.5 ps, with 16.2% SLVT cells.

Causes and fixes
~~~~~~~~~~~~~~~~

The misses have three causes, and each is fixed where it arises, before the
flow's repair is asked for more.

Clock branches. The Gram MAC's launch and capture registers sit on subtrees
that part at the root, so only 5 ps of the 56 ps between their arrivals come
back, against 30 to 45 ps for a path inside one lane. The rotator's paths
are alike. The plan put each such group of registers below a clock buffer of
its own (a subtree root at the centre of the group), so that launch and
capture share the path down to it and sit at one depth below it. Three runs
tried it (runs/024). Free, the root was cloned by timing repair and lost its
common path. Held from repair, the root gave back 39 ps on the MAC's worst
path, but the group's subtree then arrived about 50 ps after its
neighbours, and fed one level higher it moved the late arrival elsewhere.
None beat the tree builder's own tree, so the flow keeps that tree, and the
Gram MAC and the rotator are left to sizing, which met them by 9.4 and
20.6 ps in the trial layout.

Logic depth. Three classes are deep for reasons in the RTL, and are fixed
there without a cycle added:

* The column terms' final add, from carry-save to binary, is a ripple of
  full adders (18 levels). It becomes the project's prefix adder.
* The argmax compares the new sum with the running maximum in the cycle that
  loads it, through a ripple comparator (14 levels) and an enable to 32
  registers. The compare becomes a log-depth prefix comparator. The loop
  can't be retimed, since each compare needs the previous result. The
  result unit's compare of the two lanes' maxima is a ripple of the same
  kind (16 levels, +0.7 ps in release 1.4 at the faster clock) and gets the
  same comparator. Both stay strict, so that the earlier pair keeps a tie.
* Each Booth digit register of the lanes' multiply-by-r and
  multiply-by-1/sigma2 drives its whole partial-product row (24 loads
  ahead of four full-adder levels). Each digit register is duplicated, one
  copy for each half of the row. The multiplicand registers (``num_q`` and
  ``limited_q``, 28 of the 142 failing multiply endpoints, worst -15.4 ps)
  feed every row and are left to sizing.

The squarers, the bilinear forms, the reciprocal, the quadratic forms and
the control paths miss by 4 to 16 ps. These are left to the flow's sizing
and SLVT cells, which the trial layout met them with at 16.2% SLVT against
the cap of 28%. The score read, add and write can't be pipelined by the
specification, and its 10 levels after the macro's access time are left to
sizing too.

Placement. A chain's first and last flops are port registers. They are
placed wherever the serpentine cut falls, up to 150 um from their pins. Each
chain's head and tail become flops near its pins, on an ungated leaf of the
tree wherever one is near, and never an active-bank flop of a bank copy.
Those are clocked one buffer early: in release 1.4 two chain tails were
(``active_c2_im[1]`` into ``scan_out[9]``, 29.8 ps before the mean arrival
at SS against a bound of 31.3 ps at the faster period). The worst hold path
of release 1.4 (``scan_in[4]`` at +6.9 ps at FF) ends on a lane table flop
clocked at the mean arrival (176.0 ps against 176.9 ps), not on an early
active-bank flop, so moving the heads next to their pins, with less wire
from the port, is what the plan expects to cost or gain there. The two port
paths that fail at the faster clock in release 1.4 are ``res_valid``
(-2.4 ps) and ``res_data[48]`` (-1.5 ps), whose registers drive four loads
and are clocked up to 13.4 ps after the mean. They are left to sizing.

Cost of a stage
~~~~~~~~~~~~~~~

No stage is added, so the hypothesis pipeline stays at 17 cycles, a subband
at 392 cycles and a UE at 12,544 cycles. The only new registers are the
duplicated Booth digits, 27 bits for each of the four multipliers of a lane,
216 scan flops in all (about 80 um2). Should a lane class still miss after
the fixes above, the next step is one more lane stage. That makes the
pipeline 18 cycles (the limit) and costs about 300 flops a lane for the
split stage's carry-save pair and the pipeline controls (about 600 scan
flops and 240 um2). It adds no cycle to a subband or a UE: the product
buffer issues pairs back to back, the sequencer does not wait for the lanes
to drain, and an accumulator word is written again only 392 cycles after
its last write. A UE still takes 12,544 cycles (456 below 13,000), and the
result comes one cycle later (the interface description's latency grows by
one). A stage added before stage 8 must take the per-UE load of the
1/sigma2 digits (``valid_q[7]`` and ``ue_first_q[7]``) and the fixed stage
numbers from 14 on with it, or the last pair of a UE, which is in subband 31
and reaches the argmax, is scaled with the next UE's 1/sigma2.

Clock tree at the faster period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers must lie within 5% of the period of the mean arrival,
31.3 ps at 626 ps against 33.9 ps at the base period (release 1.4 had
29.8 ps). The bank copy gates stay fed from the net above their fill gate's
leaf, as in release 1.3, so the copy still meets hold without delay cells.
The ``cfg_clk`` tree is matched to the ``clk`` tree within 20 ps as before.
At most 28% of the cells are SLVT, and no lane register drives more than 24
loads.

Every check that passes at 626 ps passes at 678 ps, with one exception.
No flop takes the falling edge, hold, port minimum delays, pulse widths and
clock gating checks do not depend on the period, the reset pins' bound is
one period, and the paths between ``cfg_clk`` and ``clk`` are full
``clk`` cycles at both grades. The exception is power: sign-off runs the
workload at the signed-off period, within 1%. The faster grade's
configuration therefore runs the bench's workload at 0.626001 ns, and its
power and IR drop are its own (about 137 mW and 2.5% on VSS by scaling
release 1.4's dynamic power).

Outcome
~~~~~~~

The three RTL changes and the result unit's compare went in without a
cycle (the pipeline stays at 17 cycles on the RTL and on the routed
netlist). Two more changes came from the layouts on the way. The lane's
running compare reads its own copies of the maximum and its found bit, since
the registers that the result unit reads across the die had loaded the loop
(-77.4 ps after placement), and setup repair may size scan flops up, since
the Gram MAC's operand registers head wide fanouts. The flow reads the
constraints again once the clock wires have parasitics, so that its port
budgets match sign-off's.

After placement the release layout comes within 27.0 ps of the faster
period (4.3%), in the Gram MAC's operand fanout, and after routing sign-off
gives +14.5 ps at 1597.44 MHz and +66.7 ps at 1474.56 MHz, with 13.5% SLVT
cells. Hold at FF is +6.8 ps, at an SRAM data input, and the port registers
lie within 12.7 ps of the mean arrival (runs/027).

The routed cells grow 5.8% above the floorplan's count, and the hold cells
are about a fifth of that growth. The first layout of release 2.0 (f9ce817,
runs/025) repaired hold with 15 ps in hand and reached 66.0%, just over the
own check's bound. Its scan links within one clock leaf have no skew and
at least 8 ps of hold slack of their own, yet 1,015 of them had a
delay cell for the margin alone. With 10 ps in hand after the tree and
after global routing, and the ECO stage's 5 ps on the extracted wires, the
layout holds 2,781 hold cells instead of 3,814 and reaches 65.8%
(runs/027).

Power
-----

Power is sign-off's figure for the final netlist with its extracted wires at
the typical corner, on the activity of a netlist simulation of the bench's
sustained workload (``+test=workload``, eight UEs back to back) at each
grade's period. ``make power-table`` and ``make power-table-1597`` break a
sign-off run's power down by unit and by kind from its own files, and fail
when a file is missing, a line can't be read, the rows do not add up to
sign-off's total, or the power exceeds the targets below.

======================================  ===============  ===============
 Target (sustained workload)             1474.56 MHz      1597.44 MHz
======================================  ===============  ===============
 Power (``power_mw``)                    95.0 mW          102.0 mW
 Standard cells (``power_mw`` less        46.1 mW          50.0 mW
 ``macro_power_mw``)
======================================  ===============  ===============

The standard-cell targets are 5% below release 2.0's 48.5 mW and 52.6 mW.

Release 2.0's power
~~~~~~~~~~~~~~~~~~~

Release 2.0's sign-off runs (runs/027) break down as follows. The clock
network is every buffer, inverter and clock gate between the clock ports and
the register and macro clock pins, and the registers include their own clock
pins.

=============================================  ============  ============
 Kind                                           1474.56 MHz   1597.44 MHz
=============================================  ============  ============
 Macro clock pins, as the kit's models charge   63.18 mW      68.43 mW
 Macro estimate of the specification            15.60 mW      15.60 mW
 Other macro pins                               0.04 mW       0.04 mW
 Macro leakage                                  1.55 mW       1.55 mW
 Clock network                                  10.56 mW      11.43 mW
 Registers                                      22.53 mW      24.40 mW
 Hold cells (2,781)                             0.14 mW       0.15 mW
 Spares and ties                                0.09 mW       0.09 mW
 Combinational logic                            15.00 mW      16.25 mW
 Standard-cell leakage                          0.24 mW       0.24 mW
 Total (``power_mw``)                           128.92 mW     138.19 mW
 Standard cells                                 48.56 mW      52.57 mW
=============================================  ============  ============

By unit at 1474.56 MHz, the two lanes take 31.5 mW (13.8 mW of it in their
registers), the Gram unit 6.8 mW, the product buffer 5.1 mW and the
reciprocal unit with the sequencer 3.3 mW. A flop that is clocked on every
cycle spends about 1.8 uW, mostly in its clock pin, whether or not it
loads a new value, while a flop behind a closed gate spends about 0.15 uW.

``make duty`` measures, on the RTL over the sustained workload, how often
each macro port is enabled and how often each register group of more than
64 bits is clocked and loads a new value. The window is 101,328 ``clk``
cycles, from the release of both resets to the end of the run, and takes
the fill of the first UE and the tail of the last.

===================================  ========  ===============================
 Macro port                           Duty      Clock pin edges (release 2.0)
===================================  ========  ===============================
 Channel buffer, each of 8 (``ce``)   1.52%     100% (``clk``)
 Accumulator read, each of 4          47.97%    99.05% (lane gate)
 Accumulator write, each of 4         49.52%    99.05% (lane gate)
===================================  ========  ===============================

===================================  =======  =============  ============  ==========
 Register group                       Bits     Loaded         Clocked       Clock
===================================  =======  =============  ============  ==========
 Channel store ``raw``                1,536    9.27%          10.36%        4 gates
 Divider ``step_rest``                345      21.38%         100%          ``clk``
 Divider ``step_divisor``             330      21.71%         100%          ``clk``
 Stored Gram entries (3 groups)       864      2.5 to 3.8%    3.0 to 4.6%   48 gates
 Channel input ``beat_data_q``        192      1.93%          100%          ``clk``
 Divider ``step_quotient``            136      20.26%         100%          ``clk``
 Lane ``desired_q`` of TRP 1, TRP 2   115      30.6%, 94.6%   99.05%        lane gate
 Lane ``w1_q``, ``j_q``               85, 68   99.05%         99.05%        lane gate
 Lane column terms (4 groups)         84       6.16%          99.05%        lane gate
 Product buffer column terms (4)      84       6.16%          100%          ``clk``
 Divider ``step_exp``                 80       18.22%         100%          ``clk``
===================================  =======  =============  ============  ==========

The lanes work on every cycle of a search, so their registers are clocked
as often as they are used. The divider loads on about a fifth of the
cycles but is clocked on all of them. The Gram MAC's operand and tree
registers (groups of 64 bits or fewer, about 900 flops in all) are clocked
on every cycle for the 72 Gram and cross entries of each 392-cycle subband.
The column terms change only when w1 changes, every 14 cycles.

Macro clock energy
~~~~~~~~~~~~~~~~~~

The kit's macro models charge 1.345 pJ on every edge of a macro clock pin,
rising or falling, whether or not the macro is selected, and 0.013 pJ on an
edge of any other pin. At 1474.56 MHz one ungated clock pin therefore costs
3.97 mW. Release 2.0 has sixteen of them, one on each channel buffer and a
read and a write clock on each accumulator macro. The channel buffers run
on the core clock and the accumulators on their lane's gate, which is open
on 99% of the cycles of the workload, so the sixteen pins take 63.2 mW in
release 2.0's sign-off run. Sign-off
adds the specification's estimate of 1.2 mW for each channel buffer and
1.5 mW for each accumulator macro (15.6 mW), and the macros leak 1.5 mW. A
production macro spends far less on a clock edge while it is deselected than
the kit's model charges, so the clock share of the macro power, and the part
of the saving that comes from gating it, is an estimate of the models and
is given apart from the rest.

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

From release 2.1 each macro clock pin has a clock gate of its own, an
instance of ``clock_gate`` inside the macro's wrapper, whose test enable is
``scan_en``:

==============================  ==================  ===========================================
 Macro pin                       Gate                Enable (the port's access)
==============================  ==================  ===========================================
 Channel buffer ``clk``          ``u_clock_gate``    chip enable: a write of that channel and
                                                     bank, or a read of that bank
 Accumulator ``rclk``            ``u_read_gate``     read enable: a valid pair in lane stage 15,
                                                     subband 1 to 31, of that macro's half
 Accumulator ``wclk``            ``u_write_gate``    write enable: a valid pair in lane stage
                                                     16 of that macro's half
==============================  ==================  ===========================================

The gate samples its enable while ``clk`` is low, so a macro clock pin sees a
rising edge on exactly those ``clk`` edges at which its enable is 1, or
``scan_en`` is 1. The macro's own enable pins (``ce_in``, ``ren_in``,
``wen_in``) still take the same enables, so a macro is never selected on an
edge that the gate stops, and on every edge that reaches it the macro is
selected. The accumulator gates run from the free-running clock, not from
the lane gate, which is open on every edge that they pass. While its clock
is stopped a macro keeps its last read word at its output. The pipeline
never reads that word after the cycle that follows the read: the channel
store takes the channel buffer's word on the cycle after the read
(``capture``), and the lane adds the accumulator's word in stage 16, the
cycle after the read in stage 15, with zero in its place in subband 0, where
no read is made. A lane's pairs 195 and 196 are the last of the first macro
and the first of the second, so on that edge the first macro's write clock
and the second macro's read clock run, each for its own macro. A channel
buffer is written on one bank while the other bank is read, and each bank
has its own gate, so the fill and the search never share a gated clock.

In shift mode every gate is open. In capture (``scan_en`` = 0) a gate passes
the edges that its enable asks for, as in mission mode. Each reset clears
the valid bits, the channel input's write enables and the sequencer's read
enable, so no macro clock runs while its unit is in reset.

Gated pipelines
~~~~~~~~~~~~~~~

Three more register groups that release 2.0 clocks on every cycle take
their clock through gates of their own, each with ``scan_en`` as its test
enable:

* The divider of the reciprocal unit (960 flops) works on the 56
  reciprocals of each subband and the two of each UE. Its gate
  (``u_search.u_recip_gate``, outside ``reciprocal`` so that the unit's
  bench keeps a free-running clock) is open while the divider's input is
  valid, while any of its valid bits is set, and during reset, which clears
  those bits.
* The Gram MAC (908 flops) forms the 72 Gram and cross entries of each
  subband. Its gate (``u_search.u_gram.u_mac.u_clock_gate``) is open on the
  same terms.
* The column terms of the product buffer (1,056 flops) change only when w1
  changes, every 14 cycles, or when a new subband's products are copied into
  the active bank. Each of their three stages has a gate. The select stage
  loads when the next precoder's selects differ from those it holds, the
  sum stage on the edge after a new select or a bank copy, and the output
  stage on the edge after a new sum. Reset opens all three. Every stage
  therefore holds, after each edge, exactly the value that it would have
  loaded, so in mission mode, from the third edge of a reset on, the
  broadcast column terms are those of release 2.0 on every cycle. A scan
  capture edge may differ, since the selects it holds are then shifted in.
  The testbench compares the terms on every edge with a copy of the unit
  whose gates are held open (``tb/column_terms_checks.sv``).

The divider's and the MAC's outputs are read only where their valid bit is
set, so a stopped pipeline changes no result.

Layout of the gates
~~~~~~~~~~~~~~~~~~~

Each SRAM clock gate is placed at the clock pin that it drives and taken off
the tree builder, like the SRAM clock pins of release 2.0. After the tree is
built and every other edit of it is made, the gate takes its clock through a
BUFx6f placed beside it, and that buffer is hung on the tree net from which
the SRAM pin arrives nearest the mean arrival of the registers that drive the
SRAM's inputs (found through up to four cells). A second BUFx6f at the SRAM
pin keeps its slew low. The candidates are the nets of the branches of the
six nearest register leaves and the nets that already feed an SRAM gate. They
are tried in the order of an estimate from the arrival at each net's driver,
and the first whose pin then arrives within 8 ps of the registers at SS, on
placement wires, is kept. The estimate alone misses the wire from a distant
driver to the gate, and one channel buffer clock fed that way arrived 28.2 ps
after its registers in a routed layout, over the clock-tree check's 20 ps.
Every gate's buffer is off the tree while the gates are placed one by one,
and a second search, of up to three rounds, moves each gate that the later
gates and the drivers' new sizes have left more than 8 ps off its registers,
with all the others in place. A buffer left on its first net while the others
were tried had slowed the registers' branch by 21 ps, and two channel buffer
clocks came 26 ps after their registers once it moved (runs/032).
The buffer beside the gate keeps the gate's clock pin off the tree net's
wire: eight channel buffer gates hung straight on one leaf saw 110.8 ps of
clock slew at TT. A fixed level does not
suit both kinds of SRAM: the accumulators' registers sit below the lane
gates and the channel buffers' below none. Fed two levels above the leaf,
the SRAM pins arrived up to 40 ps after their registers at SS, and hold
cells on the accumulators' write data then lay on the read, add and write
loop (design review P1).

The three gated pipelines take about 2,900 flops off the ungated tree, and
the tree builder clusters each gate's flops apart from the others. With the
24 loads a leaf that the lane registers need, which the builder takes as its
clustering limit, the tree grew from 1,740 to 2,145 cells (325 um2), and the
layout reached 66.0%, the edge of the utilization rule. Leaves of up to 40
sinks (``CTS_CLUSTER_SIZE``) bring the tree to 1,793 cells (271 um2) and
the layout to 65.9%. The tree builder still takes the lane registers'
fanout limit of 24 as its largest cluster, and lifting that limit for it
gave 655 more hold cells and 81 ps of clock slew (runs/032), so the limit
stays. A tree net that then feeds the buffers of three SRAM gates or more
gets a BUFx12, and one that feeds five or more a BUFx16f. Fed from one buffer
above their fill gates' leaves, 30 bank copy gates once hung on one net
spread over the product buffer and saw up to 80 ps of clock slew at TT under
a BUFx16f, and seven under a tree buffer saw 60.5 ps. A net with more than
four copy gates therefore has them split into groups of four or fewer by
place, halving the group along its longer side, and each group is fed from a
copy of the net's driver placed among it and hung on the driver's own input. The copy gates stay one buffer ahead of
their fill gates, and the copy paths take no hold cell (runs/032).

The scan chains take the clock leaves of each window of 21.6 um along a
band from the latest arrival to the earliest (``SCAN_LEAF_WINDOW``). In the
first trial this took 336 hold cells out (2,872 to 2,536). After routing,
however, about 1,000 links between leaves still carry hold cells, and in
nine of ten of them the two leaves arrive within 3 ps of each other. Their
hold slack is short by the OCV on the leaf buffers that the two flops do not
share and by the repair's margin, not by skew.

Each lane's score copy (``sum_q``) is clocked through a BUFx6f of its own
below its leaf. The copy takes the score add's sum from the accumulator's
read port, whose gated clock arrives about 45 ps after the lane's leaves, so
it bound the read, add and write path with 12.0 ps of setup at 626.001 ps in
the first layout with release 2.0's pins. Its only load is the argmax
compare, which has a cycle to itself, so the later clock costs nothing there.
With the buffer, the release layout has +19.2 ps of setup at SS at
626.001 ps (runs/031).

The route, ECO and final stages are extracted in a session of their own,
with the extractor and settings that sign-off uses, which gives sign-off's
SPEF exactly. The router's own extractor had put 3 to 4% more capacitance on
long nets, so the flow read hold at the channel buffers' data inputs up to
4.9 ps better than sign-off, and release 2.0's ECO covered that with margin.
The flow's timer still reads those paths up to 0.8 ps better, at the SRAM
pin buffers. The ECO now keeps 8 ps of hold and 16 ps of setup at SS at the
faster period in hand, which keeps sign-off at release 2.0's +6.8 ps and
+14.5 ps or better.

Outcome of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.1 was frozen at f240b7a. The 63% rule on its netlist,
synthesized at 626.001 ps with the spare groups counted, asks for a 220.285
um square before the outline is rounded to the 0.432 um grid of widths and
the 2.16 um grid of heights, within a site (0.054 um) of release 2.0's
220.320 um, so the outline is kept. The first layout, of 762a4bf, is
recorded in runs/030. Its pins had moved inside their regions, and the
release layout, which places them from release 2.0's pin map, is recorded
in runs/031.

================================  =============  ==================  =============  =============
 Figure                            2.0, base      2.1, base           2.0, faster    2.1, faster
================================  =============  ==================  =============  =============
 Power                             128.9 mW       74.9 mW             138.2 mW       79.7 mW
 Standard cells                    48.6 mW        41.8 mW             52.6 mW        45.2 mW
 Macro clock pins (kit's models)   63.2 mW        16.0 mW             68.4 mW        17.3 mW
 Clock network                     10.6 mW        7.9 mW              11.4 mW        8.5 mW
 Registers                         22.5 mW        18.3 mW             24.4 mW        19.8 mW
 Combinational logic               15.0 mW        15.2 mW             16.3 mW        16.5 mW
 Static IR drop, VDD and VSS       2.41%, 2.17%   1.44%, 1.28%        2.58%, 2.32%   1.52%, 1.36%
 Setup at SS                       +66.7 ps       +71.4 ps            +14.5 ps       +19.2 ps
 Hold at FF                        +6.8 ps        +9.7 ps             +6.8 ps        +9.7 ps
 Endpoints within 10, 25, 50 ps    --             none within 60 ps   0, 34, 840     0, 9, 636
================================  =============  ==================  =============  =============

Of the 54.0 mW saved at the base grade, 47.2 mW are the kit's clock energy
on deselected SRAM edges, an estimate of the models, and 6.8 mW are
standard cells, 14.0% of release 2.0's. At the faster grade the standard
cells take 45.2 mW, 14.0% below release 2.0's 52.6 mW. The layout reads
65.8% of the L core (15,734.7 um2 of cells), with 2,754 hold cells, SLVT on
14.25% of the cells and 0 router and DRC violations. Fewer endpoints lie
near zero setup slack at 626.001 ps than in release 2.0 (runs/031).

Release 2.2
~~~~~~~~~~~

Release 2.2 mends the AXI4-Lite slave's order of transactions (interface
description, Order). Release 2.1 took a read address on every edge with no
response outstanding, so a master that kept ``arvalid`` at 1 held a
complete write back for as long as its reads went on. Once a read has gone
ahead of a complete write, the slave now holds ``arready`` at 0 until that
write has been carried out. That takes one flop in the AXI4-Lite unit, and
the rest of the function, the ports, pins, outline, clocks and limits are
release 2.1's.

The RTL was frozen at 8f39a8e. The 63% rule on its netlist, synthesized at
626.001 ps with the spare groups counted, asks for a 220.473 um square
before rounding, 0.153 um over release 2.0's 220.320 um, and the outline is
kept, at 63.1% of the core by the rule's estimate, so that the pins and the
abstract stay release 2.0's. The new netlist moved every cell, and the
first layout with release 2.1's scripts read 66.6% of the L core and 110.8
ps of clock slew at a channel buffer gate. The scan enable tree, the bank
copy gates and the SRAM gate feeds are therefore laid out as the sections
Routing and cells, Clock trees and Layout of the gates give, and the layout
reads 65.8% (runs/032).

================================  =============  =============  =============  =============
 Figure                            2.1, base      2.2, base      2.1, faster    2.2, faster
================================  =============  =============  =============  =============
 Power                             74.9 mW        75.3 mW        79.7 mW        80.2 mW
 Standard cells                    41.8 mW        42.2 mW        45.2 mW        45.7 mW
 Static IR drop, VDD and VSS       1.44%, 1.28%   1.44%, 1.28%   1.52%, 1.36%   1.52%, 1.35%
 Setup at SS                       +71.4 ps       +75.1 ps       +19.2 ps       +22.9 ps
 Hold at FF                        +9.7 ps        +10.5 ps       +9.7 ps        +10.5 ps
 Endpoints within 10, 25, 50 ps    none within    none within    0, 9, 636      0, 8, 431
                                   60 ps          60 ps
================================  =============  =============  =============  =============

The layout holds 15,738.0 um2 of cells, 2,575 hold cells, none on the bank
copy, SLVT on 14.77% of the cells, and 0 router and DRC violations.

Sign-off
--------

The block is flat, so flat timing across a hierarchy does not apply. The
sign-off configurations are ``signoff/tpmi_sel.toml`` for the base grade
and ``signoff/tpmi_sel_1597.toml`` for the faster one. They read the same
RTL, bench and layout and differ in the constraints' period and the
workload's clock. The project's own scripts cover what the sign-off command
does not measure: utilization over the L-shaped core, SLVT share,
lane-register fanout after routing, the 18-cycle latency in a gate-level
run at each grade's period, pin sides, keep-outs, macro orientation, chains
and routing layers, clock skew and insertion delay with each grade's
constraints, a shift simulation through every chain, a four-state reset
simulation, the spare cells and the revision field's tie pairs, and a
read-back of the hand-off views. The macros' Liberty views are typical only,
so every figure that rests on them is an estimate.

Release 2.2's whole sign-off is recorded in runs/032, its release run on a
fresh clone in runs/033, and release 2.1's whole sign-off in runs/031.
Release 2.0's whole sign-off is recorded in runs/027, and its release run on
a fresh clone in runs/028. Runs/025 and runs/026 record the first layout,
which missed the utilization bound.
