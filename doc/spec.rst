.. ----------------------------------------------------------------------------
.. spec.rst
.. Sitgeso-TXE block specification
.. ----------------------------------------------------------------------------

=============================================
Sitgeso-TXE text-block encoder: specification
=============================================

1. Design
=========

Sitgeso-TXE codes the changed 8x8 blocks of a server console screen for the
video engine of a KVM-over-IP management controller. Blocks of YCbCr 4:4:4
pixels arrive on a 48-bit AXI4-Stream at two pixels a cycle. Each block is
dealt to one of ``LANES`` lanes by its screen column. A lane codes blocks of up
to four colors exactly as 1-bit or 2-bit masks, tries up to two passes of
four-color clustering on the others, and sends what no mask codes well as raw
pixels to the DCT encoder. Palette colors that a lane has sent before in the
same frame are replaced by 8-bit indices into a per-lane color cache, which the
decoder mirrors. Code records leave in block order on a 64-bit AXI4-Stream to
the DMA, and a 32-bit AXI4-Lite port holds the configuration and status.

The block is hardened flat in IHP SG13G2 as one level named ``txe`` with top
module ``txe_top``. It runs at 150 MHz on ``clk`` and contains ten SRAM
macros. ``LANES`` is 7, chosen after trial synthesis (section 17). The units
take ``LANES`` as a parameter from 4 to 8, and the top instantiates seven
lanes. The six-lane derivative of release 1.6, level ``txe_6lane`` with top
module ``txe_6lane_top`` and nine SRAM macros, is the same RTL built with six
lanes (section 21). Sections 1 to 20 give the seven-lane values.

The Python reference model (``model/txe_model.py``) defines the output. Every
code record and every DCT beat must be bit-exact to it.

2. Interfaces and clocks
========================

The table lists the interfaces. Each has one name prefix, one die edge and one
timing budget. The budget is the delay outside the block, counted from the mean
clock arrival at the port registers, and it applies to both directions of a
link, so a ready that flows against the data takes the figure of its link. Port
signals, handshakes and reset behaviour are specified in the interface
specification.

=====================  ===========  ======  =========  ================
Interface              Prefix       Edge    Clock      Budget
=====================  ===========  ======  =========  ================
Front-end stream in    ``s_pix_``   west    clk        3.0 ns
DCT link out           ``dct_``     east    clk        2.7 ns
DMA stream out         ``m_dma_``   north   clk        3.5 ns
Control, AXI4-Lite     ``s_axil_``  north   axil_clk   6.5 ns
Core clock and reset   ``clk``      south
Control clock, reset   ``axil_``    north
Test                   ``scan_``    south   both       5.0 ns
=====================  ===========  ======  =========  ================

The two functional clocks are asynchronous to each other. The table gives
their periods in both timing modes.

==========  ==============  ===========  ==================  ================
Clock       Mode ``func``   Mode         Hold uncertainty    Setup
                            ``shift``                        uncertainty
==========  ==============  ===========  ==================  ================
clk         6.667 ns        20 ns        0.05 ns             0.2 ns
axil_clk    13.333 ns       20 ns        0.05 ns             0.2 ns
==========  ==============  ===========  ==================  ================

In mode ``func`` the inputs ``scan_en`` and ``test_mode`` are 0. In mode
``shift`` both are 1 and every port takes a 5.0 ns budget. Timing is signed off
at the slow corner (1.08 V, 125 C) for setup and hold and at the fast corner for
hold, with extracted parasitics and a 5% on-chip variation derate.

3. Data flow and units
======================

Data moves from west to east along a horizontal spine at mid-height of the
die. The table lists the units. The floorplan and clock scripts find them by
these instance names.

================  ======================  =====================================
Unit              Instance                Function
================  ======================  =====================================
Distributor       ``u_dist``              Input skid buffer, lane mapping,
                                          new-frame bits, frame configuration,
                                          order queue writes
Lane              ``u_lane_0`` to         Block store, histogram, classify,
                  ``u_lane_6``            cluster passes, cache lookups, record
Color cache       ``u_lane_N/u_cache``    256 entries on one 256x32 SRAM,
                                          valid bits in flops
Staging           ``u_stage``             16-slot pool on two 256x48 SRAMs,
                                          readout in record order
DCT output        ``u_dct_out``           Eight-word buffer and registered
                                          valid/ready output stage
Merger            ``u_merge``             Order queue, frame records, takes
                                          lane records in dispatch order
Packer            ``u_pack``              Byte-aligned records into 64-bit
                                          words
Output FIFO       ``u_fifo``              256x64 SRAM ring buffer, DMA output
                                          stage
Control           ``u_csr``               AXI4-Lite registers, configuration
                                          and status crossings
Reset sync        ``u_rst_sync_core``,    Two-stage release of each reset
                  ``u_rst_sync_axil``
================  ======================  =====================================

3.1 Lane mapping
----------------

A block goes to lane ``col mod LANES``, where ``col`` is its block column
(``s_pix_tuser[10:2]``). The decoder reads ``LANES`` from the frame record, so
it can mirror each lane's cache. When the lane of the block at the head of the
stream is busy, ``s_pix_tready`` falls after the block's first three beats and
the stream waits.

The stripe is one block column wide and is not programmable. With a stripe of
two columns, blocks 0 and 1 of a fully changed row both go to lane 0, so
block 1 waits a full lane time while the other lanes idle. A 1920-pixel row
then codes at 61.5 Mpixel/s, against the 124.4 Mpixel/s that 1920 x 1080 at
60 Hz needs.

3.2 Order queue
---------------

The distributor writes one entry into the order queue for every block that it
dispatches, with the lane number, the start-of-frame and end-of-frame flags,
the block position and the frame's configuration. The merger reads the queue
in order. A lane holds at most two unmerged blocks (one finished record and one
block in work), so at most ``2 x LANES`` entries are in use. The queue has 16
entries, which is enough for 8 lanes, so it never stops the stream in
practice.

4. Lane
=======

4.1 Block store and histogram
-----------------------------

A lane holds its block in 64 x 24 flops, written two pixels a cycle and read
one pixel pair (48 bits) a cycle through a multiplexer. The store's clock is
gated off except while loading. The cluster passes take one half of the pair a
cycle, and the staging write takes the whole pair.

While loading, the lane builds a histogram of up to eight entries in pixel
order, with pixel ``2k`` before pixel ``2k+1`` of beat ``k``. A pixel equal to
an entry's color increments that entry's count. Otherwise, if fewer than eight
entries exist, it opens a new entry with count 1, and if eight exist the pixel
is untracked. Entry numbers follow first appearance. The second pixel of a
beat sees an entry that the first pixel of the same beat opened. Each pixel's
entry number is stored with it.

4.2 Classification
------------------

A block is classified at the end of loading, as shown in the table.

======================================  ==============================  ======
Condition                               Code                            Type
======================================  ==============================  ======
No untracked pixel, 1 or 2 entries      1-bit mask, palette = entries   0
No untracked pixel, 3 or 4 entries      2-bit exact mask, palette =     1
                                        entries
Otherwise (5 or more colors)            Clustering, section 4.3
======================================  ==============================  ======

The mask value of a pixel in types 0 and 1 is its entry number. A clustered
block always has at least five entries, so four seeds always exist.

4.3 Clustering
--------------

The seeds are the four entries with the highest counts, ordered by count
descending, with ties going to the lower entry number. Cluster ``i`` starts at
seed ``i``.

A pass visits pixels 0 to 63 in order, one a cycle. For each pixel the
distance to cluster ``i`` is ``d_i = |Y - cY_i| + |Cb - cCb_i| + |Cr - cCr_i|``.
The chosen cluster is the lowest ``i`` with the least ``d_i``, and the pixel's
2-bit assignment is that ``i``. The chosen cluster's component sums and count
are updated, and the chosen distance is added to the pass error. Distance and
argmin are pipelined ahead of the single-cycle accumulate loop, and their
outputs are held when no pixel is valid.

Between passes each centroid component is refreshed as
``floor((2 x sum + count) / (2 x count))``, which is the mean rounded half up.
Each component accumulator holds ``2 x sum + count`` directly, adding
``2 x component + 1`` for every pixel, so the refresh divider needs no adder
of its own. The divider produces one quotient bit a cycle, most significant
first, and the refresh takes 8 cycles.

By the arithmetic of the reference model, a cluster with count 0 keeps its
centroid. This case cannot occur at the refresh. The seeds are distinct
histogram colors, so every pixel equal to a seed is at distance 0 from that
seed and from no other, and every cluster holds at least one pixel after
pass 1. The RTL therefore has no hold for an empty cluster, and an assertion
checks that no count is 0 during the refresh.

The table gives the width of every quantity. None of them can overflow.

=====================  =======  ============================================
Quantity               Width    Range
=====================  =======  ============================================
Histogram count        7 bits   1 to 64
Entry number           3 bits   0 to 7, stored per pixel
Distance ``d_i``       10 bits  0 to 765
Accumulator            15 bits  ``2 x sum + count``, at most
                                2 x 16,320 + 64 = 32,704
Cluster count          7 bits   0 to 64, at least 1 at the refresh
Pass error             16 bits  0 to 48,960 (64 x 765)
Refresh denominator    8 bits   2 x count, 2 to 128
Centroid component     8 bits   quotient, 0 to 255
Threshold ``THRESH``   16 bits  0 to 65,535
=====================  =======  ============================================

4.4 Decision
------------

The decision compares each pass error with ``THRESH``, with equality counting
as a pass.

#. If error 1 is at most ``THRESH``, the block is a 2-bit clustered mask
   (type 2) with the seeds as palette and the pass-1 assignments as mask.
#. Otherwise, if ``PASS2_EN`` is 1, the centroids are refreshed and pass 2
   runs. If error 2 is at most ``THRESH``, the block is type 2 with the
   refreshed centroids as palette and the pass-2 assignments as mask.
