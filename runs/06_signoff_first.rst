.. ----------------------------------------------------------------------------
.. 06_signoff_first.rst
.. First whole sign-off run of the seven-lane layout
.. ----------------------------------------------------------------------------

==================================
Run 06: first whole sign-off run
==================================

The first whole sign-off ran on the routed seven-lane layout of commit
``1e14c82`` (pending list and configuration of ``6344c55``) and took 26
minutes at 10 cores. It ended ``SIGNOFF FAIL`` with 17 checks passed. DRC
(main rules), LVS, routing, antenna, placement, grid, macros, clocks,
electrical, corners, bench and coverage passed. The failures had four
causes.

* The final netlist could not be read::

      ERROR: Cannot add cell `\sram_clock_0_1' because a signal with the same
      name was already created

  Each SRAM clock repeater and its output net had one name. This stopped
  rtl, structure, equiv, crossings, gatesim, power and ir, and the 27 nets
  also lacked parasitics. The nets now carry a suffix of their own.
* Setup missed by 0.013 ns in func at the slow corner, from ``scan_in[13]``
  to an SCD pin 1.3 mm from the south scan pins under the 5.0 ns shift
  budget. In func, scan_en is 0 by case analysis and SCD reaches no state,
  so scan_in setup is now false in func and signed off in shift, with its
  hold kept. Repair also keeps a 0.05 ns setup margin.
* Two of the three hold false paths of the crossings repeated one reason
  word for word, and the exception check took them as having none. Each
  now states its own reason.
* The sdc check found func port delays on scan_in and scan_out that no
  budget covered. The sign-off configuration now gives them the shift
  budget of 5.0 ns in func too.

The mutant check failed only on its pending row, which the stronger vectors
of commit ``1acba16`` had made stale (27 of 30 and 17 of 20 caught). The row
was removed. The next run (run 07) is on the layout rebuilt with all four
fixes.

==================  =============================
Check               Run 06
==================  =============================
drc                 pass (main rules, 3 of 3)
lvs                 pass (12 of 12)
routing             pass (6 of 6), 0 markers
slack               -0.013 ns setup, +0.102 hold
clocks              pass, latency about 2.1 ns
==================  =============================
