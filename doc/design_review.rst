..
   ==============================================================
   design_review.rst
   Review findings on the architecture and their cover
   ==============================================================

=========================
Zonda-BSY Design Review
=========================

1. Findings
===========

The architecture was reviewed before design work by working concrete
cases through it. Each finding below was shown with a failing case, and
the architecture and the specification were changed for it. The bench
runs named in the last column are those of the top-level testbench.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A 1,024-symbol burst at offset 0 needs taps at samples -2, -1,
       2,048 and 2,049, and its postamble can end past sample 2,047.
       With an 11-bit unsigned position the taps wrapped inside the same
       buffer, or the burst was dropped, and the sustained workload
       delivered nothing. Shortening the burst to 1,022 symbols gives
       only 2.121 Gbaud.
     - Each buffer keeps the word before its first word and the word
       after its last in registers (samples -4 to 2,051), the position
       is signed with 13 integer bits, and a tap or postamble beyond the
       edge words drops the burst (specification, sections 2.2, 6.1).
     - Run ``workload`` (L = 1,024 at offset 0, fractional offsets of
       both signs, FIGURE gbaud); run ``edges`` (a burst one word too
       late, dropped and counted).
   * - R2
     - high
     - L = 96 in 48-cycle slots with an estimate latency of 128 cycles
       keeps each buffer busy 224 cycles. Slots 3 and 4 find no idle
       buffer and 40% of the bursts are lost (1.28 Gbaud).
     - The estimate latency is fixed at 48 cycles, and the no-drop
       condition ``S >= L/2`` and ``2S >= L/2 + E`` is derived with
       exact cycle rules (specification, sections 2.4 and 3).
     - Run ``short_slots`` (L = 96, back-to-back 48-cycle slots, no
       drop); run ``overrun`` (slots shorter than L/2, drop count).
   * - R3
     - high
     - After one commit the ring's commit toggle was 1, a reset of the
       ring alone returned it to 0, and the ``clk`` domain took that as
       a commit of the defaults. A frame that rewrote the unique word
       just after a commit mixed old and new bytes in the ``clk``
       domain's copy.
     - Four-phase request and acknowledge in each direction with the
       request idle at 0, a committed set written only by a commit, no
       new commit until the acknowledge returns, and a reload of the
       committed set after a ``clk`` reset (interface, sections 3.2 and
       4).
     - Run ``ring_reset`` (ring reset in mid-traffic, output
       unchanged); run ``corners`` (ring reset in mid-frame); run
       ``commits`` (write during a pending commit); run ``clk_reset``
       (reload, a commit ignored while one is pending, first burst
       after the reload).
   * - R4
     - medium
     - A commit copied L = 96 into the ``clk`` domain while a burst of
       L = 1,024 waited, so its estimate divided by 64 instead of 992
       and its drain stopped after 96 symbols. A changed unique word
       broke a postamble capture that spanned the slot boundary.
     - L, the reciprocal of D, the threshold and the window are latched
       per buffer when its fill opens, the unique word changes only for
       words after a ``slot_start`` word, and the reciprocal is computed
       at every load of the active set (specification, sections 2.2,
       4.2, 5.3).
     - Run ``commits`` (new L and unique word committed during a fill, a
       wait and a drain, checked bit-exact).
   * - R5
     - medium
     - Registers behind a clock gate whose enable reset to 0 never saw
       the synchronous reset, so estimator flags and then ``sym_tvalid``
       stayed unknown after power-up. A ``clk`` reset during a drain
       left the rest of the burst to be sent later, and ``sym_tvalid``
       fell three cycles after ``rst_n`` without the specification
       saying so.
     - The clock-gate wrapper ORs the synchronized reset into the
       enable, a reset abandons the drain, and the reset latencies are
       stated in cycles (interface, section 4.1).
     - Four-state reset simulation with no control output unknown after
       reset; run ``clk_reset`` (reset in mid-drain and mid-estimate,
       access in the first cycle after release).
   * - R6
     - medium
     - The read look-ahead of two cycles was shorter than the read path
       (address register, SRAM, capture, window, tap select), so the
       taps used words two cycles old.
     - The timing accumulator runs ahead of the taps by the read latency
       R, mu and the whole-sample offset are delayed by R, and the next
       burst is loaded so that beats follow without a gap
       (specification, sections 3 and 6.1).
     - Run ``rate_offsets`` (symbol-rate offsets of both signs that move
       the window across word boundaries); run ``workload`` (drains back
       to back, checked cycle-exact).
   * - R7
     - medium
     - A middle band of 75 um held three 16.72 um columns and three
       9 um channels (77.2 um before halos), and 200 by 100 um reached 57
       to 61% utilization, not 53%. Read data over the macros was planned
       on M5 to M7, but only M6 runs east there.
     - The outline is derived from the synthesized area, the middle band
       is at least 80 um wide, and read data leaves on M6
       (specification, section 9).
     - The floorplan check in CI (utilization, aspect, macro orientation
       and halos, pin sides) and the placement run with its congestion
       map.
   * - R8
     - medium
     - L = 96 with a 160-sample search window: the burst's own postamble
       (the same word) peaks inside the window at full height, and if it
       wins the burst is dropped.
     - The first threshold crossing in the window, refined to the
       largest magnitude within two samples, gives the preamble, and a
       window that reaches ``2(L - 32)`` samples is refused at commit
       (specification, section 4.3; interface, section 3.2).
     - Run ``window`` (largest valid window with the preamble found, and
       a commit of an invalid window refused and flagged, the old
       configuration kept).

