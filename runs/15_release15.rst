.. ----------------------------------------------------------------------------
.. 15_release15.rst
.. Clear run across clock ratios, and release 1.5
.. ----------------------------------------------------------------------------

==========================================================
Run 15: clear run across clock ratios, and release 1.5
==========================================================

Release 1.5 is the 166.7 MHz grade of release 1.4 signed off. The RTL, the
vectors, the three layouts and the limits are those of release 1.4. The
testbench's ``clear`` run now places the writes whose outcome rests on the
clock ratio against an edge that it measures, and ``make signoff`` runs the
three levels' sign-off runs one after the other, so that it fits the
machine's memory.

1. The testbench
================

At the grade's 6.000 ns core period the case "clear and CTRL in an open
transfer" wrote its last CTRL on the ``axil_clk`` edge at which the second
configuration transfer loads its held data. The interface description,
section 6, sends a write on that edge to a third transfer, so the RTL gave 29
cycles of ``CFG_BUSY`` where the bench expected two transfers (17 to 23). At
6.667 ns the same write came one edge earlier. The case therefore tested what
it names only at some clock ratios.

The load edge can be found at the ports. The control side opens a transfer
on an edge when, before that edge, ``CORE_READY`` is 1, its request and its
synchronized acknowledge are 0 and the configuration is dirty (the
specification, section 9). ``CFG_BUSY`` is 1 until the handshake has
completed, and a ``STATUS`` read taking effect on an edge returns the value
before that edge (the interface description, sections 5.1 and 6). A queued
transfer therefore loads on the first edge at which a ``STATUS`` read would
return ``CFG_BUSY`` = 0 had nothing been queued. The bench measures that edge
with a lone CTRL write and one read per sequence, and it requires the read on
the edge before to return 1. The measurement holds for the queued sequences
only if both see the same interleaving of the two clocks' edges, so the bench
starts each of these sequences at a set phase: while the control port and the
crossing are idle, it stretches one low phase of ``axil_clk`` until its next
rising edge falls ``+axil_phase`` core periods (default 0.6) after a rising
edge of ``clk``. No phase is shortened, and a run that requests no alignment
sees the clocks of release 1.3.

The table lists each hunk of ``git diff 43e2818 -- tb/txe_tb.sv`` (release
1.3's bench, commit ``43e2818``) with its reason. The ECO level's copy of the
bench adds release 1.3's own hunks from ``eco/eco2.patch`` on top, which
still apply unchanged (with line offsets). No other line of the bench, and no
vector under ``tests/cases``, changed.

============================  ================================================  ==============================
Hunk                          Change and reason                                 Follows
============================  ================================================  ==============================
``@@ -74,11 +74,33``          Clock generator: plusargs ``+axil_start_ns``      Interface description 5.1;
                              (the start offset, default 4.321 ns) and          specification 9 (asynchronous
                              ``+axil_phase``, and the requested stretch of     clocks, any phase)
                              one low phase. Without a request the toggles
                              are those of release 1.3.
``@@ -1894,6 +1916,100``      New tasks: alignment, an aligned first write      Specification 9; interface
                              (which must land one edge after the aligned       description 5.1 and 6 (read and
                              edge), the load-edge measurement, the queued      write on one edge)
                              sequence (CTRL, clear, third write at a given
                              delay) and its placement before the load edge,
                              which fails the run if the write lands on or
                              after it.
``@@ -1916,6 +2032,9``        Each point of the three malformed-beat sweeps     Interface description 5.2 (the
                              starts at the aligned phase. The sweeps count     clear acts in the capture cycle)
                              core cycles from the write edge, which follows    and 6 (an error in that cycle
                              the capture by a fixed number of core cycles      wins)
                              only at a fixed phase.
``@@ -1989,6 +2108,12``       Declarations for the new checks                   none
``@@ -2032,6 +2157,11``       Range of three transfers, derived from the one-   Interface description 5.2
                              and two-transfer references: one more transfer,   (``CFG_BUSY`` until the last
                              and never within the range of two and its         handshake) and 6
                              margin.
``@@ -2052,18 +2182,41``      The load edge is measured. "Two clears" and       Interface description 6, rows
                              "clear and CTRL in an open transfer" place        "Two clears before a transfer
                              their last write on the edge before it, with      opens", "Clear followed by a
                              the same span bounds and ``FRAMING_ERROR`` at     CTRL write" and "Clear written
                              0. A new sweep moves the CTRL write from 4        on the edge at which a transfer
                              edges before the load edge to 3 after it: two     loads its held data"
                              transfers before, three on or after, the flag
                              at 0 at every point, and both outcomes must
                              occur.
============================  ================================================  ==============================

Two changes go beyond the named case. The second clear of "two clears" can
land on the load edge at some ratio just as the CTRL write did, so it is
placed the same way. The malformed-beat sweeps were aligned after the new
sequences moved the phase at which they started: the "clear in an open
transfer" sweep then failed at 6.000 ns (an error at core cycle 26 cleared
after an earlier one was kept), because its fixed count of core cycles after
the write edge holds only at one phase when the clock periods are not in the
ratio 2:1. Release 1.3's bench passed it by the phase at which the sweep
happened to start.

