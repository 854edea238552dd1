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

5. Release 1.2 power plan
=========================

Release 1.1 draws 66.60 mW in its standard cells at full load, 25.36 mW of it
in the clock network. Release 1.2 re-implements the same RTL with a clock
tree planned for power and aims at 56.6 mW, 10 mW less. This section gives
the plan as it stood before the first release 1.2 layout run. The measured
outcome of each item is in run record 12.

5.1 Clock tree of release 1.1
-----------------------------

The tables were written by ``scripts/clock_tree.py`` from the routed netlist
of release 1.1 and the instance table of its sign-off power analysis (bench
run ``workload``, typical corner). A cell's power is its internal power and
the switching power of the net it drives. Gates at the first level are the
unit, lane and SRAM gates of the RTL and three inferred gates. Gates at the
second level are the leaf gates, most of them inferred by synthesis.

.. include:: power_tree_11.rst

Every buffer is ``sg13g2_buf_8`` or ``sg13g2_buf_16``. Three findings follow
from the tables.

* The 782 buffers behind one gate take 13.04 mW, more than half of the
  clock network, for 625 flops and 1,071 leaf gates. They toggle on almost
  every cycle at full load, because the unit and lane gates stay open while
  blocks stream. 424 of them drive one or two loads. These are the padding
  with which the builder delays the leaf gates and the flops behind the
  first gate level to the depth of the deepest leaf subtree.
* The 6,463 buffers behind two gates take 7.24 mW. Their leaf gates open on
  a small share of cycles, so each buffer costs little, but there are many.
  A leaf buffer drives 4.5 flops on average against the fanout limit of 8,
  because the builder aims at a slew of 104 ps at the registers (slow
  corner) and at a cluster span of 100 um. 876 of them are the
  ``sg13g2_buf_16`` root buffers behind the leaf gates.
* The tree above the gates, 109 buffers and 2.02 mW, is small.

The flops take 28.0 mW, mostly as the internal power of their clock pins.
That part follows the number of clocked flops in each cycle and does not
depend on the tree, apart from the slew at the clock pins.

5.2 Plan items
--------------

Each item is judged on the placed and routed trial by the estimate of
``flow/power_estimate.tcl``, which runs the sign-off power analysis's engine
on the trial's DEF with the switching activity recorded by release 1.1's
sign-off run. Pins that kept their names take their recorded activity, and
each clock buffer takes the activity of the gate or port above it. On
release 1.1's own layout and extraction this estimate gives 25.8 mW for the
clock network and 28.0 mW for the registers (sign-off: 25.36 and 28.00).
The table gives each item's expected saving at full load.

====  ==========================================  ==========  ==============================================  ==================================================
Item  Change                                      Saving      Effect on insertion, skew and hold              Disproved if
====  ==========================================  ==========  ==============================================  ==================================================
P1    Leaf clusters filled to the fanout limit,   2.0 mW      Leaf stage about 0.05 ns slower, so insertion   Power behind two gates stays above 5.5 mW, or the
      driven by ``sg13g2_buf_4``, with the slew               rises by that much. Clock-pin slew rises,       typical clock-pin slew exceeds 140 ps
      aim at the registers relaxed to 150 ps                  still under the 150 ps limit at typical.
      (slow corner)
P2    Leaf gates drive their leaf buffers          1.5 mW      The root buffer's delay (about 0.1 ns) is       The 876 root buffers do not fall to a few
      directly, and a root buffer behind a gate               replaced by the gate's slower edge; insertion   hundred, or the saving stays under 0.8 mW
      only where the load exceeds the gate's                  changes by less than 0.05 ns
      limit, sized by load
P3    Padding moved from above the leaf gates to  5 to 6 mW   Insertion unchanged, because the same delay     Buffers behind one gate stay above 500, or their
      below them: leaf subtrees padded to equal               stands in each branch. Skew between leaf        power above 8 mW
      depth behind their gate, so that the                    subtrees rises by up to 0.1 ns, within the
      builder no longer pads the open branches                0.15 ns bound. Hold at the fast corner is
                                                              repaired as before