2. Second review
================

A second reading of the plan and the requirements raised the cases
below. Each was then run on the design as it stood, with the result in
the third column.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Case and result on the design
     - Resolution
     - Covered by
   * - R9
     - high
     - The phase advance between the unique words is known only modulo
       one turn, and no carrier range was stated at the interface. At
       L = 1,024 and a 1.5 MHz offset the true advance of 0.70 turn is
       read as -0.30 turn. In the reference model the phase step comes
       out as -5,065 for a true 11,843 (2^-24 turn), and 749 of 1,024
       symbols decode wrongly, while the burst is tagged as good.
     - The carrier range is stated as 0.45/D turn a symbol, 0.964 MHz
       at L = 1,024 (interface, section 2; specification, section 5.4),
       and the case generator refuses a burst beyond it. No coarse
       estimate was added. From 32 known symbols the Cramer-Rao bound
       on the frequency is 6.8e-4 turn a symbol at an Es/N0 of 10 dB,
       wider than the half turn over 992 symbols (5.0e-4) that it would
       have to resolve, so it could not widen the range reliably. The
       design is unchanged.
     - Run ``carrier_range`` (L = 1,024 and L = 96 at 0.97 and 0.99 of
       the range, both signs, checked bit-exact and decoded without a
       symbol error); model tests ``CarrierRange`` (1.5 MHz decodes
       wrongly and its phase step is off by one turn over D).
   * - R10
     - high
     - If ``RD`` were computed after the active set loads, a slot that
       opens in between would pair the new L with the old ``RD`` (L =
       1,024 with the ``RD`` of L = 96), and likewise after a ``clk``
       reset before the first ``RD`` is ready. The design computes
       ``RD`` before the load and loads the set and ``RD`` in one cycle,
       and ENABLE is 0 from reset until the reload. The directed test
       found no mismatched pair.
     - Already handled. The rule is now stated in the specification,
       section 5.3, and the design is unchanged.
     - Commit testbench, ``make unit-commit`` (a fill opened in every cycle around
       each load, L alternating between 96 and 1,024, and a ``clk``
       reset with ``slot_start`` in every cycle), which fails on a copy
       of the design that loads ``RD`` after the set.

3. Review of the 1.0 hand-off
=============================

A production macro placed eight times must take late fixes in metal
alone, and the integrator must be able to tell which metal revision
sits on a chip. The 1.0 hand-off had neither spare cells nor a readable
revision. The cases below were raised for release 1.1, together with
two figures of 1.0 that were left untraced.

