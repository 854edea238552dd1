.. ----------------------------------------------------------------------------
.. 16_six_lanes.rst
.. Six-lane derivative, and release 1.6
.. ----------------------------------------------------------------------------

===================================================
Run 16: the six-lane derivative, and release 1.6
===================================================

Release 1.6 adds the six-lane derivative, level ``txe_6lane``, cell
``txe_6lane_top``: the same RTL with ``LANES`` at 6, nine SRAMs, in an
outline of its own, signed off against the 150 MHz part's limits
(specification, section 21). The 150 MHz part, ECO 2 and the 166.7 MHz grade
are rebuilt from the same commit and stay as they were.

1. The part
===========

``rtl/txe_top.sv`` builds the seven-lane cell by default and, with the
define ``TXE_SIX_LANES``, the cell ``txe_6lane_top`` with ``LANES`` at 6 and
without lane 6. Every unit below the top already took ``LANES`` as a
parameter. A generate block around lane 6 would have renamed every cell of
lane 6 in the seven-lane netlists, so the define leaves the seven-lane text
as it was: synthesis of ``txe_top`` gave a netlist byte-equal to release
1.5's recorded build, and ``make check-release-def`` found the 150 MHz part's
routed DEF byte-equal to release 1.2's after every flow change of this
release (three layouts of ``txe`` run by hand, and the recorded run).

The locked testbench instantiates ``txe_top``. The derivative's runs use a
copy written by ``scripts/bench_copy.py`` in which only the dut's cell name
differs; the script refuses a testbench with no or two such lines (``make
bench-copy-fault``). The vectors are generated for six lanes into
``tests/cases/six_lanes`` and read through ``+cases=``; sign-off names each
run ``test=NAME,cases=six_lanes``. The seven-lane vectors are unchanged.

The table gives the derivative's synthesis.

==============================  ============  ============
Quantity                        Seven lanes   Six lanes
==============================  ============  ============
Cells, synthesis report         97,949        84,972
Registers                       25,479        22,248
SRAM macros                     10            9
Inferred and RTL clock gates    1,101         1,005
==============================  ============  ============

2. Plan and review
==================

The outline follows the specification, section 13.1, on the derivative's
netlist: 2,048,790 um2 of cells after the scan swap and 531,811 um2 of
macros at 62% give a core of 2580.48 x 1614.06 um (1.6:1 to the nearest site
and row) and a die of 2600.64 x 1636.74 um, 4.257 mm2. It was fixed in
``flow/config_6lane.tcl`` and as the goal on ``die_area_um2`` (4,256,000 to
4,257,000 um2) before the first layout. The north row holds three caches and
the FIFO (2,034.4 um of the 2,580.5 um core) with a 131.5 um pin gap and two
channels of 207.3 um.

One independent review was given the requirements, the plan and the
specification before the derivative's first sign-off run. Its 18 rows are D1
to D18 of the design review, each with the run or check that covers it. The
findings that changed the work were D5 (the pin rule and its check, which
became ``make check-pin-order-6lane``), D8 (the per-lane stimulus, which the
generator already placed by lane), D10 and D11 (the define's path to every
reader and the library names), D14 (the check table) and D2 (the power
estimate in milliwatts, 34% to 37% at quarter rate).

3. Layout attempts
==================

Each attempt was a full layout of the derivative at 8 threads (about
3.5 minutes alone), judged at placement and on the routed result by the flow
reports and the floorplan and scan check. Placement gave setup +0.489 to +0.508 ns at
the slow corner in ``func`` with scan flops, clock gates, OCV and
uncertainty in, well within 5% of the period, and the global route had no
overflow in any attempt, so every attempt went to detailed routing. What
decided between them was the clock trunk. The table gives each attempt with
its routed figures (flow reports, slow corner setup, fast corner hold, late
insertion at the slow corner).

=======  ==================================  ========  ========  =========  ============================
Attempt  Settings                            Setup     Hold      Insertion  Floorplan and scan check
=======  ==================================  ========  ========  =========  ============================
L1       150 MHz part's tree rules, span     +0.147    +0.047    2.324 ns   fails: 1,614 of 24,076 um of
         with the earliest arrival (140 um)                                 trunk below Metal5
