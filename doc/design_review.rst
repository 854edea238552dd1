.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

===============================================
Sitgeso-TXE text-block encoder: design review
===============================================

1. Findings
===========

The plan was checked against the requirements by working concrete cases
through it and recomputing its budgets. Only faults with a failing case are
kept. Rows R1 to R9 come from the review of the first plan, and rows S1 and S2
from the review of the corrected plan. Rows C1 to C9 come from an independent
review of the clock and gating structure after the unit and SRAM gates were
added, which was given the requirements and the plan only and read the RTL and
the clock tree stage of the flow. Rows E1 to E9 come from an independent
review of the ``FRAMING_ERROR`` clear of release 1.1, given only the
specification and the change before its RTL was written, and row E10
from writing its testbench. Rows W1 to W18 come from an independent review of
the release 1.2 power plan (the power report, section 5), given only the
specification and the plan before the first layout run of release 1.2. Rows M1
to M18 come from an independent review of the ``INFO.REVISION`` change of
release 1.3 and of its metal-only ECO plan (run record 13, sections 1 and
2), given only the specification and the plan. Rows G1 to G20 come from an
independent review of the plan of the 166.7 MHz speed grade (the
specification, section 20), given only the requirements, the grade's
limits and the specification, before the grade's first sign-off run. Rows D1
to D18 come from an independent review of the plan of the six-lane derivative
(the specification, section 21), given only the requirements, the plan and
the specification, before the derivative's first sign-off run. The table gives each failing case, its
severity, the change made and the run or check that covers it. Bench runs are
named by their ``+test=`` value.

====  ==============================  ====  ==============================  ======================
ID    Failing case                    Sev.  Fix                             Covered by
====  ==============================  ====  ==============================  ======================
R1    Stripe of two block columns:    High  The stripe is one block column  ``workload`` run,
      blocks 0 and 1 of a changed           and the lane is ``col mod       ``FIGURE
      row both go to lane 0, block 1        LANES``. No stripe width is     mpixels_per_s``
      waits 280 cycles with five            programmed.                     against 240.0 at
      lanes idle, and a 1920-wide                                           seven lanes
      update runs at 61.5 Mpixel/s
      against 124.4.
R2    Frame-number compare: a lane    High  One new-frame bit per lane,     ``cache`` run (lanes
      that gets no block for exactly        set at every SOF and cleared    skipping one and two
      2^k frames sees an equal              on dispatch. The block carries  frames),
      number, keeps its cache and           it, and the lane clears on it.  ``cache_pipeline``
      sends an index where the                                              model
      decoder expects a color.
R3    Block store read one pixel a    Med.  The store is read one pixel     Occupancy assertion
      cycle, so a staging write of          pair a cycle. DCT-bound         (at most 280 cycles)
      32 words took 64 cycles and           blocks decide at cycle 181 and  in the ``workload``
      the lane table reached 311            finish by 215 (178 and 213 as   run
      cycles, over 280.                     built).
R4    Threshold changed at the start  Med.  The distributor latches the     ``config`` run
      of frame N+1 while frame N's          configuration at each SOF and
      last block is between passes:         attaches it to every block of
      that block is judged against          the frame. The order queue
      the new value.                        entry carries the frame
                                            record's fields.
R5    After a core reset an SOF       Med.  ``s_pix_tready`` stays 0 after  ``core_reset`` run
      block is accepted in the first        a core reset until the first    (SOF in the first
      cycle, 8 to 11 core cycles            configuration transfer has      cycle after reset,
      before the resent                     completed, and that             non-default
      configuration arrives, so the         configuration applies at once.  threshold)
      frame uses the defaults.
R6    Control reset 2 ns before the   Med.  The held data registers of      Sign-off crossing
      core captures an open                 both crossings have no reset    check,
      transfer: some threshold bits         and are loaded before the       ``reset_length`` run
      go to their defaults, so the          request opens. A reset drops
      core holds a value nobody             only a request or an
      wrote.                                acknowledge.
R7    Insertion budget without the    Med.  Unit activity enables folded    Insertion-delay check
      buffers that fanout 8 forces:         into the leaf gates, a buffer   at every corner on
      two buffer levels and a buffer        after every gate, 2.2 ns        the routed layout
      after every gate give 2.55 to         budget. A second gate level
      2.7 ns against the 2.7 ns cap.        only with 0.2 ns in hand.