2. Checks seen failing
======================

``tests/bench_faults/`` holds two RTL faults of the configuration crossing.
``ctrl_merge`` merges a CTRL or THRESH write taken on the load edge into the
transfer that is loading (dirty is not set again, and the held data is loaded
one edge later from the registers, which then hold the written value), and
``ctrl_drop`` drops that write (dirty is not set again). A clear on the load
edge keeps its specified behaviour in both. ``make bench-faults`` applies each
to a copy of the RTL and passes only if the ``clear`` run fails at 6.000 and
at 6.667 ns. Both failed there, each with one error::

    PASS  ctrl_drop at 6.0 ns: the clear run failed as expected
    ERROR at 18859.283 ns: CTRL on or after the load of a queued transfer: CFG_BUSY for 21 control cycles, expected 25 to 34
    PASS  ctrl_drop at 6.667 ns: the clear run failed as expected
    ERROR at 19074.429 ns: CTRL on or after the load of a queued transfer: CFG_BUSY for 21 control cycles, expected 25 to 34
    PASS  ctrl_merge at 6.0 ns: the clear run failed as expected
    ERROR at 18859.283 ns: CTRL on or after the load of a queued transfer: CFG_BUSY for 21 control cycles, expected 25 to 34
    PASS  ctrl_merge at 6.667 ns: the clear run failed as expected
    ERROR at 19074.429 ns: CTRL on or after the load of a queued transfer: CFG_BUSY for 21 control cycles, expected 25 to 34

