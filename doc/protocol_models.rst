.. ----------------------------------------------------------------------------
.. protocol_models.rst
.. Murphi models of ordering, slots, cache and clear
.. ----------------------------------------------------------------------------

=================================================
Sitgeso-TXE text-block encoder: protocol models
=================================================

1. Models
=========

Two rules of the block decide whether its output can be decoded at all: code
records and DCT blocks must leave in dispatch order with every staging slot
owned by one block at a time, and every cache index must name the color that
the decoder holds. Both are checked by Murphi models in ``model/murphi``. A
third model checks the ``FRAMING_ERROR`` clear of release 1.1, which reaches
the core through the configuration transfer.

=======================  ====================================================
Model                    Content
=======================  ====================================================
``order_slots.m``        Distributor, lanes, order queue, merger, staging slot
                         pool, readout in record order, DCT link and DMA
                         stream with backpressure
``cache_pipeline.m``     One lane's cache lookups cycle by cycle (read,
                         capture, compare, write-back, valid bits, frame
                         clear) against the decoder's mirror
``framing_clear.m``      Both sides of the configuration transfer with the
                         pending clear, the core's ``FRAMING_ERROR``, both
                         resets and software writes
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

4. Framing error clear
======================

4.1 Content
-----------

The model holds the control side and the core side of the configuration
transfer flop by flop, as the specification, section 9, describes them with the
clear of release 1.1. One rule is one edge of ``axil_clk`` or of ``clk``, and
the checker interleaves the edges of the two clocks freely, which covers any
frequency ratio and phase. A synchronizer is two flops of the receiving
domain, so a signal reaches the far side after a delay that the interleaving
chooses. A first stage that samples a changing signal takes either value,
which covers metastability that resolves either way. The table lists the
state.

======================  =====================================================
Side                    Flops
======================  =====================================================
Control (``axil_clk``)  ``CORE_READY`` synchronizer, acknowledge
                        synchronizer, dirty, pending clear, loaded, request,
                        held clear bit
Core (``clk``)          request synchronizer, acknowledge, alive flag,
                        configuration valid, ``FRAMING_ERROR``
======================  =====================================================

Each ``axil_clk`` edge may carry one write: a clear, a write to ``CTRL`` (which
stands for ``THRESH`` too, because both only set dirty), or none. Each ``clk``
edge may detect a framing error. The held data is reduced to the clear bit,
because the register values take no part in the clear. The held bit has no
reset and is undefined at power-up, so the checker also fails if the core
ever reads it before a load.

Both resets are asserted at any time and start asserted. The minimum reset
length is modelled by the rule that releases a reset. A core reset is released
only when the control side has seen ``CORE_READY`` fall and closed its
request, and a control reset only when the core has seen the request fall and
dropped its acknowledge. The environment may also fall quiet in any state.
It then writes nothing, detects no error and asserts no reset until the
transfer has settled.

4.2 Checks
----------

The checker keeps its own record of the events that the specification names:
accepted clears (written with ``CORE_READY`` = 1), loads, captures, detected
errors, completed handshakes and resets. The table lists the checks.

=================================  ==========================================
Check                              Failing condition
=================================  ==========================================
Clear applied once, after its      The core captures a held clear that no
write                              clear accepted before the transfer's load
                                   asked for, or captures one transfer twice
Clear delivered                    A transfer loaded after an accepted clear
                                   reaches the core without it
Later error kept                   A ``FRAMING_ERROR`` detected when no
                                   accepted clear was still waiting for its
                                   capture is cleared before a new clear is
                                   written or the core is reset
No clear in core reset             The core takes a held clear while
                                   ``rst_n`` is asserted
Clear after ``CORE_READY`` rose    The first transfer after ``CORE_READY``
                                   rises carries a clear written before it
                                   rose
``CFG_BUSY`` held                  ``CFG_BUSY`` is 0 between an accepted
                                   clear and the end of the handshake of the
                                   transfer that carries it
Held data stable                   A load while the core may still capture,
                                   or a capture of a transfer not loaded
