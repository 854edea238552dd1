.. ----------------------------------------------------------------------------
.. 09_clock_structure.rst
.. Unit and SRAM gates, clock trunk and insertion
.. ----------------------------------------------------------------------------

==================================================
Run 09: unit and SRAM gates, trunk and insertion
==================================================

The layout signed off at commit ``732c659`` met the insertion cap by
0.166 ns (2.534 ns late and derated at the slow corner), and its idle cell
power met the 15% limit by 0.14 mW. Both were reworked together, because the
clock gates that stop the idle tree add a gate level to the branches that set
the insertion.

Starting point
==============

The latest register of ``732c659`` was ``u_fifo.end_count[2]``. Its clock
came through eleven tree buffers, an inferred gate and the one buffer that the
flow had added behind a gate. The builder had padded this branch to the depth
of the lanes, whose registers sit behind the lane gate and a leaf gate, each
followed by a ``sg13g2_buf_16`` root buffer of its own. The table gives the
late arrivals along that path at the slow corner, from the sign-off SPEF.

=====================================  ============
Point                                  Arrival (ns)
=====================================  ============
Root buffer input (port and its wire)  0.105
Leaf gate input, after 11 buffers      2.212
Leaf gate output                       2.384
Register, behind the gate's buffer     2.534
=====================================  ============

The tree held 8,421 buffers (4,545 ``sg13g2_buf_2``, 1,429 ``sg13g2_buf_4``,
1,544 ``sg13g2_buf_8`` and 903 ``sg13g2_buf_16``) for 25,477 flops and 1,108
gates, 823 of the ``sg13g2_buf_16`` being root buffers behind gates. The root
buffer stood 185 um east of the clock pin, the pin sat under a TopMetal1
strap (1336.8 um against a strap from 1338.08 to 1342.08 um), and the root's
TopMetal1 run went north at x 1448 um. The new trunk part of the floorplan and
scan check failed on that layout::

    FAIL  trunk in the pin's gap       gap 1292.08 to 1338.08 um, longest TopMetal1 run of the root 483 um at x 1448.12

The trunk itself held its layers there (34 um of 20,156 um below Metal5), so
the finding that two trunk nets ran on Metal2 to Metal4 was not borne out by
that routed DEF. The first layout with gated SRAM branches did lose 622 um of
them to Metal4 near the root, which the check then caught (2.3% against 2%).

Outline
=======

The outline is now a constant of the flow settings (core 2750.40 x 1719.90 um
from 10.08, 11.34 um, die 2770.56 x 1742.58 um), and the floorplan reports the
utilization that follows from it (0.620 on the netlist of this run). The
floorplan and scan check compares the placed die and core with the frozen
outline. Run once on the placed DEF of ``732c659`` with its die widened by
10.08 um, it failed::

    FAIL  frozen die                   0.00 0.00 2780.64 1742.58 (want 0.00 0.00 2770.56 1742.58)
    FAIL  pin edges                    51 wrong dct_data[0] on inside (want east) ...

Changes
=======

* RTL (commit ``56352b0``): one gate at the root of each unit outside the
  lanes, a gate in each SRAM wrapper, a gate for the status counters, and a
  gate of its own for the upper half of each lane's store read register,
  which had sat behind a third gate level.
* Flow (commits ``da43508`` and ``3bea2e9``): the clock pin in the middle of
  the strap gap nearest the south pins and the root buffer fixed in the row
  above it; SRAM gates off the tree, each with a repeater beside it, starting
  in a strap gap of its own beside the root; the builder's root buffer behind
  a gate removed wherever the gate drives the load within 27 fF; the tree
  built of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone.

Trials
======

Each trial is a full layout to detailed routing at 8 threads. The flow's own
extraction gives the arrival midway between early and late, and from the
third group on also the late, derated arrival that the limit applies to.

=====  ===============================  ==================================  ========  ========
Trial  Netlist                          Clock tree                          Mid (ns)  Late (ns)
=====  ===============================  ==================================  ========  ========
       ``732c659``, signed off          as built                            2.370     2.534 *
l1     frozen RTL                       root in gap, root buffers removed,  2.446
                                        root cells sized by the builder
