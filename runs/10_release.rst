.. ----------------------------------------------------------------------------
.. 10_release.rst
.. Hand-off views, clean sign-off and release 1.0
.. ----------------------------------------------------------------------------

======================================================
Run 10: hand-off views, clean sign-off and release 1.0
======================================================

The layout of run record 09 was signed off twice: by ``make signoff`` from a
clean checkout, with ``--record``, and by the sign-off command's release run.

Views
=====

``make views`` writes the hand-off views after a sign-off run of parasitics
and slack of its own. The first models came out 37 to 348 ps from the flat
sign-off timing at the inputs and 16 to 89 ps at the outputs, because the
model writer leaves the 5% derate out (models written with and without the
derate were byte for byte the same) and times the output buffers into a
lumped load. Each arc is now corrected from the flat timing of the routed
netlist with and without the derate, and each corner gets a late and an early
model, since one Liberty arc holds one clock-to-output table. The table gives
the largest difference between the models and flat sign-off timing over the
five port groups, at the layout of this run.

======  =============  =============  ==============  ==============
Corner  Input setup    Input hold     Output setup    Output hold
======  =============  =============  ==============  ==============
slow    0.7 ps         0.2 ps         0.1 ps          0.0 ps
fast    0.6 ps         0.3 ps         0.0 ps          0.0 ps
======  =============  =============  ==============  ==============

The limit is 1% of the flat slack or 0.5 ps, whichever is larger.
``check-views-fault`` shows the check failing on one changed set of arcs
(``FAIL slow DMA stream output setup``) and on one moved LEF pin. The hand-off
SDC of each mode and corner gave sign-off's slack at every endpoint (115,159
in func and 109,324 in shift).

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``6209392`` with an empty build folder, at 8 threads a layout stage and
``-j 8`` for the sign-off command, in 65 minutes. It rebuilt the layout
of commit ``3bea2e9`` (the routed DEF came out byte for byte the same), built
the views, and gave ``SIGNOFF PASS`` with 30 checks passed, the committed
views equal to the rebuilt ones (``rebuilt``, 9 of 9), and the figures written
to ``runs/signoff.csv``. Every own check passed after it, and the make run
ended with status 0. ``runs/signoff_excerpt.rst`` holds the verdict lines.

The table gives the figures of the run. Setup slack is the sign-off figure,
the worst of the setup, output setup and recovery checks, and hold slack the
worst of the hold, output hold and removal checks. The check that sets each
figure is named in parentheses. The slack rows are read from the report of
the release run below, which timed the same layout.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, func               +0.274 ns slow (setup), +0.868 typical and +1.081 fast (output setup)
Hold slack, func                +0.296 ns slow, +0.171 typical, +0.082 fast (hold)
Setup and hold slack, shift     +1.748 ns slow (recovery), +0.110 ns fast (hold)
Insertion, late, derated        2.358 ns slow, 1.511 typical, 1.016 fast
Port registers, spread          181 ps from the mean at the slow corner
Clock slew at registers         117 ps at the typical corner
Static IR drop                  0.117% VDD, 0.106% VSS
Cell power, full load           66.59 mW (77.00 mW with the SRAMs)
Idle and quarter rate           4.1% and 32.8% of full load
Flops behind gates              99.51% (125 of 25,477 ungated)
Coverage, lines and branches    99.7%, 99.1%
Mutants caught, all, control    86.7% (2 more proved), 80%
==============================  ==========================================

The release run of the sign-off command (``--release``, where nothing may be
pending) ran on commit ``b594c01``, which holds the recorded figures, in the
same checkout and build folder. It gave ``SIGNOFF PASS`` with 31 checks
passed, the recorded figures among them (26 of 26 within their limits), and
frozen, levels and faults not applicable, in 24 minutes. ``make ci`` passed on
clean clones of ``6209392`` and ``b594c01`` with an empty home folder, in 12
and 11 minutes.

Section 3 of ``runs/signoff_excerpt.rst`` is written from this run's report by
``make excerpt``. It gives the worst slack of every check by mode and corner,
with its path, and the worst setup path of func at the slow corner, the worst
hold path of func at the fast corner and the worst path of shift. At the
typical and fast corners the worst func check is the output setup to
``scan_out``, which keeps the 5.0 ns budget of the test ports in func as well
(+0.868 and +1.081 ns, against +1.595 and +2.100 ns for the setup checks).
The worst shift check is the recovery from ``rst_n`` at +1.748 ns. The setup
check of shift, at the enable of the packer's clock gate, has +2.478 ns. In
shift the reset pin reaches every register through the test_mode bypass and
the SDC cuts hold from it, so that mode has no removal check.

Left open
=========

* DRC ran with the PDK's main rules only, as the sign-off command does at a
  release above 10,000 cells, and no density check was run.
* The accept mutant of the lanes has its invariants proved but not the final
  equivalence, and the status acknowledge without reset is argued invisible
  at the ports without a proof (``tb/README.rst``, section 4).
* The models carry the sign-off derate as a correction of each arc, and their
  clock-to-output tables equal flat timing at the 20 fF load of the hand-off
  SDC by construction, so ``check-views`` tests them only at that load.
