.. ----------------------------------------------------------------------------
.. 13_eco2.rst
.. Metal-only ECO 2, model fix and release 1.3
.. ----------------------------------------------------------------------------

==========================================================
Run 13: metal-only ECO 2 and release 1.3
==========================================================

Release 1.3 is release 1.2 with one functional change made in metal. Bits
7:4 of ``INFO`` become ``REVISION``, a read-only metal revision number that
reads 1 (the specification, section 8). The base layers of release 1.2 stay
as they are: two spare cells of the group nearest the control unit's read
path are rewired, and only Metal1 to Metal4 and their vias change.

1. Change
=========

The read multiplexer of ``txe_csr`` returns ``{24'd0, INFO_REVISION,
INFO_LANES}`` for ``INFO`` in place of ``{28'd0, INFO_LANES}``, with
``INFO_REVISION`` = 1. ``ID`` has bit 4 set, so in release 1.2's netlist the
next state of ``rdata[4]`` already holds an ``ID`` term, and ``INFO`` adds
one more address to it. No other bit of any register changes.

The patch ``eco/eco2.patch`` carries the RTL change, the testbench checks of
the field and their notes. make applies it to a copy in
``build/txe_eco2/src``. HEAD's RTL and testbench stay those of release 1.2.

2. Plan
=======

2.1 Logic
---------

In release 1.2's routed netlist the D input of ``u_csr.s_axil_rdata[4]`` is
driven by ``_106645_`` (NAND3). Its inputs are low-active terms:

=========  ==========  ==============================================================
Pin        Net         Term (low when the term loads a 1)
=========  ==========  ==============================================================
A          _035304_    ``FRAME_COUNT[4]`` or ``DCT_COUNT[4]`` selected, read pending
B          _035306_    ``BLOCK_COUNT[4]`` or ``THRESH[4]`` selected, read pending
C          _035305_    ``ID`` selected with a read pending, or ``rdata[4]`` held
=========  ==========  ==============================================================

``_035305_`` comes from ``_106643_`` (A21OI): NOT((NOT read_address_full AND
rdata[4]) OR (read_address_full AND ID selected)). The net ``_035275_``
(from ``_106613_``, NOR4) is 1 exactly when ``read_address`` is ``INFO``'s
word (1), and ``u_csr.read_address_full`` is the register that marks a read
pending. On an ``INFO`` read the A and B terms are high, so C alone decides
the bit.

The change takes C low whenever a read of ``INFO`` is pending::

    eco2_info_read_n = NAND2(u_csr.read_address_full, _035275_)
    eco2_rdata4_c    = eco2_info_read_n ? _035305_ : 0     (MUX2, A0 tied low)
    _106645_.C       = eco2_rdata4_c

When no ``INFO`` read is pending, ``eco2_info_read_n`` is 1 and the bit
behaves as before (hold, or load of the other registers). When one is
pending, C is 0 and ``rdata[4]`` loads 1. Bits 7:5 read 0 from ``INFO`` as
before.

2.2 Spare cells
---------------

The spares come from the group whose centre is nearest the mean place of the
cells that the change joins (``_106645_``, ``_106643_``, ``_106613_`` and
``u_csr.read_address_full``, at 1,905 x 1,610 um). That is group 145 (centre
1,935 x 1,643 um, 44 um away). The next groups are 130 (140 um) and 144
(158 um). Both cells come from group 145, and in release 1.2 both had every
input on a tie net of their group and no net on their output, as the spare
check reports for every group:

====================  ================  ========================================
Spare cell            Cell              Use
====================  ================  ========================================
spare_145_nand_0      sg13g2_nand2_1    ``eco2_info_read_n``
spare_145_mux_0       sg13g2_mux2_1     ``eco2_rdata4_c``
====================  ================  ========================================

No cell is added, removed, resized or moved. Filler cells stay as they are.
The block has no metal fill, so none has to be cut or redrawn round the new
wires.

2.3 Nets
--------

The plan connects or disconnects pins on eight nets: two new nets, three
signal nets and three tie nets. Each is rerouted in full, and no other net
gets new wires. Loads are counted after the change.

========================  ==========================================================
Net                       Change
========================  ==========================================================
eco2_info_read_n          new: spare_145_nand_0/Y to spare_145_mux_0/S (1 load)
eco2_rdata4_c             new: spare_145_mux_0/X to _106645_/C (1 load)
u_csr.read_address_full   gains spare_145_nand_0/A (3 to 4 loads)
_035275_                  gains spare_145_nand_0/B (3 to 4 loads)
_035305_                  loses _106645_/C, gains spare_145_mux_0/A1 (1 load)
spare_145_high_0_net      frees spare_145_nand_0/A and /B (8 to 6 loads)
spare_145_low_0_net       frees spare_145_mux_0/A1 (8 to 7 loads)
spare_145_low_1_net       frees spare_145_mux_0/S (6 to 5 loads)
========================  ==========================================================

``spare_145_mux_0/A0`` stays on ``spare_145_low_0_net`` and gives the 0 of
the multiplexer. The tie cells keep other loads, so no tie cell is freed.
None of the six existing nets had a shape on Metal5 or above in release 1.2,
so rerouting them in full leaves those layers as they were.

2.4 Routing
-----------

The router replaces the wires of every net that it touches, neighbours and
clock trunks included, so the eight nets are routed in a scratch copy of the
rewired database in which every other signal net is held. The window is the
box of the eight nets' pins and old wires, widened by 20 um. Each net with a
wire within 10 um of it is held whole as fixed special wires, grown by the
extra spacing of its non-default rule where it has one (the ``axil_clk``
root nets and one SRAM clock trunk), and every other signal net is marked
special and left without wires, so that the router routes the eight nets
alone. They are routed on Metal2 to Metal4 (Metal1 for pin access), and their
wires are copied into the rewired database, which is not otherwise touched,
and read back. A route that leaves the window, uses Metal5 or has a router
marker of its own stops the stage. The whole layout is then checked for
router rules, antennas and connectivity.

2.5 Checks
----------

=============================================  ===========================================
Check                                          Covers
=============================================  ===========================================
sign-off ``frozen`` (txe_eco2)                 ports, pins, pin order, outline, placement,
                                               base layers, clock tree; Metal5, TopMetal1,
                                               Via4 and TopVia1 unchanged
sign-off goals (txe_eco2)                      no cell added, removed, resized or moved;
                                               at most 8 nets rerouted
sign-off ``equiv``                             ECO layout against the patched RTL's netlist
sign-off bench and gate simulation             patched testbench (``REVISION`` after each
                                               reset, in traffic, after a write)
``make eco2-compare``                          DEF against release 1.2's: cells, other
                                               sections, changed nets equal to the plan's,
                                               frozen layers
``make eco2-report``                           slack through the two spares and into
                                               ``rdata[4]``
=============================================  ===========================================

3. Runs of the stages
=====================

``make eco2-layout`` runs the three stages on release 1.2's routed database,
which ``make`` rebuilds from HEAD, and saves a database after each
(``1_eco_spare.odb``, the wire list ``eco_wires.txt``, ``final.odb``). The
lines below are from the stages' logs. Each stage takes a few seconds.

.. code-block:: text

    ECO freed spare_145_nand_0/A from tie net spare_145_high_0_net (spare_145_tie_high_0, sg13g2_tiehi)
    ECO moved _106645_/C from _035305_ (sg13g2_a21oi_1)
    ECO nets 8
    ECO_ROUTE window 1849.83 1569.49 1966.62 1673.78 um
    ECO_ROUTE held 607 nets with 12299 shapes round the window
    ECO_ROUTE net eco2_rdata4_c                       97.02 um
    ECO_ROUTE router_violations 0 on the plan's nets, 29 between held shapes only
    FINISH router_violations           0
    FINISH antenna_nets                0
    FINISH unrouted_nets               0

The 29 markers of the route stage lie between held shapes only: grown copies
of the three clock nets with non-default rules against neighbouring pins and
straps, which exist only in the scratch database. The whole spliced layout
has no router marker, no antenna violation and no open net.

The new wires are 432 um long, on Metal2 (27 um), Metal3 (250 um) and
Metal4 (155 um), with vias up to Via3. The longest is ``eco2_rdata4_c``
(97 um), from the multiplexer in group 145 to ``_106645_``, 33 um west and
57 um south of it.

.. image:: ../doc/figures/txe_eco2_spares.png
   :width: 600
   :alt: Group 145 with the two rewired spares and the eight nets' wires

The picture (``make eco2-picture``) shows the area round group 145 in the
ECO layout: the two rewired spares in red, the other spare cells in teal,
and the wires of the eight nets by layer (Metal2 blue, Metal3 yellow,
Metal4 orange).

4. Testbench
============

The patch's testbench compares the whole ``INFO`` word (bits 31:8 = 0, bits
7:4 = 1, bits 3:0 = 7) after the first reset of every run, after each core
and control reset of the ``core_reset``, ``axil_reset``, ``reset_length`` and
``clear_reset`` runs, every 24 control cycles while the ``config`` run
streams (72 reads overlapped accepted beats), and after writes of
0xFFFFFFFF, 0 and a byte-0 write to ``INFO``. A reset released again before
``INFO`` was read fails the run. The patched testbench notes
(``tb/README.rst`` in the patch, section 2.2) list the checks.

