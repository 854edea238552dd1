.. ----------------------------------------------------------------------------
.. 07_signoff_second.rst
.. Second whole sign-off run and the power ratios
.. ----------------------------------------------------------------------------

===================================================
Run 07: second whole sign-off run and power ratios
===================================================

The layout of commit ``9dc2236`` carries the four fixes of run 06 and the
distributor's eight-entry lane vectors. The whole sign-off run on it, with
``--record``, passed 29 checks, among them slack (setup +0.316 ns, hold
+0.089 ns), gatesim, equiv, rtl, crossings, power, ir, drc and lvs. Its one
failure was the ``txe:record`` pending row, which the run's own ``--record``
had made stale. The row was removed and the run repeated on the same layout (row 14 of
the run table), which gave ``SIGNOFF PASS`` with all 30 checks passed.

The project's own power-ratio check compares standard-cell power (total less
macros) of three sign-off power runs on the same routed netlist and
parasitics, which differ only in the bench run that gives the activity::

    full     cell power   63.035 mW  (total 74.241, macros 11.206; bench run test=workload)
    FAIL  idle     cell power   17.879 mW  ratio  28.4% (limit 15%; bench run test=idle)
    FAIL  quarter  cell power   29.765 mW  ratio  47.2% (limit 40%; bench run test=quarter)

At idle, 14.07 of the 18.34 mW are clock power: the tree above the roughly
1,000 leaf clock gates toggles every cycle, and it has about 12,000 clock
buffers, many on nets of fanout 1 to 3. The leaf gates keep 97.9% of the
flops still, but not the tree that feeds them.

A lane-level clock gate (every lane register behind one gate, enabled while
the lane is busy, a beat arrives or a record waits) was tried in a separate
tree. All twelve bench runs passed on it, but the routed clock insertion rose
to 2.405, 2.543 and 2.971 ns (minimum, mean and maximum at the slow corner),
against 1.689, 1.805 and 1.944 ns without it, and 17 sinks at the east edge
went over the 2.7 ns limit. The tree builder had padded the sinks outside
the lanes up to the lanes' deeper latency. That change was not kept, and the
two ratios stand in ``signoff/pending``.

======================  =========  =============  ========
Figure                  Run 07     Lane gate      Limit
======================  =========  =============  ========
Insertion, slow, max    1.944 ns   2.971 ns       2.7 ns
Idle cell power ratio   28.4%      not measured   15%
Quarter cell power      47.2%      not measured   40%
======================  =========  =============  ========