R8    Clock trunk east to west on     Med.  Trunk east to west on Metal5    Floorplan check in
      TopMetal1, which is vertical          with double width and           CI (routing layers)
      and carries the supply straps:        spacing, north to south on
      about 26 strap pairs crossed.         TopMetal1 between straps.
R9    SRAM clock advance of 0.5 ns:   Med.  SRAM clock pins tapped about    Sign-off hold at the
      input hold of 0.91 ns                 1.0 ns ahead of the register    slow and fast corners
      (address) and 1.06 ns (data)          mean (0.5 ns at the fast        in ``func`` and
      leaves -0.18 and -0.33 ns on          corner). Remaining pins get     ``shift``
      about 424 pins at the slow            delay cells.
      corner.
S1    Core reset alone in mid-        High  ``rst_n`` resets the whole      ``core_reset`` run
      traffic: a half block is taken        video pipeline, so the front
      as a block, a DMA packet is           end, the DCT encoder and the
      cut without ``tlast``, and DCT        DMA receiver are reset with
      records remain whose pixels           it. The first beat after reset
      are gone, so the three streams        starts a block, the
      resume out of step.                   distributor drops blocks until
                                            the first SOF block, and the
                                            DMA stream restarts with a new
                                            packet.
S2    The first frame after a core    Med.  The request is held closed      ``core_reset`` and
      reset uses a stale                    while the control side sees     ``reset_length`` runs
      configuration, because the            ``CORE_READY`` = 0, which is
      request opened with the               also its synchronizer's reset
      defaults while the core was           value. An open request is
      in reset.                             dropped. After ``CORE_READY``
                                            rises the current registers
                                            are loaded and a new request
                                            opens.
C1    Insertion over the cap: the     High  The routed report gives the     ``make
      first layout with unit and            late, derated arrival. The      check-clock-latency``,
      SRAM gates reached 2.740 ns           third gate level is gone (C2)   run record 09
      late and derated at the slow          and the tree uses
      corner, while the flow                ``sg13g2_buf_8`` and
      reported the mean of early and        ``sg13g2_buf_16`` alone.
      late (2.571 ns).
C2    Third gate level in every       Med.  The upper half of the read      Bench, sign-off
      lane: the upper half of the           register has a gate of its      equivalence
      store's read register loads           own, clocked from the lane
      only on a read, so synthesis          clock.
      put a gate behind the read
      gate for 24 flops a lane.
C3    An SRAM gate at the branch      Med.  A ``sg13g2_buf_16`` repeater    ``make
      root drove the first repeater         stands beside each SRAM gate.   report-sram``, sign-off
      700 um away (59 to 94 fF, 0.4                                         hold at the SRAM
      to 0.6 ns slew), the advance                                          inputs
      fell to 0.66 ns, and SRAM
      input hold failed by 23 ps.
C4    Enables into the root-placed    Low   Kept at the root, where the     Sign-off setup at
      SRAM gates cross up to 3 mm           gate stops the whole branch     the gate enables
      against a clock 2.3 ns                at idle. The enables are timed
      earlier than their registers.         by sign-off like other paths.
C5    The SRAM branches lost the      Med.  Every ``sram_clock_*`` net is   Floorplan and scan
      trunk's rule and layers,              added to the trunk by name.     check, trunk layers
      because the search for trunk
      nets stopped at the gates.
C6    Copies of gates with over 64    Low   Dropped: routed insertion       Run record 09
      sinks add sinks on the free           rose (2.583 and 2.556 ns at
      clock and unchecked loads.            limits of 64 and 32 sinks).
C7    The specification said every    Low   Section 14.1 gives the rule as  Specification,
      gate drives a buffer, the flow        built: a gate drives up to 27   section 14.1
      keeps one only above 27 fF.           fF itself.
C8    The lane gate's enable has no   Low   No change. In silicon the       Gate-level runs of
      reset term, so a simulation           reset is asynchronous, and the  sign-off from random
      with the reset held from time         gate-level runs start from      starts
      zero leaves lane registers at         random states and pass.
      their start values until the
      lane clock runs.
C9    Idle losses: the status         Low   No change. Idle cell power is   ``make
      snapshot reloads 194 flops            well inside its limit (run      check-power-ratio``
      every handshake round, and the        record 09).
      FIFO and staging SRAM clocks
      run while data waits.