P4    Clock buffers above the gates and behind    0.5 mW      Slower stages, insertion up by up to 0.1 ns.    The network above the leaf gates draws more than
      the first gates sized by load instead of                The tree's balancing step evens out the         1.5 mW above release 1.1's share per buffer
      ``sg13g2_buf_16``, then evened out again                skew after the change
P5    Data-path cells sized down where they have  0.5 to 1    None on the clock. Setup slack falls toward     Combinational power does not fall, or setup
      slack, by power-aware repair                mW          the margin                                      slack at the slow corner falls under 0.1 ns
====  ==========================================  ==========  ==============================================  ==================================================

The items add up to 9.5 to 11 mW, so the target is met only if P3 brings
most of what is expected. The insertion cap of 2.7 ns leaves 0.34 ns over
release 1.1's 2.36 ns at the slow corner, which P1 and P4 may use in part.
Port registers must stay within 300 ps of the mean arrival, and the tree's
skew bound of 0.15 ns keeps them there.

Three candidates were set aside. Flops placed beside their clock gate
would shorten the leaf wires, but the placer already clusters registers by
their logic, and a fence per gate would cost placement quality for about
0.5 mW of wire. Balancing only where timing paths cross was set aside
because the port registers and most unit crossings must stay within the
skew bound anyway, and P3 keeps the balancing while moving its cost to the
gated side. Operand isolation or finer gating would change the RTL; the
power report shows no unit whose combinational power points to idle
toggling (combinational logic is 13.2 mW in all), so no RTL change is
planned.

If the target is missed after three attempts (P1 and P2; then P3 and P4;
then P5), the best figure stays open in ``tb/pending`` with what limits it.

5.3 Outcome
-----------

The plan's items were tried in three attempts (P1 and P2, then P3, then P4
with P5 after it) and in six further trials, each a full layout ranked by
the estimate. Run record 12 gives every trial. The table compares each item's
expected saving with what was measured.

====  =====================================  ==========  =====================================================
Item  Change                                 Expected    Measured (estimate, clock and registers)
====  =====================================  ==========  =====================================================
P1    Leaf clusters filled, ``buf_4``        2.0 mW      2.4 mW with P2, with more leaves instead of fewer
P2    Root buffers behind gates by load      1.5 mW      part of P1's figure, kept
P3    Padding moved behind the leaf gates    5 to 6 mW   5.3 mW more, insertion 3.31 ns, dropped
P4    Tree buffers sized by load             0.5 mW      6.2 mW, 4.9 mW kept once the late paths were restored
P5    Power-aware data-path repair           0.5 to 1    none, dropped
====  =====================================  ==========  =====================================================

Release 1.2 draws 61.49 mW in its standard cells at full load, against
66.60 mW at release 1.1 and the target of 56.6 mW, which is missed. The
clock network fell from 25.36 to 19.85 mW, the registers stayed at
28.00 mW with the 150 spare flops, which sit behind leaf gates, and the combinational logic went from
13.22 to 13.63 mW with the antenna diodes and repairs of the new tree.
Section 3 gives the release 1.2 figures by group, unit and run, and the
tables below give its clock tree by level, as section 5.1 does for release
1.1.

.. include:: power_tree_12.rst

What remains is the tree behind the unit and lane gates, which reaches the
1,071 leaf gates and 610 registers over each unit on almost every cycle at
full load, and the registers' own clock pins, whose power follows the
gating of the RTL. Fewer leaf gates, or another gate level between the lane
gates and the leaf gates, would need RTL changes, and the new enables could
not be tested by the locked testbench, so no RTL change was made.

5.4 Release 1.3
---------------

