.. ----------------------------------------------------------------------------
.. power.rst
.. Power report of Sitgeso-TXE
.. ----------------------------------------------------------------------------

============================================
Sitgeso-TXE text-block encoder: power report
============================================

1. Design
=========

The block draws all its power from one supply, ``VDD``, which also feeds the
SRAM arrays. Almost all of it is dynamic. The standard cells run on ``clk``
at 150 MHz, apart from the control unit and its crossings on ``axil_clk`` at
75 MHz. Every register group with an enable sits behind a clock gate, and
each lane and each unit outside the lanes sits behind one more gate that
stops its whole clock subtree while it has nothing to do. Each SRAM's clock
branch is gated at its root while the SRAM has no access pending. The clock
tree above these gates and the few ungated registers (synchronizers,
handshakes and the lanes' free flags) run whatever the traffic, and they set
the idle power.

The ten SRAM macros are counted apart from the standard cells, because the
specification's power limits apply to standard-cell power only. This is the
total less the power of the macros.

2. Measurement
==============

Power is measured three times on the signed-off layout with the sign-off
power analysis, which reads the routed netlist, the extracted parasitics and
the Liberty models of the typical corner, and takes the switching activity of
every pin from a bench run on that netlist. The three runs differ only in the
input that the bench offers, as listed in the table.

=============  ==============  ===============================================
Run            Bench run       Offered input
=============  ==============  ===============================================
Full load      ``workload``    DCT-bound blocks back to back, one every 32
                               cycles, both outputs always ready
Quarter rate   ``quarter``     The same blocks, one every 128 cycles
Idle           ``idle``        No block, AXI4-Lite polling ``STATUS``
=============  ==============  ===============================================

The full-load run is part of ``make signoff``, and ``make power-runs`` repeats
the analysis for the other two runs over the windows that their bench runs
print. ``make power-doc`` then writes the tables of section 3 from the three
reports into ``power_tables.rst`` and fails if a report is missing, a power
check did not pass, the runs analysed different layouts or corners, or the
instance table does not add up to the analysis's own group totals. The
commit, the layout checksum and the results folder of each run are given with
the tables.

3. Results
==========

3.1 Runs and activity
---------------------

.. include:: power_tables.rst
   :start-after: .. begin runs
   :end-before: .. end runs

3.2 Power by group
------------------

.. include:: power_tables.rst
   :start-after: .. begin groups
   :end-before: .. end groups

.. include:: power_tables.rst
   :start-after: .. begin clock
   :end-before: .. end clock

.. include:: power_tables.rst
   :start-after: .. begin components
   :end-before: .. end components

3.3 Ratios to full load
-----------------------

.. include:: power_tables.rst
   :start-after: .. begin ratios
   :end-before: .. end ratios

``make check-power-ratio`` applies the same limits in ``make signoff``.

3.4 Power by unit
-----------------

.. include:: power_tables.rst
   :start-after: .. begin units
   :end-before: .. end units

.. include:: power_tables.rst
   :start-after: .. begin macros
   :end-before: .. end macros

4. Limitations
==============

The figures hold for the typical corner only. No run was made at the slow or
fast corner.

The full-load run offers DCT-bound blocks only. They load the staging SRAMs
and never touch the color caches, so the power of cache lookups at full rate
has not been measured.

The unit table attributes registers, SRAMs and the clock gates of the RTL to
their units. The clock tree, the gates that synthesis inferred and every
combinational cell carry flat names and are given at the top level.

The chip's clock tree up to the ``clk`` and ``axil_clk`` pins, and the chip's
own supply grid over the block, are not part of these figures.