.. list-table:: Findings on the 1.0 hand-off
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11
     - high
     - A constant REVISION folds into the ring's read multiplexer at
       synthesis, and tie repair replaces or deletes a tie cell whose
       output is open, so a metal edit of a tie pair would reach
       nothing.
     - ``zbsy_revision`` is a black box in synthesis and its tie cells
       are linked in afterwards, so every bit reaches the multiplexer
       as a live input. The ties and their nets are kept unchanged by
       every repair (specification, section 11.1).
     - Floorplan check, rule ``revision``, on the placed and the final
       layout (value 0x11 as the RTL, each bit from its own pair, both
       cells of each pair), with its fault copy; the corners run reads
       0x7F on the RTL and on both netlists in sign-off's gate-level
       runs.
   * - R12
     - high
     - A spare flop with a tied clock has no clock, which the clock test
       of the placed-design check fails, and a flop that repairs may not
       touch stops the tree builder.
     - Spare flops are left free on the clock roots and clocked by the
       tree from the start. Only the gates and their ties are kept from
       repair.
     - Floorplan check, rule ``spares`` (every spare flop has a clock
       net), and sign-off's clock checks on the final layout.
   * - R13
     - medium
     - Spare flops on no chain fail the floorplan check's chain rule,
       and the stitching after the tree would take them in by their
       clock anyway.
     - One rule: spare flops ride the chains like every other flop,
       both stitching steps take them in, and the chain counts include
       them (specification, section 11.2).
     - Floorplan check, rule ``chain``, on the placed and the final
       layout; the scan shift run through every chain of the final
       netlist.
   * - R14
     - medium
     - A revision bump tried on a branch of this release would break
       the ECO rule of the statement of work, under which the frozen
       design's RTL and scripts stay as they are and a change is a
       patch with its own sign-off configuration.
     - No trial in this release. The metal-only change comes next, as
       an ECO on the 1.1 database.
     - Release 1.2: the RTL and scripts of 1.1 stay as they are, the
       change is a patch in ``eco/`` applied to a copy, and the ECO has
       its own sign-off configuration with a frozen table (section 4).
   * - R15
     - medium
     - The register skew at SS rose from 17.9 to 28.7 ps with the 1.0
       hold repair. Hung five levels up, five SRAM clock buffers and
       their wire loaded a tree net above about 6,000 registers (26 to
       47 fF, slew 36 to 60 ps), and those came 10 to 17 ps later than
       the rest.
     - One feed buffer beside the driver of each tree net that feeds
       SRAMs, six levels up (specification, section 9).
     - Clock report of the final layout; sign-off's clock skew figure
       (run table).
   * - R16
     - medium
     - The flow read 8.4 ps of hold at FF on ``thru_in_tdata[84]`` of
       the 1.0 layout and sign-off 5.9 ps. The layout tool's own
       extraction gave 7.1% more wire capacitance than sign-off's, which
       accounted for 2.8 ps of the gap.
     - The ECO stage extracts its DEF as sign-off does.
     - Flow and sign-off figures of the final layout side by side (run
       table, release 1.1 run record).

4. Review of the 1.2 change
===========================

Release 1.2 changes one rule of the ring node as a metal-only ECO on
the 1.1 layout: a commit written while PENDING is 1 now sets REFUSED,
and REVISION reads 0x12. The cases below were raised against the plan
of that change before its scripts were written.

.. list-table:: Findings on the 1.2 change
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E5
     - medium
     - A commit with ENABLE 0 written while PENDING is 1 changes the
       working ENABLE in the RTL and in the model, so a bench written
       from "the working set is unchanged" would fail.
     - The interface specification, section 3.2, says that a refused
       commit, like every CTRL write, sets the working ENABLE.
     - The commits case reads CTRL after the refused commit.
   * - E6
     - medium
     - A thirteenth bench run fails sign-off's bench limit of twelve,
       and an extra bench does not count at a release.
     - The new steps go into the commits, clk_reset and corners cases.
     - The ECO configuration's design and bench checks.
   * - E7
     - medium
     - With only lock, design and bench on the ECO configuration in
       CI, a later change could drop the new read, and the mutant that
       restores the 1.1 rule would survive unseen.
     - CI runs coverage and mutants on the patched RTL, and ``make
       eco-refused-fault`` builds the bench on the 1.1 rule.
     - CI's run of the ECO configuration; the refused fault.
   * - E8
     - medium
     - The own routed proof boxes REVISION, so it cannot fail on 0x11,
       and an ECO that forgot the two bits would pass it.
     - The proof is shown to fail on the 1.1 layout against the 1.2
       RTL. The value is held by the floorplan check's revision rule,
       read against the patched RTL, and by the REVISION read of the
       corners case in the gate-level runs.
     - Revision rule and sign-off's gatesim on the ECO layout.
   * - E9
     - high
     - The reload's PENDING window starts with the ring's capture of
       the status snapshot that carries the reload flag, 2 to 3
       ``ring_clk`` cycles after the reset ends, not at the "about 60
       clk cycles" of section 4.2, so a commit placed by that figure
       can be accepted. The model's bounds then showed that a status
       handshake in flight when the reset begins opens the window
       inside the reset, which the 1.1 clk_reset case met at its own
       ring phase.
     - Both bounds of the window, the opening inside the reset among
       them, are given in the interface specification, section 4.2,
       and the model refuses a commit or STATUS read that falls where
       the outcome is open. The clk_reset step that met the early
       opening now commits just before its reset.
     - The clk_reset case's new steps; the model's own tests.
   * - E10
     - medium
     - The ECO reconnects spare gates, tie nets and revision ties that
       the 1.1 flow marks dont_touch, which the layout database refuses.
     - The edit clears dont_touch on exactly the cells and nets that it
       edits and sets it again afterwards.
     - The ECO run's log; the revision and spare rules on the ECO
       layout.
   * - E11
     - medium
     - The ECO configuration has no rows in ``runs/signoff.csv``, so its
       first release run fails the record check, and cases regenerated
       only in the build copy would leave the 1.2 cases out of the
       repository.
     - One whole recorded run is committed before the release, and the
       regenerated cases are carried in the patch.
     - The release run's record check; the patch's diff.