With release 1.3's bench, both faults passed the ``clear`` run at 6.000 and
6.667 ns in the project's simulator, so the new sweep is what catches them.
The targets' own verdicts were seen failing too: ``make bench-faults`` with a
patch that changes only a comment failed at both periods ("the clear run
passed"), and ``make bench-ratios`` on a file list that names the
``ctrl_drop`` copy failed at 6.0 ns. Both targets run in CI.

3. Clear run across clock ratios
================================

``make bench-ratios`` runs the ``clear`` run on the RTL in the project's
simulator at core periods of 6.000, 6.333 and 6.667 ns, each at two phases of
``axil_clk`` against ``clk``: the default (start offset 4.321 ns, alignment
0.6) and a shifted one (``+axil_start_ns=1.0 +axil_phase=0.25``). All six
passed, in CI's environment too. The table gives the load edge and the
outcomes, in control cycles from the edge that takes the first write.

===========  =======  =========  ==============  ====================================  ===================
Period (ns)  Phase    Load edge  Last write,     CTRL sweep, write edge:span           Malformed-beat
                                 span (two       (two transfers below the load edge,   sweeps switch
                                 transfers)      three from it)                        (core cycles)
===========  =======  =========  ==============  ====================================  ===================
6.000        default  10         9, 19           8:21 8:21 8:19 9:20 10:30 11:30       6, 6, 26
                                                 12:28 13:30
6.000        shifted  10         9, 19           the same                              7, 7, 27
6.333        default  10         9, 19           the same                              7, 7, 26
6.333        shifted  10         9, 19           the same                              6, 6, 25
6.667        default  10         9, 19           the same                              6, 6, 24
6.667        shifted  10         9, 19           the same                              6, 6, 24
===========  =======  =========  ==============  ====================================  ===================

The references gave 10 or 11 cycles for one transfer and 19 to 21 for two at
6.000 and 6.667 ns (18 to 21 at 6.333 ns), so two transfers are taken within
17 to 23 cycles (16 to 23) and three within 25 to 34 (24 to 34).
The CTRL sweep switches from two transfers to three exactly at the load edge
at every period and phase. The earliest edge that the third write can take is
8, two edges before the load edge, so the bench has two points before it.

4. Memory and the schedule of make signoff
==========================================

Release 1.4's ``make signoff`` ran the grade's sign-off beside the 150 MHz
part's and the views, and the kernel killed it. Each step's peak was measured
first on release 1.4's build (commit ``9a5673b``), each run in a folder of its
own, with ``scripts/mem_watch.py``, which samples the summed resident memory
of a command's process tree and the machine's used memory every 2 s. The
table gives the peaks.

=======================================  ==========  =======================  ========
Step                                     Tree peak   Largest process          Minutes
=======================================  ==========  =======================  ========
Sign-off run, ``txe_166``, 6 jobs        28.0 GB     sign-off, 13.0 GB        33.5
Sign-off run, ``txe``, 8 jobs            27.0 GB     sign-off, 10.1 GB        27.3
Sign-off run, ``txe_eco2``, 6 jobs       22.9 GB     sign-off, 14.0 GB        killed at 14.7
Views, ``make -j2 views``                5.0 GB      timer, 2.2 GB            20.5
Power run, idle                          4.3 GB      bench compiler, 3.7 GB   6.4
Layout to GDS, grade                     2.3 GB      router, 2.3 GB           3.7
Own checks, grade                        1.4 GB      timer, 1.3 GB            3.4
=======================================  ==========  =======================  ========

The ``txe_eco2`` run was killed by the kernel when it ran beside the
``txe_166`` run, the views and a testbench compile, at 47.2 GB on the
machine. Its parent process went, and its DRC and LVS children kept running
until they were stopped by hand, so ``mem_watch.py`` now stops what a step
leaves behind when it ends abnormally, and returns 128 plus the signal
number. The ``txe`` run of the table was started unintentionally by a dry run
(``make -n``) of the new target, whose recipe lines that call make run even
under ``-n``. It ran on an older build folder with this job's bench, and
its bench, coverage and mutant checks passed (mutants 86.7% and 80%, lines
99.674%, branches 99.094%).

Two sign-off runs at once need about 56 GB, so ``make signoff`` now runs the
three sign-off runs one after the other and puts beside each only light
steps. Steps that both run make on the 150 MHz part's stage stamps (its
views, ECO 2's layout and views, its own checks) never run together, since
each make rewrites those stamps: the first recorded run of the schedule
stopped at once when the views and ECO 2's layout did (a vanished
``1_floorplan.inputs.new``). The power runs of each level now run one after
the other. The table gives the steps.

====  ===================================  ===============================================
Step  Main step                            Beside it
====  ===================================  ===============================================
1     Views of ``txe``, then ECO 2's       Grade's layout to GDS, then its views
      layout, ECO and synthesis
2     Sign-off run of ``txe``              Views of ``txe_eco2``
3     Sign-off run of ``txe_166``          Power runs and own checks of ``txe``
4     Sign-off run of ``txe_eco2``         Power runs and own checks of ``txe_166``
5     Release runs of ``txe_166``, then    Power runs and own checks of ``txe_eco2``
      of ``txe_eco2``
