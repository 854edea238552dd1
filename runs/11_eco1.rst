.. ----------------------------------------------------------------------------
.. 11_eco1.rst
.. Functional ECO 1 and release 1.1
.. ----------------------------------------------------------------------------

=============================================
Run 11: functional ECO 1 and release 1.1
=============================================

Release 1.1 lets software clear the sticky ``FRAMING_ERROR`` by writing 1 to
``STATUS`` bit 2. The clear reaches the core with the configuration transfer
(the specification, sections 8 and 9, and the interface description,
sections 5.2 and 6). The change was made as an ECO on the routed database of
release 1.0, which ``make`` still rebuilds byte for byte.

Change
======

The specified change went to one independent review before its RTL was
written (rows E1 to E9 of the design review). Three faults were found in the
specification (a write on the load edge, a control reset during the clear's
request, ``STATUS`` after a control reset) and were settled in the text before
the RTL. Writing the testbench found a release 1.0 behaviour (E10): during a
core reset the status snapshot is loaded with reset values, so a copy in
flight can take them. It is kept and stated.

The RTL adds two registers to the configuration crossing (``clear_pending``
on the control side and ``hold_clear`` in the held data), a term in the
``dirty`` flag, a clear term in the core's ``FRAMING_ERROR`` register and in
the enable of the counters' clock gate. ``eco/eco1.patch`` holds it together
with the testbench: two new runs, ``clear`` and ``clear_reset``, take the
places of ``exact`` and ``cluster``, which now run inside ``cache``, since the
sign-off bench allows twelve runs. Both new runs fail on the release 1.0 RTL
(20 errors and 1 error) and pass on the patched RTL with the ten others.

ECO flow
========

``make eco1-layout`` applies the patch to a copy in the build folder,
synthesizes it, and patches the routed release 1.0 database in three steps.

#. The plan (``scripts/eco/plan.py``) compares the next state of every
   register of the new netlist with the routed netlist, with clock gates taken
   as enables. The 384 registers of the control unit are compared over every
   input pattern and the other 25,093 over 16,384 random patterns. A first
   version compared all of them over random patterns and missed ``dirty``,
   whose new term needs 14 inputs at once, so the exact comparison was added.
   Only the cones that differ are copied, and a gate of the layout stands in
   for a copied one only where both agree over every input pattern.
#. The patch stage (``flow/eco_patch.tcl``) creates the cells, places each at
   the middle of what it connects to, in a gap of fill cells, so no other cell
   moves, clocks each new flop from the leaf of the nearest register on its
   clock, stitches it into the ``axil_clk`` chain after that register, sweeps
   the gates left without loads and reroutes the nets whose pins changed with
   the incremental global router.
#. The route stage (``flow/eco_route.tcl``) runs the detailed router and the
   checks of the finish stage and writes the views.

The first trial sign-off found one driver at nine loads against the
constraints' limit of eight, because the plan had loaded a gate that already
drove eight pins. The plan now copies such a gate and fails if any net that it
loads would pass the limit, which added a buffer and an inverter.

The table gives what the ECO changed, as the plan and the patch stage report
it and as sign-off's ``frozen`` check counts it.

==============================  ===========  =================================
Item                            Count        Detail
==============================  ===========  =================================
Scan flops added                2            ``clear_pending``, ``hold_clear``
Gates added                     22           ``eco1_1`` to ``eco1_22``
Gates removed                   4            ``_110255_``, ``_073813_``,
                                             ``_110106_``, ``_089647_``: the
                                             old cones of ``dirty``,
                                             ``core_framing_error`` and the
                                             gate enable
Cells moved                     0
Fill cells removed, added       35, 27       not counted by sign-off
Nets with changed pins          56
Nets rerouted                   81           56 above, 4 of the removed
                                             gates, 21 neighbours moved by
                                             the detailed router
Scan chain 16 (``axil_clk``)    223 to 225   the 16 ``clk`` chains unchanged
==============================  ===========  =================================

The goals of ``signoff/txe_eco1.toml`` were set from this plan before the
sign-off run: 24 cells added, 4 removed, none moved, at most 81 nets
rerouted. The detailed router rewires neighbouring nets when it routes a
change, among them a clock trunk net (``clknet_1_0_0_axil_clk``) and an SRAM
branch root (``sram_clock_root_south_net``). Holding those wires would need a
routing session of its own for the changed nets, which was not written.