Release 1.3 keeps every cell of release 1.2 and adds 432 um of signal wire
on eight nets of the control port, which toggle only on register reads. Its
sign-off power runs (commit ``43e2818``) gave the same figures as release
1.2's to the digits shown: 61.49 mW of standard-cell power at full load
(71.90 mW with the SRAMs), 2.00 mW idle (3.3%) and 19.55 mW at quarter rate
(31.8%). The tables of section 3 are release 1.2's and hold for release 1.3.
The 56.6 mW target stays missed.

5.5 Release 1.4, speed grade at 166.7 MHz
-----------------------------------------

The grade runs the same three bench runs, with the core clock at 6.000 ns,
and the same sign-off power analysis on its own routed netlist and
extraction. Its limit is the whole block's power at full load, 85.5 mW,
release 1.0's 77.00 mW scaled by the clock. The table gives the three runs
of the recorded sign-off run of commit ``9a5673b``, with the activity source
of each.

=============  ==========================  ========  ========  ========  ==========
Run            Activity source             Block     SRAMs     Cells     Cells
                                           (mW)      (mW)      (mW)      against
                                                                         full load
=============  ==========================  ========  ========  ========  ==========
Full load      bench ``test=workload``     81.77     11.56     70.21     reference
               at 6.000 ns
Quarter rate   bench ``test=quarter``      23.88     1.30      22.58     32.2%
               at 6.000 ns
Idle           bench ``test=idle``         2.87      0.00      2.87      4.1%
               at 6.000 ns
=============  ==========================  ========  ========  ========  ==========

The block's 81.77 mW at full load is 3.7 mW under the grade's 85.5 mW limit.
The cells draw 70.21 mW, against release 1.2's 61.49 mW at 150 MHz, which
scale to 68.32 mW at 166.7 MHz. The 1.9 mW above that is the clock tree's:
20.7 mW in the grade against 16.9 mW at release 1.2 (18.8 mW scaled), with
127,063 routed cells against 126,825. In the idle run 2.19 mW of the 2.87 mW
is clock power, mostly the tree above the lane and unit gates. Idle and quarter rate stay within
their 15% and 40% of full load. The grade has no cell-power target of its
own, so ``make check-power-ratio-166`` holds the whole block's power to
85.5 mW.

5.6 Release 1.6, six-lane derivative
------------------------------------

The six-lane derivative runs the same three bench runs at 6.667 ns with its
own six-lane vectors, and the same sign-off power analysis on its own routed
netlist and extraction (the specification, section 21.5). Its limits hold no
power goal, and only the idle and quarter-rate ratios are judged (``make
check-power-ratio-6lane``). The table gives the three runs of the recorded
sign-off run of commit ``49bad25``, with the activity source of each.

=============  =================================  ========  ========  ========  ==========
Run            Activity source                    Block     SRAMs     Cells     Cells
                                                  (mW)      (mW)      (mW)      against
                                                                                full load
=============  =================================  ========  ========  ========  ==========
Full load      bench ``test=workload``, six-lane  64.07     9.26      54.81     reference
               vectors, 6.667 ns
Quarter rate   bench ``test=quarter``, six-lane   20.22     1.17      19.04     34.7%
               vectors, 6.667 ns
Idle           bench ``test=idle``, six-lane      1.67      0.00      1.67      3.0%
               vectors, 6.667 ns
=============  =================================  ========  ========  ========  ==========

The cells draw 54.81 mW at full load, against 61.49 mW at seven lanes, with
one lane fewer. The clock power is 18.19 mW, against 16.9 mW at release 1.2:
the derivative's tree, built at a 120 um span with a spine buffer (the
specification, section 21.4), costs more than the missing lane's leaves
save. The split between the tree and the registers' clock pins was not
analysed further. The quarter-rate ratio, 34.7%, lies within the estimate
of the specification, section 21.5 (34% to 37%), and above release 1.2's
31.8%, because the quarter run's block rate is a larger share of a six-lane
full load. Idle is 3.0%, 1.02 mW of it clock power.
