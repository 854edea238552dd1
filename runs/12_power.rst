.. ----------------------------------------------------------------------------
.. 12_power.rst
.. Clock power recovery, spare cells and release 1.2
.. ----------------------------------------------------------------------------

==========================================================
Run 12: clock power, spare cells and release 1.2
==========================================================

Release 1.2 re-implements release 1.1's RTL, now folded into the tree, with
a clock tree sized for power and 150 spare cell groups. The target was a
full-load standard-cell power of at most 56.6 mW, 15% below release 1.1's
66.60 mW. It was missed: release 1.2 draws 61.49 mW. This record gives
the starting point, the trials and what limits the result.

Starting point
==============

The plan (power report, section 5) tabulates release 1.1's tree by level.
Its clock network took 25.36 mW at full load: 13.04 mW in the 782 buffers
behind the unit and lane gates, which toggle on almost every cycle while
blocks stream, 7.24 mW in the 6,463 buffers behind the leaf gates, 2.90 mW in
the 1,071 leaf gates and 2.02 mW above every gate. The registers took
28.0 mW and the combinational logic 13.2 mW.

Trials were ranked by ``flow/power_estimate.tcl``, which runs the sign-off
power engine on a trial's DEF with the switching activity recorded by
release 1.1's sign-off run. On release 1.1's own layout and extraction it
gave 25.8 mW for the clock network and 28.0 mW for the registers (sign-off
25.36 and 28.00), and on trial C1 19.8 mW of clock power against
sign-off's 18.86 mW. On wire estimates before extraction it reads
about 1 mW high. Cells that synthesis named anew take a default activity, so
the combinational figure of a trial is only compared between trials.

Trials
======

Each trial is a layout to detailed routing at the commit of its stage. The
first group started from the placement of the folded netlist without
spares, the rest from the placement with spares. Clock and register power
are the estimate's, insertion is the flow's late, derated figure at the slow
corner, and slack is the flow's (setup at slow, hold at fast).

=====  ==========================================  ==========  ==========  ===========  ==========  ==========
Trial  Change                                      Clock (mW)  Regs (mW)   Insert (ns)  Setup (ns)  Hold (ns)
=====  ==========================================  ==========  ==========  ===========  ==========  ==========
base   release 1.0 flow, folded netlist            24.7        28.2        2.550        +0.224      -0.004
A1     P1, P2: ``buf_4`` leaf clusters at 150 ps,  22.3        28.2        2.609        +0.134      +0.090
       root buffers behind gates sized by load
A2     P3: leaf subtrees built first and padded    30.0        28.2        3.313        +0.097      +0.030
       behind their gates
A3     P4: every buffer below the root sized by    18.5        28.1        2.755        +0.204      +0.056
       load, tree evened out again
A4     A3 with the trunk left at its sizes         18.9        28.1        2.912        +0.076      +0.082
A5     A3 with the builder's sizes restored on     18.8        28.1        2.790        +0.159      +0.075
       paths of registers 100 ps late
C1     A5 at 50 ps, ``buf_8`` leaves, spares       19.8        28.6        2.711        +0.195      +0.085
T2     C1 with inverters allowed                   21.5        28.6        2.663        +0.148      -0.017
T3     C1 with 200 um leaf clusters                20.2        28.5        2.769        +0.067      +0.040
T5     C1 with leaf gates drawn to their unit      20.6        28.6        2.648        +0.113      +0.047
C6     C1 with power-priced placement              20.7        28.4        2.697        +0.127      +0.082
C7     C6 with a power test for the repairs        19.9        28.5        2.543        +0.126      +0.009
C11    C1 with loads scaled by 1.3, buffers grown  19.1        28.5        2.484        +0.004      -0.136
       after evening, spares on leaf gates
C13    C11 with the restore at 20 ps and the       19.7        28.5        2.421        +0.169      +0.096
       routed repair
C15    C13 with one diode per trunk gate input     19.8        28.5        2.417        +0.152      +0.079
C16    C15 with clock buffers grown on the global  n/a         n/a         2.402        +0.136      +0.070
       route
final  C16 with pins frozen at release 1.1's and   n/a         n/a         2.378        +0.109      +0.086
       three diodes per trunk gate input
=====  ==========================================  ==========  ==========  ===========  ==========  ==========

A1 filled no leaf clusters: ``sg13g2_buf_4`` reaches fewer registers at the
slew aim, so the builder made more leaves (9,058 buffers behind two gates
against 7,545), and saved 2.4 mW in smaller cells. A2 measured each leaf
subtree's depth with the clock still unbuffered above the gates, so slow
edges inflated every depth, and the tree above then waited for the deepest:
1,028 padding buffers, 5.3 mW more and 3.31 ns of insertion. The padding that
P3 aimed at was in any case small: of the 668 buffers behind the first gate
level in trial C1, 103 are short single-load padding (0.8 mW); the rest are
repeaters and branches that reach the leaf gates over a lane (review row W5).