E1    Write on the load edge: a       High  A write on the load edge is     ``clear`` (clear moved
      clear (or CTRL write) on the          not in that transfer. Dirty     over the load edge),
      edge at which a queued                and the pending clear stay      model tests,
      transfer loads its held data          set, and the next transfer      ``framing_clear``
      was in no rule, and if the            carries it (interface
      load won, the clear was lost          description, section 6).
      while CFG_BUSY still fell.
E2    Control reset while the         High  The outcome is given by time:   ``clear_reset``
      clear's request is high: the          dropped if the reset comes      (control reset at each
      core can still capture it from        before the request rises,       core cycle of the
      its first synchronizer stage          applied if 4 cycles of ``clk``  transfer),
      after the request fell, so            or more after, either in        ``framing_clear``
      "applied if captured before           between, never later.
      the request fell" was wrong.
E3    "STATUS reads 0" after a        High  The row says                    ``clear_reset``
      control reset contradicted the        ``STATUS.FRAMING_ERROR`` reads
      reset value 0x00000002.               0 until the first status copy.
E4    An error detected between the   Med.  A clear removes every error     ``clear`` (malformed
      clear's write and its capture         detected before its capture     beat swept one cycle
      is cleared, which the rule "an        cycle. One detected in that     at a time)
      error after the first clear           cycle or later stays set.
      stays set" did not say.
E5    STATUS during a core reset and  Med.  Both are stated. ``CFG_BUSY``   ``clear_reset``,
      CFG_BUSY while ``CORE_READY``         is 1 from the cycle after       ``framing_clear``
      is 0 were not given.                  ``CORE_READY`` first reads 0.
                                            ``FRAMING_ERROR`` keeps the
                                            last copy or reads 0 (E10).
E6    The 32-cycle rule named no      Med.  It counts from the first read   ``clear``
      reference read.                       after the clear that returns
                                            ``CFG_BUSY`` = 0, with no
                                            reset between, and is derived
                                            from the status round trip.
E7    RW1C read-back lags, and a      Low   Stated, with the rule for       Interface description,
      second clear on a stale 1 can         software.                       section 5.2
      remove an error detected in
      between.
E8    A driver cannot tell release    Low   No new field. Release 1.1       ``clear`` (fails on
      1.0 from 1.1 by ``ID`` or             returns ``CFG_BUSY`` = 1 after  release 1.0 at
      ``INFO``.                             a clear, release 1.0 does not.  "CFG_BUSY should be
                                                                            1")
E9    The clear's latencies were      Low   The capture bound includes the  ``clear``
      taken from release 1.0                extra cycle (53.3 ns), and the
      measurements without a                ``clear`` run measures the
      metastable cycle.                     transfer length.
E10   Found by the testbench: during  Med.  Release 1.0 behaviour, kept:    ``clear_reset``
      a core reset the core reloads         ``STATUS`` then reads 0 or the  (accepts either value)
      the status snapshot with reset        last copy, both allowed. A
      values, so a copy in flight           torn copy in that window is
      when the reset begins can take        listed as open. A later change
      them, and the held data               would stop the load while the
      changes while the control side        core is in reset.
      may capture it.
W1    The saving claimed behind two   High  Each trial is judged by total   Run record 12, trial
      gates counted the switching           clock and register power of     table
      of the leaf nets, which stays         the estimate, not by the part
      whatever drives them.                 behind two gates alone.
W2    The mean fanout of all buffers  Med.  Corrected: 4.96 flops per leaf  Sinks table of
      behind two gates was read as          driver, at least 3,373 leaf     ``clock_tree.py``,
      the leaf fill; no group can be        drivers by the gates' group     run record 12
      filled past its own gate.             sizes. P1's saving is a bound.
W3    A relaxed slew aim raises the   Med.  Register power is part of       Trial table
      registers' clock-pin power and        every trial's figure; typical   (registers column,
      clock-to-output time.                 clock-pin slew is reported by   slew column)
                                            the estimate.
W4    The part tests could pass       High  Every item is judged by the     Trial table
      with no saving in total, and          total cell power of the
      P3 moves its padding into the         estimate.
      part it was not judged on.
W5    The buffers with one or two     High  Confirmed: of 668 buffers       Run record 12,
      loads behind one gate are             behind the first gates 103 are  padding analysis
      mostly repeaters, not padding.        short padding (0.8 mW); P3's
                                            ceiling is about 2 mW.
W6    Padding each leaf subtree can   High  Confirmed by trial A2: 1,028    Trial A2
      add more buffers than it              buffers added, clock power up
      removes.                              by 5.3 mW. P3 dropped.
W7    Leaf gates clocked earlier      Med.  P3 dropped. The gating checks   Sign-off ``timing``
      shorten their enable setup.           are in sign-off's setup slack.  (gating)
W8    Extra skew between leaf         Med.  Hold is repaired at both        Sign-off hold,
      subtrees costs hold cells,            corners; hold cells are in the  trial table
      which toggle too.                     estimate's total.
W9    The 0.15 ns skew bound is the   Low   Stated as the flow's bound.     ``make
      flow's, and port registers            Port registers within 300 ps    check-clock-latency``,
      must be checked at every              are checked by sign-off at      sign-off ``timing``
      corner.                               every corner.
W10   Smaller buffers change the      Med.  SRAM branches are built after   ``make report-sram``
      SRAM clock advance; the SRAM          the sizing and keep their
      repeaters must not be resized.        buf_16 repeaters (dont_touch).
                                            Worst SRAM hold slack at fast
                                            +0.078 ns (data).
W11   The insertion estimates         High  Confirmed: sizing by load       ``make
      compound, and attempt 1 spends        alone took the routed late      check-clock-latency``
      the margin.                           insertion to 2.79 ns in one
                                            trial. Late registers get
                                            their builder sizes back.
W12   P2 is release 1.1's rule        Low   Agreed. The remaining root      Trial table
      already; the remaining root           buffers are sized by load
      buffers all exceed 27 fF.             instead of removed.
W13   P4's test cannot be measured,   Low   P4 judged by total power. The   ``make
      and the specification names           specification now names the     check-floorplan``
      buf_8/buf_16 only.                    sizes by load.
W14   Renamed pins fall back to a     Med.  The estimate only ranks         Sign-off ``power``
      default activity, and trial           trials. Release 1.2's figures
      parasitics differ from                come from sign-off's own
      sign-off's.                           gate-level run and extraction.
W15   Spare flops were left out of    Low   150 spare flops behind lane     ``make check-spares``,
      the plan.                             and unit gates, counted in      trial table
                                            every trial after spares.
W16   Quarter-rate power is 38.6% of  High  Measured at sign-off: 19.55 mW  ``make
      the target full load, close to        is 31.8% of 61.49 mW.           check-power-ratio``
      the 40% limit.
W17   No margin over the 10 mW gap,   High  Gate merging needs the RTL.     Run record 12
      and candidates missed (split          Gate pull toward the unit was
      deep groups, merge or ungate          tried (T5) and saved nothing.
      gates).
W18   Power-aware data-path repair    Med.  Tried as attempt P5; judged by  Trial table
      spends the slack that the             setup at slow and total power.
      gating and hold checks need.
M1    The plan lists no DRC, LVS or   High  Sign-off drc, lvs, antenna and  Sign-off ``txe_eco2``,
      antenna check of the merged           routing run on the ECO's GDS    ``make eco2-compare``
      layout, and "at most 8 nets"          and DEF. The DEF comparison
      passes a net dropped in the           fails unless the changed nets
      copy.                                 are exactly the plan's.
M2    Metal fill on Metal1 to Metal4  High  The block has no metal fill     ``make eco2-xor``
      would collide with new wires,         (filler cells only, on base
      and refill would touch base           layers, unchanged). Said in
      layers.                               the plan.
M3    DEF checks do not show a mask-  Med.  Layer-by-layer XOR of the two   ``make eco2-xor``,
      level freeze.                         GDS files: only Metal1 to       ``eco2-xor-fault``
                                            Metal4 and Via1 to Via3
                                            differ, inside the window.
M4    Only paths through the spares   Med.  Sign-off slack, slew, load and  Sign-off ``slack``,
      are reported, not the other           fanout on the ECO layout's own  ``electrical``
      loads of the three rerouted           extraction cover every path.
      signal nets.
M5    Everything rests on _035275_    Med.  The ECO's netlist is proved     Sign-off ``equiv``,
      decoding word 1 over all ten          equal to the patched RTL's      ``make equiv-eco2``
      bits.                                 over the whole design.
M6    Next state of rdata[4] derived  Low   None needed.                    Sign-off ``equiv``
      from the plan matches the
      specification at every
      address.
M7    Equivalence holds scan_en at    Med.  The scan shift check simulates  ``make check-scan`` on
      0, so a broken scan link on a         every chain on the ECO's        the ECO
      rerouted net would not show.          netlist. New test patterns are
                                            not made here.
M8    Bench checks must compare the   Med.  INFO is compared in full        Patched ``config``,
      full word and be seen to fail         (31:8, 7:4, 3:0). The patched   ``core_reset``,
      on release 1.2.                       bench failed on release 1.2's   ``axil_reset``,
                                            netlists in every gate-level    ``reset_length``,
                                            run, on the REVISION check      ``clear_reset`` runs
                                            alone.
M9    Equivalence with the patched    Low   The RTL patch is one line of    Patched bench
      RTL does not show that the            the read multiplexer, and the
      patch meets the specification.        bench checks the field against
                                            the specification.
M10   The plan said five existing     Low   Text corrected: six existing    Run record 13, section
      nets where the table has six,         nets, loads after the change,   2.3
      and loads were ambiguous.             spare outputs had no net.
M11   The rule for choosing the       Low   One rule (nearest the mean      ``make check-spares``
      spare group was stated three          place of the joined cells)
      ways, with no evidence that           with distances; the spare
      the cells were unused.                check shows every group tied
                                            and open in release 1.2.
M12   Held special wires drop non-    Med.  Held nets are copied whole      Route stage log, sign-
      default spacing, and wires            from 10 um beyond the window,   off ``routing``
      just outside the window are           grown by their rule's extra
      not obstacles.                        spacing (three clock nets).
                                            The whole layout is checked
                                            after the copy.
M13   No diode can be added to a new  Med.  The antenna check runs on the   Splice stage, sign-off
      wire, so an antenna fault has         spliced layout and stops the    ``antenna``
      no quick repair.                      stage on any violation. None
                                            was found.
M14   A driver reading the whole      Med.  The specification says the      Specification, section
      INFO word as the lane count           lane count is bits 3:0 alone.   8
      sees 23 lanes.
M15   Release rules disagree between  Med.  One table of releases in the    Specification, section
      the two documents and rule out        specification, which the        8
      a later revision.                     interface description refers
                                            to.
M16   Register table wording:         Low   Unlisted bits of INFO read 0.   Specification, section
      history in the Reset column,          History moved to the release    8
      INFO missing from the                 table.
      unlisted-bits sentence.
M17   The specification describes     Med.  The specification and README    README, section 1.3
      release 1.3 while HEAD's RTL          say that release 1.3 is HEAD's
      is release 1.2's.                     sources with eco/eco2.patch,
                                            built by make.
M18   INFO_REVISION should be four    Low   Declared as 4'd1.               Sign-off ``design``
      bits wide.
G1    Port budgets were wrong by 0.6  High  Table recomputed for every      Sign-off ``timing``
      ns and named the DCT link as          link in both directions with    and ``slack``,
      tightest, without the port            the offset. The DMA link is     ``txe_166``
      register's 300 ps offset.             tightest (1.58 ns in, 2.00 ns
                                            out).
G2    Clock-gate enables fed from     High  Rows for unit and leaf gates    Sign-off ``slack``,
      ports were missing: a unit            added (``s_pix_tvalid`` to      ``func`` slow
      gate leads its registers by           ``u_dist``: 0.90 ns).
      about 1.3 ns.
G3    Only the worst register class   High  The baseline (synthesis and     Sign-off ``slack``;
      was planned for, while every          every repair at 6.000 ns)       run record 14
      class under 0.667 ns at 6.667         covers all classes. Run record
      ns fails at 6.000 ns.                 14 lists the worst path of
                                            each.
G4    SRAM read arithmetic used 5.37  High  Derived with 5.58 ns and the    ``make report-
      ns and left out the clock             derates: 0.37 ns plus wire.     sram-166``
      derates, so the needed advance
      was 0.24 ns instead of about
      0.4 ns.
G5    The advance window was          Med.  Window given at both corners    ``make report-
      misstated: macro hold reaches         and the text corrected.         sram-166``, sign-off
      2.31 ns, the fast corner is                                           hold
      tightest, and a later tree
      lengthens the advance.
G6    The closing steps had no        Med.  Baseline defined, three         Run record 14, section
      defined attempts, and useful          attempts named, and skew moved  3
      skew on the capture side              to the launch side.
      fights the insertion cap.
G7    The global route's 0.1 ns       Low   Both kept and stated: 0.3 ns    ``place_func.rpt``,
      limit conflicted with the 5%          at placement, 0.1 ns as the     global route log
      (0.3 ns) rule.                        flow's guard.
G8    Pending rows were said to       Low   Not changed. The project's      ``make ci-gate-166``
      belong in ``signoff/pending``.        pending list is
                                            ``tb/pending``, whose locked
                                            copy sign-off compares.
G9    The 2.0 ns ``scan_out`` budget  High  Budget derived from what test   Sign-off ``timing``,
      rested on an unsourced chip           access observes: nothing in     ``txe_166``
      figure.                               ``func``, so 0 ns, still
                                            timed.
G10   The scan port timing was        Med.  Flow mode defined. Capture      Sign-off ``shift``
      unclear: the layout flow's            stays outside sign-off, stated  hold; ``make check-
      mode was undefined, and               as for the 150 MHz part.        scan``
      capture is timed in no mode.
G11   The outline was not given as    Med.  Frozen core and die stated in   Sign-off ``frozen``
      numbers, and section 13.1's           sections 13.1 and 20.1.         and ``goals``
      table differs from the frozen
      die.
G12   No power estimate: 79.9 mW      Med.  Estimate and rounding stated.   Sign-off ``goals``;
      scaled leaves 5.6 mW, and the                                         ``make check-power-
      limit 85.5 differs from 85.56.                                        ratio-166``
G13   The tree table tried 100 um     Med.  Text rewritten. The trials and  ``make own-
      while saying that 100 um              the margin are in run record    checks-166``
      failed, and gave no margin.           14.                             (insertion)
G14   No register hold budget at the  Med.  Hold paragraph added.           Sign-off ``slack``,
      fast corner or in shift.                                              ``func`` and ``shift``
                                                                            fast
G15   Register budget figures         Low   One derivation: 5.26 ns,        Specification, section
      disagreed (5.3 and 5.4, 5.9           against 5.93 ns at 6.667 ns.    20.2
      and 6.07 ns) and left out the
      derate on the unshared clock
      path.
G16   "The LEF equals the 150 MHz     Low   The compared fields are         ``make check-lef-
      part's" cannot hold for               listed, with release 1.1 as     release``
      antenna data.                         the reference.
G17   Hand-off views were             Med.  The hand-off SDC is written     ``make check-views-
      unspecified, and a switched           from the grade's session with   sdc-166``
      SDC would default to 150 MHz          its figures, in
      at the chip.                          ``views/txe_166``.
G18   INFO's reset value and release  Low   Release 1.4 row added.          Specification, section
      table stopped at release 1.3.                                         8
G19   The 6.000 ns crossing bound's   Low   Form stated. Slack is in sign-  Sign-off
      form and slack were unstated.         off's crossing and timing       ``crossings``,
                                            groups.                         ``timing``
G20   Several checks were not         Low   Check table (section 20.7)      ``make signoff-166``
      addressed, and the spare              added. The spare groups are
      counts were inconsistent.             stated as 150 of 14 cells.
D1    The full-load rate at six       Low   Rate stated from the lane       ``workload`` run:
      lanes was taken from the 224-         occupancy. The testbench        ``FIGURE
      cycle gap of seven lanes; a           measures 267.4 Mpixel/s, the    mpixels_per_s``
      lane's 213-cycle occupancy            largest lane gap 216 cycles.    267.4,
      sets it (267 to 270 Mpixel/s).                                        ``lane_gap_max`` 216
D2    The quarter-rate estimate       Med.  Estimate restated in mW as a    ``make
      treated a fixed floor as a            range, the unexplained share    check-power-ratio-6lane``
      share of a lower full load;           named; the run decides.
      the margin is 3 to 6 points,
      not 4.4.
D3    Section 11 gives seven-lane     Med.  Section 21.5 gives the six-     Specification, sections
      figures (a block every 32             lane figures. The quarter run   11 and 21.5
      cycles, 238 blocks, ten               stays at one block every 128
      macros) and does not say              cycles, and macro power is
      which rate "quarter" means.           taken from sign-off's macro
                                            figure.
D4    With three south caches the     Med.  No change to the macros. The    ``make
      clock pins cannot sit at the          routed insertion decides, and   own-checks-6lane``
      core's centre, and the trunk          the claim of a shorter trunk    (insertion),
      arm grows by about 11%.               is withdrawn.                   run record 16
D5    Pin placement and its check     Med.  Rule stated: one move per       ``make
      were undefined for a new              edge on the track grid,         check-pin-order-6lane``
      outline; the release 1.1 LEF          spacing kept, clock pin in      and its fault target
      check fails by construction.          its strap gap. A check of
                                            edges, layers, shapes and
                                            order against release 1.1's
                                            abstract replaces it.
D6    The derivative's settings       Med.  Script changes listed (run      ``make
      could not be only the lane            record 16); the seven-lane      check-release-def``,
      count and outline, and the            routed DEF stays byte-equal.    ``make
      spare count was not given.            Spares: 126 groups.             own-checks-6lane``
