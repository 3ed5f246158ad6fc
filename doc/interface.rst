TPMI pair selector interface
============================

This page lists what you see at the ports and registers of ``tpmi_sel``. The
number formats and the algorithm are in the specification
(doc/specification.rst).

Ports
-----

===================  =====  ======  ========  ====================================
 Port                 Dir    Width   Clock     Function
===================  =====  ======  ========  ====================================
 ``clk``              in     1       --        core clock, 1474.56 or 1597.44 MHz
 ``rst_n``            in     1       async     reset of the ``clk`` domain, active low
 ``cfg_clk``          in     1       --        control clock, ``clk`` / 2, in phase
 ``cfg_rst_n``        in     1       async     reset of the ``cfg_clk`` domain, active low
 ``ch_valid``         in     1       clk       channel beat valid
 ``ch_ready``         out    1       clk       channel beat accepted when both are 1
 ``ch_data``          in     192     clk       header or channel beat
 ``ch_last``          in     1       clk       last beat of a UE
 ``res_valid``        out    1       clk       result valid
 ``res_ready``        in     1       clk       result taken when both are 1
 ``res_data``         out    64      clk       result
 ``s_axil_*``         --     --      cfg_clk   AXI4-Lite slave, 12-bit address, 32-bit data
 ``scan_en``          in     1       --        scan shift enable, 0 in functional mode
 ``scan_mode``        in     1       --        scan mode, bypasses the reset synchronizers
 ``scan_in``          in     16      --        scan chain inputs
 ``scan_out``         out    16      --        scan chain outputs
===================  =====  ======  ========  ====================================