The patched bench ran once on release 1.2's netlists, in sign-off's gate
simulation with the layout variable pointed at release 1.2 (``signoff run
signoff/txe_eco2.toml --only gatesim -D layout=build/txe``). Every item
failed, and every error was the new check:

.. code-block:: text

    FAIL  gatesim      0 of 24 items passed, 450 s
    ERROR at 387.673 ns: INFO.REVISION reads 0 after both resets (INFO 00000007), expected 1
    ERROR lines in total: 664; of them INFO.REVISION: 664; other: 0

On the patched RTL the bench passed (16 of 16 bench items), and on the ECO's
synthesized and routed netlists the gate simulation passed 24 of 24.

5. Timing models against sign-off
=================================

Release 1.2's ``check-views`` failed one figure: the slow model's hold
constraint of the DCT link inputs gave 0.8539 ns of slack where the check
read 0.9604 ns from sign-off. Sign-off's own timing script was run again
unchanged (its endpoint table came out byte-equal), with a path report from
``dct_ready`` added, beside the project's flat timing of the same netlist
and SPEF with the model's SDC and with the hand-off SDC.

=========================================  ==========  ==============  ===============
Path (hold, slow)                          Sign-off    Flat, model     Flat, hand-off
                                                       SDC             SDC
=========================================  ==========  ==============  ===============
``dct_ready`` to ``dct_valid``             0.9604 ns   0.9600 ns       0.9604 ns
``dct_ready``, worst (``return_valid``)    0.8547 ns   0.8553 ns       0.8547 ns
=========================================  ==========  ==============  ===============

