.. ----------------------------------------------------------------------------
.. 08_lane_gate.rst
.. Lane-level clock gates, power ratios and RTL freeze
.. ----------------------------------------------------------------------------

=====================================================
Run 08: lane-level clock gates and the power ratios
=====================================================

Record 07 left both power ratios open, with 14.07 mW of clock power at idle
in the tree above the leaf gates. Each lane now sits behind one lane-level
clock gate (commit ``99d32b3``). The first layout of it put the clock
insertion at 2.405, 2.543 and 2.971 ns at the slow corner (minimum, mean and
maximum), and 17 sinks at the east edge went over the 2.7 ns limit.

The tree showed two causes. With 60 um leaf clusters, the groups behind the
lane gates split into clusters of one to three registers (12,451 clock
buffers, 7,277 nets of fanout 1 to 3, 11 to 14 levels), and the builder
padded every sink to the deepest branch (lane gate, store read gate, an
inferred gate, 24 read registers). Two padding nets in front of the east
gates also detoured round ``u_stage.u_ram_0`` (1,678 um and 1,370 um), which
the builder's estimate did not see, so its 2.517 ns became 2.971 ns after
extraction. The builder's depth jumps between close spans (estimated maximum
2.49 ns at 90 um, 2.61 at 100, 2.29 at 120, 2.67 at 125, 2.33 at 140), so
the clock tree stage now tries 100, 120 and 140 um and keeps the earliest
(commit ``732c659``). Copying each lane gate (2.52 ns) and a skew bound of
0.30 ns (2.46 ns) did not help.

The power runs repeat the sign-off power check on the routed netlist with the
workload, idle and quarter-rate activity of the bench.

==========================  ===========  ==================  ==================
Figure                      Record 07    Lane gate, 60 um    Lane gate, 120 um
==========================  ===========  ==================  ==================
Insertion, slow, max        1.944 ns     2.971 ns            2.370 ns
Insertion, slow, mean       1.805 ns     2.543 ns            2.275 ns
Clock buffers               about 12k    12,451              8,374
Setup, func, slow (flow)    +0.087 ns    +0.036 ns           +0.118 ns
Hold, fast (flow)           +0.069 ns    +0.063 ns           +0.053 ns
Cell power, full load       63.04 mW     not measured        62.23 mW
Cell power, idle            17.88 mW     not measured        9.19 mW (14.8%)
Cell power, quarter rate    29.77 mW     not measured        23.14 mW (37.2%)
==========================  ===========  ==================  ==================

Both ratios now meet their limits (15% and 40%), the idle one by only
0.14 mW. At idle the free-running tree buffers take about 4.5 mW, the SRAM
clock branches 1.1 mW, the roughly 450 leaf gates outside the lanes 1.1 mW
and the flops 2.4 mW, of which the control unit takes 1.1 mW. These are the
places to look if the idle margin must grow.

The whole sign-off run on this layout (row 16) gave ``SIGNOFF PASS``, and
every own check passed on it. No RTL change is known to be left, so the RTL
is frozen at commit ``99d32b3``. The starting utilization is 62.0%
(2,350,474 um2 of cells after the scan swap plus 581,300 um2 of macros over a
core of 2750.40 x 1719.90 um, aspect 1.599), and the die is 2770.56 x
1742.58 um (4.83 mm2). Coverage joins the sign-off checks that CI runs from
this freeze on.

The table gives the sign-off slack of row 16 in each mode and corner, with
extracted parasitics and the 5% derates. TNS is 0 everywhere, the router
left no marker, and global routing had no overflow.

=====  ================  ==================  =================
Mode   Corner            Setup slack (ns)    Hold slack (ns)
=====  ================  ==================  =================
func   slow_1p08V_125C   +0.337              +0.341
func   typ_1p20V_25C     +0.875              +0.205
func   fast_1p32V_m40C   +1.061              +0.091
shift  slow_1p08V_125C   +1.003              +0.341
shift  typ_1p20V_25C     +3.206              +0.205
shift  fast_1p32V_m40C   +4.465              +0.091
=====  ================  ==================  =================