5. Review of the 1.3 power plan
===============================

Release 1.3 implements the 1.2 function again with less power, by
clock gates and a threshold recovery (specification, section 12). The
cases P1 to P5 were raised against the plan before it was written. P6
to P9 were met while it was carried out.

.. list-table:: Findings on the 1.3 power plan
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - A correlator or sample line gated by the search window alone
       loses the postamble capture (outside the window by the commit
       rule), the refinement's neighbours on both sides of the window
       and the before-edge word of each fill, so an offset-0 burst of
       the workload comes out wrong.
     - The stages load on the word ranges of the search with its
       neighbours and of the postamble capture, derived from the RTL
       in section 12.2. The older sample line shifts 16 words ahead of
       each range, and its newest word loads on every valid word.
     - The workload, window and edges runs; the faults
       ``corr_search_end``, ``corr_post_start``, ``corr_post_end`` and
       ``line_shift_start``. A gate closed one needed word early at the
       window's end passes every locked run (no locked burst peaks in
       the last window positions), so the front unit case
       ``window_end`` covers it, on both range ends (verification plan,
       section 11).
   * - P2
     - high
     - A fault that drops one term of an enable opens the gate more
       often, which is 1.2's behaviour, so the bench passes and the
       fault cannot fail.
     - Each fault closes its gate in a cycle in which the function
       needs it open: a term of the opening condition removed, the
       enable one cycle late, or a range bound short.
     - ``make gating-faults`` and sign-off's faults check: sixteen
       faults, each failing a named run of the locked bench.
   * - P3
     - high
     - Sign-off's ``power_mw`` counts the SRAM model's 2.86 mW a macro
       on every clock edge whatever its enables, so SRAM enable work
       cannot be measured, and gating the SRAM clocks of a waiting
       buffer would meet a whole-power goal with no logic saved.
     - The goal bounds ``power_mw - macro_power_mw``. The SRAM clock
       pins stay on the tree, and the SRAM enable duties are given as
       estimates only.
     - The goal in ``signoff/zonda_bsy.toml``; the SRAM section of the
       run record "Release 1.2 Power Analysis".
   * - P4
     - medium
     - A goal left pending makes the release run fail, since
       ``--release`` allows nothing open.
     - The release run is made and recorded whatever its verdict, and
       v1.3 is tagged. The README states whether it is signed off.
     - The release run record of 1.3.
   * - P5
     - medium
     - The ``ring_clk`` working set is written between commits, so a
       gate on it loses configuration writes, and a gate reset from
       the ``clk`` domain stops a ring reset alone from resetting those
       registers.
     - Only the ``clk``-side held sets are gated (commit gate, status
       gate), on their load strobes, with the ``clk`` domain's reset.
       The ring node is unchanged.
     - The ring_reset and commits runs; the faults ``config_commit``
       and ``config_status``.
   * - P6
     - medium
     - The layout copies each gate with more than 256 registers, and
       the routed proof gives no answer on the copies.
     - The proof's copy of the netlist folds each copy back into its
       gate, after checking that both take their enable from one net
       through buffers, or from copies of one cell whose inputs come
       from the same nets, which timing repair makes.
     - ``make equivalence-route``; ``scripts/fold_clones.py`` stops on
       a copy with another enable, and ``make fold-test`` gives it
       eight cases, five of which must stop.
   * - P7
     - medium
     - Both modes hold ``scan_en``, so no repair sees the slew of its
       tree. A gate copy on a far net, and an INVx1 left by timing
       repair in front of ten spare flops, missed sign-off's slew
       limit (0.41 and 0.367 ns against 0.32).
     - Each copy takes the test enable net of its nearest scan flops,
       and every inverter or buffer of the tree that drives more than
       one pin is at least INVx3 or BUFx4.
     - Sign-off's electrical check.
   * - P8
     - medium
     - A threshold recovery that uses every picosecond of setup leaves
       no room for a later metal-only fix.
     - The recovery keeps 30 ps of setup at SS in both modes, room for
       one ECO wire of up to 40 um through a spare (10 to 15 ps).
     - The flow's threshold report; sign-off's setup slack.
   * - P9
     - medium
     - The held sets of the configuration unit and the snapshot cross
       to the ring as qualified crossings, and now run on gated clocks.
     - The gated clocks come from the same ``clk`` through ICG cells, and
       the registers load exactly as in 1.2.
     - Sign-off's crossings check; the commits and ring_reset runs.