L2       L1, six antenna diodes a gate       +0.114    +0.078    2.357 ns   fails: the root's TopMetal1
         input on trunk nets                                                run (928 um) at x 464, outside
                                                                            the pin's gap
L3       span 120 um, three diodes           +0.100    +0.097    2.639 ns   passes
L4       L3 with the south pins moved with   none      none      none       not reached: the tree stage
         the clock pin                                                      stopped on a clock gate among
                                                                            the root's loads
L5       L4, gates among the root's loads    +0.076    +0.068    2.280 ns   fails: the root's run at
         kept in place                                                      x 1556, outside the pin's gap
L6       L5 with a spine buffer in the       +0.184    +0.090    2.388 ns   passes
         pin's gap
=======  ==================================  ========  ========  =========  ============================

L1 built the tree at 140 um, the span with the earliest last arrival at the
tree stage (2.12 ns, against 2.20 ns at 100 um and 2.41 ns at 120 um). Its
root drove three leaf buffers, each feeding lane gates up to 1.9 mm apart.
The router's antenna repair rerouted one of them on other layers (``1 nets
are routed again on other layers``), and 1,536 um of ``clknet_leaf_0_clk``
ran on Metal4 (the router warned that it missed its layers). Six diodes a
gate input (L2) kept that net up, but the root, which drove no buffer-only
load, ran along the south edge on Metal5 to x = 464 and x = 1661 um and went
north there, not in the clock pin's gap. A spine buffer at 140 um (trial
from L1's placement) moved another leaf net, 1,880 um, off the trunk layers.
At 120 um (L3) the gate leaves were shorter and the root drove buffers, and
the check passed with 0.3% of the trunk below Metal5.

The pin order check of the views (section 5) then failed on the south edge,
because the clock pin had been placed in its strap gap apart from its group
and passed three pins. The south group now moves with the clock pin
(-250.08 um). With that placement the tree builder left five lane gates and
one leaf buffer at the root: the spine step stopped on the gates (L4), and
once it kept them in place the root ran to x = 1556 um (L5). The tree stage
now adds one ``sg13g2_buf_16`` in the pin's gap at the root's loads' mean
height whenever no load of the root drives buffers alone (L6). The
seven-lane roots drive two and five buffer-only loads, so their trees are
built as before, and ``txe``'s routed DEF stayed byte-equal to release 1.2's
after each of these changes.

L6 is the released layout. Its routed design has 0 router markers and 0
antenna nets, 7.25 m of wire, and its own checks on sign-off's extraction
give an insertion of 2.301 ns slow, 1.462 ns typical and 0.980 ns fast.

4. Testbench runs and mutants
=============================

All twelve testbench runs passed at six lanes from the first vectors, in the
project's simulator (``make bench-6lane``) and in sign-off's. The workload
run gives 267.4 Mpixel/s with a largest lane gap of 216 cycles, against the
testbench's own 205.7 Mpixel/s at six lanes. With the seven-lane vectors
every six-lane run fails, since the frame record carries the lane count.

The first sign-off run of the derivative (layout L1) caught 25 of 30
mutants in its ``all`` draw, under the 85% bar. Four survivors are those of
the seven-lane draw. The fifth, number 29, is in the staging write arbiter:
with the condition that clears a lane's ``waiting`` flag stuck at 1, a lane
granted a slot in a staging SRAM that another lane still writes loses its
turn and hangs. No six-lane run made a lane wait for an owned SRAM. The
testbench is locked, so the six-lane ``config`` vectors got frames that do:
two-pass DCT blocks on three lanes followed by one-pass blocks on the other
three, so that their slot requests meet within one 32-cycle write. The
seven-lane vectors are unchanged (the frames are added only at other lane
counts, and the seven-lane files are byte-identical).