No deadlock                        A quiet state from which no rule changes
                                   the state (Rumur's deadlock check), or any
                                   state from which no state is reachable
                                   with both resets released, the core
                                   configured, ``CFG_BUSY`` = 0 and no clear
                                   waiting (liveness)
=================================  ==========================================

4.3 Left out
------------

The model leaves out the register values and their strobes, the AXI4-Lite
channels and their timing, the status snapshot that copies ``FRAMING_ERROR``
back to ``STATUS``, the counters and the reset synchronizers. It does not
measure latency, so the 32-cycle wait after ``CFG_BUSY`` falls (the interface
description, section 5.2) is not checked. The pytest cases of the reference
model cover the register behaviour at transaction level, with ``STATUS``
reads, strobes and the status copy.

4.4 Findings
------------

The model passes, and it shows two points where the interface description,
section 6, is looser than the design.

#. A control reset drops the request, but a request that the core's first
   synchronizer stage has already sampled still reaches the capture, up to two
   ``clk`` cycles after the request fell. The held data has no reset, so a
   clear in that transfer is applied. The rule "applied if the core captured
   it before the request fell" holds only if "fell" is read as "was seen by
   the core to fall". A clear is never applied by a later transfer.
#. In the first ``axil_clk`` cycle in which ``CORE_READY`` reads 0 after a core
   reset, ``CFG_BUSY`` can still read 0, because dirty is set on the next
   edge. A clear written in that cycle is dropped as the specification
   requires, and ``CFG_BUSY`` reads 1 from the next cycle on.

4.5 Broken variants
-------------------

The model was run once on each of the deliberately broken copies in the table,
which were not kept. Every one failed, on the check of section 4.2 that the
table names. These runs used one thread, so the search and the state counts
repeat exactly. The release 1.0 testbench has no case with a clear, so none
of these counterexamples is covered by a bench run yet.

==============================  ========================================  ======================
Variant                         Counterexample                            Failing check, states
==============================  ========================================  ======================
Pending clear not cleared by    A clear is loaded and applied. A later    Clear applied once,
the load                        ``CTRL`` write loads the still pending    1,181
                                flag, and that transfer clears again.
Clear applied while the         An error detected after the capture,      Later error kept, 771
synchronized request is high,   with the request still high, is cleared.
not only in the capture cycle
Request synchronizer and        A request that rises while the core is    No clear in core
acknowledge without core reset  in reset is captured in reset with the    reset, 1,023
                                held clear.
Pending clear set while         A clear written in core reset is carried  Clear after
``CORE_READY`` is 0             by the first transfer after               ``CORE_READY`` rose,
                                ``CORE_READY`` rises.                     51
A ``CTRL`` write clears the     A clear followed by a ``CTRL`` write      Clear delivered, 996
pending flag                    before the load is lost.
``CFG_BUSY`` without the        ``CFG_BUSY`` falls with the request,      ``CFG_BUSY`` held, 852
synchronized acknowledge        before the acknowledge is seen to fall.
Clear sets the pending flag     ``CFG_BUSY`` stays 0 after a clear, and   ``CFG_BUSY`` held, 369
but not dirty                   no transfer is loaded.
Request kept high while dirty,  A clear written while a transfer is open  No deadlock, 309
to merge writes into the open   keeps the request high, and the next
transfer                        load waits for it to fall. With the
                                deadlock check off, the liveness check
                                fails on the same variant.
Acknowledge as a one-cycle      The synchronized request is still high    Clear applied once,
pulse                           after the pulse, and the core captures    240
                                the same transfer again.
Control reset released without  A stale request pulse is captured after   Held data stable, 266
waiting for the core            release, as a transfer that was never
                                loaded.
Core request synchronizer       The pulse of a transfer dropped by a      Held data stable, 368
without reset                   core reset is captured after release.
==============================  ========================================  ======================

5. Decisions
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
#. The clear model is clocked flop by flop and not message by message,
   because its rules depend on which edge loads, captures and detects. The
   checker's record of accepted clears follows the wording of the
   specification, section 9, so the checks compare the flops against that
   wording and against the order of events across the two clocks.
#. The minimum reset length is a release condition and not a count of edges.
   A count would multiply the states without adding an order of events.
#. A handshake that waits forever can always be left by a reset, so
   reachability alone would pass it. The quiet environment of section 4.1
   removes that way out for the deadlock and liveness checks. A quiet state
   that cannot settle stutters on its clock edges, which Rumur's default
   deadlock check reports.

The rules that the models settled for the design are listed in the
specification, section 18. None of them contradicts the interfaces of the
units.

6. Results
==========

The table gives the results of ``make model`` as committed. Times are wall
time with 4 threads on a machine running other jobs.

==================  ==========  ===========  ========  ======
Model               States      Rules fired  Time (s)  Result
==================  ==========  ===========  ========  ======
``order_slots``     13,040,132  46,540,982   183       pass
``cache_pipeline``  1,644,720   3,857,834    42        pass
``framing_clear``   1,278       5,890        below 1   pass
==================  ==========  ===========  ========  ======

7. Broken variants
==================

The order and cache models were also run once on deliberately broken copies,
which were not kept. Every one failed, and every counterexample is covered by
a bench run, as the table shows. The variants of the clear model are given in
section 4.5.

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
