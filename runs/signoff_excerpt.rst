.. ----------------------------------------------------------------------------
.. signoff_excerpt.rst
.. Excerpts of the sign-off runs of release 1.0
.. ----------------------------------------------------------------------------

=================================
Excerpts of the sign-off runs
=================================

1. make signoff
===============

The lines below are copied from ``make signoff SIGNOFF_ARGS=--record``, run
from a clean checkout of commit ``6209392`` with an empty build folder (layout
of the flow of commit ``3bea2e9``, RTL of commit ``56352b0``). The verdict
lines are the sign-off command's own summary, one a check::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  placement    3 of 3 items passed, 58 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  crossings    6 of 6 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  electrical   19 of 19 items passed, 375 s
    PASS  corners      12 of 12 items passed, 378 s
    PASS  slack        39 of 39 items passed, 380 s
    PASS  macros       15 of 15 items passed, 513 s
    PASS  exceptions   3 of 3 items passed, 588 s
    PASS  constrained  19 of 19 items passed, 588 s
    PASS  clocks       16 of 16 items passed, 588 s
    PASS  sdc          23 of 23 items passed, 588 s
    PASS  power        4 of 4 items passed, 871 s
    PASS  gatesim      24 of 24 items passed, 1006 s
    PASS  rtl          6 of 6 items passed, 1014 s
    PASS  lvs          12 of 12 items passed, 1186 s
    PASS  routing      6 of 6 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 1460 s
    PASS  mutants      2 of 2 items passed, 1487 s
    PASS  ir           2 of 2 items passed, 1494 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txe: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks of the same make run printed these verdicts (power
ratios, clock gating on the synthesized and the routed netlist, four-state
run, scan shift, TopMetal2, insertion at each corner, own-check summary,
hand-off SDC and models against sign-off, the SRAM hold slack, and the
floorplan and scan check)::

    PASS  idle     cell power    2.739 mW  ratio   4.1% (limit 15%; bench run test=idle)
    PASS  quarter  cell power   21.845 mW  ratio  32.8% (limit 40%; bench run test=quarter)
    build/txe/synth.v: PASS  clock gating: 99.51% of 25477 flops behind sg13g2_slgcp_1 (125 ungated, limit 92%)
    build/txe/final.v: PASS  clock gating: 99.51% of 25477 flops behind sg13g2_slgcp_1 (125 ungated, limit 92%)
    PASS  four-state: 0 unknown values in 4015 clk and 2008 axil_clk cycles, 512/512 beats in, 44/44 DMA words, 64/64 DCT beats (exit status 0)
    PASS  scan shift: 17 of 17 chains flushed at their traced length (223 to 1579 flops), 25477 of 25477 flops on chains (exit status 0)
    PASS  TopMetal2: 0 shapes and 0 labels on GDS layer 134 in txe_top (limit 0)
    PASS  clock latency slow: 2.358 ns at most over 25264 clock pins, limit 2.7 ns, late derate of the SDC
    PASS  clock latency typ: 1.511 ns at most over 25264 clock pins, limit 2.7 ns, late derate of the SDC
    PASS  clock latency fast: 1.016 ns at most over 25264 clock pins, limit 2.7 ns, late derate of the SDC
    PASS  own checks: 5 of 5
    check_sdc: PASS
    check_views: PASS
    corner slow  worst SRAM hold slack: address and controls 0.390 ns, data 0.232 ns
    corner fast  worst SRAM hold slack: address and controls 0.115 ns, data 0.044 ns
    PASS  0 failed

2. Release
==========

The lines below are copied from ``signoff run signoff/txe.toml --release -j
8`` on commit ``b594c01``, in the same checkout and build folder as the make
run above, after its recorded figures were committed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  structure    7 of 7 items passed, 113 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  crossings    6 of 6 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  parasitics   3 of 3 items passed, 279 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  corners      12 of 12 items passed, 305 s
    PASS  slack        39 of 39 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  macros       15 of 15 items passed, 525 s
    PASS  exceptions   3 of 3 items passed, 526 s
    PASS  constrained  19 of 19 items passed, 528 s
    PASS  clocks       16 of 16 items passed, 530 s
    PASS  sdc          23 of 23 items passed, 530 s
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  power        4 of 4 items passed, 711 s
    PASS  rtl          6 of 6 items passed, 1128 s
    PASS  routing      6 of 6 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 1276 s
    PASS  ir           2 of 2 items passed, 1302 s
    PASS  lvs          12 of 12 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1416 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS txe: 31 passed; not applicable: frozen, levels, faults