6. Review of the 1,200 MHz grade
================================

Release 1.4 adds a 1,200 MHz grade of the 1.3 function, built beside
the 1,062.5 MHz grade from one RTL (specification, section 13). G1 and
G2 come from the reading of release 1.3, and G3 to G8 were raised
against the grade's plan.

.. list-table:: Findings on release 1.3 and the 1,200 MHz grade
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - Dropping the ``rd_en1`` or ``|rd_valid_q`` term of a buffer's
       request gate, or taking its read gate from bank 0's flag alone,
       passes every locked run.
     - Each term is needed at the buffer's ports, so no proof of
       equivalence applies. A buffer unit case drives the sequences that
       need each term and compares both read outputs in every cycle
       with an ungated model. The design is unchanged.
     - ``make buffer-gates`` in CI: the clean RTL passes and the three
       faults fail by a mismatch (verification plan, section 11.5).
   * - G2
     - low
     - The README says that the tags are kept in the repository, but a
       clone of main carries none.
     - The README named each release by its commit and gave the
       command that sets its tag. Since release 1.7 the release notes
       do.
     - Release notes, the table of releases.
   * - G3
     - medium
     - At 833 ps the loops launch about 44 ps later than they capture,
       5% of the period.
     - Most of it is the derate on the shared part of the tree, which
       the pessimism credit returns; 25.9 ps of leaf skew remained on
       the timing loop. Each loop now hangs on one leaf buffer of its
       own, with a target of under 5 ps of skew (specification, section
       13.3).
     - The grade's loop report (``runs/accumulators.rst``) and the path
       classes of ``runs/speed_1200.rst``, section 4.
   * - G4
     - high
     - At 833 ps PENDING clears one ring_clk cycle earlier and the
       reload bounds move, so a case generated as well defined at 941 ps
       can be open at 833 ps, and the interface's figures would be wrong
       for the grade. ``make compare`` runs both RTLs at one period and
       cannot see it.
     - The model takes the grade's period, the generator checks every
       case at 0.941 and 0.833 ns and refuses one that is open or
       differs at either, and the interface gives both grades' figures.
     - The model's unit tests (one fails a case that is decided at
       941 ps and open at 833 ps), the fourteen cases regenerated byte
       for byte, and the locked bench at 833 ps in the grade's
       sign-off and in CI.
   * - G5
     - medium
     - Passing the period in the plusargs renames every bench run, so
       the ``[[fault]]`` entries name no item, and with the design
       file's ``clk`` left at 0.941 sign-off's check that a run applies
       each clock's period fails.
     - The grade's design file ``design_1200.json`` sets ``clk`` to
       0.833 ns and keeps 1.3's plusargs, so sign-off passes the period
       itself and the run names stay.
     - The grade's sign-off: design and bench pass, and the faults
       check passes 16 of 16.
   * - G6
     - medium
     - After an RTL change the 1,062.5 MHz grade cannot rebuild run 33's
       DEF, and its new layout would still read 0x13.
     - No RTL change was needed (specification, section 13.1), so both
       grades read 0x13 and the 1,062.5 MHz grade rebuilds run 33's
       layout.
     - The release run of the 1,062.5 MHz grade, which compares its DEF
       with run 33's.
   * - G7
     - medium
     - The new locked limits file is absent from the checkouts of v1.0
       to v1.3, so their lock check fails on a rebuild.
     - The rebuild steps (in the README until release 1.6, in the
       release notes, section 7.4, since) copy that file from the main
       line into the older checkout first, which changes none of its
       inputs.
     - The steps run on a fresh clone of v1.3: ``signoff lock`` failed
       before the copy and passed after it (``runs/release_1_4.rst``).
   * - G8
     - low
     - CI aims at 20 minutes, as the requirements say.
     - The grade's placement and early sign-off join CI.
     - The CI time recorded in ``runs/release_1_4.rst``.

7. Review of the 256x128 derivative
===================================