Sizing by load (A3) saved 6.2 mW of clock power but spent the insertion
margin, because every stage got slower. Restoring the builder's sizes on the
clock paths of late registers (A5, C1, C13) took the insertion back. C1 read
2.699 ns at the slow corner on sign-off's extraction, 1 ps under the cap,
because the tree was evened out after the sizing and moved loads onto
buffers that had already shrunk. Sizing on loads scaled by 1.3 for routing,
growing buffers left over their load after the evening, and restoring every
path more than 20 ps late (C13) gave 2.42 ns at the same power. Sign-off's
power analysis of C1 gave 60.39 mW of cell power, and of C16 60.36 mW.

Inverters (T2), wider leaf clusters (T3), leaf gates moved toward the centre
of their unit (T5) and power-priced placement and repair (C6, C7) saved
nothing over C1.

Routing fixes
=============

With the smaller buffers, clock arrivals follow the routed wires more closely
than the estimates before routing, and C11 missed hold at the fast corner by
0.136 ns after routing. The routed design now gets a repair of setup and hold
on extracted parasitics, with incremental routing, before fill. It inserted
823 hold buffers in C13 and none in the final layout, whose routed slack met
both targets (setup +0.099 ns, hold +0.086 ns on the router's extraction).

A sign-off clocks run of C15 failed one register: a leaf ``sg13g2_buf_4``
whose single register lay behind an SRAM detour drove 140 fF after routing
and left 177 ps of slew at the typical corner, against 150 ps. The
global-route stage grows a clock buffer that leaves a register pin over a
slew limit by one size, and the sign-off clocks check of C16 passed (131.9
ps at most). On the final placement the same check failed again on another
leaf behind the staging SRAMs (154 ps), which the global-route step had not
seen: the flow's timer read that pin's slew as 0.03 ns on its own extraction,
far below sign-off's. The detailed route stage therefore also grows the
buffer of every register clock net routed over 500 um and routes its nets
again (one buffer; that net carried 1,300 um round the SRAMs). The
global-route step reads the same timer and caught one buffer on each
layout.

The pins were first placed anew by the pin placer, and the LEF comparison
with release 1.1 failed on 299 pins of the resynthesized netlist. The
floorplan now gives every signal pin the layer and rectangle of release
1.1's abstract (342 pins), which moved the whole layout again (final row).

The new tree has the root drive two branches that feed the lane gates
directly. Their long top-layer wires broke the antenna rule at the gate
inputs, and the router mended that by moving one net to Metal2 to Metal4,
which failed the floorplan and scan check (1,525 um below Metal5). Each gate
input on a trunk net now gets diodes beside it. One diode held C15's trunk
(57 um below Metal5 of 25,451 um) but not the final placement's (597 um
below), and three held it (51 diodes, 87 um below Metal5 of 24,875 um). The
root's loads that drive only buffers are moved into the pin's strap gap, two
in the final layout, so that the root's TopMetal1 run lies in the gap.

Plan items
==========

The table gives each item of the plan with its predicted saving and what
was measured on the trials, by the estimate.

====  ======================================  =========  ==================================================
Item  Change                                  Predicted  Measured
====  ======================================  =========  ==================================================
P1    Leaf clusters filled, ``buf_4``         2.0 mW     With P2: 2.4 mW (A1), but more leaves, not fewer
P2    Root buffers behind gates by load       1.5 mW     Included in A1 and kept
P3    Padding moved behind leaf gates         5 to 6 mW  -5.3 mW (A2), insertion 3.31 ns; dropped
P4    Buffers sized by load, evened out       0.5 mW     6.2 mW (A3) before the insertion was restored,
                                                         4.9 mW kept in the final layout
P5    Power-aware data-path repair            0.5 to 1   None (C6, C7); dropped
====  ======================================  =========  ==================================================

Release 1.2
===========

The release layout is that of the final row. Its clock tree, from the
routed netlist and the instance table of sign-off's power analysis at full
load, is in the power report (``doc/power_tree_12.rst``); the table compares
it with release 1.1's.

====================================  ====================  ====================
Figure                                Release 1.1           Release 1.2
====================================  ====================  ====================
Tree buffers                          7,354                 7,978
Of which ``buf_4``, ``buf_8``,        0, 6,274, 1,080       3,571, 3,971, 436
``buf_16``
Levels from the clock pin             14                    12
Flops per leaf driver, mean           4.96                  4.32
Clock gates                           1,104                 1,101
Clock power, full load                25.36 mW              19.85 mW
Register power, full load             28.01 mW              28.00 mW
Combinational power, full load        13.22 mW              13.63 mW
Cell power, full load                 66.60 mW              61.49 mW
Cell power, quarter rate              21.86 mW (32.8%)      19.55 mW (31.8%)
Cell power, idle                      2.75 mW (4.1%)        2.00 mW (3.3%)
Insertion, slow, fast (late)          2.360, 1.016 ns       2.353, 1.029 ns
Setup slack, func, slow               +0.274 ns             +0.363 ns
Hold slack, fast                      +0.082 ns             +0.114 ns
Clock-pin slew, typical               117 ps                119.7 ps
Cells placed                          123,859               126,825
====================================  ====================  ====================

The table splits the cell power of each run by group, in mW.