The first line where the two figures that the check compared differ is the
``Endpoint`` line: ``u_dct_out.dct_valid`` against
``u_dct_out.return_valid``. Clock latency, reference register, input delay,
derates, uncertainty and SPEF agree in every session. Sign-off's endpoint
table keeps one path an endpoint, and lists ``return_valid``'s under the
internal register that starts its worst path::

    slack min hold 0 0.713153 u_dct_out.return_valid$_DFF_PP0_/D u_dct_out.dct_valid$_DFFE_PP0P_/Q

So the check never saw ``dct_ready``'s worst path. At release 1.1 that
endpoint's worst hold path started at ``dct_ready`` (0.5624 ns) and the
figure passed. The model was right, and sign-off's table is right for what it
holds, so this is no fault of the sign-off command.

The fix is in the check. The flat session of the hand-off SDC now also writes
each input's worst path (``flow/endpoint_slack.tcl``), and the check takes
input figures from those paths. It first requires that session to repeat
sign-off's table at every endpoint within 1 fs, and it prints sign-off's
listed figure beside each port figure, failing a difference unless the table
lists that endpoint under another startpoint. Output figures are unchanged.

=====================================  ==================  ==================
Slow DCT link input hold               Before              After
=====================================  ==================  ==================
Model                                  0.8539 ns           0.8539 ns
Reference of the check                 0.9604 ns           0.8547 ns
Difference, limit                      -0.1065, 0.0096     -0.0008, 0.0085
Verdict                                FAIL                PASS
=====================================  ==================  ==================