=======  ======================================  ===========================================
Attempt  Stimulus                                Mutant 29
=======  ======================================  ===========================================
V1       16 frame pairs, two-pass on lanes 3     caught in the project's simulator at seed 1
         to 5, then one-pass on lanes 0 to 2     (11 of 12 seeds); survived sign-off's run
V2       24 pairs, alternate pairs shifted by    caught by sign-off's compiled testbench at
         one column and by ``LANES - 1``         its seeds (10 of 12 testbench seeds); the
                                                 recorded run catches 26 of 30
=======  ======================================  ===========================================

V1 missed in sign-off's run because sign-off's mutant changes only the
flag of lane 0 (its netlist forces the bit that ``pick[*][0]`` feeds), and
in V1's pairs the waiting lanes were mostly lanes 1 and 5. V2 places lane 0
as the third of three grants within 32 cycles. The catch still rests on two
blocks arriving without an input gap, so two testbench seeds of twelve miss
it (the runs use the default seed).

5. Views and pins
=================

The views of the derivative are built by ``make views-6lane`` in its own
folders and committed in ``views/txe_6lane``. ``make check-views-sdc-6lane``
and ``make check-views-6lane`` passed on them before the recorded run and
inside it. The pin order check compares the derivative's LEF with release
1.1's: 342 signal pins with the same direction, layer and shape, on the same
edges and in the same order. It fails on two changed copies of release 1.1's
LEF, two north pins that trade places and a west pin moved to the east edge
(``make check-pin-order-fault``, in CI). Its first run on the views of L3
failed on the south edge, which led to attempt L4.

In one library both parts are told apart by the cell name: LEF macro, GDS
top cell, netlist module, Liberty cell and library (``txe_6lane_top_slow``
and so on). The hand-off netlists are flat. Of the derivative's 765 GDS
structures, 763 carry names that the 150 MHz part's GDS also holds, and each
of them has the same bounding box and the same number of shapes on every
layer in both files (compared with KLayout on the two recorded builds, a
check made once by hand, not a make target). The derivative adds one kit cell
(``sg13g2_nor4_2``) besides its top, and the 150 MHz part holds two kit
cells and one via structure that the derivative lacks.

6. Sign-off and make signoff
============================

``make signoff SIGNOFF_ARGS=--record`` of commit ``49bad25`` was started at
03:10 from a clean checkout with an empty build folder, unattended, on 15
cores and 47 GB. The derivative's routed DEF in it is byte-equal to the
layout of section 3 (L6), and the grade's to release 1.5's. The derivative's
results, all inside that run:

