.. ----------------------------------------------------------------------------
.. 14_grade166.rst
.. Speed grade at 166.7 MHz and release 1.4
.. ----------------------------------------------------------------------------

==========================================================
Run 14: speed grade at 166.7 MHz and release 1.4
==========================================================

Release 1.4 is the block re-implemented from release 1.2's RTL at a 6.000 ns
core clock, as level ``txe_166``, in the outline and pins of the 150 MHz part
(the specification, section 20). The 150 MHz part is unchanged: its routed
DEF, rebuilt with every shared file of this run, is byte-equal to release
1.2's (``make check-release-def``), so ECO 2 and release 1.3 rebuild as
before.

1. Plan and review
==================

The plan is the specification, section 20: the budget of each path class at
6.000 ns, the SRAM advance window, ``scan_out`` in ``func``, the register
paths and the clock tree. One independent review, given only the
requirements, the grade's limits and the specification, found 20 points
before the grade's first sign-off run (design review, rows G1 to G20). Five
changed the plan's figures (the port budgets with the port register's
offset, the clock-gate enables fed from ports, the SRAM read with the clock
derates, the hold window at the fast corner, one register derivation), one
changed the ``scan_out`` budget from a chip figure that the plan could not
source (2.0 ns) to what test access observes in ``func`` (nothing, so 0 ns),
and the rest added text, a release table row and a check table.

The grade's limits are locked in ``signoff/txe_166.limits.toml``. Its
configuration, ``signoff/txe_166.toml``, sets ``TXE_GRADE`` = 166 in both
modes, holds the ports, pins, pin order and outline against the 150 MHz
part's routed DEF (``[frozen]``), and runs the testbench at 6.000 ns from a
design file that make writes from ``design.json`` with that period alone
changed.

2. Attempts
===========

Every attempt was a full layout from synthesis or from the stage that its
change touched, to detailed routing where it got there, at 8 threads. The
table gives each attempt's change, the flow's own figures (the kit's
extraction, slow corner for setup and insertion, fast for hold) and the
figure that decided the next step. Power was measured with sign-off's power
check on the layout. Attempts b to h share one synthesis and placement,
attempts i to k another, and n and o a third (the synthesis changed with the
``scan_out`` budget, the placement with the held input nets).

=======  ======================================  ========  =======  =========  ===================================================
Attempt  Change                                  Setup     Hold     Insertion  Decided by
                                                 (ns)      (ns)     late (ns)
=======  ======================================  ========  =======  =========  ===================================================
a        150 MHz settings and scan budgets at    -0.327    n/a      n/a        Stopped at the global route's 0.1 ns guard:
         6.000 ns                                (global                       ``u_lane_3.u_cache.stored[13]`` to ``scan_out[0]``
                                                 route)                        against 5.0 ns, ``scan_in[13]`` at ``SCD`` against
                                                                               5.0 ns
b        ``scan_out`` 2.0 ns in the flow mode,   +0.500    +0.095   2.869      Insertion over 2.7 ns: ``u_stage.push_data[37]``,
         ``scan_in`` setup false there                                         unit gate 0.28 ns later than at 150 MHz
c        b, tree loads scaled by 2.0             +0.270    +0.095   2.691      Insertion within 9 ps of the cap
d        b, no ``sg13g2_buf_4`` in the tree      +0.425    +0.095   2.675      Insertion within 25 ps of the cap
e        d, span 120 um                          +0.274    +0.075   2.672      As d
f        d, spans 80 and 90 um                   +0.054    +0.072   2.535      Sign-off setup +0.136 ns (``dct_ready`` to
                                                                               ``clockgate$_384``), full-load power about
                                                                               91 mW at 6.000 ns (scaled)
g        b, spans 80 to 100 um (80 kept)         +0.296    +0.053   2.591      Sign-off setup +0.283 ns, hold +0.106 ns, power
                                                                               85.14 mW against 85.5 mW (10,362 tree buffers,
                                                                               7,978 at 150 MHz)
h        d, spans 60 and 70 um                   +0.015    +0.069   2.795      Insertion over the cap
i        ``scan_out`` 0 ns (new synthesis),      -0.114    n/a      n/a        Stopped at the global route: ``dct_ready`` to
         spans as g                              (global                       ``clockgate$_382``, port buffer turned into a
                                                 route)                        ``sg13g2_dlygate4sd1_1`` (0.326 ns) by hold repair