Release 1.2's models rebuilt byte-equal with the new scripts, so their
committed copies are unchanged. On release 1.2's views the check passed
every figure at both corners, with the flat session equal to sign-off's table
at 115,163 endpoints, and ``check-views-fault`` still failed on all five
changed views and on the shortened list of untimed inputs. On release 1.3's
models, built from the ECO layout, ``check-views-eco2`` passed every figure
at both corners (the same DCT input hold figures, sign-off's table again
masking ``dct_ready``'s worst path), and ``check-views-fault-eco2`` failed on
all five changed views and the list, as it must.

6. Review
=========

One independent review read the specification and the plan (sections 1 and
2 of this record) before the stages were final, and nothing else. Its 18
findings are rows M1 to M18 of the design review, each with its fix and the
check that covers it. The changes that followed were: the specification's
release table and the rule that the lane count is bits 3:0 alone (M14 to
M16); the layer-by-layer GDS XOR (M3); held nets copied whole from 10 um
beyond the window and grown by their non-default spacing (M12); the route
stage counting only markers on the plan's nets, and the splice stage
checking the whole layout (M1, M13); the full-word testbench check and its
failure on release 1.2 (M8); and the plan's text on nets, loads and the
choice of group (M10, M11).

7. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
``43e2818`` with an empty build folder, to its end in 180 minutes, with every
own check inside it. It rebuilt release 1.2 from HEAD (routed DEF byte-equal to the
release 1.2 run's), signed it off, and then built ECO 2 on that routed
database to GDS and signed it off. The verdicts:

=============================  ===================================================
Run                            Verdict
=============================  ===================================================
``txe`` (release 1.2)          SIGNOFF OPEN, 29 passed, open: the power goal of
                               ``tb/pending``
``txe_eco2`` (release 1.3)     SIGNOFF PASS, 31 passed (frozen, goals, rebuilt
                               views, equiv, gatesim, drc, lvs, slack among them)
``txe_eco2 --release``         SIGNOFF PASS, 32 passed (record 26 of 26), nothing
                               pending, 32 minutes on the same checkout
=============================  ===================================================

The frozen check compared the ECO's DEF with release 1.2's ``final.def``
and kept ports, pins, pin order, outline, placement, base layers and clock
tree, and Metal5, TopMetal1, Via4 and TopVia1. Its figures and the ECO's
goals:

=====================  =========  ========
Figure                 Goal       Measured
=====================  =========  ========
``cells_added``        0          0
``cells_removed``      0          0
``cells_resized``      0          0
``cells_moved``        0          0
``nets_rerouted``      at most 8  8
=====================  =========  ========

The GDS XOR (``make eco2-xor``) of release 1.2's and release 1.3's GDS found
differences on Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 only, all
inside the routing window, and none on the base layers, Via4, Metal5,
TopVia1, TopMetal1 or the pin and label layers. The revision therefore needs
new masks of Metal1 to Metal4 and Via1 to Via3. ``eco2-xor-fault`` failed as
it must on a copy with a 2 um Metal5 square added.

The slack through the two spares and into ``rdata[4]`` (``make
eco2-report``, sign-off's extraction of the ECO layout):

.. code-block:: text

    ECO_SLACK func  slow setup through   9.551 ns  u_csr.read_address[5]$_DFFE_PP_/Q -> u_csr.s_axil_rdata[4]$_DFFE_PP0P_/D
    ECO_SLACK func  slow setup into      9.396 ns  u_csr.read_address[5]$_DFFE_PP_/Q -> u_csr.s_axil_rdata[4]$_DFFE_PP0P_/D
    ECO_SLACK func  slow hold  through   1.095 ns  u_csr.read_address_full$_DFF_PP0_/Q -> u_csr.s_axil_rdata[4]$_DFFE_PP0P_/D
    ECO_SLACK func  slow hold  into      0.680 ns  u_csr.u_status_cdc.block_count[4]$_DFF_PP0_/Q -> u_csr.s_axil_rdata[4]$_DFFE_PP0P_/D
    ECO_SLACK func  fast setup through  11.807 ns  u_csr.read_address[5]$_DFFE_PP_/Q -> u_csr.s_axil_rdata[4]$_DFFE_PP0P_/D
    ECO_SLACK func  fast setup into     11.716 ns  u_csr.read_address[5]$_DFFE_PP_/Q -> u_csr.s_axil_rdata[4]$_DFFE_PP0P_/D
    ECO_SLACK func  fast hold  through   0.387 ns  u_csr.read_address_full$_DFF_PP0_/Q -> u_csr.s_axil_rdata[4]$_DFFE_PP0P_/D
    ECO_SLACK func  fast hold  into      0.243 ns  u_csr.u_status_cdc.block_count[4]$_DFF_PP0_/Q -> u_csr.s_axil_rdata[4]$_DFFE_PP0P_/D

The shift mode gives more setup slack and the same hold slack.

The block's figures did not move: setup +0.363 ns (func, slow), hold
+0.114 ns (fast), shift setup +1.002 ns and hold +0.114 ns, insertion 2.353,
1.504 and 1.029 ns, port registers 188 ps from the mean arrival, clock-pin
slew 119.7 ps, IR drop 0.14%. Power at full load is 71.90 mW, 61.49 mW in the
standard cells, with idle at 2.00 mW (3.3%) and quarter rate at 19.55 mW
(31.8%), as ``make check-power-ratio`` measured it for the ECO layout beside
release 1.2's (61.486 and 61.486 mW): the ceiling of 56.6 mW still fails,
and the row in ``tb/pending`` stays. Every own check passed on the ECO
layout: clock gating (99.43% of 25,629 flops), the four-state run, the scan
shift of all 17 chains, no TopMetal2 shape, insertion at each corner, the
spare check with the plan's two cells in use, the floorplan and scan check,
the DEF comparison and its fault run, the GDS XOR, the hand-off SDC and the
models against sign-off, and the LEF against release 1.1's.

8. What failed or went unchecked
================================

* CI stopped once at ``eco2-compare`` on commit ``27612d4``, whose recipe
  passed an option that the comparison script does not take. A first ``make
  signoff``, started on commit ``1f16010``, was stopped during its release
  1.2 views, the recipe was fixed in ``43e2818``, and the recorded runs above
  are of that commit.
* The full-load cell power target of 56.6 mW stays missed and open in
  ``tb/pending``, so ``make check-power-ratio`` fails its ceiling on both
  layouts and ``make signoff`` ends with an error. It is not a goal of
  ``txe_eco2``.
* The route stage's 29 markers between held shapes were read and set aside
  as artefacts of the scratch copy (grown clock-net copies against pins and
  straps). The copy-back is checked on the whole layout, with the router's
  default rules: sign-off's routing check says that it holds nets with a
  non-default rule to the LEF's spacing, so the wider spacing of the three
  clock nets near the change is kept only by the grown obstacles of the
  scratch route, and no check confirms it on the result.
* The equivalence proofs hold ``scan_en`` at 0. The scan shift check flushed
  all 17 chains of the ECO netlist, but no new test patterns were generated
  for release 1.3, and release 1.2's capture patterns, if any were made from
  it, would expect 0 in ``rdata[4]`` on an ``INFO`` read.
* The patched testbench reads ``INFO`` in traffic in the ``config`` run only,
  and at a few reset points after other reads rather than first. It expects
  revision 1, so it fails on every earlier release by design.
* A bench read of all 1,024 word offsets, which the review proposed (M5),
  was not added. The whole-design equivalence with the patched RTL covers
  the decode instead.
* ``eco2-xor-fault`` ran once, on a build of the same ECO layout (DEF
  byte-equal to the recorded run's) before the recorded run, and is not part
  of ``make signoff``, since each XOR takes about 4.5 minutes. The spare check
  was seen to fail on the ECO layout without the plan (group 145 not tied).
  The stages' own guards (a route off Metal1 to Metal4 or out of the window,
  a wire that reads back differently, a changed cell) were not seen to fail
  on a bad input in this run. Run record 14, section 7, shows all but the
  changed-cell guard failing on doctored inputs, and measures the spacing
  to the clock nets with a non-default rule on the result.
* The route stage saves the routed wires as text (``eco_wires.txt``), not its
  scratch database, in which every other net is special and wireless.
* DRC runs with the PDK's main rules only, and no density check was run, as
  for release 1.2. The block has no metal fill.
* Mutant proofs start from the zero state, and a status copy taken within two
  ``axil_clk`` cycles of the start of a core reset can hold reset values
  (design review E10), as in release 1.2.