* Sign-off: SIGNOFF PASS, 30 checks passed, nothing pending, the figures
  written to ``runs/signoff.csv`` (``runs/signoff_excerpt.rst``, sections 13
  and 14). Setup +0.380 ns at the slow corner (an output to ``scan_out[6]``;
  the worst register path +0.411 ns, in lane 4's clustering), hold +0.076 ns
  at the fast corner (into the FIFO SRAM's data pins), shift recovery
  +1.657 ns, IR drop 0.16%, 109,536 placed cells.
* Release run (``signoff run signoff/txe_6lane.toml --release``, own
  folder): SIGNOFF PASS, 31 checks passed, the recorded figures 26 of 26.
* Own checks (``make signoff-6lane-checks``): every one passed, with the full-load cell
  power of 54.81 mW reported without a ceiling, idle 3.0% and quarter rate
  34.7% of it, clock gating 99.36% of 22,374 flops, the four-state run, the
  scan shift of all 17 chains (126 spare flops off them), no TopMetal2
  shape, the insertion (2.301, 1.462 and 0.980 ns at the slow, typical and
  fast corners), the 126 spare groups (worst reach 129.5 um), the floorplan
  and scan check, the hand-off SDC and models against sign-off, the pin
  order and its fault target, and the SRAM report. That report is a table, not a check: its worst
  SRAM input hold at the fast corner is +0.032 ns on the FIFO's data pins
  and +0.046 ns on lane 0's cache address pins, against +0.078 ns at
  release 1.2; sign-off's hold check, which covers those pins, gives
  +0.076 ns as the worst of the design.

The table gives the power runs, from the sign-off power analysis with the
activity of each bench run (the power report, section 5.6).

=============  ========================  ==========  ==========  ===========
Run            Activity source           Block (mW)  Cells (mW)  Cells
                                                                 against full
=============  ========================  ==========  ==========  ===========
Full load      ``test=workload``         64.07       54.81       reference
Quarter rate   ``test=quarter``          20.22       19.04       34.7%
Idle           ``test=idle``             1.67        1.67        3.0%
=============  ========================  ==========  ==========  ===========

The table gives the peak memory and time of the derivative's steps, from
``build/signoff_memory.log`` (summed resident memory of each step's process
tree, and the machine's peak while it ran).

=======================================  ==========  ============  ========
Step                                     Tree peak   Machine peak  Time
=======================================  ==========  ============  ========
Layout and GDS of ``txe_6lane``          2.2 GB      7.9 GB        3.4 min
Views of ``txe_6lane``                   4.5 GB      14.1 GB       26.7 min
Sign-off of ``txe_6lane``                24.9 GB     26.1 GB       32.4 min
Release run of ``txe_6lane``             25.4 GB     26.9 GB       31.3 min
Own checks of ``txe_6lane``              4.5 GB      26.9 GB       37.0 min
=======================================  ==========  ============  ========

The rest of the run rebuilt the other levels: ``txe`` SIGNOFF OPEN, 29 passed,
open only its listed power goal (38.6 min, tree peak 30.2 GB, machine peak
32.3 GB); ``txe_166`` SIGNOFF PASS, 31 passed (37.7 min, 31.6 GB, 32.7 GB).
Both ran beside a CI run of this work (below) and took about 9 min more than
at release 1.5. The views of ``txe`` took 20.3 min, of ``txe_eco2`` 36.4 min
and of ``txe_166`` 33.0 min, and the layouts of ``txe_166`` and ``txe_eco2``
5.0 and 1.1 min. The largest use of the machine up to then was 32.7 GB.
``txe``'s routed DEF is byte-equal to release 1.2's (SHA-256 against the
recorded hash, by hand) and the grade's to release 1.5's.

CI: ``.ci/run`` (env -i, empty HOME) passed on a clean clone of commit
``843a2bb`` in 1,337 s (22.3 min) beside layout and view runs, and on a clean
clone of commit ``ff6c430`` (the release's code) in 1,967 s (32.8 min), run
with ``SIGNOFF_JOBS=4`` beside the recorded run's ``txe`` sign-off. The second
figure exceeds CI's 30-minute aim under that load; no CI run of the release's
code on an idle machine was made.

7. Open and unchecked
=====================

* The whole ``make signoff`` did not finish: it was left 200 min after its
  start, while the 150 MHz part's own checks were still running (its power
  ratios, six own checks and hand-off SDC check had passed and the 56.6 mW
  ceiling had failed, as listed). The sign-off of ``txe_eco2``, the own checks
  of ``txe_166`` and ``txe_eco2`` and the release runs of ``txe_166`` and
  ``txe_eco2`` had not started, so no ``make signoff`` of this commit has run
  to its end, and its total time is not measured: the steps so far, with the
  remaining ones at their release 1.5 times, give about four and a half hours
  (estimate). The last complete results of ``txe_eco2`` and of the two release
  runs are release 1.5's.
* The derivative's mutant catch of the staging arbiter rests on two blocks
  arriving without an input gap; at two of twelve testbench seeds it is
  missed. The runs use the default seed, as sign-off does.
* The derivative's clock power (18.19 mW) is above release 1.2's
  (16.9 mW) at one lane fewer; the split between tree and clock pins was
  not analysed.
* The spine buffer of the tree stage is used by the derivative alone; the
  seven-lane trees were checked unchanged through ``txe``'s routed DEF.
* The GDS structure comparison of the two parts (section 5) was done by
  hand, once, and is not a make target.
* Unchanged from earlier releases: DRC with the main rules only, capture
  mode untimed, no test patterns, mutant proofs from the zero state, the
  150 MHz part's power goal open.
* No limit was found to misstate the requirements.