The ECO netlist is equivalent to the resynthesized patched RTL (the
equivalence run of ``make equiv-eco1``, and sign-off's ``equiv``). The same
run on the release 1.0 netlist against the patched RTL ends inconclusive with
exit 2, so it fails there.

Tests
=====

On the patched RTL all twelve bench runs pass (6.4 s together), the
coverage is 99.7% of lines and 99.1% of branches as before, and the sign-off
mutant check draws 30 and 20 mutants as at release 1.0: 86.7% and 80% are
caught, against 85% and 70%. Five of the draw fall in the changed control
unit. Four are caught, by ``clear_reset`` and ``axil_reset``, and the fifth
is the status acknowledge without reset, which release 1.0 left as well and
which ``make mutant-proofs`` now decides (``tb/README.rst``, section 4). The
other seven survivors are those of release 1.0, each proved equivalent
there. The reference model's 31 new tests and the ``framing_clear`` model
pass. The two new runs were written from the specification without the RTL
change, and on the patched RTL they passed with seeds 1 to 6.

Timing of the changed paths
===========================

``make eco1-report`` times the paths through the new gates and into the new
and changed registers with sign-off's extraction of the ECO layout. The
worst are +3.249 ns setup (shift, slow, ``rst_n`` to the counter gate's
enable) and +0.271 ns hold (fast, ``clear_pending`` to ``hold_clear``), so
no sizing or buffering was needed, and no repair stage was run.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` of commit ``60d694e`` was run as its
two halves at once, each from a clean checkout with an empty build folder, at
8 threads a layout stage and ``-j 8`` for the sign-off command, because one
after the other they would have taken over three hours. The first checkout
ran ``make signoff``, which rebuilt release 1.0 (the routed DEF equal to the
released one), built its views, gave ``SIGNOFF PASS txe`` (29 passed, with
``lock`` not compared, since no lock folder stood beside that checkout) and
passed every own check in 71 minutes; it was stopped when it began the ECO
half. The second ran ``make signoff-eco1``, which rebuilt release 1.0's
layout as the start, applied the patch, patched and routed the database,
built the release 1.1 views and gave ``SIGNOFF PASS txe_eco1`` (31 passed:
``lock``, ``frozen``, ``goals`` and ``rebuilt`` among them) with ``--record``.
Its own checks passed but for the floorplan and scan check, which stopped on
the routed DEF (``KeyError '1321440'``: wiring points read as connections).
The check was fixed in commit ``fa0c51e`` and passes on the same ECO layout,
with chain 16 at 225 flops. The views of release 1.1 passed as those of release 1.0: the hand-off SDC gave
sign-off's slack in every group at each mode and corner, and the timing models
matched flat timing at 5, 20 and 100 fF and at two input slews
(``check-views-eco1``). ``make eco1-report`` gave the changed paths' slack
quoted above. Then ``signoff run
signoff/txe_eco1.toml --release`` on that checkout gave ``SIGNOFF PASS
txe_eco1`` with 32 checks passed (``record`` compared with the figures just
written) and nothing pending. ``runs/signoff_excerpt.rst``, section 4, holds
the verdict lines, and section 5 the slack of every check and the worst
paths of the release run.

The table gives the figures of release 1.0 and of the ECO from that run.
Setup is the worst of the setup, output setup and recovery checks, hold the
worst of the hold, output hold and removal checks.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Setup slack, func, slow                +0.274 ns           +0.274 ns
Setup slack, func, typical and fast    +0.868, +1.081 ns   +0.868, +1.081 ns
Hold slack, func, fast                 +0.082 ns           +0.082 ns
Setup slack, shift, slow (recovery)    +1.748 ns           +1.747 ns
Hold slack, shift, fast                +0.110 ns           +0.110 ns
Insertion, slow, typical, fast         2.358, 1.511,       2.360, 1.512,
                                       1.016 ns            1.016 ns
Port skew, clock slew                  181 ps, 117 ps      181 ps, 117 ps
Full-load power, cells                 77.00, 66.59 mW     77.01, 66.60 mW
Idle, quarter-rate ratio               4.1%, 32.8%         4.1%, 32.8%
Static IR drop                         0.117%              0.117%
Flops behind gates                     99.51% of 25,477    99.50% of 25,479
Cells placed, synthesized              123,839, 97,964     123,859, 97,939
Mutants caught, all and control        86.7%, 80%          86.7%, 80%
=====================================  ==================  ==================


Checks seen to fail
===================

The ECO's checks were each seen to fail once: the plan's fanout rule with a
limit of two (``plan: net _000005_ would drive 5 pins, over the limit of
2``), the equivalence on the release 1.0 netlist against the patched RTL
(exit 2), the two new bench runs on the release 1.0 RTL, and the goals and
the frozen check on the first trial, where fill cells were listed as
removed (``34 frozen.except names that match no change``) and the cell
counts were set with fill included.

Not done
========

* No routing session holds the neighbours' wires, so the detailed router
  moved 21 nets outside the patch (listed above).
* The plan compares registers outside the control unit over 16,384 random
  patterns only. A change there that shows in fewer patterns would be missed
  by the plan, and then caught by the equivalence proof, which is complete.
* No repair stage was needed or run (section above). The flow has none that
  sizes or buffers on the routed database with the start cells locked.
* The status copy during a core reset (design review E10) is not changed.
