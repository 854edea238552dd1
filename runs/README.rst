.. ----------------------------------------------------------------------------
.. README.rst
.. Layout and sign-off runs of the txe level
.. ----------------------------------------------------------------------------

====
Runs
====

The table lists the runs of the ``txe`` level in order, and from run 30 on
those of the speed grade ``txe_166`` as well. Slack figures are at
the slow corner in the func mode for setup and at the fast corner for hold,
by the flow's own timing unless the stage says sign-off. Placement hold is
before the clock tree and is not repaired there. Area is the standard-cell
area without fill.

===  =====  ==========================  =======  ========  ========  =========  ========  ===  ==========
Run  Lanes  Stage reached               Commit   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
===  =====  ==========================  =======  ========  ========  =========  ========  ===  ==========
01   6      synthesis                   c7053d9  -0.85     -105      n/a        n/a       n/a  1,706,781
02   6      placement                   0f78562  +0.58     0         -0.623     0         n/a  n/a
03   6      detailed route (estimated)  n/a      -1.01     n/a       n/a        0         0    n/a
04   6      detailed route              9cb485c  +0.087    0         +0.079     0         0    2,264,128
05   6      sign-off timing and layout  9cb485c  +0.0995   0         +0.110     0         0    2,264,128
06   7      synthesis                   be27385  +0.19 *   n/a       n/a        n/a       n/a  1,965,710
07   7      placement                   be27385  +0.554    0         -0.596     0         n/a  n/a
08   7      global route                95c43ad  -1.001    -4.897    +0.083     0         n/a  n/a
09   7      detailed route              1e14c82  +0.022    0         +0.077     0         0    2,625,308
10   7      sign-off (record 06)        1e14c82  -0.013    -0.013    +0.102     0         0    2,625,308
11   7      detailed route              9dc2236  +0.087    0         +0.069     0         0    2,639,014
12   7      sign-off (record 07)        9dc2236  +0.316    0         +0.089     0         0    2,639,014
13   7      detailed route, lane gates  trial    +0.036    0         +0.063     0         0    n/a
14   7      sign-off, SIGNOFF PASS      9dc2236  +0.316    0         +0.089     0         0    2,639,014
15   7      detailed route, lane gates  732c659  +0.118    0         +0.053     0         0    2,602,525
16   7      sign-off, SIGNOFF PASS      732c659  +0.337    0         +0.091     0         0    2,602,525
17   7      make signoff, all pass      96bd854  +0.337    0         +0.091     0         0    2,602,525
18   7      trials of record 09         trial    see 09    0         see 09     0         0    n/a
19   7      detailed route, unit gates  3bea2e9  +0.121    0         +0.091     0         0    2,666,671
20   7      sign-off, stale GDS         3bea2e9  +0.274    0         +0.082     0         0    2,666,671
21   7      make signoff, clean         6209392  +0.274    0         +0.082     0         0    2,666,671
22   7      release run                 b594c01  +0.274    0         +0.082     0         0    2,666,671
23   7      trials of record 12         trial    see 12    0         see 12     0         0    n/a
24   7      detailed route, rel. 1.2    1873417  +0.109    0         +0.086     0         0    2,660,939
25   7      make signoff, clean         3ef783d  +0.363     0         +0.114      0         0    2,660,939
26   7      release run                 3ef783d  +0.363     0         +0.114      0         0    2,660,939
27   7      ECO 2 stages, rel. 1.3      43e2818  +0.109    0         +0.086     0         0    2,660,939
28   7      make signoff, 1.2 and 1.3   43e2818  +0.363    0         +0.114     0         0    2,660,939
29   7      release run, ECO 2          43e2818  +0.363    0         +0.114     0         0    2,660,939
30   7      trials of record 14, grade  trial    see 14    0         see 14     0         0    n/a
31   7      detailed route, grade 1.4   85b2124  +0.367    0         +0.071     0         0    2,657,490
32   7      make signoff, 1.2 and 1.3   9a5673b  +0.363    0         +0.114     0         0    2,660,939
33   7      sign-off, grade 1.4         9a5673b  +0.524    0         +0.103     0         0    2,657,490
34   7      make signoff, 1.2 and 1.3   65b9cf5  +0.363    0         +0.114     0         0    2,660,939
35   7      sign-off, grade 1.5         65b9cf5  +0.524    0         +0.103     0         0    2,657,490
36   7      release run, grade 1.5      65b9cf5  +0.524    0         +0.103     0         0    2,657,490
37   7      release run, ECO 2          65b9cf5  +0.363    0         +0.114     0         0    2,660,939
===  =====  ==========================  =======  ========  ========  =========  ========  ===  ==========