D7    The testbench copy is not       Med.  The copy script fails unless    ``make
      covered by the lock, and the          exactly one line differs, and   bench-copy-fault``,
      project's own simulations             that line is the dut's cell.    ``check-xcheck``,
      and the vector selection              Vectors by ``+cases=``. The     ``check-scan``
      were not named.                       scan and four-state benches
                                            select the cell by the define.
D8    Per-lane cases built on         Med.  The generator places per-lane   ``make vectors-6lane``,
      ``col mod 7`` would miss              stimulus by lane (column =      model tests
      their lanes at six lanes.             lane + k x ``LANES``) and
                                            checks each case's intended
                                            decisions by lane before it
                                            writes the files.
D9    The testbench takes the lane    Low   No change. The frame record     Every six-lane run
      count from ``INFO``, so a             carries ``LANES``, and the      (seven-lane vectors
      wrong ``INFO`` is not seen.           seven-lane vectors fail on      fail on the six-lane
                                            the six-lane cell.              cell)
D10   How the define reaches every    Med.  Design file ``defines``,        Sign-off ``design``,
      reader was unstated; the              synthesis and equivalence       ``equiv``, ``make
      byte-equal claim named the            ``-D``, simulator file lists.   check-release-def``
      grade's netlist.                      Claim corrected to release
                                            1.2's netlist and DEF.
