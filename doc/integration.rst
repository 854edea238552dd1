.. ----------------------------------------------------------------------------
.. integration.rst
.. Chip integration notes for Sitgeso-TXE
.. ----------------------------------------------------------------------------

===================================================
Sitgeso-TXE text-block encoder: integration notes
===================================================

1. Block
========

Sitgeso-TXE (level ``txe``, module ``txe_top``) is a hard block in IHP SG13G2
with two clock domains, ten SRAM macros and 342 signal pins. It sits in the
video pipeline between the capture front end (west), the DCT encoder (east)
and the DMA engine (north), and it is controlled over AXI4-Lite from the north.
Its ports and registers are specified in the interface specification.

2. Clocks
=========

The block takes two functional clocks, asynchronous to each other. The table
lists them.

============  =====  ==========  ==========  ==================================
Clock         Pin    Functional  Scan shift  Insertion delay
============  =====  ==========  ==========  ==================================
``clk``       south  150 MHz     50 MHz      at most 2.7 ns at the slow corner
``axil_clk``  north  75 MHz      50 MHz      not limited
============  =====  ==========  ==========  ==================================

The front end and the DCT encoder are clocked with this block from one root of
``clk``, and the chip's tree must balance them against the block's insertion
delay, which the block's Liberty models give at each corner. The limit of
2.7 ns keeps that balance within the chip's own budget. Registers on the
block's port paths are within 300 ps of the block's mean clock arrival.

Both clocks must run while either reset is asserted, because each reset is
released through synchronizers and its minimum length counts cycles of both
clocks.

3. Resets
=========

The table lists the two resets. Both are active low, asserted asynchronously
and released inside the block through a two-stage synchronizer in their own
domain.

==============  =====  ===========================  ==========================
Reset           Pin    Minimum length               Must be reset with it
==============  =====  ===========================  ==========================
``rst_n``       south  8 cycles of ``axil_clk``     Front end, DCT encoder,
                       (106.7 ns)                   DMA receiver
``axil_rst_n``  north  8 cycles of ``axil_clk``     Nothing
                       (106.7 ns)
==============  =====  ===========================  ==========================

``rst_n`` is the reset of the whole video pipeline. The front end must offer
the first beat of a block as its first beat after the reset, and the DMA
receiver must drop a packet that the reset cut. The block drops blocks until
the first start-of-frame block and restarts the code stream with a new packet.
A core reset of the block alone, without its neighbours, leaves the streams
out of step.

``axil_rst_n`` may be asserted alone at any time. The core keeps coding with
its current configuration, and the register reset values reach it after the
reset ends.

At power-up both resets are asserted for at least the minimum length with both
clocks running, and may be released in either order. Software then writes
``CTRL`` and ``THRESH``, waits for ``STATUS.CORE_READY`` = 1 and
``STATUS.CFG_BUSY`` = 0, and only then lets the front end send the first
start-of-frame block. Until the first configuration transfer after a core
reset has completed, ``s_pix_tready`` stays 0.

4. Supply
=========

The block has one supply (``VDD``) and one ground (``VSS``). The SRAM array
supply is joined to ``VDD`` inside the block. The block's supply pins are its
TopMetal1 straps, which run north to south over the whole core. The block draws
nothing on TopMetal2, so the chip may route its own TopMetal2 across the block.

The chip's TopMetal2 straps are assumed to run east to west across the block
every 200 um for each net, with ``VDD`` at 100 um and ``VSS`` at 200 um from
the south die edge, and to connect to every TopMetal1 supply pin of their net
that they cross by vias. The block's static IR drop is measured from those
crossings and is held within 2% of the supply on each rail. A chip grid with
fewer crossings must be analysed again. The drop from the chip's pads to the crossings adds to it and must
fit the chip's own share of the budget.

5. Port budgets
===============

Each interface has one timing budget, given in the table. It is the delay
outside the block, counted from the mean clock arrival at the block's port
registers, and it applies to both directions of the link. Every input is
driven by a ``sg13g2_buf_4`` and every output drives 20 fF.

=======================  ===========  ==========  ============
Interface                Prefix       Clock       Budget
=======================  ===========  ==========  ============
Front-end stream         ``s_pix_``   clk         3.0 ns
DCT link                 ``dct_``     clk         2.7 ns
DMA stream               ``m_dma_``   clk         3.5 ns
Control, AXI4-Lite       ``s_axil_``  axil_clk    6.5 ns
All ports, scan shift                 both        5.0 ns
=======================  ===========  ==========  ============

6. Pin edges
============

The table gives the edge of each group of pins, chosen from the data flow.

======  =============================================================  =====
Edge    Pins                                                            Count
======  =============================================================  =====
West    ``s_pix_*``                                                     70
East    ``dct_*``                                                       51
North   ``m_dma_*``, ``s_axil_*``, ``axil_clk``, ``axil_rst_n``         183
South   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in*``,   38
        ``scan_out*``
======  =============================================================  =====

The north pins lie in the gap between the FIFO macro in the north-east corner
and the cache of lane 2, and the south pins in a gap between two caches.

7. Test
=======

Every flop is on one of 17 scan chains. Chains 0 to 15 are clocked by ``clk``
and chain 16 by ``axil_clk``. In shift, ``scan_en`` and ``test_mode`` are 1
and both clocks run at 50 MHz. ``test_mode`` also bypasses the reset
synchronizers and holds the SRAMs disabled, so the SRAMs are not tested
through the chains. In functional use both inputs must be tied or driven to 0.