Release 1.5 adds a derivative of the 1,062.5 MHz block with one
fakeram_256x128 for each sample buffer (specification, section 14). H1
to H5 come from the reading of release 1.4, and D1 to D5 were raised
against the derivative's plan.

.. list-table:: Findings on release 1.4 and the 256x128 derivative
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - The 1,200 MHz grade's placed proof ran for over 10 minutes in CI
       without a verdict and was taken out of CI.
     - The grade's make in CI is started by the 1,062.5 MHz make and
       inherited its exported netlist, constraints and layout folders,
       so CI placed the wrong netlist and the proof compared it with
       the grade's synthesis. The flow now sets those names outright,
       and the layout proofs stop when the floorplan read another
       netlist than the grade's own.
     - CI proves the grade's placed layout again, in 28 to 44 s
       (``runs/findings_1_4.rst``, section 1).
   * - H2
     - medium
     - The 1,200 MHz grade has 462 hold cells, 83 more on port inputs
       than 1.3, cause not traced.
     - Traced by port group: +97 on ``thru_in_*`` and -16 on ``smp_*``.
       At 833 ps the placer put 67 first-stage through-bus registers
       within 60 um of the west pins, where their short wires need hold
       cells. The flow is unchanged.
     - The hold report's port groups (``runs/findings_1_4.rst``,
       section 2). The cause rests on the placement read, not on an
       experiment.
   * - H3
     - medium
     - The commit timing bench ran at 941 ps alone.
     - The bench takes the grade's period, and the grade's own checks
       and CI run it and its fault at 833 ps.
     - ``make GRADE=1200 unit-commit``: PENDING 8 ring_clk cycles and
       22 clk cycles to the load, as the model gives
       (``runs/findings_1_4.rst``, section 3).
   * - H4
     - medium
     - The buffer gates case caught the read-flag fault only through
       the SRAM model's X output while disabled.
     - The unit benches' SRAM models drive the complement of their last
       output while disabled.
     - ``make buffer-gates``: each fault is caught by a wrong word
       (verification plan, section 11.5).
   * - H5
     - low
     - Documents changed after the v1.4 tag, so the tag's documents
       differ from the main line's.
     - The 1.5 release commit carries the final documents; only run
       records follow it.
     - ``runs/signoff_release_1_5.rst``.
   * - D1
     - high
     - An SRAM model that keeps its last word while disabled hides the
       read-flag gate fault, since a capture again gives the right word.
     - The unit benches' SRAM models drive the complement of their last
       output while disabled.
     - ``make buffer-gates`` and ``make buffer-w128``: every listed
       fault is caught by a wrong word (verification plan, sections
       11.5 and 11.6).
   * - D2
     - medium
     - Comparing the buffer's outputs with a reference memory at the
       same address cannot see the priming read of the wrong pair nor a
       window that shifts on a repeated pair.
     - The derivative's unit bench compares the window's words ``wb``
       to ``wb + 2`` with the fill stream in every position cycle.
     - ``make buffer-w128``: the wrong priming pair and the shift on a
       repeated pair are caught (verification plan, section 11.6).
   * - D3
     - high
     - Hand-off views renamed to another cell would not be the block
       that sign-off read, and no RTL module would match them.
     - The derivative's views keep the cell ``zonda_bsy``. Their folder
       ``views/w128``, the file names of the integration notes and the
       notes tell the blocks apart, and a chip library holds one of
       them.
     - The ``[[rebuilt]]`` entries of the derivative's sign-off and the
       integration notes, section 16.
   * - D4
     - medium
     - CI with the derivative's chain in sequence would take about 21
       minutes and leave its placed proof out.
     - The three levels' chains run side by side in their own build
       folders, each with its placed proof, and CI records each part's
       time.
     - The CI record in ``runs/release_1_5.rst``.
   * - D5
     - low
     - A release commit cannot name its own hash.
     - The README names the release by its tag, and the release run
       record gives the commit and the command that sets the tag.
     - README and ``runs/signoff_release_1_5.rst``.

8. Review of the compact outline
================================

Release 1.6 lays out the 1,062.5 MHz block in a compact outline of at
most 183.3 x 109.08 um (specification, section 15). W1 to W3 come from
the reading of release 1.5, and C1 to C5 were raised against the
compact outline's plan.