D11   Both parts in one library:      High  The hand-off netlist is flat,   Run record 16, section
      modules, Liberty libraries            the Liberty library and cell    on the library
      and GDS structures could              are named by the cell, and the
      collide.                              GDS structures besides the top
                                            are kit cells and vias that
                                            are equal in both files.
D12   The integration notes'          Med.  Integration notes, section 12   Integration notes
      content for the derivative
      was undefined.
D13   Section 21.1 drops the          Med.  Stated: the derivative's        Specification, section
      67.0 mW power goal that               limits have no power goal;      21.1
      section 20.1 lists.                   its power is reported.
D14   No check table, configuration   Med.  Section 21.6 added.             ``make signoff``,
      names or CI entry.                                                    ``make ci``
D15   The cell cap is not twice       Low   The cap is the                  Sign-off ``size``
      either synthesis figure, and          specification's limit file
      the count it applies to was           (168,000); sign-off counts
      unstated.                             the final netlist.
D16   The 1.6:1 width was misquoted   Low   Corrected: nearest grid, as     Specification, sections
      and the rounding described as         in section 13.1.                13.1 and 21.2
      down and up.
D17   205.7 Mpixel/s is the           Low   Called the guaranteed rate;     ``workload`` run
      testbench's threshold, not            the measure is given.
      its measure.
D18   Several sections keep seven-    Low   Section 1 points to section     Specification
      lane values; section 21.1             21; section 21.1 cites
      cites section 8 for ports.            section 2.
====  ==============================  ====  ==============================  ======================

2. Protocol model findings
==========================

The Murphi models of the record order, the staging slots and the cache pipeline
found no fault in the corrected plan. The rules that they settled are listed
in the specification, section 18. Every counterexample of their deliberately
broken variants is covered by a bench run, as the protocol models document
describes.
