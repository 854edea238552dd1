.. ----------------------------------------------------------------------------
.. signoff_excerpt.rst
.. Excerpts of the sign-off runs of releases 1.0 and 1.1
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

.. begin slack-and-paths

3. Slack and worst paths of release 1.0
=======================================

This section is generated by ``scripts/signoff_excerpt.py`` from the release
run of the sign-off command 1.6d on commit ``b594c01`` (level ``txe``, verdict
PASS). Slack is in ns, from ``report.json`` and the path reports of each mode
and corner.

3.1 Slack by mode and corner
----------------------------

The table gives the worst slack of each late check. The worst column is the
sign-off figure ``setup_slack_MODE_CORNER_ns``, which covers all three checks.

=====  ===================  ==========  =================  =============  ===================
Mode   Corner               Setup (ns)  Output setup (ns)  Recovery (ns)  Worst (ns)
=====  ===================  ==========  =================  =============  ===================
func   slow, 1.08 V, 125 C      +0.274             +0.475         +1.274  +0.274 setup
func   typ, 1.20 V, 25 C        +1.595             +0.868         +3.291  +0.868 output setup
func   fast, 1.32 V, -40 C      +2.100             +1.081         +4.417  +1.081 output setup
shift  slow, 1.08 V, 125 C      +2.478            +13.004         +1.748  +1.748 recovery
shift  typ, 1.20 V, 25 C        +4.097            +13.721         +3.642  +3.642 recovery
shift  fast, 1.32 V, -40 C      +5.015            +14.124         +4.715  +4.715 recovery
=====  ===================  ==========  =================  =============  ===================

The table gives the worst slack of each early check. The worst column is the
sign-off figure ``hold_slack_MODE_CORNER_ns``.

=====  ===================  =========  ================  ============  ===========
Mode   Corner               Hold (ns)  Output hold (ns)  Removal (ns)  Worst (ns)
=====  ===================  =========  ================  ============  ===========
func   slow, 1.08 V, 125 C     +0.296            +0.495        +0.891  +0.296 hold
func   typ, 1.20 V, 25 C       +0.171            +0.285        +0.517  +0.171 hold
func   fast, 1.32 V, -40 C     +0.082            +0.168        +0.340  +0.082 hold
shift  slow, 1.08 V, 125 C     +0.349            +0.495          none  +0.349 hold
shift  typ, 1.20 V, 25 C       +0.196            +0.284          none  +0.196 hold
shift  fast, 1.32 V, -40 C     +0.110            +0.168          none  +0.110 hold
=====  ===================  =========  ================  ============  ===========

The report holds no removal item in the shift mode.

The table names the path of each item, with the corners at which it is the
worst.

============  =====  ===============  =================================================  ===============================================================
Check         Mode   Corners          From                                               To
============  =====  ===============  =================================================  ===============================================================
Setup         func   slow             ``u_lane_6.u_store.read_pair[17]$_DFF_P_/Q``       ``u_lane_6.u_cluster.distance[3][9]$_DFF_P_/D``
Setup         func   typ, fast        ``m_dma_tready``                                   ``clockgate$_35/GATE``
Setup         shift  slow, typ, fast  ``rst_n``                                          ``u_pack.u_unit_gate.u_cell/GATE``
Output setup  func   slow, typ        ``u_lane_6.u_store.g_pair[22].row[22]$_DFF_P_/Q``  ``scan_out[13]``
Output setup  func   fast             ``u_lane_3.u_cache.stored[13]$_DFF_P_/Q``          ``scan_out[0]``
Output setup  shift  slow, typ, fast  ``u_csr.u_cfg_cdc.hold_thresh[7]$_DFFE_PP_/Q``     ``scan_out[16]``
Recovery      func   slow, typ, fast  ``u_rst_sync_core.stage2$_DFF_PN0_/Q``             ``u_lane_2.u_cluster.error[5]$_DFF_PP0_/RESET_B``
Recovery      shift  slow, typ, fast  ``rst_n``                                          ``u_merge.chunk_data[32]$_DFFE_PP0P_/RESET_B``
Hold          func   slow, typ        ``u_pack.word_data[20]$_DFFE_PP0P_/Q``             ``u_fifo.u_ram.u_macro/A_DIN[20]``
Hold          func   fast             ``u_pack.word_data[32]$_DFFE_PP0P_/Q``             ``u_fifo.u_ram.u_macro/A_DIN[32]``
Hold          shift  slow, typ        ``u_lane_6.u_cache.active$_DFFE_PP0P_/Q``          ``u_lane_6.u_histogram.g_color[6].entry_color[18]$_DFF_P_/SCD``
Hold          shift  fast             ``u_lane_1.slot[2]$_DFFE_PP0P_/Q``                 ``u_lane_1.rec_slot[2]$_DFF_PP0_/D``
Output hold   func   slow, typ, fast  ``u_csr.s_axil_bvalid$_DFF_PP0_/Q``                ``s_axil_bvalid``
Output hold   shift  slow, typ, fast  ``u_csr.s_axil_bvalid$_DFF_PP0_/Q``                ``s_axil_bvalid``
Removal       func   slow, typ, fast  ``u_rst_sync_core.stage2$_DFF_PN0_/Q``             ``u_lane_5.rec_hit[2]$_DFF_PP0_/RESET_B``
============  =====  ===============  =================================================  ===============================================================

