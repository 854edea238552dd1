.. ----------------------------------------------------------------------------
.. protocol_models.rst
.. Murphi models of ordering, slots and cache
.. ----------------------------------------------------------------------------

=================================================
Sitgeso-TXE text-block encoder: protocol models
=================================================

1. Models
=========

Two rules of the block decide whether its output can be decoded at all: code
records and DCT blocks must leave in dispatch order with every staging slot
owned by one block at a time, and every cache index must name the color that
the decoder holds. Both are checked by Murphi models in ``model/murphi``.

=======================  ====================================================
Model                    Content
=======================  ====================================================
``order_slots.m``        Distributor, lanes, order queue, merger, staging slot
                         pool, readout in record order, DCT link and DMA
                         stream with backpressure
``cache_pipeline.m``     One lane's cache lookups cycle by cycle (read,
                         capture, compare, write-back, valid bits, frame
                         clear) against the decoder's mirror
=======================  ====================================================

``make model`` translates each model with Rumur, compiles the verifier with
``-O2 -mcx16``, and runs it with 4 threads and a limit of 300 s. A time-out, a
crash or a log without the verdict line fails. The target is not part of CI.

2. Order and slots
==================

2.1 Content
-----------

The model is asynchronous. Every unit step is a rule, and the checker tries
every interleaving, which covers any timing and any arbitration policy. The
table gives its sizes against the design's.

==========================  ======  ======
Quantity                    Model   Design
==========================  ======  ======
Lanes                       3       7
Staging slots               3       16
Words per slot              2       32
Order queue entries         3       16
DMA stream buffer, records  1       FIFO
DCT output buffer, beats    1       8 and the output register
==========================  ======  ======

The distributor dispatches a block of either kind (mask or DCT) to any free
lane and writes its order queue entry. A mask block's lane posts its record
directly. A DCT block's lane asks for a slot, takes the grant, writes the
slot's words and then posts its record. A lane holds one posted record and
may take the next block, but it neither posts a second record nor asks for a
slot until the first is taken. The merger sends a frame record for a
start-of-frame entry and then takes the record of the lane at the head of the
queue, queuing the slot of a DCT record for readout. The readout reads the
queued slots in order into the DCT output buffer, and the slot is freed when
its last word is accepted. Both outputs accept whenever they choose, which
models any backpressure.

Blocks carry a sequence number modulo 4, which is also the data that a lane
writes into its slot. The lanes and the slots are symmetric (Murphi
scalarsets), so the checker counts each arrangement once.

2.2 Checks
----------

The table lists the checks. A message that arrives in a state that does not
expect it is an error.

===============================  ============================================
Check                            Failing condition
===============================  ============================================
Record order                     A block record leaves on the DMA stream out
                                 of dispatch order, or a frame record is not
                                 directly before its first block
Record at the merger             The record taken is not that of the block at
                                 the head of the order queue
One owner per slot               Two holders at once of one slot, or any
                                 holder of a free slot. A holder is a pending
                                 grant, a writing lane, a posted record, a
                                 readout queue entry or an unaccepted last
                                 word.
DCT data                         A DCT beat is not the next word of the block
                                 of the oldest unfinished DCT record
Unexpected messages              Grant to a lane not asking, write to a slot
                                 the lane does not own, readout of a slot not
                                 full, read of an unwritten word, DCT beat
                                 with no DCT record, free of a slot not being
                                 read
Drain                            After the input stops, a state from which no
                                 rule makes progress while anything is still
                                 held in a lane, queue or slot
===============================  ============================================

The drain check works as follows. A rule may stop the input in any state.
From then on Rumur's deadlock check flags every state that cannot move, and
the only way out of the stopped input is a rule that needs everything empty.
Every lane therefore drains whenever the outputs accept.

2.3 Left out
------------

The model leaves out the pixels and the coding of a block, the cycle timing
and the 280-cycle lane bound, the priority of writes over reads on one SRAM
(the free interleaving contains every arbitration), the packer, packets and
``tlast``, the input beats, resets and the configuration. Sequence numbers
wrap after four blocks, so a block confused with one four places away would go
unnoticed.

3. Cache pipeline
=================

3.1 Content
-----------

The lane is synchronous. One rule is one clock cycle of the lane, and the
environment acts between cycles. The table gives the sizes.

==========================  ==============  ==============================
Quantity                    Model           Design
==========================  ==============  ==============================
Cache entries               2               256
Colors                      3               2^24
Hash                        color mod 2     section 5.1 of the
                                            specification
Palette entries             1 to 3          1 to 4
Order queue tokens          3               16
Block load                  1 cycle         32 cycles and more
==========================  ==============  ==============================

The environment starts frames on other lanes (setting the new-frame bit) and
sends this lane blocks, with or without start of frame, of either kind, with
any palette and the frame's ``CACHE_EN``. Palettes may repeat a color, as a
clustered palette can. The lane clears its valid bits with a new-frame block's
first beat and then looks up each palette entry in four cycles: read, capture,
compare, write-back. In the RTL the write-back shares its cycle with the
loading of the next entry, so reads and writes come in the same order. The
design clears one edge later, which the model does not distinguish, because
no lookup can run in between. It posts the record with its hit bits, and the
merger passes frame tokens and records to the decoder in dispatch
order. The decoder clears its mirror at each frame record and repeats the
lookups. The SRAM contents after power-up are arbitrary (nine start states),
and the valid bits are 0.