#. Otherwise the block goes to the DCT encoder (type 3).

A type 2 palette always has four entries, which may repeat a color.

4.5 Cycle budget
----------------

A lane must finish any block within 280 cycles, counted from the cycle in
which the lane takes the block's first beat to the lane being free again with
the DCT link and DMA stream ready.
The worst case is a DCT-bound block that takes both passes. The table gives
its steps as counted from the RTL. The totals, a decision at cycle 178 and an
occupancy of 213 cycles, were measured in the lane's unit simulations of the
commit c7053d9 RTL.

==========================================================  =========
Step                                                        Cycles
==========================================================  =========
Load and histogram                                          32
Classification                                              1
Seed selection                                              1
Pass 1, with pipeline fill                                  67
Decision                                                    1
Centroid refresh                                            8
Pass 2, with pipeline fill                                  67
Decision                                                    1
Slot request and grant                                      2
Staging write, 32 words                                     33
Worst case, DCT-bound block                                 213
==========================================================  =========

A mask block with two colors and the cache on occupies its lane for
44 cycles in the same runs. The palette lookups (section 5.2) take four
cycles for each entry, so four entries add eight cycles to that.

Decisions of DCT-bound blocks come a fixed 178 cycles after their first beats,
which are at least 32 cycles apart. Consecutive slot grants alternate between
the two staging SRAMs where a slot is free, so with the DCT link ready a
staging write seldom waits for another. The 67 cycles between 213 and 280
absorb waits for a slot and for another lane's write to the same SRAM.

The lane keeps one finished record in an output register and starts the next
block while the merger has not taken it. It posts no second record, and asks
for no staging slot, until the first record is taken.

4.6 Throughput
--------------

With every lane busy for 280 cycles per block, the block codes
``LANES x 64 / 280 x 150`` Mpixel/s. This is 240.0 Mpixel/s at seven lanes and
137.1 Mpixel/s at four, against the 124.4 Mpixel/s that 1920 x 1080 at 60 Hz
needs. The stream itself carries at most 300 Mpixel/s, and at 213 cycles a
block seven lanes keep up with it.

5. Color cache
==============

5.1 Hash
--------

Each lane has a 256-entry direct-mapped cache of 24-bit colors on one 256x32
SRAM (``{8 unused bits, color}``), with the 256 valid bits in flops. A color
``{Y, Cb, Cr}`` is looked up at the index

``h = Y ^ rotl8(Cb, 3) ^ rotl8(Cr, 5)``

where ``rotl8(x, n) = ((x << n) | (x >> (8 - n))) & 0xFF``. The table gives two
worked values.

=========  ======  ======  ==============  ==============  =======
Color      Cb      Cr      rotl8(Cb, 3)    rotl8(Cr, 5)    Y ^ ...
=========  ======  ======  ==============  ==============  =======
Y = 0xEB   0x80    0x80    0x04            0x10            0xFF
Y = 0x51   0x5A    0xF0    0xD2            0x1E            0x9D
=========  ======  ======  ==============  ==============  =======

5.2 Lookups
-----------

When ``CACHE_EN`` is 1, a lane looks up every palette entry of a mask block
(types 0, 1 and 2) in palette order. A hit (valid bit set and stored color
equal) sends the entry as its index ``h``. A miss sends the 24-bit color,
writes it at ``h`` and sets the valid bit. Each lookup takes four cycles, as
listed in the table. The write-back of a miss falls in the load cycle of the
next entry, and the last entry's write-back takes one cycle more. The next
lookup therefore reads only after the previous one has written, so two entries
of one block with the same hash see each other's writes.

=======  =========  ==========================================================
Cycle    Step       Action
=======  =========  ==========================================================
1        Load       Entry color and its hash ``h`` registered. The previous
                    entry's miss, if any, is written and its valid bit set.
2        Read       SRAM read at ``h``
3        Capture    SRAM output taken into a register with no logic before it
4        Compare    Captured color and valid bit ``h`` against the entry
=======  =========  ==========================================================

When ``CACHE_EN`` is 0 every entry is sent as a color and the cache is neither
read nor written. DCT-bound blocks never touch the cache.

5.3 Frame clear
---------------

The distributor keeps one new-frame bit per lane. It sets all of them at each
start-of-frame block, so that this block itself carries the bit, and clears a
lane's bit when it dispatches a block to that lane. The block carries
the bit, and a lane that receives a block with the bit set clears all 256 valid
bits on the clock edge after the block's first beat. The lane takes a first
beat only when the lookups of its previous block are complete, and the block's
own first lookup reads more than 30 cycles later, so the clear always falls
between two blocks' lookups. DCT-bound blocks and blocks of frames with
``CACHE_EN`` = 0 clear the cache in the same way. There is no frame number, so
nothing can wrap.

The decoder clears every lane's mirror at each frame record and repeats the
lookups of each block in the same order.

6. Staging and DCT order
========================

Staging holds 16 slots of 32 words. Slot ``s`` lives in SRAM ``s[3]``
(``u_stage/u_ram_0`` or ``u_ram_1``) at addresses ``{s[2:0], word}``. A
DCT-bound lane asks for a slot, takes the granted one, writes its 32 words and
posts the slot number in its record. When the merger takes a DCT record it
queues the slot for readout, so slots are read in record order. A slot is
freed when its last word is accepted on the DCT link, never earlier. On each
SRAM a write has priority over a read.

Only records not yet taken by the merger can hold a slot without draining, and
each lane has at most one such record, so at most ``LANES`` slots are held that
way. Every other slot drains whenever ``dct_ready`` is high. The pool therefore
needs at least ``LANES`` slots for the oldest block always to get one, and a
pool of ``LANES - 1`` deadlocks (section 18). Sixteen slots cover eight lanes
with room for eight blocks waiting on the DCT link.

The DCT encoder pairs DCT records in the code stream with blocks on the DCT
link by position.

The readout takes one word a cycle through four clocked stages, as the table
shows. The two capture rows sit at opposite SRAMs, so the selected word is
registered once more in the staging unit before it crosses to the DCT output
stage. Without that register the word select fanned out to all 48 bits across
the channel, and global routing of the first seven-lane layout (commit
95c43ad) missed setup by 1.001 ns on that path. The register was added in
commit 1e14c82.

=====  ===================  ===============================================
Stage  Element              Content
=====  ===================  ===============================================
1      SRAM read            Word address of the oldest queued slot
2      Capture row          SRAM output, one row at each SRAM
3      Staging output       Word of the SRAM that was read
4      DCT output stage     Eight-word buffer and the ``dct_`` output
                            register
=====  ===================  ===============================================

The staging unit holds nine credits, one for each buffer word and one for the
output register. A read takes a credit, and the output stage returns it one
cycle after the word is accepted on the link. Nine credits cover the loop, so
the readout carries one word a cycle while ``dct_ready`` stays high.

7. Code records
===============

The code stream is a sequence of byte-aligned records. Their packing into
words and packets is given in the interface specification. Records appear in
dispatch order, which is the order in which blocks were accepted, with a frame
record before the first block of each frame. The three top bits of a record's
first byte give its kind (0 to 3 for blocks, 7 for a frame record).

7.1 Frame record
----------------

The frame record has five bytes and carries the configuration that the
distributor latched at the frame's start-of-frame block, as the table shows.