The AXI4-Lite ports are ``awaddr[11:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``,
``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each with the
prefix ``s_axil_``. There is no AxPROT. The ports are registered: every
output comes from a flop, and every input goes to a flop.

Channel stream
--------------

A beat is transferred on a rising edge of ``clk`` with ``ch_valid`` and
``ch_ready`` both 1. A UE is one header beat and 256 channel beats, the last
with ``ch_last`` = 1. The fields of the header and the order of the channel
beats are in the specification (Channel stream). After each accepted beat
``ch_ready`` is 0 for at least the next two edges, so the stream runs at one
beat every three cycles at most. ``ch_valid`` may fall again without a
transfer, and the data may change while ``ch_ready`` is 0.

``ch_ready`` is 0 while the channel input expects a header and one of the
following holds: ``CTRL.enable`` is 0, or both banks hold a UE. In the middle
of a UE, and while beats are discarded after a missing ``ch_last``, it is 0
only during the two cycles after each beat. After ``rst_n``
falls it is 0 from the second ``clk`` edge that samples the pin low until the
channel input leaves reset (specification, Clocks, resets and modes).

Result stream
-------------

A result is transferred on a rising edge of ``clk`` with ``res_valid`` and
``res_ready`` both 1. Once ``res_valid`` is 1, it and ``res_data`` hold until
the transfer or until a reset withdraws the result, on the second ``clk`` edge
that samples ``rst_n`` low.
The result fields are in the specification (Result stream).

Latency
~~~~~~~

For a UE that arrives when the block is idle (no UE in any bank, in the
search or in the result queue) with ``res_ready`` held at 1, ``res_valid``
rises exactly ``LATENCY`` clock edges after the edge that accepts the UE's
last beat:

=======  ==========  =====================================================
 Lanes    LATENCY     Parts
=======  ==========  =====================================================
 2        12,692      32 x 392 cycles of scoring and 148 fixed cycles
 4        6,421       32 x 196 cycles of scoring and 149 fixed cycles
=======  ==========  =====================================================

The fixed cycles are the last buffer write (the UE is searched only once it
is complete), the Gram work of subband 0, the lane pipeline of 17 stages up
to the score write, the argmax stage and the compare of the lane maxima.

Registers
---------

Registers are 32 bits wide, on ``cfg_clk``, at byte addresses aligned to four.
``wstrb`` selects the bytes written to a read-write register. Unused bits read
as 0.

==========  ===================  =======  ============  ========================================
 Address     Name                 Access  Reset         Fields
==========  ===================  =======  ============  ========================================
 0x000       ``ID``               RO      see field     31:16 0x5450, 15:8 version 0x02, 7:0 lane count
 0x004       ``CTRL``             RW      0x00000000    0 enable: accept new UEs
 0x008       ``STATUS``           RO      --            see below
 0x00C       ``COMMIT``           WO      --            0 write 1 to copy both shadow masks to the working masks, reads 0
 0x010       ``MASK1``            RW      0x0FFFFFFF    27:0 shadow mask of panel 1
 0x014       ``MASK2``            RW      0x0FFFFFFF    27:0 shadow mask of panel 2
 0x018       ``MASK1_ACTIVE``     RO      0x0FFFFFFF    27:0 working mask of panel 1
 0x01C       ``MASK2_ACTIVE``     RO      0x0FFFFFFF    27:0 working mask of panel 2
 0x020       ``RESULT_COUNT``     RO      0             results transferred on the result stream
 0x024       ``DROP_COUNT``       RO      0             malformed UEs dropped
 0x028       ``UE_COUNT``         RO      0             headers accepted
==========  ===================  =======  ============  ========================================

``ID`` bits 15:8 hold the version of the block's metal layers. Release 1.3
reads 0x01, and release 1.4 (its metal change) and every later release read 0x02, so
``ID`` reads 0x54500202 with two lanes.

``STATUS`` holds ``clk``-domain levels:

=====  ==========================================================================
 Bit    Set while
=====  ==========================================================================
 0      a UE is being received, or beats are discarded after a missing ``ch_last``
 1      a UE is being searched
 2      bank A holds a UE
 3      bank B holds a UE
 5:4    results in the queue (0 to 2)
=====  ==========================================================================

Bits 0, 2 and 3 rise on the edge after the header is taken, and bits 2 and 3
stay set until the bank is free again.

The counters live on ``clk``, are cleared by ``rst_n`` only, and wrap at
2^32. Each counter counts an event on the ``clk`` edge after the one that
transfers it. A read of ``STATUS`` or of a counter returns the value held just
before the ``cfg_clk`` edge that takes the read address. ``ID``, ``STATUS`` and the counters do not change with
``cfg_rst_n``.

Writes
~~~~~~

The write address and write data may arrive in either order or together.
The slave holds each until it has both, then writes the register and raises
``bvalid`` on the next edge on which no response is outstanding and no read
address is taken (Order). Only ``CTRL``, ``COMMIT``, ``MASK1`` and
``MASK2`` are writable, and the address must equal one of them in all 12
bits. A write to any other address changes nothing and returns SLVERR
(``bresp`` = 2), so that software sees a write to a wrong address. A write
to a writable register returns OKAY whatever its ``wstrb``, and so does
``COMMIT`` with bit 0 clear, which changes nothing. Writing ``COMMIT`` with
bit 0 and ``wstrb[0]`` set copies both shadow masks to the working masks on
the ``cfg_clk`` edge on which ``bvalid`` rises. The specification (Masks)
says which UE first uses them.

Release 1.3 answered OKAY to every write up to 0x028. The table gives the
write response by address in release 1.3 and from release 1.4 on. ``bresp``
depends on the address alone, never on ``wstrb`` or the data.

=============================================  ============  ============
 Write address                                  Release 1.3   Release 1.4
                                                              and later
=============================================  ============  ============
 0x004 ``CTRL``, 0x00C ``COMMIT``,              OKAY          OKAY
 0x010 ``MASK1``, 0x014 ``MASK2``
 0x000 ``ID``, 0x008 ``STATUS``                 OKAY          SLVERR
 0x018 to 0x028, the read-only registers        OKAY          SLVERR
 0x001 to 0x027 not aligned to four             OKAY          SLVERR
 0x029 to 0xFFF                                 SLVERR        SLVERR
=============================================  ============  ============

A read of an address above 0x028 returns SLVERR with data 0, and any other
read returns OKAY, in every release.

Order
~~~~~

The slave carries out one transaction at a time, but takes a write's address
and data while a read's response waits. When a read address and a complete
write are both waiting on the same edge, the read is taken first, so a read of
a register that is being written returns the old value, and the write is
carried out before the next read address is taken. A header
accepted on the ``clk`` edge that coincides with the commit's ``cfg_clk`` edge
uses the old working masks.

Reset
~~~~~

``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` fall on the
second ``cfg_clk`` edge that samples ``cfg_rst_n`` low and stay 0 until the
slave leaves reset. Handshakes on the first two such edges complete normally.
A transaction whose response has not been taken by the second of those edges
gets none, and the slave is cleared two edges later.

After ``cfg_rst_n`` rises, ``awready``, ``wready`` and ``arready`` rise
together on the edge that the table gives for each value of ``scan_mode``,
and stay 1 until the master makes a transfer. Edge 1 is the first
``cfg_clk`` edge that samples the pin high.

=============  ===============  =====================================
 Scan mode      Readies rise     First edge that can take a transfer
=============  ===============  =====================================
 0              on edge 3        4
 1              on edge 2        3
=============  ===============  =====================================

With ``scan_mode`` at 1 the slave takes the pin without the synchronizer
and leaves reset on edge 1, but the port gate still follows the
synchronizer's second flop, which holds the readies at 0 until edge 2.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The specification (Clocks, resets and modes) says what a reset of one domain
alone does. In short, ``rst_n`` loses every UE in the block and clears the
counters, and ``cfg_rst_n`` clears the AXI4-Lite slave, ``CTRL`` and the
masks while the UEs already accepted complete.