.. list-table:: Findings on release 1.5 and the compact outline
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - medium
     - The 256x128 derivative's SRAM clocks lead its registers by 83 ps
       at FF (1.3: 64 ps), and its functional hold cells rose from 125
       to 440 (661 in all against 363), with leakage at SS from 0.706
       to 0.764 mW. A tree with the SRAM clocks one level lower gave
       351 against 556 hold cells after the tree in one trial run and
       was not carried through.
     - None for the derivative: its released layout stays as released,
       and the finding stays open for it in the README. The compact
       outline keeps release 1.3's read path, with a multiplexer ahead
       of each capture register, so it is not the derivative's case.
     - Open for the derivative. The compact outline reports its SRAM
       clocks' arrival at FF beside their launch and capture registers
       and its hold cells by class (``make sram-paths``, ``make
       hold-report``; run record "Compact Outline", section 6).
   * - W2
     - low
     - Site C of the derivative's floorplan trial had no hold cells on
       its SRAM read paths, against 247 at site A, and why was not
       traced.
     - Traced on the tree-stage databases of both sites, with the
       read paths timed without their hold cells in memory: the paths
       are short of hold at SS, where the SRAM clock leads the pair
       window by 125 to 161 ps, not at FF. Site C's flop tree reaches
       its registers about 25 ps sooner at SS, so its leads are about
       20 ps shorter and its read paths keep +13 to +20 ps.
     - Run record "Compact Outline", section 4. The figures without
       cells are estimates on the repaired databases; site C's routed
       database was not read.
   * - W3
     - low
     - The derivative's port comparison covers the locked bench's
       stimuli only, with no proof between the two buffers.
     - None: the two RTLs' SRAMs differ in width and address, and no
       proof was attempted.
     - Listed in the README's open items.
   * - C1
     - medium
     - Lowering the SRAM clocks, the derivative's cure, would take
       about 15 to 20 ps off release 1.3's +28.2 ps of SRAM input hold
       and move repair onto 444 inputs.
     - The compact outline keeps release 1.3's SRAM clock level in the
       tree (specification, section 15.5), since the trial gave no
       floorplan whose read data and inputs were both better at FF.
     - ``make sram-paths VARIANT=compact``: read data +102.7 ps and
       inputs +45.6 ps of hold at FF (1.3: +111.7 and +28.2 ps), no
       hold cell on a read path.
   * - C2
     - high
     - The variant file is read before ``flow/config.mk``, which set the
       outline, pin plan, density and grid with ``=``, so both trial
       floorplans would come out at release 1.3's die.
     - Every setting that a level changes is set with ``?=`` in
       ``flow/config.mk``, and the floorplan check fails a die outside
       the level's slot (``DIE_SLOT``), read from the floorplan's DEF.
     - ``make check-floorplan-slot-fault`` fails release 1.3's die
       built as the compact (in CI); the final DEFs of runs 33, 38 and
       42 rebuilt byte for byte after the change, in the working tree
       and in the release checkout (``runs/signoff_release_1_6.rst``).
   * - C3
     - medium
     - A pin and LEF comparison written as "only the north pins move"
       fails all 307 east pins, and the floorplan check held 2:1 and
       53%.
     - The pin check takes rules by edge (``PIN_RULES``: west pins the
       same, east pins on the new edge, north pins by the plan) and the
       LEF comparison a list of allowed differences (``LEF_ALLOWED``),
       the east pins' x among them. The floorplan check takes the
       level's aspect and utilization, and the specification's section
       15 states them.
     - ``make check-pins VARIANT=compact`` passes and fails on one
       moved east pin; ``make lef-compare VARIANT=compact`` finds no
       difference outside the five allowed kinds.
   * - C4
     - medium
     - A release made after a missed die goal would hand over a
       ``zonda_bsy`` LEF that overlaps the next slot, and the two-instance
       check of compact with compact would still pass.
     - No tag and no hand-off views unless the die's height, width and
       area goals pass. The locked limits hold the height and the
       width as well as the area, and the floorplan check holds the
       slot from the floorplan on.
     - The goals of the whole sign-off run 49 (height 109.080, width
       183.222 um, area 19,986 um2) and the floorplan check's slot
       fault.
   * - C5
     - medium
     - With the bus bands blocked, the cells fill about 63% of the
       placeable rows and about 70% outside the band, and a centred
       band leaves the west near 80%.
     - The specification gives release 1.3's placed area by unit and
       side, and the band stands east of the middle (0.527 of the
       core), so that the west and east rows stand at about the same
       density.
     - Specification, section 15.3; the placed densities by side in the
       run record "Compact Outline", section 5.

9. Review of the derivative's respin
====================================

Release 1.7 lays out the 256x128 derivative again with the RTL,
outline and pins of release 1.5 (specification, section 14.7). K1 to K4
come from the reading of release 1.6, and V1 to V5 were raised against
the respin's plan.