Notes on the table:

* Run 01 is the plain timing report of the synthesized netlist, without
  placement or repair. The figure marked * is synthesis's own estimate of the
  layout. Synthesis areas are the netlist's cell area less the macros.
* Run 03 is the first routed layout timed with the kit's extraction rules
  while the stages still estimated wires with the platform's defaults. It was
  not kept.
* Run 13 is a trial of a lane-level clock gate, in a separate tree and not
  kept, described in ``07_signoff_second.rst``.
* Runs 18 are the clock tree trials of ``09_clock_structure.rst``, each to
  detailed routing in a build folder of its own and not kept.
* Run 20 read a GDS written before the last layout run, so its DRC and LVS
  failed on the difference between the GDS and the database. Run 21 rebuilt
  everything from a clean checkout, and LVS passed on the same layout's fresh
  GDS in a run of its own as well.
* Runs 30 are the grade's trials of record 14 (attempts a to p), each in a
  build folder of its own and not kept. Run 31 is the kept layout, rebuilt
  byte-equal by runs 32 and 33. Run 33 is the grade's chain run again on the
  checkout of run 32, whose own grade sign-off was killed for memory.
* Overflow is the number of global-route edges over the raw capacity. Every
  run had some edges over the adjusted capacity (for example 59 edges by 127
  tracks in run 04), all with free tracks.

The records below say what each run that decided something showed, and what
followed:

* ``01_lane_count.rst``: trial synthesis and the seven-lane decision
* ``02_wire_estimates.rst``: wire estimates against extracted timing
* ``03_sram_clock.rst``: SRAM clock branches and the hold margin
* ``04_port_buffers.rst``: port buffers and the first sign-off timing run
* ``05_stage_register.rst``: the staging word register at seven lanes
* ``06_signoff_first.rst``: the first whole sign-off run
* ``07_signoff_second.rst``: the second whole sign-off run and the power ratios
* ``08_lane_gate.rst``: lane-level clock gates, the power ratios and RTL freeze
* ``09_clock_structure.rst``: unit and SRAM gates, the clock trunk and the insertion
* ``10_release.rst``: hand-off views, the clean sign-off and release 1.0
* ``11_eco1.rst``: functional ECO 1, the FRAMING_ERROR clear, and release 1.1
* ``12_power.rst``: the clock tree sized for power, spare cells and release 1.2
* ``13_eco2.rst``: metal-only ECO 2 with two spare cells, the model check's
  reference, and release 1.3
* ``14_grade166.rst``: the speed grade at 166.7 MHz (level ``txe_166``), its
  plan and review, the tree and repair attempts, and release 1.4, with the
  ECO 2 guard faults and spacing check
* ``15_release15.rst``: the testbench's ``clear`` run made independent of the
  clock ratio, its bench faults and ratio runs, make signoff within the
  machine's memory, and release 1.5 (the grade signed off)
* ``16_six_lanes.rst``: the six-lane derivative (level ``txe_6lane``), its
  outline, plan and review, the clock trunk attempts, the six-lane vectors
  that catch the staging arbiter's mutant, and release 1.6
* ``signoff_excerpt.rst``: verdict lines of the signed-off run and the
  release run, and the slack of every check with the worst paths of the
  release run (section 3, written by ``make excerpt``)

``signoff.csv`` holds the figures of the last recorded sign-off run, as the
sign-off command wrote them with ``--record``. It is compared with every
later run.