l3     frozen RTL                       as l1, ``sg13g2_buf_16`` roots      2.450
x1     frozen RTL                       as l3, no ``sg13g2_buf_2``          2.459
x2     frozen RTL                       as l3, ``buf_8`` and ``buf_16``     2.364
x2r    x2 routed                        the router's tree repair            2.417
n1     unit and SRAM gates              as l3                               2.468
n2     unit and SRAM gates              as x2                               2.571     2.740
n3     unit and SRAM gates              gate copies, 64 sinks at most       2.583
n4     unit and SRAM gates              gate copies, 32 sinks at most       2.556
n5     and read gate, SRAM repeaters    as l3                               2.512     2.679
n6     as n5                            as x1                               2.395     2.551
n7     as n5                            as x2                               2.324     2.474
n8     as n5                            as n7, skew bound 0.25 ns           2.486     2.647
final  as n5                            as n7, root fixed, SRAM branches    2.284     2.436
                                        spread over gaps
=====  ===============================  ==================================  ========  ========

The figure marked * is the project's check on the sign-off SPEF. The tree
builder's own estimate and the routed result differ by 0.1 to 0.3 ns from
trial to trial, and most on long padded branches, so only routed figures were
compared. Small buffers cost 0.18 to 0.20 ns a stage even on small loads,
and dropping them was the one change that moved the routed insertion by more
than the spread between trials. Gate copies moved the depth from below the
gates to above them. A looser skew bound and the router's tree repair made it
worse, and the repair also broke fast-corner hold (-0.008 ns).

Result
======

The sign-off layout is that of commit ``3bea2e9``, rebuilt unchanged by
``make signoff`` from a clean checkout of commit ``6209392`` (run record 10).
Its largest ``clk`` insertion is 2.358 ns at the slow corner and 1.016 ns at
the fast corner (``make check-clock-latency``, sign-off SPEF, late derate),
0.342 ns under the cap. Sign-off hold at the fast corner is +0.082 ns, and the
SRAM clocks are 0.955 to 1.486 ns ahead of the register mean at the slow
corner (section 14.2 of the specification), with the worst SRAM input hold
slack +0.044 ns at the fast corner.

The latest register is now ``u_stage.captured_data[1][23]``, on a branch
that the builder padded to the depth of the lanes. The table gives the
arrivals along its path by the flow's extraction with the late derate, which
reads 0.08 ns later than sign-off's.

=====================================  ============
Point                                  Arrival (ns)
=====================================  ============
Root buffer input (port and its wire)  0.082
Unit gate input, after 6 buffers       1.221
Unit gate output                       1.462
Leaf gate input, after 4 buffers       2.149
Leaf gate output                       2.268
Register, behind the gate's root       2.436
=====================================  ============

The table compares the structure and the figures before and after.

====================================  ====================  ====================
Figure                                ``732c659``           ``3bea2e9``
====================================  ====================  ====================
Clock buffers                         8,421                 7,316
Of which ``buf_2`` and ``buf_4``      5,974                 0
Clock gates                           1,108                 1,104
Root buffers removed behind gates     none                  202
Flops on a free clock                 324                   125
Insertion, slow, max (sign-off SPEF)  2.534 ns              2.358 ns
Insertion, fast, max (sign-off SPEF)  1.101 ns              1.016 ns
Setup slack, func, slow (sign-off)    +0.337 ns             +0.274 ns
Hold slack, fast (sign-off)           +0.091 ns             +0.082 ns
Cell power, full load                 62.23 mW              66.59 mW
Cell power, idle                      9.19 mW (14.8%)       2.74 mW (4.1%)
Cell power, quarter rate              23.14 mW (37.2%)      21.85 mW (32.8%)
====================================  ====================  ====================

The larger tree buffers raise full-load clock power, and the gates stop
almost all of the tree at idle, so the idle ratio falls far below the 12%
aimed at. The power figures come from the sign-off power analysis at the
typical corner on the bench runs ``workload``, ``idle`` and ``quarter`` over
the windows they print (``doc/power.rst``).

Unchecked: the trials compare one build per setting, because the builder's
routed result moves by 0.1 to 0.3 ns with small changes, so no setting was
judged over several draws.
