.. ----------------------------------------------------------------------------
.. 02_wire_estimates.rst
.. Wire estimates against extracted timing
.. ----------------------------------------------------------------------------

=============================================
Run 02: wire estimates against routed timing
=============================================

The first routed six-lane layout met setup by the flow's estimates, but the
extracted timing of the routed wires, with the kit's extraction rules (the
same rules that sign-off uses), missed setup by 1.01 ns. Its clock insertion
was 2.07 ns against 1.72 ns estimated. One net showed the cause: 0.083 pF
estimated against 0.146 pF extracted.

The layout stages now estimate wires from the same extraction rules, from
the floorplan on (``tools/hooks/estimates.tcl``). Routed setup was then met
by 0.045 ns. The kit's corner rule file ``max.magic.rules`` gave 0.50 pF on
the same net and is not used.

================================  ========  =========
Figure (six lanes, slow corner)   Before    After
================================  ========  =========
Extracted setup WNS               -1.01 ns  +0.045 ns
Clock insertion, extracted mean   2.07 ns   2.07 ns
================================  ========  =========