.. list-table:: Findings on release 1.6 and the respin's plan
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - medium
     - The compact outline's 385 hold cells had three attempts, but the
       gate-clock shift ran on its trial A, not on the chosen B, where
       its added cells fell was not traced, and the skew target changed
       nothing on a tree already at 11.1 ps. The cause that the record
       names, transfers between gate branches, had no attempt on the
       chosen layout.
     - Two attempts on the derivative's chosen site, with the hold
       cells by launch and capture gate before and after. The early
       arrivals of the pairs' registers lie within 5 ps, so the cells
       come from the derates below the node where two branches part. A
       late-leaf rule moved nothing, and shared feeds for two gates
       raised the cells from 228 to 330. The compact's layout and its
       385 cells stay as released.
     - ``make hold-report`` (table by gate), run record "256x128
       Derivative Respin for Hold Cells and Leakage", section 7, which
       gives the compact's next step.
   * - K2
     - low
     - The derivative's run record says that its read paths fall short
       of hold at FF before repair, where the compact's trace shows SS.
     - The record is corrected, and the windows are taken at both
       corners.
     - Run record "256x128 Derivative Floorplan and Timing", section
       3.2; ``make sram-window`` and ``make sram-paths`` at SS and FF.
   * - K3
     - low
     - The README had grown to 887 lines, a history of six releases.
     - The README is a short hand-off page, and each release's history
       moves to the release notes.
     - README; Zonda-BSY Release Notes.
   * - K4
     - low
     - The generated integration documents gave their generator's
       command with the installed kit's absolute path for each corner's
       library.
     - The documents name each kit file by its file name, and the
       generators take the paths from the flow's settings.
     - The headers of six of the eight generated integration
       documents. The power documents of the 1,062.5 MHz and 1,200 MHz
       grades keep their old headers: the generator also reads the
       sign-off report of their recorded runs (34 and 39), which were
       not run again, and without it their text changes too.
   * - V1
     - high
     - The tree fed all three SRAM clocks from one
       ``MACRO_CLOCK_LEVELS``, set with ``=`` outside
       ``LEVEL_SETTINGS``, so a variant's value would be replaced. One
       level for all three would cost buffer 1 its input lead, the flow
       already placed each gate at its sinks' centre, and no report gave
       hold cells by gate.
     - A feed level or net per SRAM and an optional delay cell, every
       moved setting overridable and in ``LEVEL_SETTINGS``, the four
       final DEFs of runs 33, 38, 42 and 48 rebuilt byte for byte before
       the trial, the report-only additions, and gate attempts that
       change the tree.
     - Commits 919ffbd and a7cf7f1, whose pattern check stops the tree
       stage on a pattern that matches no SRAM; ``make hold-report``;
       the respin record, section 7.
   * - V2
     - high
     - A read bound of clock-to-output less hold and uncertainty would
       leave out the repair's 10 ps margin and the drift from the tree's
       estimate to the extraction, so buffer 0 would keep its cells.
       ``make sram-paths`` timed FF only, and 363 could be reached by
       trimming the hold margins.
     - Both bounds take the margin and a drift read on run 42 (none on
       the read side, 8 ps on the inputs), their terms are taken before
       repair (``3_cts_tree.odb``), and the margins stay as released.
     - Specification, section 14.7.1; ``make sram-window``; ``make
       sram-paths`` at SS and FF.
   * - V3
     - medium
     - The leakage target assumed that the hold cells leak. They carry
       about 0.001 mW of the 0.058 mW gap, and the SLVT cells carry it.
     - The baseline by threshold class, unit and slack, leakage as a
       criterion of the choice, and one attempt on the SLVT cells:
       recovery batches halved down to 25 cells.
     - Specification, section 14.7.4; the respin record, sections 1 and
       6; ``make power-analysis`` with the SLVT table by unit.
   * - V4
     - high
     - With the respin in the variant file, the main line would no
       longer rebuild run 42, the committed views would fail the
       rebuilt check, and 1.5's 11.96 mW fails an 11.90 mW goal.
     - The new layout replaces 1.5's only if it passes every limit with
       fewer hold cells and no more leakage or logic power. Release
       1.5's layout is rebuilt from a clean checkout of b872a39.
     - The release record of 1.7 with the SHA-256 of both final DEFs.
   * - V5
     - medium
     - "REVISION reads the release of the layout" would give 0x17, an
       RTL change that moves every level's netlist.
     - REVISION stays 0x13, and the interface specification says that
       it reads the release of the function.
     - Interface specification, section 3.3; the corners case.
