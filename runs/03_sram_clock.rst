.. ----------------------------------------------------------------------------
.. 03_sram_clock.rst
.. SRAM clock branches and hold margin
.. ----------------------------------------------------------------------------

===========================================
Run 03: SRAM clock branches and hold margin
===========================================

The plan taps the SRAM clock pins about 1.0 ns ahead of the register mean at
the slow corner, which covers the SRAM input hold (up to 1.06 ns) and gives
the read path room. In the first tree every SRAM tap landed on the root net
``clknet_0_clk`` (7.25 mm on Metal2 and Metal3). That net took 0.625 ns, and
the extracted insertion was 2.45 ns mean and 2.64 ns max, near the 2.7 ns cap.

Two intermediate trees failed. A shared SRAM root net brought the insertion
to 2.16 and 2.29 ns, but its delay was all wire, so the advance at the fast
corner shrank to 0.08 ns and fast hold failed by 0.151 ns (TNS -12.0 ns).
Taps near each SRAM gave only 0.41 to 0.75 ns of advance, and one SRAM ended
0.13 ns late.

Each SRAM now has its own branch of buf_16 repeaters, about 700 um apart,
from two roots beside the tree root. A hold margin of 0.12 ns cost setup
(-0.332 ns at global route), so the margin is 0.10 ns and setup is repaired
again after hold. The global-route stage stops when setup misses by more
than 0.1 ns.

==========================  ================  ============  =========
Figure (six lanes)          Root-net taps     Shared root   Branches
==========================  ================  ============  =========
Insertion, slow, mean/max   2.45 / 2.64 ns    2.16 / 2.29   2.07 / 2.31
SRAM advance, fast          n/a               0.08 ns       0.43 to 0.67 ns
Fast hold WNS               n/a               -0.151 ns     +0.079 ns
==========================  ================  ============  =========

Values in the last column come from the routed six-lane run of commit
``9cb485c`` (flow report ``final_timing.rpt``).
