.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, streams and registers of Sitgeso-TXE
.. ----------------------------------------------------------------------------

=======================================================
Sitgeso-TXE text-block encoder: interface specification
=======================================================

1. Ports
========

``txe_top`` has the ports in the table. Every output is driven from a
register, and every input reaches a register through at most a small amount of
logic. The block has no AXI protection ports, because it ignores protection.

===================  ====  =====  =========  =====  ==========================
Port                 Dir   Width  Clock      Edge   Function
===================  ====  =====  =========  =====  ==========================
``clk``              in    1                 south  Core clock, 150 MHz
``rst_n``            in    1                 south  Core reset, active low
``axil_clk``         in    1                 north  Control clock, 75 MHz
``axil_rst_n``       in    1                 north  Control reset, active low
``s_pix_tvalid``     in    1      clk        west   Pixel beat valid
``s_pix_tready``     out   1      clk        west   Pixel beat accepted
``s_pix_tdata``      in    48     clk        west   Two pixels
``s_pix_tlast``      in    1      clk        west   Last beat of a block
``s_pix_tuser``      in    19     clk        west   Block attributes
``dct_valid``        out   1      clk        east   DCT beat valid
``dct_ready``        in    1      clk        east   DCT beat accepted
``dct_data``         out   48     clk        east   Two pixels
``dct_last``         out   1      clk        east   Last beat of a block
``m_dma_tvalid``     out   1      clk        north  Code word valid
``m_dma_tready``     in    1      clk        north  Code word accepted
``m_dma_tdata``      out   64     clk        north  Code bytes
``m_dma_tkeep``      out   8      clk        north  Valid bytes of the word
``m_dma_tlast``      out   1      clk        north  Last word of a packet
``s_axil_awvalid``   in    1      axil_clk   north  Write address valid
``s_axil_awready``   out   1      axil_clk   north  Write address accepted
``s_axil_awaddr``    in    12     axil_clk   north  Write byte address
``s_axil_wvalid``    in    1      axil_clk   north  Write data valid
``s_axil_wready``    out   1      axil_clk   north  Write data accepted
``s_axil_wdata``     in    32     axil_clk   north  Write data
``s_axil_wstrb``     in    4      axil_clk   north  Byte enables
``s_axil_bvalid``    out   1      axil_clk   north  Write response valid
``s_axil_bready``    in    1      axil_clk   north  Write response accepted
``s_axil_bresp``     out   2      axil_clk   north  Always 0 (OKAY)
``s_axil_arvalid``   in    1      axil_clk   north  Read address valid
``s_axil_arready``   out   1      axil_clk   north  Read address accepted
``s_axil_araddr``    in    12     axil_clk   north  Read byte address
``s_axil_rvalid``    out   1      axil_clk   north  Read data valid
``s_axil_rready``    in    1      axil_clk   north  Read data accepted
``s_axil_rdata``     out   32     axil_clk   north  Read data
``s_axil_rresp``     out   2      axil_clk   north  Always 0 (OKAY)
``scan_en``          in    1                 south  Scan shift enable
``test_mode``        in    1                 south  Test mode
``scan_in``          in    17                south  Scan chain inputs
``scan_out``         out   17                south  Scan chain outputs
===================  ====  =====  =========  =====  ==========================

All streams follow the AXI4-Stream valid/ready rules. A transfer happens in a
cycle in which valid and ready are both 1. Once valid is 1, the data and its
side signals stay stable and valid stays 1 until the transfer. Ready may
change in any cycle.

2. Front-end stream
===================

2.1 Beats and blocks
--------------------

A block is 32 beats of two pixels, in raster order within the 8x8 block
(pixel ``p = 8 x row + col``). Beat ``k`` (0 to 31) carries pixels ``2k`` and
``2k+1`` in the fields given in the table. Each pixel is 8 bits per
component.

====================  ===================  ======================
Bits of tdata         Pixel                Component
====================  ===================  ======================
23:16                 ``2k``               Y
15:8                  ``2k``               Cb
7:0                   ``2k``               Cr
47:40                 ``2k+1``             Y
39:32                 ``2k+1``             Cb
31:24                 ``2k+1``             Cr
====================  ===================  ======================

``s_pix_tuser`` is sampled on the first beat of each block only, with the
fields in the table.

=========  ========================================
Bits       Field
=========  ========================================
0          Start of frame (SOF)
1          End of frame (EOF)
10:2       Block column, 0 to 511
18:11      Block row, 0 to 255
=========  ========================================

After a block with EOF set, the next block must have SOF set.