====  ===================================  ===============================================

The 150 MHz part's synthesis and layout go first, as prerequisites of the
target. Each step's peak goes to ``build/signoff_memory.log``, and a step that
fails, is killed or times out fails the target while the later steps still
run.

The recorded run (section 5) gave the peaks below, from
``build/signoff_memory.log``. The machine column is the largest use of the
whole machine (total less available memory) while the step ran, so it
includes the step beside it.

=========================================  ==========  =====================  ========  ==========
Step of the recorded run                   Tree peak   Largest process        Minutes   Machine
=========================================  ==========  =====================  ========  ==========
1  Views of ``txe``                        5.1 GB      timer, 2.2 GB          16.1      13.6 GB
1  Layout of ``txe_eco2``                  1.8 GB      router, 1.8 GB         1.1       3.9 GB
1  Layout of ``txe_166`` (beside)          2.6 GB      router, 2.6 GB         3.7       13.6 GB
1  Views of ``txe_166`` (beside)           5.1 GB      timer, 2.2 GB          25.4      11.1 GB
2  Sign-off run of ``txe``                 27.2 GB     sign-off, 10.3 GB      29.1      28.9 GB
2  Views of ``txe_eco2`` (beside)          5.1 GB      timer, 2.2 GB          26.7      28.9 GB
3  Sign-off run of ``txe_166``             30.2 GB     sign-off, 12.7 GB      28.2      32.0 GB
3  Own checks of ``txe`` (beside)          4.6 GB      bench compiler, 4.0    32.8      32.0 GB
4  Sign-off run of ``txe_eco2``            33.2 GB     sign-off, 12.9 GB      28.4      34.0 GB
4  Own checks of ``txe_166`` (beside)      4.6 GB      bench compiler, 4.0    34.2      34.0 GB
5  Release run of ``txe_166``              31.0 GB     sign-off, 13.1 GB      33.3      32.5 GB
5  Release run of ``txe_eco2``             32.1 GB     sign-off, 13.0 GB      34.7      32.8 GB
5  Own checks of ``txe_eco2`` (beside)     4.7 GB      bench compiler, 4.1    46.1      32.5 GB
=========================================  ==========  =====================  ========  ==========

The whole ``make signoff`` peaked at 33.7 GB over its process tree and the
machine at 34.0 GB, against 47 GB, so it stayed under the 40 GB aimed at
with 6 GB to spare. The 150 MHz part's synthesis and layout before step 1
are not in the step log, only in the whole run's peak. A single sign-off run
reached 33.2 GB (``txe_eco2``), more than the 28.0 GB measured beforehand,
so two must never run together on this machine. The two steps with ``exit
2`` are the own checks of the 150 MHz part and of the ECO layout, which
fail on the listed power ceiling (section 7).

5. Verdicts
===========