3.2 Checks
----------

The decoder checks every record. An index must name a mirror entry that is
valid and holds the entry's color. In addition every hit bit must equal what
the serial lookup in the mirror gives, which is the reference model's hit bit,
so the records are bit-exact and not only decodable.

3.3 Left out
------------

The model leaves out the other lanes' caches (they are independent), the real
hash and its width, pixels, clustering, the record format and resets after
power-up. The reference model and the ``cache`` bench run cover the hash.

4. Decisions
============

The writer of the models had to decide the following.

#. The sizes are the smallest at which requests collide. Three lanes let two
   younger lanes compete for slots while the oldest waits, and three slots
   are the fewest that three lanes can work with. Two words give a first and
   a last word.
#. The order model is asynchronous and the cache model synchronous. Timing
   does not change the order rules, but the cache rules depend on which cycle
   reads and which writes.
#. Rumur's liveness check was tried for the drain property. At three lanes it
   did not finish in 150 s, so the drain check of section 2.2 replaced it.
#. A frame starts at every fourth block of the order model instead of at a
   free choice, which halves the state space and still places frame records
   between any two lanes' blocks.
#. A slot grant is a message that the lane takes in a later step, so that a
   second grant can meet a lane that is already writing.
#. The DCT data check uses the order of DCT records at the merger, which is
   the order in which the DMA stream delivers them to the DCT encoder.

The rules that the models settled for the design are listed in the
specification, section 18. None of them contradicts the interfaces of the
units.

5. Results
==========

The table gives the results of ``make model`` as committed. Times are wall
time with 4 threads on a machine running other jobs.

==================  ==========  ===========  ========  ======
Model               States      Rules fired  Time (s)  Result
==================  ==========  ===========  ========  ======
``order_slots``     13,040,132  46,540,982   183       pass
``cache_pipeline``  1,644,720   3,857,834    42        pass
==================  ==========  ===========  ========  ======

6. Broken variants
==================

Each model was also run once on deliberately broken copies, which were not
kept. Every one failed, and every counterexample is covered by a bench run,
as the table shows.

=========================  ==============================  ====================
Variant                    Counterexample                  Bench scenario
=========================  ==============================  ====================
Two slots for three lanes  DCT blocks go to lanes 1, 2     ``backpressure``:
(deadlock, 19,623 states)  and 0 in that order. Lanes 2    ``dct_ready`` low for
                           and 0 take both slots and post  hundreds of cycles
                           their records. Lane 1, at the   while every lane has
                           head, waits for a slot that     DCT-bound blocks, so
                           only their merge would free.    the pool fills and
                                                           must drain in order.
Merger takes any ready     Mask blocks go to lanes 1 and   ``cluster`` and
record (order error, 136   2. Lane 2 finishes first and    ``random``: an exact
states)                    its record is taken ahead of    block follows a
                           lane 1's.                       two-pass block on the
                                                           next lane.
Slot freed when its        A DCT block's slot is freed as  ``backpressure``:
readout is queued (owner   soon as it is merged, while     later DCT blocks
error, 3,498 states)       its words still wait for the    arrive while
                           DCT link, and another lane can  ``dct_ready`` is low,
                           take and overwrite it.          DCT beats compared
                                                           bit-exactly.
Second grant before the    A DCT lane is granted slot 2    ``workload``: a lost
first is taken (owner      and, before it takes the        slot per grant drains
error, 108 states)         grant, slot 1 too. Slot 1 then  the pool, so the run
                           has an owner that never writes  stalls and fails its
                           or frees it.                    280-cycle assertion.
Clear after the first      Frame 1 caches color 0 in the   ``cache``: the first
lookup (index error,       lane. Frame 2 starts with a     block of a frame on a
1,029,865 states)          block on the same lane using    lane reuses a color
                           color 0. Its first lookup hits  of the previous
                           the stale entry and sends an    frame and must be
                           index that the cleared decoder  sent as a color.
                           cannot resolve.
Read issued in the         One block has palette (1, 1).   ``cache`` and
previous write-back cycle  The second lookup reads before  ``cluster``: two
(hit error, 531,970        the first has written, misses   entries of one block
states)                    and sends a color where the     with the same hash,
                           reference sends an index.       and repeated
                                                           centroids.
One-bit frame number in    Frame 1 caches color 0. Frame   ``cache``: a lane
place of the new-frame     2 starts on another lane and    that gets no block
bit (index error,          gives this lane no block.       for one frame, and
1,953,081 states)          Frame 3 starts on this lane     one for two frames,
                           with color 0, the frame number  then reuses its
                           matches, nothing is cleared     colors.
                           and an index is sent.
=========================  ==============================  ====================