=========  =========  ========  =========  =========  ========  =========
Run        Clock 1.1  Regs 1.1  Logic 1.1  Clock 1.2  Regs 1.2  Logic 1.2
=========  =========  ========  =========  =========  ========  =========
Full load  25.36      28.01     13.22      19.85      28.00     13.63
Quarter    10.16      8.18      3.51       7.70       8.22      3.63
Idle       2.15       0.57      0.03       1.34       0.63      0.03
=========  =========  ========  =========  =========  ========  =========

Insertion at the typical corner is 1.512 ns at release 1.1 and 1.504 ns at
release 1.2. The worst setup and hold paths of each release are in the
excerpt, sections 5 (release 1.1) and 7 (release 1.2).

The power figures are sign-off's power analysis at the typical corner on
the bench runs ``workload``, ``quarter`` and ``idle`` over their windows; the
timing figures are sign-off's (insertion by ``make check-clock-latency``).
``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
``3ef783d`` with an empty build folder, to its end in 73 minutes. Sign-off
gave SIGNOFF OPEN (29 checks passed, the power goal open as listed). Of the
project's own checks, the six of ``own-checks`` (clock gating, four-state
run, scan shift, TopMetal2, insertion at each corner, spare cells), the
floorplan and scan check, the hand-off SDC, the LEF against release 1.1 and
the SRAM report passed. Two failed: ``check-power-ratio`` on its 56.6 mW
ceiling (both ratios passed), and ``check-views``, on one figure: the slow
model's hold constraint of the DCT link inputs reads 0.854 ns of slack where
sign-off's own timing reads 0.960 ns, 0.107 ns more, against a limit of
0.010 ns. The model agrees with the project's own flat timing of the same
netlist and SPEF to 0.1 ps at every clock slew and load, so the difference
lies between that timing and sign-off's on ``dct_ready``'s hold path, and the
model is the pessimistic one. It was not resolved here. Run record 13 found
the cause in the check: sign-off's endpoint table lists the worst hold path
from ``dct_ready`` (0.8547 ns, to ``u_dct_out.return_valid``) under an
internal startpoint, and the check now takes each input's own worst path. The release run of the
sign-off command on the same checkout passed 30 checks, the recorded figures
among them (26 of 26), and failed only the power goal, since the release bars
admit no open item: SIGNOFF FAIL. Both verdicts are in the excerpt, section 6.

Register power is unchanged although 150 spare flops were added, because
they sit behind leaf gates. Combinational power rose by 0.41 mW with the
antenna diodes and the repairs of the new tree. Against the same netlist
and repair settings, layouts of one flow differed by up to 1.1 mW in
sign-off's figure: C16 read 60.36 mW and the final layout 61.49 mW, the
difference coming from the pins frozen at release 1.1's positions, which
moved the placement.

Spare cells
===========

150 groups stand on a 15 by 10 grid at a pitch of 183.4 by 172.0 um, each
of 14 cells in a block of 22.56 by 7.56 um: two ``sg13g2_inv_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one
``sg13g2_mux2_1``, two ``sg13g2_buf_2``, one ``sg13g2_sdfrbpq_1``, two
``sg13g2_tielo`` and one ``sg13g2_tiehi``, 2,100 cells and 25,583 um2 in all.
26 groups moved off the SRAMs and the clock root's keep-out. Every point of
the rows has a group within 145.3 um (``make check-spares``, every 5 um).

Gates and tie cells are dont_touch. Inputs are tied by the group's own tie
cells, at most 8 pins each. The spare flop's D, SCD and SCE are tied low,
RESET_B high, Q is open, and the flop is not dont_touch, so the tree builder
treats it as a sink. Its CLK hangs on the output of the leaf clock gate of
its nearest gated register, where that gate's last leaf cluster has room,
so that it is gated like its neighbours: 150 flops on 97 gates. Spare flops
count in the clock-gating figure (99.43% of 25,629 flops), stay off the scan
chains, and the scan check lists them by name.

Unchecked and open
==================

* The full-load target of 56.6 mW is missed by 4.89 mW. It stays open in
  ``tb/pending`` with this figure.
* The limit lies in the tree above the leaf gates and in the registers. The
  tree behind the unit and lane gates reaches 1,071 leaf gates and 610
  registers over each unit on every cycle at full load (10.00 mW),
  and the leaf gates' own clock pins take 2.77 mW. Fewer leaf gates or
  another gate level would need RTL changes, whose new enables the locked
  bench could not test (a mutant of them would survive), so none was made.
* Each trial is one build, and the builder's result moves with small changes;
  no setting was judged over several draws.
* The fault targets of the power ceiling (``check-power-ratio-fault``), the
  LEF comparison (``check-lef-release-fault``) and the spare check
  (``check-spares-fault``) were run on release 1.2's layout and reports after
  the run, and each failed as expected. ``check-views-fault``, with its
  clock-slew case, was run on release 1.1's models only.
* ``check-views`` fails on the slow DCT link input hold figure (run above);
  the check's fault and its fix are in run record 13.
* The estimate ranks trials on release 1.1's activity; only sign-off's own
  gate-level run gives release 1.2's figures.
