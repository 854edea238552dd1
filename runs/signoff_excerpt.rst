.. ----------------------------------------------------------------------------
.. signoff_excerpt.rst
.. Excerpts of the signed-off sign-off run
.. ----------------------------------------------------------------------------

==============================
Excerpts of the signed-off run
==============================

The lines below are copied from the whole sign-off run that ``make signoff``
started on commit ``96bd854`` (layout of commit ``732c659``, RTL frozen at
``99d32b3``). The verdict lines are the command's own summary, one a check::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  placement    3 of 3 items passed, 111 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  grid         7 of 7 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  crossings    6 of 6 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 335 s
    PASS  electrical   19 of 19 items passed, 348 s
    PASS  corners      12 of 12 items passed, 355 s
    PASS  slack        39 of 39 items passed, 359 s
    PASS  macros       15 of 15 items passed, 405 s
    PASS  exceptions   3 of 3 items passed, 601 s
    PASS  constrained  19 of 19 items passed, 604 s
    PASS  clocks       16 of 16 items passed, 604 s
    PASS  sdc          23 of 23 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 671 s
    PASS  power        4 of 4 items passed, 714 s
    PASS  rtl          6 of 6 items passed, 1057 s
    PASS  lvs          12 of 12 items passed, 1196 s
    PASS  routing      6 of 6 items passed, 1222 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 1401 s
    PASS  mutants      2 of 2 items passed, 1448 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS txe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path, func mode at the slow corner (``timing/func/slow_1p08V_125C/setup.rpt``)::

    Startpoint: u_lane_2.read_count[5]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane_2.u_store.read_pair[4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
                                            7.9158   data arrival time
                                 -0.2000    8.6006   clock uncertainty
                                 -0.4733    8.2528   library setup time
                                            8.2528   data required time
                                            0.3370   slack (MET)

The power-ratio and own checks that followed in the same ``make signoff``::

    full     cell power   62.227 mW  (total 73.433, macros 11.206; bench run test=workload)
    PASS  idle     cell power    9.192 mW  ratio  14.8% (limit 15%; bench run test=idle)
    PASS  quarter  cell power   23.140 mW  ratio  37.2% (limit 40%; bench run test=quarter)
    build/txe/final.v: PASS  clock gating: 98.73% of 25477 flops behind sg13g2_slgcp_1 (324 ungated, limit 92%)
    PASS  four-state: 0 unknown values in 4015 clk and 2008 axil_clk cycles, 512/512 beats in, 44/44 DMA words, 64/64 DCT beats
    PASS  scan shift: 17 of 17 chains flushed at their traced length (223 to 1579 flops), 25477 of 25477 flops on chains
    PASS  TopMetal2: 0 shapes and 0 labels on GDS layer 134 in txe_top (limit 0)
    PASS  clock latency slow: 2.534 ns at most over 25264 clock pins, limit 2.7 ns
    PASS  clock latency typ: 1.619 ns at most over 25264 clock pins, limit 2.7 ns
    PASS  clock latency fast: 1.101 ns at most over 25264 clock pins, limit 2.7 ns
    PASS  own checks: 5 of 5
    PASS  0 failed