``make signoff SIGNOFF_ARGS=--record`` of commit ``65b9cf5`` ran from a clean
checkout with an empty build folder, unattended and without a break, to its
end. The sign-off verdicts were::

    SIGNOFF OPEN txe (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
    SIGNOFF PASS txe_166: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS txe_eco2: 31 passed; not applicable: levels, faults, record

and the release runs inside it, after the three runs had written their
figures (``make release-runs``, each in a folder of its own)::

    SIGNOFF PASS txe_166: 32 passed; not applicable: levels, faults
    SIGNOFF PASS txe_eco2: 32 passed; not applicable: levels, faults

Both release runs compared the recorded figures, 26 of 26 each.
``runs/signoff_excerpt.rst``, section 12, has every check's line. The open
item of ``txe`` is the power goal of ``tb/pending``. The ``txe_166`` rows
left ``tb/pending`` with the corrected bench: ``bench`` 16 of 16,
``gatesim`` 24 of 24 on the synthesized and routed netlists, ``coverage``
(lines 99.674%, 1,223 of 1,227, and branches 99.094%, 547 of 552) and
``mutants`` (86.7% caught, 80% in control) passed, the same figures as
release 1.3's at 6.667 ns.

Every own check of the three layouts passed but one. The 150 MHz part's
56.6 mW cell-power ceiling failed on ``txe`` and on the ECO layout (61.486
mW, the listed power goal), so the target ended with ``make`` error 2. On the
grade, the block power was 81.774 mW against 85.5, idle 4.1% and quarter rate
32.2%, clock gating 99.43%, the four-state run and the scan shift of all 17
chains passed, insertion 2.397, 1.541 and 1.037 ns at the three corners, the
hand-off SDC and the models against sign-off, the LEF against release 1.1's,
and the worst SRAM hold at the fast corner +0.060 ns. ``make
check-release-def`` found the 150 MHz part's DEF byte-equal to release 1.2's
and its fault run failed as required, and ECO 2's comparison, XOR, guard
faults and spacing check passed with their fault runs.

The layouts equal release 1.4's. Sign-off's ``rebuilt`` passed on each
level (the committed views equal those built in the run), the run left
``runs/signoff.csv`` unchanged, and a comparison by hand found the three
routed DEFs byte-equal to those of release 1.4's recorded run (commit
``9a5673b``) and the GDS files equal record by record but for the dates in
the library and structure headers.

6. Run time
===========

The recorded ``make signoff`` took 196 minutes (3 h 16 min), from 20:39 to
23:55 on the machine's clock. Step 1 took about 25 minutes (the grade's views
ran without parallel jobs and held it up), and steps 2 to 4 took 29 to 34
minutes each, set by the sign-off run or by the own checks beside it. Step 5
took 68 minutes, two release runs one after the other. The release 1.4 run
took 170 minutes with the sign-off runs side by side, and was killed.

CI (``.ci/run`` with an empty home folder) on a clean clone of commit
``2c9d08a`` passed in 17 minutes, run beside the first step of the recorded
run, and on a clean clone of the records' commit ``f7ed43a`` in 22 minutes,
alone on the machine. It now includes the clear runs across ratios and the bench faults,
which take about 5 seconds.

7. What failed or went unchecked
================================

* The 150 MHz part's full-load power goal stays open in ``tb/pending`` with
  its figure, and its own ceiling fails on ``txe`` and the ECO layout, as in
  releases 1.2 to 1.4. No release run was made of ``txe``.
* The ratio runs cover the RTL only, in the project's simulator, at three
  periods and two phases. Sign-off ran the bench on both netlists at the
  levels' own periods (6.667 and 6.000 ns) and at the default phase only.
* The earliest edge that the bench's third write can take is two edges
  before the load edge, at every ratio run. A slower write path would leave
  the case unplaced, and the bench would then fail there, not pass.
* At the shifted phase and 6.333 ns the closest rising edges of the two
  clocks in an aligned sequence are about 45 ps apart, by calculation from
  the periods as the simulator rounds them. At the default phase they are at
  least 102 ps apart.
* After the first aligned sequence, the later parts of the ``clear`` run
  start at other phases than in release 1.3, so release 1.3's exact edge
  order holds only for the other runs and the first part of ``clear``.
* ``eco/eco2.patch`` still applies to the corrected bench, with line
  offsets, and ``patch`` leaves ``.orig`` copies in the ECO's source folder,
  which nothing reads.
* The step peaks come from one run at 8 sign-off jobs. The 40 GB aim leaves
  6 GB to the largest peak seen (34.0 GB); a sign-off run grew by 5 GB
  between the measurement and the recorded run.
* Items of release 1.4 that concern the unchanged layouts still hold:
  capture mode untimed, no test patterns, DRC with the main rules only,
  mutant proofs from the zero state, the status copy during a core reset.
* No limit was found to misstate the requirements.