======  ============================================
Byte    Content
======  ============================================
0       0xE0
1       ``LANES`` (7)
2       ``THRESH[7:0]``
3       ``THRESH[15:8]``
4       ``{6'b0, PASS2_EN, CACHE_EN}``
======  ============================================

7.2 Block record
----------------

A block record has the fields shown in the table, in this order. A DCT record
(type 3) ends after byte 2.

==============  ===========================================================
Bytes           Content
==============  ===========================================================
0               ``{type[2:0], ncolors-1 [1:0], 2'b00, col[8]}``
1               ``col[7:0]``
2               ``row[7:0]``
3               ``{4'b0, hit[3:0]}``, ``hit[i]`` = entry ``i`` sent as index
palette         per entry ``i`` in order: 1 byte ``h`` if ``hit[i]``, else
                3 bytes ``Y``, ``Cb``, ``Cr``
mask            type 0: 8 bytes, pixel ``p`` at bit ``p % 8`` of byte
                ``p/8``. Types 1 and 2: 16 bytes, pixel ``p`` at bits
                ``[2(p%4)+1 : 2(p%4)]`` of byte ``p/4``
==============  ===========================================================

The types and their sizes are given in the next table. ``hit[i]`` is 0 for
``i`` at or beyond ``ncolors``, and ``ncolors-1`` is 0 in a DCT record.

======  =========================  ========  ==============
Type    Code                       ncolors   Length (bytes)
======  =========================  ========  ==============
0       1-bit mask                 1 or 2    13 to 18
1       2-bit exact mask           3 or 4    23 to 32
2       2-bit clustered mask       4         24 to 32
3       DCT                        0         3
======  =========================  ========  ==============

8. Registers
============

The control port has a 12-bit byte address and 32-bit words. The table gives
the register map. Offsets not listed read 0 and ignore writes.

=======  ===============  ======  ============  =============================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  =============================
0x000    ``ID``           RO      0x54584531    identification
0x004    ``INFO``         RO      0x00000017    3:0 lane count (``LANES``),
                                  (by release,  7:4 ``REVISION``
                                  table below)
0x008    ``CTRL``         RW      0x00000003    0 ``CACHE_EN``, 1 ``PASS2_EN``
0x00C    ``THRESH``       RW      0x00000100    15:0 error threshold
0x010    ``STATUS``       RO,     0x00000002    0 ``CORE_READY``,
                          bit 2                 1 ``CFG_BUSY``,
                          RW1C                  2 ``FRAMING_ERROR``
0x014    ``FRAME_COUNT``  RO      0             start-of-frame blocks passed
                                                to lanes
0x018    ``BLOCK_COUNT``  RO      0             blocks passed to lanes
0x01C    ``DCT_COUNT``    RO      0             DCT records merged
=======  ===============  ======  ============  =============================

Unlisted bits of ``INFO``, ``CTRL``, ``THRESH`` and ``STATUS`` read 0. The counters are
32 bits wide and wrap. They count in the core, are cleared there by a core
reset, and reach the registers as snapshots (section 9), whose control-side
copy a control reset clears. A block is counted when the distributor passes it
to its lane, after its first beat is accepted and before its fourth, and a DCT
record when the merger passes it to the packer. ``CORE_READY`` is 1 when the
control side sees the core out of reset, which is four cycles of ``axil_clk``
after ``axil_rst_n`` is released if the core is running, so the first read
after a control reset returns 1. ``CFG_BUSY`` is 1 from a write to ``CTRL``
or ``THRESH``, and from the end of a control reset, until the configuration
transfer that follows has completed its handshake, whatever the write's
strobes. After a core reset it is 1 from the cycle after ``CORE_READY`` first
reads 0 until the first transfer after the reset has completed. ``FRAMING_ERROR`` is sticky
in the core. It is cleared by a core reset and, from release 1.1, by a write
of 1 to ``STATUS`` bit 2 with ``wstrb[0]`` = 1, which reaches the core with the
configuration transfer and sets ``CFG_BUSY`` as a ``CTRL`` write does. A
framing error detected in the cycle of the clear wins. Release 1.0 ignores
every ``STATUS`` write. The interface description, sections 5.2 and 6, gives
the clear's timing and every case where it meets another request.

``INFO`` bits 3:0 give the lane count and bits 7:4 (``REVISION``) a
read-only metal revision number, so a driver must take the lane count from
bits 3:0 alone. Both fields are constants of the layout. They read the same
after either reset, during traffic and after a write to ``INFO``, which is
ignored like every write to a read-only register. ``ID`` is the same in every
release, and software tells a metal revision from its base by ``REVISION``.
The next table gives the field by release.

=======  ==========================  ==========  ==============
Release  Base layers                 REVISION    ``INFO`` reads
=======  ==========================  ==========  ==============
1.0      own                         0           0x00000007
1.1      own                         0           0x00000007
1.2      own                         0           0x00000007
1.3      release 1.2's               1           0x00000017
1.4      own (166.7 MHz grade)       0           0x00000007
1.5      release 1.4's (166.7 MHz)   0           0x00000007
1.6      own (six-lane derivative)   0           0x00000006
=======  ==========================  ==========  ==============

The distributor latches the core's current configuration when it passes
each start-of-frame block to its lane and attaches it to every block of that
frame and to the frame record, so a block is always coded with the
configuration in force at its frame's start.

9. Clock-domain crossings
=========================

The configuration crosses from ``axil_clk`` to ``clk`` by a four-phase request
and acknowledge handshake with two-stage synchronizers each way. The held data
register has no reset, is loaded one cycle before the request rises, and stays
stable while the request is high. The core captures it on the rising edge of
its synchronized request, raises the acknowledge, and drops the acknowledge
when the synchronized request falls.

The control side opens a request only when all of these hold: ``CORE_READY``
is 1, its request is 0, its synchronized acknowledge is 0, and the
configuration is dirty. A write to ``CTRL`` or ``THRESH``, a clear, the end of
a control reset and the rise of ``CORE_READY`` set dirty, and loading the held
data clears it. While ``CORE_READY`` is 0 the request is held at 0, an open
request is dropped, and dirty is set again.

A clear sets a pending flag on the control side as well. The held data carries
the flag as one more bit, loaded with the registers, and loading clears the
flag, so each transfer carries at most one clear and only the first transfer
after the write carries it. While ``CORE_READY`` is 0 the pending flag is held
at 0. In the cycle of its capture the core clears ``FRAMING_ERROR`` if the held
bit is 1 and no framing error is detected in that cycle.

The status and the three counters cross back in one held snapshot by the same
scheme, running continuously. The control side copies the snapshot on the
rising edge of its synchronized request.

Because neither held data register has a reset, a reset on either side drops
only a request or an acknowledge. One exception is known: while the core is
in reset its status snapshot is loaded with the reset values on every cycle,
so a copy that the control side takes within two cycles of ``axil_clk`` of a
core reset's start can hold reset values, or a mix of old and reset values.
The copy is right again after the first transfer that follows the reset. Every crossing path is constrained to at most 6.667 ns.

10. Resets
==========

10.1 Each reset alone
---------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, which ``test_mode`` bypasses. The table gives
the effect of each reset alone.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
``rst_n``       Clears the distributor, lanes, order queue, staging slots,
                merger, packer, FIFO, counters, ``FRAMING_ERROR`` and the
                core's configuration, which stays invalid until the next
                transfer. ``s_pix_tready``, ``dct_valid`` and
                ``m_dma_tvalid`` are 0 while it is asserted and in the first
                cycle after release. The control side sees ``CORE_READY`` = 0,
                closes the configuration request and resends the whole
                configuration after ``CORE_READY`` rises.
``axil_rst_n``  Returns the registers to their reset values. ``awready``,
                ``wready`` and ``arready`` are 0 while it is asserted and in
                the first cycle after release, ``bvalid`` and ``rvalid`` are
                0. The core keeps its configuration and keeps coding, and the
                reset values reach it by a new transfer after release.
==============  ==============================================================

10.2 Core reset in the video pipeline
-------------------------------------

``rst_n`` is the reset of the whole video pipeline. The front end, the DCT
encoder and the DMA receiver must be reset with it, and the first beat that the
front end offers after the reset must be the first beat of a block. After a
core reset the distributor accepts and drops whole blocks of 32 beats until the
first block with start of frame set. The DMA stream restarts with a new packet
that begins with a frame record. A core reset of the block alone in mid-traffic
would leave the three streams out of step, with a half block taken as a block,
a packet cut without ``tlast`` and DCT records whose pixels are gone.

After a core reset ``s_pix_tready`` stays 0 until the first configuration
transfer after that reset has completed, and the transferred configuration
applies at once. The request carries the registers' values at the time it
opens, which is after ``CORE_READY`` has risen, so a value written while the
core was in reset is the one the first frame uses.

10.3 Minimum length
-------------------

Each reset must be held low for at least 8 cycles of ``axil_clk``
(106.7 ns, which is 16 cycles of ``clk``). The length must let the far side
of each crossing see the reset and answer before the reset ends, so that both
sides restart from an idle handshake.

For a core reset, the control side must see ``CORE_READY`` fall and close its
request before the core's request synchronizer leaves reset. This takes one
edge of ``axil_clk`` to sample, one more if the first stage goes metastable,
one to reach the synchronizer's output and one to drop the request, at most
4 cycles (53.3 ns). In the same time the control side sees the status request
fall and drops its acknowledge. For a control reset, the core must see the
configuration request fall and drop its acknowledge, and the status handshake
must settle, which takes at most 4 cycles of ``clk`` (26.7 ns). The 8-cycle
minimum therefore leaves 4 cycles of ``axil_clk`` of margin for a core reset
and 12 cycles of ``clk`` for a control reset. The two-stage release of each
reset comes after that and adds 2 cycles of its own clock.

A shorter reset is outside the specification. Its effect on the handshakes
has not been analysed or tested.

The ``reset_length`` testbench run holds each reset for exactly this length,
alone and together, and asserts it in each cycle of a configuration transfer.

11. Throughput and power measurement
====================================

The sustained workload run offers DCT-bound blocks that take both passes,
spread evenly over the lanes, back to back, with both outputs always ready.
At seven lanes it has 238 blocks, 34 for each lane, which is one 1920-pixel
block row trimmed to a multiple of seven. It prints
``FIGURE mpixels_per_s N``, where ``N`` is the number of accepted pixels per
microsecond at the testbench's clock period, measured from the first to the
last accepted beat. The run fails when ``N`` is below
``LANES x 64 / 280 x 150``, which is 240.0 at seven lanes. The sign-off limit
is 124.42.

At commit be27385 the run measured 300.0 Mpixel/s, the input stream's own
limit of two pixels a cycle. The largest gap between the first beats of two
blocks of one lane, seen at the ports, was 224 cycles against the limit of
280.

The three power runs use the same block content and the same analysis, the
sign-off power check on the routed netlist with extracted parasitics. They
differ only in the offered input, as listed in the table. Standard-cell power
is total power less the power of the ten macros.

=============  ==================================================  ==========
Run            Offered input                                        Limit
=============  ==================================================  ==========
Full load      A block on every cycle that the stream allows,       reference
               lanes saturated (``workload``)
Quarter rate   One block every 128 cycles, a quarter of the         40%
               stream's two pixels a cycle (``quarter``)
Idle           No block, AXI4-Lite polling ``STATUS``               15%
               (``idle``)
=============  ==================================================  ==========

Full load takes a block every 32 cycles, which is the stream's limit, so the
quarter-rate run carries exactly a quarter of the full-load traffic. If a
share ``a`` of full-load power runs whatever the traffic, the quarter-rate
ratio is ``a + (1 - a) / 4``, which meets 40% for ``a`` up to 20%. The idle
limit of 15% is therefore the tighter one, and a block that meets it comes to
at most about 36% at quarter rate (estimate). At least 92% of all flops are
behind clock gates.

12. Memories
============

The table lists the ten macros. Every SRAM is instantiated through a wrapper
(``txe_sram_256x32``, ``txe_sram_256x48``, ``txe_sram_256x64``) that ties
``A_DLY`` to 1 and the BIST inputs to 0 and holds the enable off while
``test_mode`` is 1. The sizes come from the PDK's macro views.

===================================  =====  ===================  ================
Macro                                Count  Use                  Size (um)
===================================  =====  ===================  ================
``RM_IHPSG13_1P_256x32_c2_bm_bist``  7      Lane color cache     416.64 x 118.78
``RM_IHPSG13_1P_256x48_c2_bm_bist``  2      Staging, 8 slots     596.48 x 118.78
``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      Output FIFO          784.48 x 118.78
===================================  =====  ===================  ================

The macros take 581,300 um2 (0.581 mm2) in all. Read data leaves an SRAM
5.42 to 5.58 ns after its clock at the slow corner and 1.98 to 2.04 ns at the
fast corner, by the PDK's Liberty tables at the slews and loads of the signed-off
layout (section 14.2), against a 6.667 ns period. Every SRAM output is therefore
captured by a register with no logic in between, and the SRAM clock is advanced
(section 14).

13. Floorplan
=============

13.1 Outline
------------

The outline is set from a starting utilization of 62%, counted as standard-cell
plus macro area over core area on the database that the placer starts from,
after the scan flops are swapped in. The core is a rectangle of 1.6:1 with a
10 um margin to the die edge on each side, snapped to the site and row grid.
It follows the netlist until RTL freeze, when it is fixed by the same rule.
The table gives the outline of the two seven-lane flow runs, as printed by the
floorplan stage.

================================  ===============  ===============
Quantity                          Commit 95c43ad   Commit 1e14c82
================================  ===============  ===============
Flops                             25,227           25,477
Cells after the scan swap (um2)   2,332,480        2,351,811
Macros (um2)                      581,300          581,300
Core (um)                         2742.24 x        2751.36 x
                                  1712.34          1719.90
Core area (mm2)                   4.696            4.732
Die (um)                          2762.40 x        2771.52 x
                                  1735.02          1742.58
Die area (mm2)                    4.793            4.830
Starting utilization              0.621            0.620
================================  ===============  ===============

Both stay well under the 7 mm2 die limit. The outline frozen at RTL freeze,
which every later layout keeps, has a core of 2750.40 x 1719.90 um from
10.08, 11.34 um and a die of 2770.56 x 1742.58 um (4.828 mm2). The 250 flops added at commit
1e14c82 are mostly the staging output register and the four added words of
the DCT output buffer (section 6).

13.2 Macro placement
--------------------

The macros stand in rows along the north and south edges with their pins
facing the core, and the staging pair sits against the east edge. The table
gives each macro's position and orientation.

=============================  ===================================  ======
Macro                          Position                             Orient
=============================  ===================================  ======
``u_lane_0..2/u_cache/u_ram``  North edge, each over its own lane   R0
``u_lane_3..6/u_cache/u_ram``  South edge, each under its own lane  MX
``u_fifo/u_ram``               North-east corner                    R0
``u_stage/u_ram_0``            East edge, just above mid-height     R0
``u_stage/u_ram_1``            East edge, just below mid-height     MX
=============================  ===================================  ======

Lanes 0, 1 and 2 lie above the spine and lanes 3 to 6 below it. The two
staging SRAMs face each other across a 100 um channel that holds the staging
controller, the DCT output stage and the DCT pins. The merger and packer fill
the space between the FIFO and the staging SRAMs. Every macro keeps a 20 um
halo, channels between macros are at least 60 um wide, and the rows along a
macro's pin edge hold its capture registers.

The north row is the longest. Three caches and the FIFO take 2,034 um of the
2,751 um core width at commit 1e14c82. The gap west of the FIFO is 132 um, for
the 183 north pins at 0.5 um each and two halos, which leaves about 293 um for
each of the two channels between the north caches. The four south caches take
1,667 um and are spread over the whole south edge, with channels of about
362 um.

13.3 Pin edges
--------------

The table gives the pin count on each edge.

======  ========================================================  =====
Edge    Ports                                                     Pins
======  ========================================================  =====
West    ``s_pix_``                                                70
East    ``dct_``                                                  51
North   ``m_dma_``, ``s_axil_``, ``axil_clk``, ``axil_rst_n``     183
South   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,           38
        ``scan_in``, ``scan_out``
======  ========================================================  =====

The clock and test pins enter in the gap between the south caches of lanes 3
and 4, or of lanes 4 and 5, whichever is nearer the centroid of the
registers.

From release 1.2 on, the pins are frozen at release 1.1's: the floorplan
gives every signal pin the layer and rectangle of release 1.1's LEF abstract
(``views/eco1/txe_top.lef``), and ``make check-lef-release`` compares the
outline, pin names, shapes and order of each new abstract with it.

14. Clock tree
==============

14.1 Structure
--------------

The clock pin stands in the middle of the TopMetal1 strap gap nearest the
south pins, and the tree's root buffer is fixed in the first row above it. The
trunk leaves the root north on TopMetal1 in that gap and runs east and west on
Metal5. The first three buffer levels below the pin and the SRAM branches are
routed with double width and spacing on Metal5 and TopMetal1, and the
floorplan and scan check (``make check-floorplan``) reads the routed DEF and
fails if over 2% of their wire lies below Metal5, if a TopMetal1 run of theirs
lies on a strap, or if the root's run leaves the pin's gap. The tree builder works with ``sg13g2_buf_8`` and
``sg13g2_buf_16``, with at most 8 sinks under a buffer and a slew aim of
150 ps at the register clock pins (slow corner). The cluster span is chosen by
trial builds at 100, 120 and 140 um, and the span with the earliest last
arrival is kept, because the tree's depth jumps between close spans.

The tree builder gives every gate a root buffer of its own. Where the gate can
drive that buffer's load itself, up to 27 fF (about 0.19 ns of slew at the slow
corner and 0.12 ns at the typical one), the buffer is removed, and a gate left
driving more than that directly gets a ``sg13g2_buf_4``. The plan's rule that
every gate drives a buffer is therefore kept only where the load needs it.

Release 1.2 sizes the tree for power. Every tree buffer below the root, the
root buffers behind gates included, takes the smallest of ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16`` that drives its load (up to 50 fF,
100 fF and above), and the tree is evened out again within the 0.15 ns skew
bound. The builder's sizes then come back on the clock path of every
register that arrives more than 20 ps after the register mean at the slow
corner, which keeps the insertion under its cap. The SRAM branches are built
afterwards and keep their ``sg13g2_buf_16`` repeaters.

Loads for the sizing are estimated before routing and scaled by 1.3, and the
buffers that the evening-out step leaves over their size's load grow again.
On the global route, a buffer whose register clock pins exceed 170 ps of
slew by the flow's timer grows one size, and after detailed routing the
buffer of every register clock net routed over 500 um grows one size and its
nets are routed again, because a leaf led round an SRAM can carry far more
wire than its buffer was sized for. The root's loads that drive only buffers
stand in the pin's strap gap, and every gate input on a trunk net has three
antenna diodes beside it, so that the router keeps the trunk on its layers.
Setup and hold are repaired once more on the extracted routed design, with
incremental routing, before fill.

Every clock gate is either a ``txe_clock_gate`` instance (``sg13g2_slgcp_1``,
with ``scan_en`` as test enable, so that every gate is open in scan shift) or
a gate that synthesis infers from a register enable. Gates sit at two levels.
At the upper level each lane (``u_lane_gate``) and each unit outside the lanes
that can idle (``u_unit_gate``, output ``unit_clk``) has one gate at the root
of its subtree. The leaf level holds the RTL's own group gates and the
inferred gates, clocked by the lane or unit clock. No register is behind
more than these two levels. The upper half of each lane's store read register
has a gate of its own for this reason, because it loads only on a read while
the lower half also shifts.

A unit's enable must be high in every cycle in which any of its registers
could change. It is the OR of the unit's own valid and busy flags, the valids
that neighbours and ports present to it, and the core reset. The gate is kept
open while the reset is held, so that a reset that has no edge of its own
(simulation from time zero) still clears the unit. The enable is taken from
registers, or from a port or neighbour valid through a few gates, because the
gate samples it against an earlier clock than the registers it feeds. The
table lists the enables.

==========================  =================================================  =================
Unit (gate)                 Enable, besides the core reset                     Free clock
==========================  =================================================  =================
``u_dist``                  ``s_pix_tvalid``, ``skid_valid``, ``head_valid``,  ``lane_free_q``
                            ``stage_valid``, any ``beat_valid``,
                            ``oq_valid``, ``inc_frame``, ``inc_block``,
                            ``set_framing_error``, ``cfg_valid`` differing
                            from ``s_pix_tready``
``u_stage``                 any ``slot_req``, ``slot_gnt``, ``waiting`` or     none
                            ``owner`` bit, ``rd_pending``, ``queue_count``
                            not 0, ``return_valid``, ``issued``,
                            ``captured``, ``push_valid``
``u_dct_out``               ``push_valid``, ``count`` not 0, ``dct_valid``,    none
                            ``return_valid``
``u_merge``                 ``oq_valid``, ``queue_count`` not 0,               none
                            ``current_valid``, ``chunk_valid``, ``inc_dct``,
                            ``oq_ready`` low
``u_pack``                  ``chunk_valid``, ``closing``, ``word_valid``       none
``u_fifo``                  ``word_valid``, ``stored`` not 0, ``issued``,      none
                            ``captured``, ``m_dma_tvalid``, ``buffer_count``
                            not 0, ``word_ready`` low
``u_csr.u_status_cdc``      ``inc_frame``, ``inc_block``, ``inc_dct``,         handshake and
(``u_count_gate``)          ``set_framing_error``, ``clear_framing_error``     synchronizers
==========================  =================================================  =================

Each enable is complete for the following reasons.

* Distributor. With the skid, head and stage registers empty and no beat
  offered, no accept, take or dispatch can happen, the pulse outputs are
  already 0, and ``s_pix_tready`` would reload ``cfg_valid``, which the last
  term compares with it. ``lane_free_q`` stays on the free clock because a
  lane frees itself while the distributor may be idle.
* Staging. A grant needs a request, a write owner is chosen only from waiting
  lanes, and the read engine, the credits and the slot pool move only with a
  queued slot or a returned beat. ``issued_last`` equals the compare of
  ``read_word`` with 31 whenever ``issued`` is 0, since ``read_word`` moves
  only on a read. ``rd_pending`` is the merger's ``current_valid`` and stands
  for ``rd_valid``, which can only be high while the merger holds an entry.
* DCT output. With no push, an empty buffer, no valid output and no return
  pulse, no register moves.
* Merger. A push needs ``oq_valid``, a pop a queued entry, and every chunk,
  phase and frame step a current entry. ``oq_ready`` is low only in reset,
  in the first cycle after it and while the queue is full.
* Packer. A take needs ``chunk_valid``, a close step needs ``closing``, and
  ``word_valid`` can only fall while it is high.
* Output FIFO. A write needs ``word_valid`` and a read a stored word. With
  both absent and the read pipeline and output register empty, the output
  register reloads the captured word, which it already holds, and
  ``word_ready``, low only in reset and while the ring or the end queue is
  full, reloads 1.
* Status counters. The counters and the core's ``FRAMING_ERROR`` change only
  on the four event pulses, which come from registers of the distributor and
  the merger, and on the clear (``clear_framing_error``), which the
  configuration crossing raises when it captures a transfer that carries a
  clear. Synthesis builds a counter's enable into its increment and leaves
  such a counter on the free clock, so the counters have a gate of their own.

The rest of the core side of ``u_csr`` has no unit gate. The status snapshot
handshake runs continuously (section 9), so its request and acknowledge
registers move every few cycles, the synchronizers must see every edge, and
the held snapshot and the configuration outputs already have gates of their
own. On the ``axil_clk`` side, synthesis leaves the registers with plain
enables (read data, read and write addresses, ``THRESH`` and ``CTRL``) and the
held configuration on the free clock.

Each SRAM wrapper gates the macro's clock with a gate of its own
(``u_clock_gate``), enabled by its ``access_pending`` input. That input must be
high in every cycle in which the macro is enabled, which an assertion in the
wrapper checks. The macro ignores a clock edge while ``A_MEN`` is low and
holds ``A_DOUT``, as the PDK's model shows, so a stopped clock reads the same.
The table lists the inputs. The layout places each SRAM gate at the root of
its branch beside the clock root (section 14.2), where the enable is sampled
about 1.7 ns ahead of the registers' clock, so it is kept to registers and a
small OR after them.

===================  ================================================
SRAM                 ``access_pending``
===================  ================================================
Cache, each lane     ``ram_enable``, the registered macro enable
Staging, each        a lane owns its write port, or ``queue_count``
                     is not 0
Output FIFO          ``word_valid`` from the packer, or ``stored`` is
                     not 0
===================  ================================================

Of the 25,477 flops, 125 stay on a free clock (99.51% behind gates): 108 of
the ``axil_clk`` domain, and on ``clk`` the two reset synchronizer stages, the
four synchronizer stages and three handshake registers of the crossings,
``core_alive`` and the seven ``lane_free_q`` copies.

The insertion delay of ``clk`` must stay within 2.7 ns, because the front end
and the DCT encoder are balanced with this block from one clock root. The
table gives the planned budget at the slow corner with the 5% derate
(estimate). Section 19 gives the measured insertion.

==========================================  ==========
Segment                                     Delay (ns)
==========================================  ==========
Trunk, south pin to spine ends              1.1
Clock gate and its buffer                   0.3
Three or four fanout-8 buffer levels        0.8
Total                                       2.2
Limit                                       2.7
==========================================  ==========

The lane and unit gates add a gate and its root buffer, about 0.45 ns, to
their branches, and the tree builder pads the other branches to the same
depth. The measured insertion (section 19) keeps 0.34 ns in hand. Registers on
port paths are balanced to within 300 ps of the mean arrival.

14.2 SRAM clocks
----------------

The SRAM clock pins are taken off the tree and fed by branches of their own.
A root buffer beside the tree's root serves each half of the die. Each SRAM's
gate (section 14.1) is placed in a strap gap of its own beside the root, with
a ``sg13g2_buf_16`` repeater next to it, and a chain of ``sg13g2_buf_16``
repeaters, at most 700 um apart, runs north or south and then east or west to
the SRAM. Keeping the branch delay in cells makes the advance over the
registers follow them from corner to corner. The gate stops the whole branch
while its SRAM has no access pending, and costs about 0.25 ns of advance
against an ungated branch.

The advance gives the read path the same time and covers the hold requirement
of the SRAM inputs, which the PDK's tables make large at the slow corner. The
table gives, for each SRAM of the signed-off layout, the advance over the
register mean arrival, the read time, the library hold requirement at the
worst address or control pin and at the worst data pin, and the worst hold
slack there, all from the sign-off SPEF with the 5% derates
(``make report-sram``, run as given in section 19).

================  =======  =======  =====  =====  ==========  ==========  ==========  ==========
SRAM              Advance  Advance  Read   Read   Hold,       Hold,       Hold slack  Hold slack
                  slow     fast     slow   fast   address     data        address     data
                  (ns)     (ns)     (ns)   (ns)   slow (ns)   slow (ns)   fast (ns)   fast (ns)
================  =======  =======  =====  =====  ==========  ==========  ==========  ==========
Cache, lane 0     0.955    0.395    5.456  1.994  2.012       2.103       0.115       0.081
Cache, lane 1     1.111    0.473    5.420  1.982  1.849       1.950       0.168       0.138
Cache, lane 2     1.138    0.479    5.472  1.998  1.924       1.907       0.231       0.145
Cache, lane 3     1.328    0.553    5.418  1.982  1.685       1.739       0.242       0.226
Cache, lane 4     1.486    0.628    5.417  1.982  1.520       1.556       0.298       0.301
Cache, lane 5     1.464    0.618    5.424  1.984  1.564       1.611       0.350       0.281
Cache, lane 6     1.313    0.543    5.421  1.983  1.688       1.735       0.229       0.205
Staging 0         1.125    0.461    5.577  2.036  1.939       2.111       0.221       0.369
Staging 1         1.117    0.459    5.576  2.036  1.944       2.123       0.219       0.351
Output FIFO       0.979    0.403    5.444  1.991  2.077       2.308       0.133       0.044
================  =======  =======  =====  =====  ==========  ==========  ==========  ==========

The worst SRAM hold slack is 0.390 ns on an address or control pin and
0.232 ns on a data pin at the slow corner, and 0.115 ns and 0.044 ns at the
fast corner. Pins short of hold got delay cells from the flow's hold repair.

15. Power grid
==============

Metal1 followpins feed the rows. TopMetal1 straps run north to south and are
the block's supply pins. Metal5 stripes cross each macro's Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps. Nothing is
drawn on TopMetal2, which belongs to the chip. Signals route on Metal2 to
Metal5, and the clock trunk uses Metal5 east to west and TopMetal1 north to
south. The static IR drop must stay within 2% per rail, measured from the
points where the chip's TopMetal2 straps are assumed to cross the TopMetal1
pins.

16. Scan
========

Every functional flop is swapped for its scan twin (``sg13g2_sdfrbpq_1`` and
the other sizes of that family). The 150 spare flops of release 1.2 are on
no chain. The flow swaps the flops after the floorplan and
stitches the chains by location after global placement. There are 17 chains:
``scan_in[15:0]`` to ``scan_out[15:0]`` on ``clk`` and ``scan_in[16]`` to
``scan_out[16]`` on ``axil_clk``. No chain crosses domains, and none ends on
the first stage of a synchronizer. In the flow run at commit 1e14c82 each clk
chain holds 1,578 or 1,579 flops and the axil_clk chain 223. Shift runs at
50 MHz with ``scan_en`` and ``test_mode`` at 1.

17. Size
========

The plan sized the block at about 100,000 cells with six lanes (estimate) and
left the lane count to trial synthesis, within 4 to 8, to come nearest that
figure. The table gives the synthesized cell counts. Seven lanes come nearest,
so ``LANES`` is 7.

=====  ========  ===============================================
Lanes  Cells     Source
=====  ========  ===============================================
6      84,245    Synthesis of the commit f2dd803 RTL
7      97,636    Synthesis at commit be27385
8      111,027   Trial with the same synthesis script
=====  ========  ===============================================

With the staging output register of commit 1e14c82, synthesis gives 97,872
cells, 25,477 of them registers.

18. Protocol models
===================

The record order, the staging slots and the cache pipeline were checked with
two Murphi models before their RTL was written, and the ``FRAMING_ERROR``
clear of release 1.1 with a third. Each runs at the smallest sizes
at which requests collide. What they contain and leave out, and the
counterexamples of their deliberately broken variants, are described in the
protocol models document. The table gives the results of the models as
committed.

==================  =====================================  ==========  ======
Model               Size                                   States      Result
==================  =====================================  ==========  ======
``order_slots``     3 lanes, 3 slots, 3 queue entries,     13,040,132  pass
                    2 words a slot
``cache_pipeline``  2 entries, 3 colors, palettes of 1 to  1,644,720   pass
                    3 entries, 3 queue entries
``framing_clear``   1 clear bit, both clocks edge by       1,278       pass
                    edge, both resets
==================  =====================================  ==========  ======

The models settled these points of the design.

#. The staging pool needs at least ``LANES`` slots. With ``LANES - 1`` slots
   the two younger lanes of three can hold every slot with records that wait
   behind the oldest block, which then waits for a slot forever.
#. A slot is freed only when its last word is accepted on the DCT link.
   Freeing it when its readout is queued lets another lane overwrite it.
#. The staging pool never grants a lane that has not yet taken its previous
   grant. The lane drops ``slot_req`` on the clock edge that ends its
   ``slot_gnt`` cycle, and the pool does not arbitrate a lane's request in a
   cycle in which it asserts that lane's ``slot_gnt``.
#. The merger takes a record only from the lane at the head of the order
   queue, and sends the frame record of a start-of-frame entry before that
   entry's block record, whether or not the record is ready.
#. Cache lookups are strictly serial, with four cycles each. A read issued in
   the cycle of the previous write-back decodes correctly but differs from the
   reference model's hit bits.
#. The cache is cleared at the first beat of a new-frame block, before its
   first lookup. Applied after the first lookup, the clear lets a stale entry
   produce an index that the decoder cannot resolve.
#. A one-bit frame number in place of the new-frame bit fails when a lane skips
   one frame, as finding R2 of the design review describes.

19. Layout status
=================

The table gives the figures of the release 1.2 layout and of its metal
revision, release 1.3, from the sign-off runs that ``make signoff
SIGNOFF_ARGS=--record`` started from clean checkouts of commit ``3ef783d``
and of commit ``43e2818`` (which rebuilds release 1.2 and then applies
ECO 2), with the sign-off extraction and the 5% derates, and from the
project's own checks of those runs. Run records 12 and 13 give the runs, and
run record 10 the figures of release 1.0. Release 1.3 is built from release
1.2's routed database, whose cells it keeps, and uses two of the 2,100 spare
cells.

===================================  ===================================  ===================================
Quantity                             Release 1.2, commit 3ef783d          Release 1.3, commit 43e2818
===================================  ===================================  ===================================
Cells, routed                        126,825 (7,978 clock buffers, 1,101  the same cells, two spares in use
                                     gates, 2,100 spare cells)
Cell area, utilization               2,660,939 um2, 0.685                 2,660,939 um2, 0.685
Router violations                    0                                    0
Setup slack, ``func``                +0.363 ns slow, +0.813 ns typical,   +0.363 ns slow, +0.813 ns typical,
                                     +1.029 ns fast                       +1.029 ns fast
Hold slack, ``func``                 +0.303 ns slow, +0.188 ns typical,   +0.303 ns slow, +0.188 ns typical,
                                     +0.114 ns fast                       +0.114 ns fast
Setup and hold slack, ``shift``      +1.002 ns slow (setup), +0.114 ns    +1.002 ns slow (setup), +0.114 ns
                                     fast (hold)                          fast (hold)
``clk`` insertion, late, derated     2.353 ns slow, 1.504 ns typical,     2.353 ns slow, 1.504 ns typical,
                                     1.029 ns fast                        1.029 ns fast
Clock-pin slew, typical              119.7 ps at most                     119.7 ps at most
Cell power, full load                61.49 mW (71.90 mW with the SRAMs)   61.49 mW (71.90 mW with the SRAMs)
Cell power, idle                     2.00 mW, 3.3% of full load           2.00 mW, 3.3% of full load
Cell power, quarter rate             19.55 mW, 31.8% of full load         19.55 mW, 31.8% of full load
Static IR drop                       0.14%                                0.14%
===================================  ===================================  ===================================

Setup slack is the sign-off figure, the worst of the setup, output setup and
recovery checks, and hold slack is the worst of the hold, output hold and
removal checks. Sections 7 and 9 of ``runs/signoff_excerpt.rst`` give every
check with its path for the two releases.

The largest insertion, 2.353 ns at the slow corner, is 0.347 ns below the
2.7 ns limit in both releases. Full-load cell power misses the 56.6 mW
target of release 1.2 in both, and it stays open. The power report (``doc/power.rst``) gives the three power
runs by group and unit with their activity sources.

The 166.7 MHz grade, release 1.4 (section 20), has its own layout. The table
gives its figures from the ``make signoff SIGNOFF_ARGS=--record`` run of a
clean checkout of commit ``9a5673b``, in which the grade's own sign-off was
run again on the same checkout (run record 14, section 8), with its own
limits. Release 1.5 (commit ``65b9cf5``) is the same layout signed off with
the corrected testbench, and its recorded run wrote the same figures to
``runs/signoff.csv`` (run record 15).

===================================  ===================  ===================================
Quantity                             Limit                Release 1.4, commit 9a5673b
===================================  ===================  ===================================
Cells, routed                                             127,063 (7,439 clock buffers,
                                                          2,100 spare cells)
Cell area, utilization                                    2,657,490 um2, 0.685
Setup slack, ``func``                6.000 ns             +0.524 ns slow
Hold slack, ``func``                 0 ns                 +0.103 ns fast
Setup and hold slack, ``shift``      20 ns                +1.053 ns slow (setup), +0.110 ns
                                                          fast (hold)
``clk`` insertion, late, derated     2.7 ns               2.397 ns slow, 1.541 ns typical,
                                                          1.037 ns fast
Block power, full load               85.5 mW              81.77 mW (70.21 mW in cells)
Cell power, idle and quarter rate    15%, 40%             4.1%, 32.2% of full load
===================================  ===================  ===================================

20. Speed grade at 166.7 MHz
============================

20.1 Grade
----------

The faster bin of the chip runs the video pipeline, with this block, at
166.7 MHz. The speed grade is a second layout of the same RTL, testbench and
vectors at a 6.000 ns core clock, built as level ``txe_166`` (release 1.4,
signed off as release 1.5 with the testbench of run record 15).
It is a drop-in replacement for the 150 MHz part. The die (2770.56 x
1742.58 um, core 2750.40 x 1719.90 um from 10.08, 11.34 um), the pins and
their order, the ten SRAMs and their places, full scan with its 17 chains and
the 150 spare groups of 14 cells are those of the 150 MHz part, and only the
cells, wires and clock tree inside are its own. Its function is release
1.2's, and ``INFO`` reads 0x00000007, since the grade is a base layout of its
own (section 8). The 150 MHz part stays as it is (releases 1.2 and 1.3).

The table lists the limits of the grade that differ from the 150 MHz part's.
Every other limit is the same.

==================================  ==========================  ==========================
Limit                               150 MHz part (``txe``)      Grade (``txe_166``)
==================================  ==========================  ==========================
``clk`` period, ``func``            6.667 ns                    6.000 ns
Crossings and asynchronous inputs   6.667 ns at most            6.000 ns at most
``scan_out`` budget, ``func``       5.0 ns                      0.1 ns (section 20.4)
Block power, full load, typical     67.0 mW                     85.5 mW
==================================  ==========================  ==========================

The port budgets keep their nanoseconds (front end 3.0, DCT link 2.7, DMA
3.5, AXI4-Lite 6.5 ns), because the neighbours' delays do not change with
the clock. ``axil_clk`` stays at 13.333 ns, and both clocks run at 20 ns in
``shift``. The uncertainty (0.05 ns hold, 0.2 ns setup), the 5% derates,
the throughput limit of 124.42 Mpixel/s and the 2.7 ns insertion cap, which
comes from the clock root shared with the front end and the DCT encoder, are
those of the 150 MHz part. The power limit is release 1.0's 77.00 mW scaled
by the clock (85.56 mW), rounded down to 85.5 mW. The testbench and the
power runs run at the first clock's period, 6.000 ns, which sign-off gives
them.

Release 1.2's block power, 71.90 mW at 6.667 ns, scales to 79.9 mW at
6.000 ns (estimate), which leaves 5.6 mW for the larger cells and the tree
of the grade. The idle and quarter-rate runs are expected near release
1.2's ratios, 3.3% and 31.8%, because both scale with the clock.

The constraints carry both grades. ``TXE_GRADE`` selects 150 (the default)
or 166, which sets the core period, the crossing bound and the ``func``
budget of ``scan_out``. Sign-off sets it for each mode of the grade's
configuration, and make for the grade's synthesis, layout, views and checks.
The hand-off constraints of the grade are written from a timing session of
the grade, so they hold its figures and no switch. The grade's layout
settings (``flow/config_166.tcl``) are read over those of the 150 MHz part,
which they leave unchanged.

20.2 Timing budget
------------------

The budgets below are derived at the slow corner, before layout (estimate).
A path has the period less the setup uncertainty (0.2 ns) and the capture
element's setup time. Its data path and launch clock take the 5% late
derate, and the capture clock the 5% early derate, on the part of the tree
that the two clock paths do not share. Registers of one leaf gate share all
but about 0.3 ns of their clock path, and registers of different units
share only the trunk, about 1 ns of the 2.1 to 2.4 ns insertion, which
costs up to about 0.12 ns. The scan flop (``sg13g2_sdfrbpq_1``) needs 0.34 to
0.42 ns of setup on ``D`` and the clock gate (``sg13g2_slgcp_1``) 0.1 to 0.3 ns
on ``GATE`` at the slow corner. The table gives each path class in ns.

==========================================  ==========================================  ========  ========
Path class                                  Derivation at 6.000 ns                      6.000     6.667
==========================================  ==========================================  ========  ========
Register to register, across units          6.000 - 0.2 - 0.42 - 0.12                   5.26      5.93
Input port to register                      6.000 - 0.2 - budget - 0.42 - 0.3 (port
                                            register up to 0.3 ns early)
  ``m_dma_tready`` (3.5 ns)                                                             1.58      2.25
  ``s_pix_*`` (3.0 ns)                                                                  2.08      2.75
  ``dct_ready`` (2.7 ns)                                                                2.38      3.05
Register to output port                     6.000 - 0.2 - budget - 0.3 (port register
                                            up to 0.3 ns late)
  ``m_dma_*`` (3.5 ns)                                                                  2.00      2.67
  ``s_pix_tready`` (3.0 ns)                                                             2.50      3.17
  ``dct_*`` (2.7 ns)                                                                    2.80      3.47
Input port to a unit gate's enable          6.000 - 0.2 - budget - 0.3 - 1.3 (the
                                            gate leads its registers by about 1.3 ns)
  ``s_pix_tvalid`` to ``u_dist``                                                        0.90      1.57
Input port to a leaf gate's enable          lead about 0.3 ns
  ``dct_ready``                                                                         1.90      2.57
==========================================  ==========================================  ========  ========

The AXI4-Lite port stays at 13.333 ns and keeps its 6.5 ns budget, so its
paths do not change. The crossings (section 9) and the asynchronous reset
inputs keep their form, ``set_max_delay`` without clock latency and no hold
check, with the bound lowered from 6.667 to 6.000 ns. Their paths run from a
register or pin to a synchronizer's first stage or to a held word's reader,
a few hundred picoseconds long, so the lower bound costs them nothing. Input ports count from the mean arrival at the port
registers, and sign-off allows a port register 300 ps from that mean, which
the rows above take at its worst.

Hold is checked with 0.05 ns of uncertainty and the early derate. The layout
flow repairs hold at the slow and fast corners with a 0.10 ns margin before
routing and 0.03 ns after it, as for the 150 MHz part (+0.114 ns at the fast
corner at sign-off). The smaller leaf clusters of the grade (section 20.5)
change the skew between neighbouring leaves, and the shift mode at 20 ns has
the same hold as ``func``, since hold does not depend on the period.

20.3 SRAM paths
---------------

Every SRAM output is captured by a register with no logic between
(section 12). ``A_DOUT`` of the 256x32, 256x48 and 256x64 macros arrives
5.13 to 5.37 ns after ``A_CLK`` at the slow corner by their Liberty tables
over their slew and load ranges, and 5.42 to 5.58 ns in the 150 MHz layout
with the 5% derate (section 14.2). The SRAM clock runs ahead of the register
mean by the advance ``a``. The read needs

``a >= 5.58 + 0.42 (setup) + 0.2 (uncertainty) + 0.17 (derates on the
unshared clock paths: +5% on 1.1 ns of branch, -5% on 2.3 ns of register
clock) - 6.000 = 0.37 ns``

plus about 0.05 ns of wire. The macro's input hold, 1.52 to 2.31 ns at the
slow corner and 0.5 to 0.8 ns at the fast corner by its tables at the layout's
slews, is met by the advance and the launch path together (register
clock-to-output about 0.45 ns at the slow corner, then wire and hold-repair
cells). The macro's input setup loses what the read gains: the address and
data launched at the mean arrival must arrive ``6.000 - a - 0.2 - setup`` after
it, about 4.5 ns at ``a`` = 1.5 ns, against about 1 ns of launch path, so the
advance has about 3 ns of room above it. The window at the slow corner is
therefore 0.42 ns to about 3 ns, and the 150 MHz branches gave 0.955 to
1.486 ns. At the fast corner the advance was 0.395 to 0.628 ns, and the
macro hold left 0.044 to 0.350 ns, the tightest at the output FIFO's data
pins, which hold repair meets with delay cells.

The grade keeps the branch structure of section 14.2, with each SRAM's gate
and ``sg13g2_buf_16`` repeater chain beside the root, so the advance stays
near the 150 MHz figures and follows the corners in the same way. A later
register tree makes the advance larger and the macro's input setup smaller,
and an earlier one the reverse. ``make report-sram`` gives the advance, the
read time and the hold slack of every SRAM of the grade.

20.4 ``scan_out`` in the functional mode
----------------------------------------

``scan_out`` is driven by the last flop of each chain. The chip's test access
observes it only while ``test_mode`` is 1, in shift at the 20 ns test clock,
where the 5.0 ns shift budget holds. In ``func``, ``test_mode`` is 0, the
chip's test pins carry their functional signals, and no register or pin of
the chip observes ``scan_out``. Test access therefore needs no time outside
the block in ``func``, and the grade gives ``scan_out`` there the least
output budget that sign-off takes, 0.1 ns (it rejects 0 ns): the port stays
timed, with setup and hold, as a register output that settles within one
core period (5.7 ns after the uncertainty). The layout flow's mode, which
times both test inputs free in one session at the core period so that shift
paths get hold repair, uses the same 0.1 ns. The 150 MHz part keeps
5.0 ns on ``scan_out`` in both modes, which it meets (+0.363 ns at 6.667 ns),
and a 5.0 ns budget at 6.000 ns would leave 0.8 ns for the last flop's
clock-to-output and the wire to the south edge.

``scan_in`` keeps its input delays (5.0 ns, 0 ns) in ``func``. Its setup is
false there, because ``scan_en`` is 0 and no scan flop takes ``SCD``, which
the equivalence with ``scan_en`` held at 0 proves, and its hold stays timed.
The grade's layout flow mode drops its setup too, since the shift mode signs
it off at 20 ns. No other exception is set on the scan ports. Capture cycles
(``test_mode`` 1, ``scan_en`` 0) are no sign-off mode, as for the 150 MHz
part.

20.5 Register paths
-------------------

The worst register path of release 1.2 runs from
``u_lane_2.u_store.read_pair`` to ``u_lane_2.u_cluster.distance`` (+0.443 ns
at 6.667 ns). The same class was worst at release 1.0, with a data path of
about 27 gates, most of them of drive 1, through the distance sum of the
clustering (section 4.3). At 6.000 ns that data path, unchanged, would miss
by about 0.22 ns. Every other class with less than 0.667 ns at 6.667 ns
misses as well unless it is rebuilt for the period: the reset recovery to the
flops, the cache compare and write-back, the staging select and the merger.
The grade's netlist is therefore not the 150 MHz part's. Synthesis maps the
RTL to 6.000 ns, with the period from the constraints, and the layout flow's
repairs (after placement, after the tree, on the global route and on the
extracted routed design) run at 6.000 ns, where the repair sizes up the
drive-1 gates of the distance sums and buffers the fanout of ``read_pair``,
which drives the sums of all four clusters. This is the baseline.

Placed timing at the slow corner, with the scan flops, clock gates, derates
and uncertainty, must come within 5% of the period (0.3 ns) before detailed
routing. The flow's own guard is tighter: the global route stage stops if
setup misses by more than 0.1 ns, so no layout reaches detailed routing
further off. If a class misses at global route, three physical attempts
follow, each a full layout judged on its global route: a placement that
keeps the lane's cluster logic between the store and the distance registers
(unit areas as in section 13), useful skew that launches ``read_pair``
earlier through a leaf of its own, and repair with a higher area price. A
class that all three miss stays in ``tb/pending`` under ``txe_166:``, with
its figure, its path and the RTL change that would close it: a pipeline
register in the distance sum, which moves the cluster loop by one cycle.

20.6 Floorplan and clock tree
-----------------------------

The floorplan, the macro and pin placement, the power grid, the scan chains
and the spare groups are built by the same scripts as the 150 MHz part, with
the outline fixed in the settings and the pins frozen to release 1.1's
abstract. ``make check-lef-release`` compares the grade's LEF with release
1.1's: the outline, the pin names and order, and each pin's direction, use
and shapes, with the supply straps apart. Antenna figures may differ. Sign-off
holds the ports, pins, pin order and outline against the 150 MHz part's
routed DEF. Starting utilization is counted as in section 13.1 on the grade's
netlist.

The clock tree keeps the structure of section 14: the trunk on Metal5 and
TopMetal1, the lane and unit gates, the SRAM branches and the sizing of tree
buffers by load. The grade's trees grew 0.14 to 0.45 ns from the tree stage
to the routed layout, against 0.10 to 0.12 ns at 150 MHz, and the span with
the earliest last arrival at the tree stage was not the one with the
earliest routed insertion. An 80 um span also took about 2,400 more tree
buffers than 100 um, about 5 mW at full load. The grade therefore tries
spans of 80, 90, 100, 120 and 140 um and keeps the widest whose last arrival
at the tree stage stays under 2.30 ns, which leaves 0.4 ns for routing and
the derate under the 2.7 ns cap, or the earliest span if none does
(``flow/config_166.tcl``). Because the global route read setup up to 0.3 ns
worse than the tree stage, the tree stage and the global route repair setup
with a 0.15 ns margin, against 0.05 ns at 150 MHz. Run record 14 gives the
trials and the margin that the chosen tree leaves under the cap.

20.7 Checks
-----------

The grade runs every check of the 150 MHz part on its own layout. The table
lists them.

====================================================  ================================
Check                                                 Make target
====================================================  ================================
Sign-off, every group, with the frozen footprint      ``signoff-166``
Insertion at most 2.7 ns, slow, typical and fast      ``own-checks-166``
Clock gating (92% of flops), four-state run, scan     ``own-checks-166``
shift through every chain, TopMetal2, spare groups
Idle and quarter-rate power against full load         ``check-power-ratio-166``
Floorplan and scan (utilization, keep-outs, pin       ``check-floorplan-166``
sides, macro orientation, chains, layers)
Hand-off SDC and models against sign-off              ``check-views-sdc-166``,
                                                      ``check-views-166``
LEF against release 1.1's                             ``check-lef-release``
SRAM advance, read time and hold                      ``report-sram-166``
Routed netlist against the RTL                        sign-off ``equiv``,
                                                      ``equiv-layout-166`` in CI
====================================================  ================================

Section 19 and run record 14 give the grade's figures.

21. Six-lane derivative
=======================

21.1 Part
---------

The six-lane derivative is the same RTL built with ``LANES`` at 6, as level
``txe_6lane`` (release 1.6). It has six lanes and nine SRAMs: six caches, the
staging pair and the output FIFO. Six lanes guarantee 205.7 Mpixel/s with every lane at its 280-cycle bound
(6 x 64 / 280 x 150), well over the 124.42 Mpixel/s that 1920 x 1080 at 60 Hz
needs, and fit a smaller die for a lower-cost
controller. The seven-lane parts (``txe``, ``txe_eco2``, ``txe_166``) stay as
they are.

The lane count is a parameter of the build. ``rtl/txe_top.sv`` builds the
seven-lane cell ``txe_top`` by default. With the define ``TXE_SIX_LANES`` it
builds the cell ``txe_6lane_top``, sets ``LANES`` to 6 and leaves out lane 6.
Every unit below the top takes ``LANES`` as a parameter. The seven-lane
netlists do not change: synthesis of the seven-lane cell gives a netlist
byte-equal to that of release 1.5's recorded run, and the routed DEF of
``txe`` stays byte-equal to release 1.2's (``make check-release-def``). The
derivative's cell name differs, so that
both parts can stand in one library with their own LEF, Liberty, GDS and
netlist. Ports, port names, clocks, resets and modes are those of section 2,
the registers those of section 8, and ``INFO`` reads 0x00000006. The define
reaches every reader of the RTL: the derivative's design file lists it under
``defines`` for sign-off, synthesis and the equivalence reference take it as
``-D``, and the simulator's file lists (``tests/bench/files_6lane.f`` and
those of the scan and four-state runs) as ``+define+``.