j        i, setup margin 0.15 ns                 +0.278    +0.054   2.589      Power 82.73 mW, 80 um span
k, m     j, widest span under 2.30 ns (100 um)   +0.377    +0.067   2.396      Sign-off port buffer check: a repair moved
                                                                               ``u_rst_sync_core.stage1`` ``RESET_B`` onto
                                                                               ``rst_n`` ahead of its buffer
n        m, every port net held                  n/a       n/a      n/a        Stopped at the finish stage: one output's net
                                                                               (``u_dct_out.dct_data[0]`` to its port buffer)
                                                                               over the antenna ratio on Metal5, unrepaired
o        m, input nets held                      +0.278    +0.050   2.384      Power 84.30 mW (80 um span, 10,354 tree buffers);
                                                                               sign-off's ``sdc`` check failed the 0 ns
                                                                               ``scan_out`` budget (its maximum must lie above 0)
p        o, ``scan_out`` 0.1 ns in ``func`` and  +0.367    +0.071   2.373      Kept: 120 um span, 127,063 cells, power 81.77 mW
         the flow mode
=======  ======================================  ========  =======  =========  ===================================================

Attempt a showed that the flow mode, which times the test inputs free at the
core period, repaired the scan ports against the shift budget at 6.000 ns.
The grade's constraints give ``scan_out`` its ``func`` budget in the flow
mode too and drop ``scan_in``'s setup there, as in ``func``.

Attempts b to h were about the clock tree. Attempt b's tree ran 0.27 ns later
at its register mean than release 1.2's, 2.377 ns against 2.109 ns, and the
latest registers were the staging unit's, behind ``u_stage.u_unit_gate``
(1.43 ns there, 1.15 ns at 150 MHz). The trunk took one buffer level more
above the lane and unit gates, and the placement decided it: the root had the
same 46 sinks as at 150 MHz. Larger tree buffers (c, d) and the 120 um span
(e) took 0.18 to 0.20 ns off, not enough. Smaller spans took 0.28 to 0.33 ns
off, but about 2,400 more leaf buffers and more padding buffers above the
gates cost 4.7 mW at 150 MHz activity (g), which left 0.36 mW under the power
limit. The trees also grew 0.14 to 0.45 ns from the tree stage to the routed
layout, against 0.10 to 0.12 ns at 150 MHz, and the span with the earliest
last arrival at the tree stage was not the one with the earliest routed
insertion (i's placement: 80 um, 2.189 ns at the tree stage and 2.589 ns
routed, against 100 um, 2.257 and 2.396 ns). The grade therefore keeps the
widest span whose last arrival at the tree stage stays under 2.30 ns, or the
earliest if none does (a setting of the span hook that the 150 MHz part does
not set).

Attempt i stopped on ``dct_ready``. The path ran through the input's port
buffer, which hold repair had turned into a delay cell for the hold of the
port's registers, and a ``sg13g2_nor3_1`` of 0.767 ns into the gate's
enable::

    Startpoint: dct_ready (input port clocked by clk)
    Endpoint: clockgate$_382 (rising clock gating-check end-point clocked by clk)
       2.700    4.914 v input external delay
       0.326    5.246 v input26469/X (sg13g2_dlygate4sd1_1)
       0.164    5.410 ^ remap31762/Y (sg13g2_inv_8)
       0.273    5.684 v remap31763/Y (sg13g2_nand2_2)
       0.322    6.006 v _112907_/X (sg13g2_a21o_2)
       0.310    6.316 v _127764_/Y (sg13g2_nand2b_2)
       0.767    7.083 ^ _127765_/Y (sg13g2_nor3_1)
       1.544    7.544   clock network delay (propagated)
      -0.371    6.973   library setup time
      -0.114   slack (VIOLATED)

The global route read setup up to 0.3 ns worse than the tree stage, so the
tree stage and the global route of the grade repair setup with 0.15 ns in
hand (j). The same path then met with +0.278 ns at the end of the flow (o).

Sign-off does not take an output budget of 0 ns (the maximum must lie above
0), so ``scan_out`` of the grade takes 0.1 ns in ``func`` and in the flow
mode (p). That moved the placement's repairs, and the widest span under the
limit was then 120 um (2.286 ns at the tree stage), which took 2,900 fewer
tree buffers than o's 80 um and 2.5 mW less power.