``s_pix_tlast`` is expected on beat 31. The block counts beats itself. A
``tlast`` on another beat, or none on beat 31, sets the sticky
``FRAMING_ERROR`` status bit, and the block is still taken as 32 beats.

2.2 Flow control
----------------

``s_pix_tready`` is 0 in each of these cases:

* while ``rst_n`` is asserted and in the first cycle after its release,
* after a core reset, until the first configuration transfer after that
  reset has completed,
* once the distributor holds the first three beats of a block whose lane
  (``col mod LANES``) is still busy with an earlier block, so ready can fall
  inside a block,
* while the order queue is full, which cannot happen at 8 lanes or fewer.

Blocks are never reordered. A block whose lane is busy holds up the blocks
behind it even when their lanes are free.

After a core reset the block accepts and drops whole blocks of 32 beats until
the first block whose first beat has SOF set. The front end must be reset with
``rst_n`` and must offer the first beat of a block as its first beat after the
reset.

3. Code stream
==============

3.1 Packing
-----------

Code records (the specification, section 7) are packed one after another with
no gaps, byte 0 of the stream in ``m_dma_tdata[7:0]`` of the first word and
the following bytes in rising bit order. A record may span two words.

The code of one frame is one packet. It begins with the frame record and ends
at the word with ``m_dma_tlast`` = 1. A packet is closed after the record of a
block with EOF set, and also before a frame record if the current packet holds
bytes. ``m_dma_tkeep`` is 0xFF on every word except the last of a packet,
which has its low ``N`` bits set (``N`` = 1 to 8). Bytes above ``N`` in that
word are 0. A packet never ends with an empty word. The last full word of an
open packet and the bytes after it, up to 15 bytes, are held until more bytes
follow or the packet closes.

3.2 Order
---------

Block records appear in the order in which the blocks were accepted, with a
frame record directly before the record of each SOF block. The record of a
block appears once its lane has finished it and the records of all earlier
blocks have been sent. After a core reset the stream restarts with
a new packet. The DMA receiver must be reset with ``rst_n`` and discard a
packet that was cut by the reset.

4. DCT link
===========

Every DCT-bound block (a record of type 3) is sent as 32 beats in the order of
the DCT records in the code stream. Beat ``k`` is ``{pixel 2k+1, pixel 2k}``,
in the layout of section 2.1, so the block leaves exactly as it arrived.
``dct_last`` is 1 on beat 31. The DCT encoder pairs the blocks with the DCT
records by position. The beats of a block may leave before or after its record
leaves on the DMA stream. A stall on either output stops the other only once the
block's internal buffers are full. The DCT encoder must be reset with ``rst_n``.

5. Control port
===============

5.1 Transactions
----------------

The control port is AXI4-Lite with 12-bit byte addresses and 32-bit data.
Register offsets and fields are given in the specification, section 8.
Addresses are word aligned. The rules are the following.

* The port takes one write and one read at a time. ``awready`` and
  ``wready`` stay 0 from the acceptance of a write's address or data until
  its response is taken, and ``arready`` from the acceptance of a read
  address until its data is taken.
* ``AW`` and ``W`` are accepted independently and in either order. A write
  takes effect on the ``axil_clk`` edge after the one at which the later of
  ``AW`` and ``W`` is accepted, the register holds the new value after that
  edge, and ``B`` follows.
* A read takes effect on the edge one cycle after its address is accepted,
  when the register value is sampled into ``rdata``.
* ``wstrb`` selects the bytes written.
* Writes to read-only registers and to unlisted offsets are ignored. Unlisted
  offsets read 0. Every response is OKAY.

5.2 Configuration in effect
---------------------------

A write to ``CTRL`` or ``THRESH``, and a write of 1 to
``STATUS.FRAMING_ERROR`` (a clear, from release 1.1), reach the core by a
transfer (the specification, section 9), and ``STATUS.CFG_BUSY`` is 1 until
that transfer has completed its handshake. The table gives the latencies measured in the
control unit's own simulations of the commit bb93874 RTL, counted from the
edge at which the write takes effect, with an idle crossing. A first
synchronizer stage that goes metastable adds up to one cycle of ``clk`` to the
capture (53.3 ns at most). A clear takes the same path as a ``CTRL`` write.

======================================  ======================================
Event                                   Time after the write takes effect
======================================  ======================================
Core captures the new value             40.0 to 46.7 ns (3 to 3.5 cycles of
                                        ``axil_clk``)
``CFG_BUSY`` reads 0 again              about 120 ns
======================================  ======================================