The testbench is the same file. Because it instantiates ``txe_top``, the
derivative's runs use a copy made by make (``scripts/bench_copy.py``) in
which only the instantiated cell's name differs; the script fails unless
exactly one line differs. The testbench reads the lane count from ``INFO``,
and the derivative's vectors, generated by the reference model for six
lanes, stand in ``tests/cases/six_lanes`` and are selected by the plusarg
``+cases=`` (the workload is 240 blocks, a multiple of six). The generator
places every per-lane stimulus by lane (column = lane + k x ``LANES``) and
checks each case's intended decisions lane by lane before it writes the
files.

The limits are those of the 150 MHz part (section 2 and the limits table of
section 20.1, first column), but the cell count and the outline (section
21.2). The cell count is at most 168,000, about twice the trial synthesis of
six lanes in section 17, counted by sign-off on the final netlist. The
derivative's limits hold no power goal, so the 67.0 mW goal of the 150 MHz
part does not apply, and its power is reported (section 21.5). The idle and
quarter-rate runs are held to 15% and 40% of its full load.

21.2 Outline
------------

The outline follows the rule of section 13.1 on the derivative's own
netlist, fixed before the first layout run. The table gives the figures that
the floorplan stage prints for it.

================================  ===============================
Quantity                          Derivative (``txe_6lane``)
================================  ===============================
Cells at synthesis                84,972 (22,248 registers)
Flops                             22,248
Cells after the scan swap (um2)   2,048,790
Macros (um2)                      531,811
Core (um)                         2580.48 x 1614.06
                                  from 10.08, 11.34