Attempt m passed every sign-off check run on it but one: ``electrical``
failed ``port_buffers`` on ``rst_n``, which had lost its buffer to a repair
that moved the reset synchronizer's first stage onto the port's net. The
grade holds the nets of its inputs, but the clocks, from the placement on
(``hold_port_nets``). Holding the outputs' nets as well (n) left the net
from ``u_dct_out.dct_data[0]`` to its port buffer with an antenna ratio of
344 on Metal5 against 200, which the router's repair could not mend, so only
the inputs are held (o).

3. Register paths
=================

The worst register class of release 1.2, ``u_lane_N.u_store.read_pair`` to
``u_lane_N.u_cluster.distance``, closed without an attempt of its own.
Synthesis to 6.000 ns and the repairs at 6.000 ns rebuilt the distance sums.
The table compares the worst path of the class in the flow's own timing of
release 1.2's layout and of attempt o's (p's differs only by the placement
repairs).

==========================  ============================  ============================
Quantity                    Release 1.2, 6.667 ns         Grade, 6.000 ns (attempt o)
==========================  ============================  ============================
Worst path                  ``u_lane_2.read_pair[0]`` to  ``u_lane_6.read_pair[1]`` to
                            ``distance[2][8]``            ``distance[0][8]``
Gates after the flop        28                            27
Gates of drive 2 or more    3                             9
Data arrival                8.002 ns                      7.057 ns
Slack (flow)                +0.206 ns                     +0.443 ns
==========================  ============================  ============================

No class needed the three attempts of section 20.5 of the specification, so
no row of ``tb/pending`` lists a path class of the grade. The table gives the
worst path of each class in attempt o's layout (flow timing, slow corner).
Sign-off of the kept layout p gives +0.524 ns of setup at the slow corner
(section 7).

======================================  =========  =================================================
Class                                   Slack      Worst path
======================================  =========  =================================================
``dct_ready`` to a clock gate's enable  +0.278 ns  ``dct_ready`` to ``clockgate$_350/GATE``
``m_dma_tready`` to a register          +0.339 ns  to ``u_fifo.buffer_count[1]``
Store read to distance sum              +0.443 ns  ``u_lane_6.u_store.read_pair[1]`` to ``distance[0][8]``
``s_pix_tvalid`` to the unit gate       +0.501 ns  to ``u_dist.u_unit_gate.u_cell/GATE``
SRAM read to its register               +0.503 ns  ``u_fifo.u_ram`` to ``u_fifo.captured_data[58]``
Register to ``m_dma_*``                 +0.824 ns  ``u_fifo.m_dma_tdata[58]``
Register to ``dct_*``                   +1.001 ns  ``u_dct_out.dct_data[17]``
Register to an SRAM input               +1.136 ns  ``u_stage.credit[0]`` to ``u_stage.u_ram_0`` ``A_MEN``
Reset recovery                          +1.147 ns  ``u_rst_sync_core.stage2`` to a cache valid bit
======================================  =========  =================================================

4. SRAM clock advance
=====================

The SRAM branches keep release 1.2's structure. The table gives, from ``make
report-sram`` on the grade's layout with sign-off's extraction, the advance
over the register mean, the read time and the worst hold slack at each
corner.

=====================  =======  =====  ============  =======  =====  ============
SRAM                   Advance  Read   Hold slack,   Advance  Read   Hold slack,
                       slow     slow   slow          fast     fast   fast
                       (ns)     (ns)   (ns)          (ns)     (ns)   (ns)
=====================  =======  =====  ============  =======  =====  ============
Cache, lane 0          0.893    5.474  0.308         0.358    1.999  0.060
Cache, lane 1          1.080    5.427  0.270         0.451    1.985  0.068
Cache, lane 2          1.060    5.434  0.405         0.441    1.987  0.150
Cache, lane 3          1.270    5.419  0.559         0.523    1.982  0.201
Cache, lane 4          1.424    5.455  0.586         0.597    1.994  0.213
Cache, lane 5          1.405    5.429  0.696         0.589    1.985  0.263
Cache, lane 6          1.246    5.417  0.552         0.511    1.982  0.190
Staging 0              1.062    5.571  0.626         0.431    2.033  0.197
Staging 1              1.060    5.568  0.603         0.431    2.031  0.190
Output FIFO            0.920    5.453  0.299         0.376    1.994  0.080
=====================  =======  =====  ============  =======  =====  ============