A frame is coded with the configuration that the core holds when the
distributor passes the frame's SOF block to its lane, which is after the
block's first beat is accepted and before its fourth beat is accepted, and its
frame record carries that configuration. To apply a configuration to a given
frame, the controller must see ``CFG_BUSY`` = 0 before that frame's SOF block
is offered. The testbench does this for every frame, the first frame after a
reset included.

The counters and ``STATUS.FRAMING_ERROR`` are copies of the core's values,
refreshed continuously by the status transfer, so they lag the core by one
transfer. All four values of one copy are taken in the same core cycle.

A clear is a write to ``STATUS`` with ``wstrb[0]`` = 1 and ``wdata[2]`` = 1.
The core clears its ``FRAMING_ERROR`` in the cycle in which it captures the
transfer that carries the clear, which removes every error detected before
that cycle. An error detected in that cycle or later stays set. The core
detects a framing error three cycles of ``clk`` after the cycle in which it
accepts the beat that shows it (a misplaced ``tlast``, or beat 31 without
one), or later for the first three beats of a block that waits for a busy
lane. After the capture, ``CFG_BUSY`` falls as for ``CTRL``, but ``STATUS``
may still show the flag from a copy taken before the capture. Count from the
first read after the clear that returns ``CFG_BUSY`` = 0, with no reset in
between: a read of ``STATUS`` made 32 cycles of ``axil_clk`` (427 ns) or more
later shows the cleared flag, unless the core has detected a new framing
error. A status copy taken after the capture reaches the control side within
two status round trips, each at most 9 cycles of ``clk`` and 8 of ``axil_clk``
(167 ns), so 334 ns after the capture, and ``CFG_BUSY`` falls only after the
capture.

The bit therefore reads back with the status lag and is not a plain RW1C
bit. Software must not clear it again on a 1 read before the 32-cycle point,
because a second clear would also remove an error detected in between.
Release 1.0 ignores every ``STATUS`` write. A driver can tell the releases
apart by reading ``STATUS`` after a clear written while ``CFG_BUSY`` is 0:
release 1.1 returns ``CFG_BUSY`` = 1 in the first read after the write's
response, and release 1.0 returns 0.

A ``STATUS`` write with bit 2 = 0 or ``wstrb[0]`` = 0
changes nothing and does not set ``CFG_BUSY``. Every ``STATUS`` write gets an
OKAY response.

5.3 Release identification
--------------------------

``ID`` reads 0x54584531 in every release. ``INFO`` bits 3:0 give the lane
count (7) and bits 7:4 (``REVISION``) the metal revision, which the
specification, section 8, lists by release: 0 in releases 1.0 to 1.2 and 1 in
release 1.3, so ``INFO`` reads 0x00000017 there. A driver must take the lane
count from bits 3:0 alone. The fields read the same from the first read after
either reset, in the middle of traffic and after a write to ``INFO``, which is
ignored and gets an OKAY response. Release 1.3 is told from release 1.2 by
``REVISION``, and release 1.1 from release 1.0 by the ``STATUS`` clear
(section 5.2). Releases 1.1 and 1.2 behave alike at the ports.


6. Concurrent requests
======================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, any order is correct and the outputs do not
depend on it.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
Read and write of one register       The read returns the value before the
taking effect on the same edge       write.
Read and write of different          Independent, in either order.
registers
Two writes to ``CTRL`` or            The transfer carries the register values
``THRESH`` before a transfer opens   when it opens, so the last write counts.
Write to ``CTRL`` or ``THRESH``      The open transfer keeps its data. Dirty
while a transfer is open             is set again, and a second transfer
                                     follows.
Write while the core is in reset     Taken into the register. The first
                                     transfer after the core reset carries it.
Transfer completing between an SOF   Order free. The frame uses the new
block's first beat and the           configuration or the previous one, never
acceptance of its fourth beat        a mix. Waiting for ``CFG_BUSY`` = 0
                                     before the SOF block avoids the case.