Core area (mm2)                   4.165
Die (um)                          2600.64 x 1636.74
Die area (mm2)                    4.257
Starting utilization              0.620
================================  ===============================

The 1.6:1 width, 2580.62 um, and the height that gives the area are each
taken to the nearest site and row, as in section 13.1, so the aspect is
1.599.
Sign-off holds the die area to 4,256,000 to 4,257,000 um2, as tight as the
150 MHz part's outline goal.

21.3 Macros and pins
--------------------

The macros keep the arrangement of section 13.2: lanes 0 to 2 with their
caches on the north edge, lanes 3 to 5 on the south edge, the FIFO in the
north-east corner and the staging pair on the east edge around a 100 um
channel. The north row is again the longest. Three caches (416.64 um each)
and the FIFO (784.48 um) take 2,034.4 um of the 2,580.5 um core width. The
183 north pins at 0.5 um and two 20 um halos need a 131.5 um gap west of the
FIFO, which leaves 414.6 um, or 207.3 um for each of the two channels between
the north caches, against the 60 um minimum. The three south caches take
1,249.9 um and spread over the south edge with channels of 665.3 um.

The pins keep the 150 MHz part's edges, layers, shapes and order along each
edge, taken from release 1.1's abstract. Each edge's group moves as a whole,
by one offset on the track grid and with its spacing kept, to the place that
the rules of section 13.3 give in the smaller die: the north pins to the
middle of the gap west of the FIFO, the DCT pins to the middle of the staging
channel and the front-end pins to mid-height on the west edge. The clock pin
stands in the TopMetal1 strap gap nearest the register centroid, as in
section 14.1, and the south group moves with it, so that the clock keeps its
place in the south edge's order. The floorplan stage prints
each group's move, and ``make check-pin-order-6lane`` compares the
derivative's LEF with release 1.1's: the same signal pins with the same
direction, layer and shape, on the same edges, in the same order. The
comparison of release 1.1's LEF check (outline and positions) does not apply
to the derivative.