The hold slack is the worse of the address and control pins and the data
pins. The advance, 0.893 to 1.424 ns at the slow corner, is 0.03 to 0.06 ns
below release 1.2's, because the grade's register mean arrives 0.04 ns
earlier (2.203 against 2.240 ns), and it stays inside the window of the
specification, section 20.3 (0.42 ns to about 3 ns). The read paths meet with
+0.5 ns or more (section 3). The worst hold slack is 0.270 ns at the slow
corner and 0.060 ns at the fast corner (lane 0's data pins), against 0.243
and 0.044 ns at release 1.2; hold repair put delay cells on the pins short
of it. The figures come from ``make report-sram`` with sign-off's extraction
of the kept layout in a run of the parasitics alone, before the recorded
run.

5. Clock tree
=============

The kept tree (attempt p) took the 120 um span. The trials at the tree stage
gave 2.382, 2.526, 2.458, 2.286 and 2.381 ns of last arrival at 80, 90, 100,
120 and 140 um, and 120 um was the only span under the 2.30 ns limit. The
table compares the trees.

===================================  ====================  ====================
Quantity                             Release 1.2           Grade (p)
===================================  ====================  ====================
Span                                 120 um                120 um
Tree buffers                         7,978                 7,439
Register mean, tree stage, slow      2.017 ns              2.000 ns
Latest register, routed, late        2.353 ns (sign-off)   2.373 ns (flow)
Clock power, full load               16.9 mW at 150 MHz    20.7 mW at 166.7 MHz
===================================  ====================  ====================

Sign-off of the kept layout gives a mean register arrival of 2.064 ns at the
slow corner, 148 ps from the port registers to the mean (limit 300 ps) and
113.6 ps of clock-pin slew at the typical corner (limit 150 ps). ``make
check-clock-latency`` on the same extraction gives the insertion at each
corner (section 7).

6. Spare groups
===============

The grade places the same 150 groups of 14 cells as the 150 MHz part, from the
same script, at the same grid places: ``make own-checks-166`` ran the spare
check on the grade's layout (every group complete, tied and dont_touch, worst
reach 145.3 um). No spare cell is used.

7. ECO 2 findings
=================

Two points of release 1.3 stayed open in run record 13: the ECO stages'
guards had never been seen failing on a bad input, and the wider spacing of
the clock nets with a non-default rule near the change rested on the grown
obstacles of the scratch route alone. ``scripts/eco2_faults.mk`` closes both,
and ``make signoff-eco2`` runs its three targets. They only read the
release 1.2 database or the ECO layout.

7.1 Stage guards
----------------