3.2 Worst late path, func, slow corner
--------------------------------------

The worst late check of the func mode at the slow, 1.08 V, 125 C corner is the
setup check from ``u_lane_6.u_store.read_pair[17]$_DFF_P_/Q`` to
``u_lane_6.u_cluster.distance[3][9]$_DFF_P_/D``, with a slack of +0.274 ns.
The lines are from ``timing/func/slow_1p08V_125C/setup.rpt``, with runs of
clock tree and data path lines left out::

    Startpoint: u_lane_6.u_store.read_pair[17]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane_6.u_cluster.distance[3][9]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                                     ... 13 lines of the clock tree left out
                        0.0478    0.0016    2.2256 ^ u_lane_6.u_store.read_pair[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3   32.2003    0.2182    0.4668    2.6925 ^ u_lane_6.u_store.read_pair[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         4   43.8035    0.2845    0.3681    3.0605 ^ rebuffer34925/X (sg13g2_buf_1)
         2    7.7725    0.1399    0.2925    3.3530 ^ _104213_/Y (sg13g2_nor2b_1)
         2    9.0059    0.1347    0.1189    3.4719 v _104214_/Y (sg13g2_a21oi_1)
                                                     ... 21 lines of the data path left out
         3   21.5325    0.1364    0.3146    7.4775 v _144183_/X (sg13g2_a21o_1)
         1   13.0034    0.1743    0.2449    7.7224 v _144184_/Y (sg13g2_nand2b_1)
         1   12.3394    0.2162    0.2775    7.9999 ^ _144185_/Y (sg13g2_a22oi_1)
                        0.2163    0.0011    8.0010 ^ u_lane_6.u_cluster.distance[3][9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            8.0010   data arrival time

                                  6.6670    6.6670   clock clk (rise edge)
                                                     ... 13 lines of the clock tree left out
                        0.0502    0.0021    8.7079 ^ u_lane_6.u_cluster.distance[3][9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    8.5079   clock uncertainty
                                  0.1468    8.6547   clock reconvergence pessimism
                                 -0.3797    8.2750   library setup time
                                            8.2750   data required time
    -------------------------------------------------------------------------------------
                                            8.2750   data required time
                                           -8.0010   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2740   slack (MET)

3.3 Worst early path, func, fast corner
---------------------------------------

The worst early check of the func mode at the fast, 1.32 V, -40 C corner is
the hold check from ``u_pack.word_data[32]$_DFFE_PP0P_/Q`` to
``u_fifo.u_ram.u_macro/A_DIN[32]``, with a slack of +0.082 ns. The lines are
from ``timing/func/fast_1p32V_m40C/hold.rpt``, with runs of clock tree and
data path lines left out::

    Startpoint: u_pack.word_data[32]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fifo.u_ram.u_macro (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                                     ... 12 lines of the clock tree left out
                        0.0689    0.0014    0.7941 ^ u_pack.word_data[32]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2   20.9455    0.0666    0.1716    0.9657 ^ u_pack.word_data[32]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1   15.5124    0.0468    0.0760    1.0417 ^ rebuffer8968/X (sg13g2_buf_1)
                        0.0626    0.0015    1.0432 ^ u_fifo.u_ram.u_macro/A_DIN[32] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                            1.0432   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                                     ... 9 lines of the clock tree left out
                        0.0169    0.0010    0.5461 ^ u_fifo.u_ram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  0.0500    0.5961   clock uncertainty
                                  0.0000    0.5961   clock reconvergence pessimism
                                  0.3648    0.9609   library hold time
                                            0.9609   data required time
    -------------------------------------------------------------------------------------
                                            0.9609   data required time
                                           -1.0432   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0823   slack (MET)

3.4 Worst late path, shift, slow corner
---------------------------------------

The worst late check of the shift mode at the slow, 1.08 V, 125 C corner is
the recovery check from ``rst_n`` to
``u_merge.chunk_data[32]$_DFFE_PP0P_/RESET_B``, with a slack of +1.748 ns. The
lines are from ``timing/shift/slow_1p08V_125C/setup.rpt``, with runs of clock
tree and data path lines left out::

    Startpoint: rst_n (input port)
    Endpoint: u_merge.chunk_data[32]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1   10.5691    0.0432    0.0146    0.0146 ^ rst_n (in)
         1   51.2323    0.0587    0.1314    0.1460 ^ input25321/X (sg13g2_buf_8)
         2   52.0628    0.0415    0.1346    0.2806 ^ rebuffer22021/X (sg13g2_buf_16)
                                                     ... 17 lines of the data path left out
         6   40.8587    0.2654    0.3675    3.7472 ^ rebuffer20346/X (sg13g2_buf_1)
         8   45.5363    0.2954    0.3930    4.1401 ^ rebuffer20097/X (sg13g2_buf_1)
         8   54.9494    0.3537    0.4439    4.5840 ^ rebuffer20517/X (sg13g2_buf_1)
                        0.3539    0.0053    4.5893 ^ u_merge.chunk_data[32]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
                                            4.5893   data arrival time

                                  6.6670    6.6670   max_delay
                                 -0.3302    6.3368   library recovery time
                                            6.3368   data required time
    -------------------------------------------------------------------------------------
                                            6.3368   data required time
                                           -4.5893   data arrival time
    -------------------------------------------------------------------------------------
                                            1.7476   slack (MET)

.. end slack-and-paths

4. Release 1.1
==============

4.1 make signoff
----------------

``make signoff SIGNOFF_ARGS=--record`` of commit ``60d694e`` was run as its
two halves at once, each from a clean checkout of that commit with an empty
build folder, because one after the other they would have taken over three
hours. The first checkout ran ``make signoff`` and was stopped when it began
the ECO half, the second ran ``make signoff-eco1``. The release 1.0 half
gave these verdicts. The ``lock`` check found no lock folder beside that
checkout and was not compared there; it passes in the working repository and
in the ECO half::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 107 s
    PASS  crossings    6 of 6 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 223 s
    PASS  electrical   19 of 19 items passed, 224 s
    PASS  corners      12 of 12 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  slack        39 of 39 items passed, 238 s
    PASS  macros       15 of 15 items passed, 277 s
    PASS  constrained  19 of 19 items passed, 424 s
    PASS  exceptions   3 of 3 items passed, 425 s
    PASS  clocks       16 of 16 items passed, 425 s
    PASS  sdc          23 of 23 items passed, 453 s
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  rtl          6 of 6 items passed, 597 s
    PASS  power        4 of 4 items passed, 640 s
    PASS  lvs          12 of 12 items passed, 1098 s
    PASS  routing      6 of 6 items passed, 1131 s
    PASS  drc          3 of 3 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1214 s
    PASS  mutants      2 of 2 items passed, 1309 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txe: 29 passed; not applicable: lock, frozen, levels, faults, record

Every own check of the release 1.0 half passed (power ratios 4.1% and 32.8%,
clock gating 99.51%, four-state run, scan shift through 17 chains, no
TopMetal2, insertion 2.358 ns slow, 1.511 ns typical, 1.016 ns fast, the
floorplan and scan check, the hand-off SDC and the models against sign-off,
SRAM hold slack). The ECO half gave these verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  grid         7 of 7 items passed, 214 s
    PASS  antenna      1 of 1 items passed, 234 s
    PASS  placement    3 of 3 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  bench        16 of 16 items passed, 482 s
    PASS  frozen       6 of 6 items passed, 496 s
    PASS  crossings    6 of 6 items passed, 502 s
    PASS  parasitics   3 of 3 items passed, 595 s
    PASS  electrical   19 of 19 items passed, 596 s
    PASS  corners      12 of 12 items passed, 599 s
    PASS  slack        39 of 39 items passed, 608 s
    PASS  coverage     3 of 3 items passed, 717 s
    PASS  exceptions   3 of 3 items passed, 960 s
    PASS  constrained  19 of 19 items passed, 960 s
    PASS  clocks       16 of 16 items passed, 961 s
    PASS  sdc          23 of 23 items passed, 962 s
    PASS  macros       15 of 15 items passed, 1062 s
    PASS  power        4 of 4 items passed, 1327 s
    PASS  routing      6 of 6 items passed, 1497 s
    PASS  rtl          6 of 6 items passed, 1502 s
    PASS  gatesim      24 of 24 items passed, 1503 s
    PASS  lvs          12 of 12 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 1689 s
    PASS  mutants      2 of 2 items passed, 1804 s
    PASS  ir           2 of 2 items passed, 1831 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txe_eco1: 31 passed; not applicable: levels, faults, record

The ECO half's own checks passed (power ratios 4.1% and 32.8%, clock gating
99.50%, four-state run, scan shift through 17 chains with chain 16 at 225
flops, no TopMetal2, insertion 2.360, 1.512 and 1.016 ns, the hand-off SDC
and the models against sign-off, SRAM hold slack), except the floorplan and
scan check, which stopped with ``KeyError '1321440'`` on the routed DEF. It was
fixed in commit ``fa0c51e`` and passes on the same layout.

4.2 Release run of ECO 1
------------------------

``signoff run signoff/txe_eco1.toml --release`` on the same checkout, after
the record was written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  placement    3 of 3 items passed, 173 s
    PASS  grid         7 of 7 items passed, 269 s
    PASS  antenna      1 of 1 items passed, 282 s
    PASS  bench        16 of 16 items passed, 302 s
    PASS  crossings    6 of 6 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  parasitics   3 of 3 items passed, 454 s
    PASS  electrical   19 of 19 items passed, 454 s
    PASS  corners      12 of 12 items passed, 501 s
    PASS  slack        39 of 39 items passed, 501 s
    PASS  frozen       6 of 6 items passed, 542 s
    PASS  coverage     3 of 3 items passed, 595 s
    PASS  constrained  19 of 19 items passed, 870 s
    PASS  exceptions   3 of 3 items passed, 871 s
    PASS  clocks       16 of 16 items passed, 871 s
    PASS  sdc          23 of 23 items passed, 871 s
    PASS  macros       15 of 15 items passed, 1018 s
    PASS  rtl          6 of 6 items passed, 1170 s
    PASS  power        4 of 4 items passed, 1173 s
    PASS  lvs          12 of 12 items passed, 1396 s
    PASS  gatesim      24 of 24 items passed, 1464 s
    PASS  drc          3 of 3 items passed, 1467 s
    PASS  routing      6 of 6 items passed, 1674 s
    PASS  ir           2 of 2 items passed, 1771 s
    PASS  mutants      2 of 2 items passed, 1818 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS txe_eco1: 32 passed; not applicable: levels, faults

.. begin slack-and-paths-eco1

5. Slack and worst paths of release 1.1
=======================================

This section is generated by ``scripts/signoff_excerpt.py`` from the release
run of the sign-off command 1.6d on commit ``60d694e`` (level ``txe_eco1``,
verdict PASS). Slack is in ns, from ``report.json`` and the path reports of
each mode and corner.

5.1 Slack by mode and corner
----------------------------

The table gives the worst slack of each late check. The worst column is the
sign-off figure ``setup_slack_MODE_CORNER_ns``, which covers all three checks.

=====  ===================  ==========  =================  =============  ===================
Mode   Corner               Setup (ns)  Output setup (ns)  Recovery (ns)  Worst (ns)
=====  ===================  ==========  =================  =============  ===================
func   slow, 1.08 V, 125 C      +0.274             +0.475         +1.273  +0.274 setup
func   typ, 1.20 V, 25 C        +1.592             +0.868         +3.291  +0.868 output setup
func   fast, 1.32 V, -40 C      +2.098             +1.081         +4.416  +1.081 output setup
shift  slow, 1.08 V, 125 C      +2.478            +13.005         +1.747  +1.747 recovery
shift  typ, 1.20 V, 25 C        +4.097            +13.721         +3.642  +3.642 recovery
shift  fast, 1.32 V, -40 C      +5.015            +14.124         +4.715  +4.715 recovery
=====  ===================  ==========  =================  =============  ===================

The table gives the worst slack of each early check. The worst column is the
sign-off figure ``hold_slack_MODE_CORNER_ns``.

=====  ===================  =========  ================  ============  ===========
Mode   Corner               Hold (ns)  Output hold (ns)  Removal (ns)  Worst (ns)
=====  ===================  =========  ================  ============  ===========
func   slow, 1.08 V, 125 C     +0.295            +0.496        +0.809  +0.295 hold
func   typ, 1.20 V, 25 C       +0.170            +0.286        +0.466  +0.170 hold
func   fast, 1.32 V, -40 C     +0.082            +0.169        +0.284  +0.082 hold
shift  slow, 1.08 V, 125 C     +0.349            +0.496          none  +0.349 hold
shift  typ, 1.20 V, 25 C       +0.196            +0.286          none  +0.196 hold
shift  fast, 1.32 V, -40 C     +0.110            +0.169          none  +0.110 hold
=====  ===================  =========  ================  ============  ===========

The report holds no removal item in the shift mode.

The table names the path of each item, with the corners at which it is the
worst.

============  =====  ===============  =================================================  ===============================================================
Check         Mode   Corners          From                                               To
============  =====  ===============  =================================================  ===============================================================
Setup         func   slow             ``u_lane_6.u_store.read_pair[17]$_DFF_P_/Q``       ``u_lane_6.u_cluster.distance[3][9]$_DFF_P_/D``
Setup         func   typ, fast        ``m_dma_tready``                                   ``clockgate$_35/GATE``
Setup         shift  slow, typ, fast  ``rst_n``                                          ``u_pack.u_unit_gate.u_cell/GATE``
Output setup  func   slow, typ        ``u_lane_6.u_store.g_pair[22].row[22]$_DFF_P_/Q``  ``scan_out[13]``
Output setup  func   fast             ``u_lane_3.u_cache.stored[13]$_DFF_P_/Q``          ``scan_out[0]``
Output setup  shift  slow, typ, fast  ``u_csr.u_cfg_cdc.hold_thresh[7]$_DFFE_PP_/Q``     ``scan_out[16]``
Recovery      func   slow, typ, fast  ``u_rst_sync_core.stage2$_DFF_PN0_/Q``             ``u_lane_2.u_cluster.error[5]$_DFF_PP0_/RESET_B``
Recovery      shift  slow, typ, fast  ``rst_n``                                          ``u_merge.chunk_data[32]$_DFFE_PP0P_/RESET_B``
Hold          func   slow, typ        ``u_pack.word_data[20]$_DFFE_PP0P_/Q``             ``u_fifo.u_ram.u_macro/A_DIN[20]``
Hold          func   fast             ``u_pack.word_data[32]$_DFFE_PP0P_/Q``             ``u_fifo.u_ram.u_macro/A_DIN[32]``
Hold          shift  slow, typ        ``u_lane_6.u_cache.active$_DFFE_PP0P_/Q``          ``u_lane_6.u_histogram.g_color[6].entry_color[18]$_DFF_P_/SCD``
Hold          shift  fast             ``u_lane_1.slot[2]$_DFFE_PP0P_/Q``                 ``u_lane_1.rec_slot[2]$_DFF_PP0_/D``
Output hold   func   slow, typ, fast  ``u_csr.s_axil_bvalid$_DFF_PP0_/Q``                ``s_axil_bvalid``
Output hold   shift  slow, typ, fast  ``u_csr.s_axil_bvalid$_DFF_PP0_/Q``                ``s_axil_bvalid``
Removal       func   slow, typ, fast  ``u_rst_sync_axil.stage2$_DFF_PN0_/Q``             ``u_csr.u_cfg_cdc.clear_pending$_DFFE_PP0P_/RESET_B``
============  =====  ===============  =================================================  ===============================================================

5.2 Worst late path, func, slow corner
--------------------------------------

The worst late check of the func mode at the slow, 1.08 V, 125 C corner is the
setup check from ``u_lane_6.u_store.read_pair[17]$_DFF_P_/Q`` to
``u_lane_6.u_cluster.distance[3][9]$_DFF_P_/D``, with a slack of +0.274 ns.
The lines are from ``timing/func/slow_1p08V_125C/setup.rpt``, with runs of
clock tree and data path lines left out::

    Startpoint: u_lane_6.u_store.read_pair[17]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane_6.u_cluster.distance[3][9]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                                     ... 13 lines of the clock tree left out
                        0.0478    0.0016    2.2272 ^ u_lane_6.u_store.read_pair[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3   32.2003    0.2182    0.4668    2.6941 ^ u_lane_6.u_store.read_pair[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         4   43.8035    0.2845    0.3681    3.0621 ^ rebuffer34925/X (sg13g2_buf_1)
         2    7.7725    0.1399    0.2925    3.3546 ^ _104213_/Y (sg13g2_nor2b_1)
         2    9.0059    0.1347    0.1189    3.4735 v _104214_/Y (sg13g2_a21oi_1)
                                                     ... 21 lines of the data path left out
         3   21.5325    0.1364    0.3146    7.4791 v _144183_/X (sg13g2_a21o_1)
         1   13.0034    0.1743    0.2449    7.7240 v _144184_/Y (sg13g2_nand2b_1)
         1   12.3394    0.2162    0.2775    8.0015 ^ _144185_/Y (sg13g2_a22oi_1)
                        0.2163    0.0011    8.0026 ^ u_lane_6.u_cluster.distance[3][9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            8.0026   data arrival time

                                  6.6670    6.6670   clock clk (rise edge)
                                                     ... 13 lines of the clock tree left out
                        0.0502    0.0021    8.7093 ^ u_lane_6.u_cluster.distance[3][9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    8.5093   clock uncertainty
                                  0.1470    8.6563   clock reconvergence pessimism
                                 -0.3797    8.2766   library setup time
                                            8.2766   data required time
    -------------------------------------------------------------------------------------
                                            8.2766   data required time
                                           -8.0026   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2740   slack (MET)

5.3 Worst early path, func, fast corner
---------------------------------------

The worst early check of the func mode at the fast, 1.32 V, -40 C corner is
the hold check from ``u_pack.word_data[32]$_DFFE_PP0P_/Q`` to
``u_fifo.u_ram.u_macro/A_DIN[32]``, with a slack of +0.082 ns. The lines are
from ``timing/func/fast_1p32V_m40C/hold.rpt``, with runs of clock tree and
data path lines left out::

    Startpoint: u_pack.word_data[32]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fifo.u_ram.u_macro (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                                     ... 12 lines of the clock tree left out
                        0.0689    0.0014    0.7946 ^ u_pack.word_data[32]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2   20.9455    0.0666    0.1716    0.9662 ^ u_pack.word_data[32]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1   15.5124    0.0468    0.0760    1.0422 ^ rebuffer8968/X (sg13g2_buf_1)
                        0.0626    0.0015    1.0437 ^ u_fifo.u_ram.u_macro/A_DIN[32] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                            1.0437   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                                     ... 9 lines of the clock tree left out
                        0.0169    0.0010    0.5469 ^ u_fifo.u_ram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  0.0500    0.5969   clock uncertainty
                                  0.0000    0.5969   clock reconvergence pessimism
                                  0.3648    0.9617   library hold time
                                            0.9617   data required time
    -------------------------------------------------------------------------------------
                                            0.9617   data required time
                                           -1.0437   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0819   slack (MET)

5.4 Worst late path, shift, slow corner
---------------------------------------

The worst late check of the shift mode at the slow, 1.08 V, 125 C corner is
the recovery check from ``rst_n`` to
``u_merge.chunk_data[32]$_DFFE_PP0P_/RESET_B``, with a slack of +1.747 ns. The
lines are from ``timing/shift/slow_1p08V_125C/setup.rpt``, with runs of clock
tree and data path lines left out::

    Startpoint: rst_n (input port)
    Endpoint: u_merge.chunk_data[32]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1   10.5691    0.0432    0.0146    0.0146 ^ rst_n (in)
         1   51.2536    0.0588    0.1314    0.1460 ^ input25321/X (sg13g2_buf_8)
         2   52.0628    0.0415    0.1346    0.2806 ^ rebuffer22021/X (sg13g2_buf_16)
                                                     ... 17 lines of the data path left out
         6   40.8587    0.2654    0.3675    3.7477 ^ rebuffer20346/X (sg13g2_buf_1)
         8   45.5363    0.2954    0.3930    4.1406 ^ rebuffer20097/X (sg13g2_buf_1)
         8   54.9494    0.3537    0.4439    4.5845 ^ rebuffer20517/X (sg13g2_buf_1)
                        0.3539    0.0053    4.5898 ^ u_merge.chunk_data[32]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
                                            4.5898   data arrival time

                                  6.6670    6.6670   max_delay
                                 -0.3302    6.3368   library recovery time
                                            6.3368   data required time
    -------------------------------------------------------------------------------------
                                            6.3368   data required time
                                           -4.5898   data arrival time
    -------------------------------------------------------------------------------------
                                            1.7471   slack (MET)

.. end slack-and-paths-eco1