21.4 Clock tree, grid, scan and spares
--------------------------------------

The clock tree, the power grid, the scan chains (16 in ``clk`` and one in
``axil_clk``), the spare groups and the capture rows are built by the 150 MHz
part's scripts and rules, with the derivative's settings
(``flow/config_6lane.tcl``) over ``flow/config.tcl``. The settings hold the
lane count, the outline, the source of the pin order and the cluster span of
the clock tree. The scripts gained only what a second outline needs (the pin
move above, the cell name, a second settings file), and the seven-lane
layouts they build stay byte-equal. The spare grid follows from the same
150 um reach on the smaller core, which gives 126 groups of 14 cells.

The tree keeps the structure of section 14.1. Of the spans that section
tries, 140 um gives the earliest last arrival at the derivative's tree stage
(2.12 ns against 2.41 ns at 120 um), but its leaf buffers feed lane gates up
to 1.9 mm apart, and the router's antenna repair takes one such leaf net off
Metal5 and TopMetal1, so the derivative is built at 120 um. In the smaller
die the tree builder can also leave the root with no load that drives
buffers alone (lane gates and one leaf buffer behind the root), so no load
moves into the clock pin's strap gap and the root's wire would run along the
south edge. The tree stage then puts one ``sg13g2_buf_16`` into the gap, in
the row nearest the loads' mean height, and moves the root's loads behind
it, so that the trunk leaves the root north in the gap as section 14.1
requires. The seven-lane trees have buffer loads at the root and are built
as before.