Two counters read one after the      They may come from different copies.
other                                No pair of registers is read atomically.
Two lanes ask for a staging slot     Grant order free. Records and DCT beats
in the same cycle                    do not depend on it.
Lane write and readout on one        The write goes first. The readout of that
staging SRAM in the same cycle       SRAM waits while writes continue.
Records of several lanes ready       Taken one at a time in dispatch order.
at once
Two palette entries of one block     Looked up serially. The second sees the
with the same hash                   first's write.
Palette entries repeating a color    With the cache on, every entry after the
in one clustered block               first is sent as an index.
Core and control resets together     Independent. Either may end first.
Framing error detected in the core   The error wins. ``FRAMING_ERROR`` stays 1
cycle in which a clear takes effect  and the clear is used up.
Clear written on the edge at which   Not in that transfer. Dirty and the
a transfer loads its held data       pending clear stay set, so the next
                                     transfer carries it. A ``CTRL`` or
                                     ``THRESH`` write on that edge is handled
                                     the same way. A transfer is open from
                                     the edge that loads its held data until
                                     its handshake completes.
Clear written while a transfer is    The open transfer keeps its data, so it
open                                 clears only if it already carried a
                                     clear. Dirty and the pending clear are
                                     set, and the second transfer carries the
                                     clear. ``CFG_BUSY`` stays 1 until the
                                     second transfer has completed.
Two clears before a transfer opens   They merge. One transfer carries one
                                     clear.
Clear followed by a ``CTRL`` write   Before the transfer opens, one transfer
                                     carries both. Once the transfer with the
                                     clear has opened, the ``CTRL`` write
                                     goes by a second transfer without a
                                     clear, so an error detected after the
                                     first clear took effect stays set.
Control reset alone                  The core's ``FRAMING_ERROR`` is kept
                                     unless the clear had reached the core.
                                     A clear not yet in an open transfer is
                                     dropped. A clear in an open transfer is
                                     dropped by a reset asserted before its
                                     request rises, and found applied after a
                                     reset asserted 4 cycles of ``clk`` or
                                     more after the request rises. In between
                                     either outcome is correct. It is applied
                                     at most once and never by a transfer
                                     after the reset. ``STATUS.FRAMING_ERROR``
                                     reads 0 from the reset until the first
                                     status copy after it, even while the
                                     core holds an error.
Core reset during the transfer       The core reset clears ``FRAMING_ERROR``.
that carries the clear               The control side drops the request and
                                     the pending clear when ``CORE_READY``
                                     falls, and the first transfer after the
                                     reset carries no clear, so an error
                                     detected after the reset stays set.
Clear written while the core is in   Dropped, with an OKAY response. The
reset (``CORE_READY`` = 0)           core's ``FRAMING_ERROR`` is 0 in reset.
                                     ``STATUS.FRAMING_ERROR`` keeps the last
                                     copy, or reads 0 if a copy in flight
                                     when the reset began took the reset
                                     values, until the first status copy
                                     after the core reset. ``CFG_BUSY`` is 1 from
                                     the cycle after ``CORE_READY`` first
                                     reads 0.
Clear and ``STATUS`` read taking     The read returns the value before the
effect on the same edge              write, with ``CFG_BUSY`` as it was.
===================================  =========================================

7. Resets at the ports
======================

Each reset may be asserted alone or with the other, at any time, and must be
held low for at least 8 cycles of ``axil_clk`` (106.7 ns). The specification,
section 10, derives that length. The table gives what each reset alone does
at the ports. No port accepts a transfer while the logic behind it is in
reset.

===============  ================================  ================================
Reset            Until the first cycle after        Afterwards
                 release, included
===============  ================================  ================================
``rst_n``        ``s_pix_tready``, ``dct_valid``    ``s_pix_tready`` waits for the
                 and ``m_dma_tvalid`` are 0. The    first configuration transfer.
                 control port works, and            ``CORE_READY`` returns to 1.
                 ``STATUS.CORE_READY`` reads 0
                 once the control side has seen
                 the reset.
``axil_rst_n``   ``s_axil_awready``, ``wready``     Registers read their reset
                 and ``arready`` are 0.             values, which reach the core
                 ``bvalid`` and ``rvalid`` are 0    by a transfer.
                 while it is asserted. The core
                 ports keep working.
===============  ================================  ================================

An access offered in the first cycle after a control reset ends is not
accepted in that cycle and completes normally afterwards. A block offered in
the first cycle after a core reset ends waits for the configuration transfer.

8. Test ports
=============

In scan shift both ``scan_en`` and ``test_mode`` are 1 and both clocks run at
50 MHz. ``test_mode`` bypasses the reset synchronizers and holds every SRAM
enable off, and ``scan_en`` is the test enable of every clock gate. There are
17 chains: ``scan_in[15:0]`` to ``scan_out[15:0]`` on ``clk`` and
``scan_in[16]`` to ``scan_out[16]`` on ``axil_clk``. In functional use both
inputs must be 0. ``scan_out`` is 0 in the RTL and is driven by the chains
after stitching.