``make eco2-guard-faults`` runs the committed plan through the spare and
route stages first (they pass, and the wire list is byte-equal to release
1.3's), then five doctored inputs through the stage that each concerns. A
case passes when the stage exits non-zero with its own message.

==========  ====================  =====================================================
Case        Stage                 Doctored input
==========  ====================  =====================================================
resize      eco_spare.tcl         plan with ``resize spare_145_nand_0 sg13g2_nand2_2``
move        eco_spare.tcl         plan with ``move spare_145_nand_0 1935.36 1645.92``
metal5      eco_metal_route.tcl   rewired database in which ``eco2_rdata4_c`` has a
                                  Metal5 segment and is marked special
window      eco_metal_route.tcl   rewired database with routing obstructions on Metal1
                                  to Metal4 across the window's side
readback    eco_metal_splice.tcl  wire list in which one point of ``eco2_info_read_n``
                                  carries an extension of 100
==========  ====================  =====================================================

Every case stopped its stage as expected::

    eco2-guard-faults: resize   stopped as expected: eco_spare: cannot read plan line 'resize spare_145_nand_0 sg13g2_nand2_2'
    eco2-guard-faults: move     stopped as expected: eco_spare: cannot read plan line 'move spare_145_nand_0 1935.36 1645.92'
    eco2-guard-faults: metal5   stopped as expected: ECO_ROUTE FAULT eco2_rdata4_c has a shape on Metal5
    eco2-guard-faults: window   stopped as expected: ECO_ROUTE FAULT _035275_ leaves the window
    eco2-guard-faults: readback stopped as expected: SPLICE FAULT eco2_info_read_n reads back differently

Three limits of the guards were found and left as they are. The plan reader
knows only ``net`` and ``connect`` lines, so a resize or move stops there,
and the spare stage's own comparison of every cell before and after the plan
was not seen failing, since no input reaches it between its two snapshots
(sign-off's ``cells_resized`` and ``cells_moved`` goals and ``make
eco2-compare`` cover the result). The route stage takes its allowed layers
from the same setting that caps the router, and reads its settings after
``TXE_FLOW_OVERRIDES``, so no setting can make the layer guard fail. It was
seen failing only on a planned net marked special, which the stage does not
reroute. The splice stage compares the rebuilt wire with the text that it
was built from, so it proves the copy and not the route.

7.2 Spacing to nets with a non-default rule
-------------------------------------------

``scripts/eco/ndr_spacing.py`` builds, from the technology LEF and the DEF,
the shapes of the plan's eight nets and of every net with a non-default rule
(62 nets, rules ``CTS_NDR_0`` and ``clock_trunk``), and compares the smallest
distance on each layer with the rule's spacing there. Pin-access pieces
marked ``TAPER`` are held to the layer's own spacing. ``make
eco2-ndr-spacing`` on the ECO layout passed all 388 pairs of ruled net and
layer. The table lists the closest.

======  =================  =========  =====  =========  =========  ========
Layer   Net with a rule    Rule       Basis  Spacing    Closest    Margin
                                             (um)       (um)       (um)
======  =================  =========  =====  =========  =========  ========
Metal3  clknet_0_axil_clk  CTS_NDR_0  layer  0.210      18.774     +18.564
Metal3  clknet_0_axil_clk  CTS_NDR_0  rule   0.440      19.053     +18.613
Metal4  clknet_0_axil_clk  CTS_NDR_0  rule   0.560      20.736     +20.176
Metal4  axil_clk           CTS_NDR_0  rule   0.560      29.080     +28.520
======  =================  =========  =====  =========  =========  ========

No new wire comes within 18 um of a ruled net, so the ECO route needs no
change. ``make eco2-ndr-spacing-fault`` moves a Metal3 segment of
``_035305_`` to 0.325 um beside ``clknet_0_axil_clk`` (clear of the layer's
0.210 um, under the rule's 0.440 um) in a copy, and the check failed on it
with ``FAIL  spacing to rule: 1 of 388 pairs of net and layer closer than
their spacing`` and exit code 1. It also exits 2 on a missing net, an
unknown via or an unknown rule.

8. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``9a5673b`` with an empty build folder. It rebuilt release 1.2 (routed DEF
byte-equal to release 1.2's, ``make check-release-def``, and its fault run
failed as required), ECO 2 on it, and beside them the grade, each with its
views, sign-off, power runs and own checks. The grade's sign-off run inside
it was killed by the kernel for lack of memory, after its ``crossings``
check, while the 150 MHz part's sign-off and the views of both ran beside it.
Every other step of the grade's chain ran to its end (power runs, own checks,
the floorplan and scan check, the hand-off SDC and models, the LEF, the SRAM
report); ``check-power-ratio-166`` failed for want of the sign-off report.
``make signoff-166 SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` then ran the
grade's chain again on the same checkout, beside ECO 2's, and its figures
are those below (it ended with exit 0). The whole ``make signoff`` took
170 minutes and ended with an error from the listed power ceiling of the
150 MHz part (61.49 mW against 56.6 mW, on release 1.2 and 1.3) and from
the grade's killed run. Every other own check of releases 1.2 and 1.3
passed, ECO 2's new ones included: ``eco2-guard-faults`` (all five
doctored inputs stopped their stage), ``eco2-ndr-spacing`` (388 pairs at or
beyond their spacing) and its fault run, beside ``eco2-compare``, its fault
run and the GDS XOR.

The verdicts were::

    SIGNOFF OPEN txe (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
    SIGNOFF PASS txe_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF OPEN txe_166 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults, record

The open items of ``txe`` and ``txe_166`` are the rows of ``tb/pending``:
the power goal of the 150 MHz part, and the testbench's ``clear`` run at the
grade's period with the checks that repeat it (section 9). Every other check
of the grade passed, among them ``frozen`` (ports, pins, pin order and
outline of the 150 MHz part's routed DEF), ``equiv``, ``drc``, ``lvs``,
``ir`` (0.14%), ``power`` and ``goals`` (throughput 333.3 Mpixel/s, die area,
power 81.77 mW against 85.5 mW) and ``rebuilt`` (the committed views equal
the rebuilt ones).

The table gives the grade's figures from that run.

=======================================  ==========================  ==========================
Quantity                                 Limit                       Grade (release 1.4)
=======================================  ==========================  ==========================
Setup slack, ``func``, slow              0 ns                        +0.524 ns
Hold slack, ``func``, fast               0 ns                        +0.103 ns
Setup and hold slack, ``shift``          0 ns                        +1.053 ns, +0.110 ns
``clk`` insertion, late, derated         2.7 ns                      2.397 ns slow, 1.541 ns
                                                                     typical, 1.037 ns fast
Port registers against the mean          300 ps                      148 ps
Clock-pin slew, typical                  150 ps                      113.6 ps
Block power, full load, typical          85.5 mW                     81.77 mW (70.21 mW in cells)
Idle and quarter rate against full load  15%, 40%                    4.1%, 32.2%
Flops behind clock gates                 92%                         99.43% of 25,629
Sustained throughput                     124.42 Mpixel/s             333.3 Mpixel/s at 6.000 ns
Starting utilization                     62%                         62.2%
Routed cells, utilization                                            127,063, 0.685
=======================================  ==========================  ==========================

Sign-off's worst setup path of the grade runs from ``u_stage.owner[0][1]``
to the enable of the staging SRAM's clock gate, ``u_stage.u_ram_0``, which
samples its enable at the head of the SRAM branch, ahead of the registers
(``runs/signoff_excerpt.rst``, section 11, which gives every check's slack).

Every own check passed on the grade's layout: clock gating, the four-state
run, the scan shift of all 17 chains, no TopMetal2 shape, the insertion at
each corner, the spare groups, the floorplan and scan check, the hand-off SDC
and the models against sign-off, the LEF against release 1.1's, and the idle
and quarter-rate ratios with the block power under 85.5 mW. The worst SRAM
hold is +0.060 ns at the fast corner (section 4). The equivalence of the
routed netlist with the RTL was proved by sign-off, with ``scan_en`` held at
0, and by ``make equiv-layout-166`` in CI.

9. What failed or went unchecked
================================

* The grade is not signed off. The locked testbench fails its ``clear`` run
  at the grade's 6.000 ns period, on the RTL and on both netlists, and
  coverage and the mutant runs stop on it. At this clock ratio the run's
  CTRL write lands on the ``axil_clk`` edge at which the second configuration
  transfer loads its held data, so a third transfer carries it, as the
  interface description, section 6, specifies; the bench expects two (17 to
  23 control cycles of ``CFG_BUSY``, measured 29). A trace of the
  configuration crossing at 6.000 and 6.667 ns in the project's simulator
  shows the edge. The bench cannot change in this release, so ``bench``,
  ``gatesim``, ``coverage`` and ``mutants`` of ``txe_166`` stand in
  ``tb/pending``. These are no path class, and no physical attempt can
  close them. The release run of the sign-off command was therefore not run
  on the grade.
* The grade's sign-off inside ``make signoff`` was killed for memory (section
  8), and the grade's chain was run again on the same checkout.
* ``scan_out`` takes 0.1 ns in ``func``, the least output budget that
  sign-off takes (it fails 0 ns). The figure rests on no chip document: the
  chip's test access observes the port only in shift.
* The tree span rule rests on the seven trees of section 2. The trees moved
  by up to 0.45 ns between the tree stage and the routed layout, and the
  span that the rule picks follows the placement, which every change of the
  constraints or settings moved.
* The views were committed from a build at 8 threads; the recorded run built
  them at 2 threads and sign-off's ``rebuilt`` compared them equal.
* Capture cycles (``test_mode`` 1, ``scan_en`` 0) are timed in no mode, as
  for the 150 MHz part. No test patterns were generated for the grade.
* The ECO 2 stages' cell comparison was not seen failing, and the layer guard
  only on a planned net marked special (section 7.1).
* DRC runs with the PDK's main rules only, and mutant proofs start from the
  zero state, as for the 150 MHz part.