21.5 Throughput and power
-------------------------

At six lanes the full-load run is bound by the lanes, not by the stream: a
lane takes about 213 cycles a block (section 4.5) and six lanes share the
stream's 192 cycles a round, so a lane waits about 216 cycles between blocks
and the run gives about 267 Mpixel/s. The quarter-rate run keeps one block
every 128 cycles, a quarter of the stream's rate as section 11 defines it,
which is about 28% of the six-lane full load against 25% at seven lanes. The
workload and quarter-rate runs use the six-lane vectors, and the ratios take
the cell power, the total less sign-off's figure for the nine macros.

Release 1.2 measured 31.8% at seven lanes and 3.3% idle. A floor that does
not scale with the block rate and is fixed in milliwatts (5.6 mW of
61.5 mW at seven lanes) reproduces 31.8% at 25%. At six lanes the full load
falls by about a seventh, so the floor's share grows to about 10% and the
ratio comes to 34% to 37% at 28% of the blocks (estimate), a margin of 3 to
6 points to the 40% limit. The 3.3% idle figure leaves about 4 points of the
seven-lane ratio that are neither floor nor proportional to the block rate,
and how they scale with the lane count is not known, so the quarter-rate run
decides.

21.6 Checks
-----------

The derivative runs every check of the 150 MHz part on its own layout, but
the comparison with release 1.1's LEF, which the pin order check replaces.
The table lists them.

====================================================  ================================
Check                                                 Make target
====================================================  ================================
Sign-off, every group, with the outline goal          ``signoff-6lane``
Release bars                                          ``release-runs``
Insertion at most 2.7 ns, slow, typical and fast      ``own-checks-6lane``
Clock gating (92% of flops), four-state run, scan     ``own-checks-6lane``
shift through every chain, TopMetal2, spare groups
Idle and quarter-rate power against full load         ``check-power-ratio-6lane``
Floorplan and scan (utilization, keep-outs, pin       ``check-floorplan-6lane``
sides, macro orientation, chains, trunk layers)
Pin edges, layers, shapes and order                   ``check-pin-order-6lane``
Hand-off SDC and models against sign-off              ``check-views-sdc-6lane``,
                                                      ``check-views-6lane``
SRAM advance, read time and hold                      ``report-sram-6lane``
Six-lane testbench runs on the RTL, testbench copy    ``bench-6lane``,
                                                      ``bench-copy-fault``
Routed netlist against the RTL                        sign-off ``equiv``,
                                                      ``equiv-layout-6lane`` in CI
====================================================  ================================

CI runs the derivative's flow through detailed routing after the grade's and
beside the 150 MHz part's, with its slack and router-marker gate, the
floorplan and scan check, the early sign-off of its placement and the
equivalence of its routed netlist. ``make signoff`` builds it with the other
levels and runs its sign-off first.

21.7 Layout status
------------------

The table gives the derivative's figures from the sign-off run that ``make
signoff SIGNOFF_ARGS=--record`` started from a clean checkout of commit
``49bad25``, with the sign-off extraction and the 5% derates, and from the
project's own checks of that run (run record 16).

===================================  ==========================================
Quantity                             Release 1.6, ``txe_6lane``
===================================  ==========================================
Cells, synthesized and routed        84,963 and 109,536 (1,764 spare cells)
Router violations, DRC, LVS          0, passed, passed
Setup slack, ``func``                +0.380 ns slow, +0.794 ns typical,
                                     +1.019 ns fast
Hold slack, ``func``                 +0.282 ns slow, +0.162 ns typical,
                                     +0.076 ns fast
Slack, ``shift``                     +1.657 ns slow (recovery), +0.109 ns
                                     fast (hold)
``clk`` insertion, late, derated     2.301 ns slow, 1.462 ns typical,
                                     0.980 ns fast
Port registers against mean arrival  163 ps
Clock-pin slew, typical              115.7 ps at most
Cell power, full load                54.81 mW (64.07 mW with the SRAMs)
Idle and quarter rate, cells         3.0% and 34.7% of full load
Static IR drop                       0.16%
Throughput, workload run             267.4 Mpixel/s
===================================  ==========================================
