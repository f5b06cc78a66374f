..
   ==============================================================
   release_notes.rst
   Changes, figures and release runs of each release
   ==============================================================

=======================
Zonda-BSY Release Notes
=======================

Each release of Zonda-BSY is a commit of the main line with an
annotated tag. Its release run is ``make signoff`` with the release
bars (``SIGNOFF_FLAGS=--release``) in one fresh clone of that commit,
with its own ``build/``. A clone carries no tags, so each tag is set by
hand, for example ``git tag -a v1.3 8b44d0b -m "Release 1.3"``. The
releases are listed below with what ``make signoff`` does in their
checkouts. Run numbers are those of the run table (Zonda-BSY Run
Table).

=======  =======  ====  ================================================
Release  Commit   Tag   What ``make signoff`` does there
=======  =======  ====  ================================================
1.0      55be6ff  v1.0  builds and signs off the 1.0 layout (run 19)
1.1      1d48670  v1.1  builds and signs off the 1.1 layout (run 27)
1.2      b0888ed  v1.2  builds and signs off the 1.1 layout, then applies
                        the ECO and signs it off (run 30)
1.3      8b44d0b  v1.3  builds and signs off the 1.3 layout (run 36)
1.4      7ed5dd6  v1.4  builds and signs off the 1.3 layout (run 41);
                        with ``GRADE=1200``, the 1,200 MHz layout (run
                        40)
1.5      b872a39  v1.5  the same, and with ``VARIANT=w128`` the 256x128
                        derivative (run 46)
1.6      105f0f5  v1.6  the same, and with ``VARIANT=compact`` the
                        compact outline (run 50)
1.7      ec7fc42  v1.7  the same, with the respun 256x128 derivative
                        (``VARIANT=w128``)
1.8      none     none  builds the four layouts of section 9 and runs
                        sign-off on each, which reads OPEN or FAIL
=======  =======  ====  ================================================

1. Release 1.0
==============

1.1 Design
----------

Release 1.0 is the first hand-off of the block, at 1.0625 GHz with
``clk`` at 941 ps. The outline, derived at the RTL freeze from the
synthesized area at 53% starting utilization and about 2:1, is
214.434 by 109.080 um of die (23,390 um2) around a core of 212.274 by
106.920 um (placement run 3). The following were closed before the
release:

- Hold repair at its causes (run record "Zonda-BSY Hold Repair Run"):
  517 hold cells in place of 5,046, the scan chains stitched again by
  leaf cluster after the tree, the SRAMs clocked ahead of their input
  registers, and the port budgets read after the wires in every stage.
- The final routed netlist is proved equal to the RTL (``make
  equivalence-route``), where sign-off leaves 1,106 of 30,730 compare
  points to random cycles.
- Counter saturation is tested by three bench cases, no longer excluded
  from coverage, and the surviving CORDIC mask mutant is proved
  equivalent (verification plan, sections 4 and 5).
- The integration notes are written as a datasheet, with a check of two
  abutted instances on the views.

The carrier of each burst must lie within 0.45/D turn a symbol of the
nominal frequency (0.964 MHz at L = 1,024 and 2.125 Gbaud), as the
interface specification, section 2, gives. Beyond it the estimate wraps
by a whole turn and the burst is delivered wrong without a flag. This
holds for every later release.

1.2 Figures
-----------

The figures come from the whole sign-off run 18 on commit 5ba4e4d,
whose layout the flow of commit 4ef92c6 builds, with the RTL of commit
b9ee15b. That run gave SIGNOFF PASS with 29 checks in both modes at
every corner. The targets of the specification are listed below against
the measured results, each with the run that made it and the commit of
its inputs.

=============================  ===============  ======================  ==========================  =========
Target                         Specification    Measured                Run                         Commit
=============================  ===============  ======================  ==========================  =========
Sustained throughput           2.125 Gbaud      2.1254 Gbaud            sign-off bench, run 18      5ba4e4d
Setup at SS, 941 ps            met              +37.2 ps                sign-off, run 18            5ba4e4d
Hold at FF (and SS, TT)        met              +5.9 ps                 sign-off, run 18            5ba4e4d
Timing accumulator loop        one cycle        +135.7 ps slack         loop report, run 18         5ba4e4d
Phase accumulator loop         one cycle        +163.6 ps slack         loop report, run 18         5ba4e4d
Static IR drop                 3% per rail      0.83%                   sign-off, run 18            5ba4e4d
DRC, LVS, routing              clean            pass (DRC sampled)      sign-off, run 18            5ba4e4d
Cells                          about 50,000     46,532 synthesized,     sign-off, run 18            5ba4e4d
                                                49,931 placed
Hold cells                                      517                     ``make hold-report``        5ba4e4d
SLVT share                     at most 25%      13.6% of cells, 8.9%    ``make check-layout``       5ba4e4d
                                                of their area
Outline aspect                 about 2:1        1.97:1 (die)            ``make check-layout``       5ba4e4d
Starting utilization           53%              52.8%                   ``make check-layout``       5ba4e4d
Final utilization                               54.5%                   ``make check-layout``       5ba4e4d
Die                            23,100 to        214.434 x 109.080 um    sign-off, run 18            5ba4e4d
                               23,400 um2       (23,390 um2)
Power on the workload (TT)                      71.2 mW                 sign-off, run 18            5ba4e4d
Through bus in the netlist     2 cycles         2 cycles, 257 bits      ``make gate-thru``          5ba4e4d
Coverage (lines, branches)     90%              100%, 100%              sign-off, run 18            5ba4e4d
Mutants caught (all, control)  85%, 70%         29/30, 20/20            sign-off, run 18            5ba4e4d
=============================  ===============  ======================  ==========================  =========

Hold at FF was 5.9 ps on the input ``thru_in_tdata[84]``, less than the
7.5 ps before the hold repair.

1.3 Release run
---------------

Run 19 ran ``make signoff SIGNOFF_FLAGS=--release`` in one call from a
fresh clone of commit 55be6ff, tagged v1.0. It rebuilt the final DEF of
run 18 byte for byte, and every figure equalled run 18's. Sign-off gave
SIGNOFF PASS with 30 checks and nothing open in 61 min 44 s, and the
loop report gave +135.7 and +163.6 ps (run record "Zonda-BSY Release
1.0 Sign-off Run"). DRC ran on 49 of the die's 242 windows, and 35,884
markers in 14 rules that stock blocks break too were not judged.

2. Release 1.1
==============

2.1 Changes
-----------

Release 1.1 adds the REVISION register at ring address 0x7F and spare
cells in the base layers, so that a later release can be made in metal
alone. It is rebuilt on the outline and the pins of release 1.0 (run
record "Zonda-BSY Release 1.1 Layout Runs").

- REVISION reads 0x11 from eight tie pairs that a metal edit can swap,
  kept through synthesis as a black box and through every repair
  (specification, section 11.1). A bench case reads it and writes it,
  and ``make revision-fault`` shows a wrong value failing the bench.
- 58 groups of spare cells, 588 cells in all (1.15% of the placed
  cells), keep every standard-cell point within 19.6 um of a group
  (specification, section 11.2). The spare flops ride the scan chains.
- The SRAM clock buffers hang on a feed buffer, which took the register
  skew at SS from 28.7 to 13.9 ps.
- The ECO stage extracts its layout as sign-off does. The flow now reads
  hold at FF as sign-off does (+8.2 ps both), where it read 2.5 ps
  kinder before.
- The core size and every pin are those of release 1.0, and ``make
  check-pins`` compares them.
- The floorplan check gained rules for the tie pairs, the spares and
  nets named as cells.

2.2 Figures
-----------

The figures come from the whole sign-off run 26 on commit bfe0ea4,
which passed every check but ``rebuilt``, since the views were
committed again afterwards. They are listed below against the targets
of the specification, with release 1.0's (run 18) beside them.

=============================  ===============  ======================  ===========  ======================  =========
Target                         Specification    Measured                Release 1.0  Run                     Commit
=============================  ===============  ======================  ===========  ======================  =========
Sustained throughput           2.125 Gbaud      2.1254 Gbaud            2.1254       sign-off, run 26        bfe0ea4
Setup at SS, 941 ps            met              +54.6 ps                +37.2        sign-off, run 26        bfe0ea4
Hold at FF (and SS, TT)        met              +8.2 ps                 +5.9         sign-off, run 26        bfe0ea4
Timing accumulator loop        one cycle        +167.1 ps slack         +135.7       loop report, run 26     bfe0ea4
Phase accumulator loop         one cycle        +144.2 ps slack         +163.6       loop report, run 26     bfe0ea4
Static IR drop                 3% per rail      0.83%                   0.83%        sign-off, run 26        bfe0ea4
DRC, LVS, routing              clean            pass (DRC sampled)      pass         sign-off, run 26        bfe0ea4
Cells                          about 50,000     47,418 synthesized,     46,532,      sign-off, run 26        bfe0ea4
                                                51,006 placed           49,931
Spare cells                    about 1%         588 (1.15%), 19.6 um    none         ``make spare-report``   bfe0ea4
                                                to a group
Hold cells                                      328                     517          ``make hold-report``    bfe0ea4
Register skew at SS                             13.9 ps                 28.7         ``make clock-report``   bfe0ea4
SLVT share                     at most 25%      8.5% of cells, 5.2%     13.6%        ``make check-layout``   bfe0ea4
                                                of their area
Outline aspect                 about 2:1        1.97:1 (die)            1.97:1       ``make check-layout``   bfe0ea4
Starting utilization           53%              53.2%, 53.6% with       52.8%        ``make check-layout``   bfe0ea4
                                                spares
Final utilization                               54.9%                   54.5%        ``make check-layout``   bfe0ea4
Die                            23,100 to        214.434 x 109.080 um    the same     sign-off, run 26        bfe0ea4
                               23,400 um2       (23,390 um2)
Pins                           as release 1.0   687 of 687 the same     n/a          ``make check-pins``     bfe0ea4
Power on the workload (TT)                      70.9 mW                 71.2         sign-off, run 26        bfe0ea4
Through bus in the netlist     2 cycles         2 cycles, 257 bits      the same     ``make gate-thru``      bfe0ea4
Scan shift                     every chain      16 chains, no mismatch  the same     ``make scan-shift``     bfe0ea4
Coverage (lines, branches)     90%              100%, 100%              the same     sign-off, run 26        bfe0ea4
Mutants caught (all, control)  85%, 70%         29/30, 20/20            the same     sign-off, run 26        bfe0ea4
=============================  ===============  ======================  ===========  ======================  =========

2.3 Release run
---------------

Run 27 ran ``make signoff SIGNOFF_FLAGS=--release`` in one call from a
fresh clone of commit 1d48670, tagged v1.1. It rebuilt the final DEF of
run 26 byte for byte, found the committed views equal to the rebuilt
ones and passed with 30 checks and nothing open in 52 min 48 s, every
figure equal to run 26's (run record "Zonda-BSY Release 1.1 Sign-off
Run"). DRC ran on 49 of 242 windows, with 34,937 markers in 13 stock
rules not judged, and sign-off's RTL comparison left 1,115 of 30,791
compare points to random cycles. No ECO had used the spare cells yet.

3. Release 1.2
==============

3.1 Changes
-----------

Release 1.2 changes one rule of the ring node as a metal-only ECO on
the layout of release 1.1: a commit written while PENDING is 1 is now
refused and sets REFUSED, so that software sees a commit lost in the
reload after a ``clk`` reset (interface specification, sections 3.2,
3.3 and 4.2). The change of function is the patch
``eco/release_1_2.patch``, which ``make`` applies to a copy, and the
ECO is a script on the rebuilt 1.1 database with its own sign-off
configuration, ``signoff/zonda_bsy_eco.toml``, under the same limits
(run record "Zonda-BSY Release 1.2 ECO Runs").

- A commit written while PENDING is 1 sets REFUSED and leaves PENDING
  and the sets alone.
- REVISION reads 0x12. Bits 0 and 1 moved to the other cells of their
  tie pairs.
- The ECO rewired the AO33 in front of ``u_ring.refused_q`` through one
  NOR2x1, one NAND2x1 and one INVx2 of spare group 19, 8.5 um from the
  register, and rerouted 13 nets on M2 to M4. No cell was added,
  removed, moved or resized, and 585 spare cells are left.
- The masks of V1, M2, V2, M3, V3 and M4 changed. M1 and every layer
  from V4 up are those of 1.1.
- The reference model holds both bounds of every PENDING window and
  refuses a step whose outcome they leave open.
- The hand-off views of the ECO layout stood in ``eco/views/``, beside
  the 1.1 views in ``views/``.

3.2 Figures
-----------

The figures come from the whole sign-off run 29 of the ECO
configuration on commit b3791d1, which passed in 34 minutes, and those
of release 1.1 from run 26. The ECO layout itself is run 28 (commit
e006107). They are listed below against the targets of the
specification.

=============================  ===============  ======================  ===========  ========================  =========
Target                         Specification    Release 1.2             Release 1.1  Run                       Commit
=============================  ===============  ======================  ===========  ========================  =========
Sustained throughput           2.125 Gbaud      2.1254 Gbaud            2.1254       sign-off, run 29          b3791d1
Setup at SS, 941 ps            met              +54.6 ps                +54.6        sign-off, run 29          b3791d1
Hold at FF (and SS, TT)        met              +8.2 ps                 +8.2         sign-off, run 29          b3791d1
Timing accumulator loop        one cycle        +167.1 ps slack         +167.1       loop report, run 29       b3791d1
Phase accumulator loop         one cycle        +144.2 ps slack         +144.2       loop report, run 29       b3791d1
Static IR drop                 3% per rail      0.83%                   0.83%        sign-off, run 29          b3791d1
DRC, LVS, routing              clean            pass (DRC sampled)      pass         sign-off, run 29          b3791d1
Cells added, removed, moved,   0 (ECO goals)    0, 0, 0, 0; 13 nets     n/a          sign-off, run 29          b3791d1
resized; nets rerouted                          rerouted
Masks changed                  M4 and below     V1, M2, V2, M3, V3, M4  n/a          ``make eco-reports``      b3791d1
Spare cells                    about 1%         585 left of 588,        588, 19.6    ``make eco-own-checks``   b3791d1
                                                19.6 um to a group      um
Cells                          about 50,000     51,006 placed           51,006       sign-off, run 29          b3791d1
Register skew at SS                             13.9 ps                 13.9         ``make eco-own-checks``   b3791d1
SLVT share                     at most 25%      8.5% of cells, 5.2%     8.5%         ``make eco-own-checks``   b3791d1
                                                of their area
Final utilization                               54.9%                   54.9%        ``make eco-own-checks``   b3791d1
Die                            23,100 to        214.434 x 109.080 um    the same     sign-off, run 29          b3791d1
                               23,400 um2       (23,390 um2)
Pins                           as release 1.0   687 of 687 the same     the same     ``make eco-own-checks``   b3791d1
Power on the workload (TT)                      70.9 mW                 70.9         sign-off, run 29          b3791d1
Wire                                            366,134 um              366,081      sign-off, run 29          b3791d1
Through bus in the netlist     2 cycles         2 cycles, 257 bits      the same     ``make eco-own-checks``   b3791d1
Scan shift                     every chain      16 chains, no mismatch  the same     ``make eco-own-checks``   b3791d1
Coverage (lines, branches)     90%              100%, 100%              the same     sign-off, run 29          b3791d1
Mutants caught (all, control)  85%, 70%         29/30, 20/20            the same     sign-off, run 29          b3791d1
=============================  ===============  ======================  ===========  ========================  =========

The synthesized netlist of the patched RTL, which serves only as
sign-off's reference for the changed function, counts 47,533 cells
against 47,418 for 1.1. The layout keeps the 1.1 netlist with three
spares wired in.

3.3 Release run
---------------

Run 30 ran ``make signoff SIGNOFF_FLAGS=--release`` in one call from a
fresh clone of commit b0888ed, tagged v1.2. It rebuilt release 1.1 and
signed it off, then applied the ECO and signed that off, both with
SIGNOFF PASS and nothing open (30 and 31 checks), in 98 min 15 s. The
1.1 final DEF was byte for byte that of runs 26 and 27 and the ECO's
that of runs 28 and 29 (run record "Zonda-BSY Release 1.2 Sign-off
Run"). DRC ran on 49 of 242 windows, with 34,937 and 34,939 stock
markers not judged. Window 4 held the spare group, ``refused_q`` and
112 of the 139 points of the ECO's new wires. Sign-off's RTL comparison
left 1,114 of 30,791 compare points of the ECO layout to random cycles.

4. Release 1.3
==============

4.1 Changes
-----------

Release 1.3 is a new layout of the 1.2 function with clock gates and a
threshold recovery, against release 1.2 (run records "Zonda-BSY Release
1.3 Runs" and "Zonda-BSY Release 1.3 Power Record").

- The 1.2 function is now the sources: the ECO patch of release 1.2 is
  applied to ``rtl/``, ``model/`` and ``tests/`` (commit 9552e17). The
  generated cases differ from those of the patched 1.2 copy only in the
  corners case's three REVISION reads and its write of the complement
  of the release value to REVISION.
- Twenty new clock gates: the correlator's four stages and the older
  part of its sample line load only on the fill words that the peak
  search reads (specification, section 12.2). The fill latches of the
  ingest unit, the held set and status snapshot of the configuration
  unit, the estimator between bursts, the buffers' read captures and
  pin registers, and the drain's hand-off queue and beat logic load
  only when they change. 8,651 of the 9,718 ``clk`` registers (89.0%)
  of the routed netlist stand behind a gate, against 5,330 of 9,666
  (55.1%) in 1.2.
- The layout places each gate at its registers and copies a gate with
  more than 256 registers, one copy for each location group, before
  the tree is built (22 copies). The threshold recovery keeps 30 ps of
  setup at SS for a later metal-only fix.
- REVISION reads 0x13.
- The testbench is locked: ``tb/`` is compared with the specification's
  copy by sign-off's lock check, and it was not changed.
- ``make compare-1-2`` compares every output port of the RTL with the
  1.2 function's (commit 9552e17) at every clock edge of fifteen bench
  runs.

The ECO of release 1.2 no longer applies, so ``eco/`` (its patch,
layout scripts, design file and views), its configuration
``signoff/zonda_bsy_eco.toml``, ``tools/eco.mk`` and the
configuration's rows in ``runs/signoff.csv`` left the main line. They
stand at commit b0888ed.

4.2 Figures
-----------

The layout is run 33 (commit d6e8a0d), and its whole sign-off run 34
on commit 5ddc341 passed 30 checks in 43 min 20 s. The targets of the
specification and of the 1.3 plan are listed below against the
measured results of release 1.3, with release 1.2's beside them. Each
figure names the run that made it and the commit of its inputs.
Release 1.2's figures are those of run 29 on commit b3791d1.

=============================  ===============  ======================  ============  ======================  =========
Target                         Specification    Release 1.3             Release 1.2   Run                     Commit
=============================  ===============  ======================  ============  ======================  =========
Sustained throughput           2.125 Gbaud      2.1254 Gbaud            2.1254        sign-off, run 34        5ddc341
Setup at SS, 941 ps            met              +30.3 ps                +54.6         sign-off, run 34        5ddc341
Hold at FF (and SS, TT)        met              +9.2 ps                 +8.2          sign-off, run 34        5ddc341
Timing accumulator loop        one cycle        +30.7 ps slack          +167.1        loop report, run 34     5ddc341
Phase accumulator loop         one cycle        +47.9 ps slack          +144.2        loop report, run 34     5ddc341
Logic power, sign-off          at most 20.0 mW  12.01 mW                22.91         sign-off goal, run 34   5ddc341
workload run
Logic power, sustained, TT     at most 30.0 mW  21.5 mW (21.29 on       35.6 (35.16)  power runs of run 33    c30c124
                                                sign-off's extraction)
Logic power, idle, TT          at most 4.5 mW   3.1 mW (3.13)           8.9 (8.79)    power runs of run 33    c30c124
Leakage at SS, idle            at most 1.02 mW  0.706 mW                1.024         power run of run 33     c30c124
Clock-gate enable checks       met at SS, FF    +77.4 ps setup at SS,   n/a           ``make gating-report``  d6e8a0d
                                                +75.5 ps hold at FF
Static IR drop                 3% per rail      0.83%                   0.83%         sign-off, run 34        5ddc341
DRC, LVS, routing              clean            pass (DRC sampled)      pass          sign-off, run 34        5ddc341
Cells                          about 50,000     51,562 placed           51,006        sign-off, run 34        5ddc341
Register skew at SS                             15.6 ps                 13.9          ``make clock-report``   d6e8a0d
Sign-off clock / port skew                      13.6 / 6.2 ps           14.2 / 6.6    sign-off, run 34        5ddc341
SLVT share                     at most 25%      3.2% of cells, 2.8%     8.5%          power run of run 33     c30c124
                                                of their area
Final utilization                               55.2%                   54.9%         sign-off, run 34        5ddc341
Die                            23,100 to        214.434 x 109.080 um    the same      sign-off, run 34        5ddc341
                               23,400 um2       (23,390 um2)
Pins                           as release 1.0   687 of 687 the same     the same      ``make check-pins``     d6e8a0d
SRAM sites                     as release 1.2   the six the same        n/a           the final DEFs          d6e8a0d
Spare cells                    about 1%,        587 (1.14%), 19.5 um    585 free,     ``make own-checks``     d6e8a0d
                               20 um            to a group              19.6 um
Power on the workload (TT)                      60.0 mW                 70.9          sign-off, run 34        5ddc341
Wire                                            397,791 um              366,134       sign-off, run 34        5ddc341
Through bus in the netlist     2 cycles         2 cycles, 257 bits      the same      ``make own-checks``     d6e8a0d
Scan shift                     every chain      16 chains, no mismatch  the same      ``make own-checks``     d6e8a0d
Coverage (lines, branches)     90%              100%, 100%              the same      sign-off, run 34        5ddc341
Mutants caught (all, control)  85%, 70%         29/30, 20/20            the same      sign-off, run 34        5ddc341
Function against 1.2           unchanged        every port equal on     n/a           ``make compare-1-2``    5b5e0ca
                                                15 runs; no proof
REVISION                                        0x13                    0x12          bench, corners case     5ddc341
=============================  ===============  ======================  ============  ======================  =========

4.3 Release run
---------------

The first release call, run 35 from a fresh clone of commit 229f407,
rebuilt the layout and stopped in the own checks, before sign-off. The
gate-level file list made a fill cell instantiate itself and left a tap
cell without a model. Commit e3e54eb mends it, and v1.3 was moved from
229f407 to 8b44d0b, which holds the mend.

Run 36 ran ``make signoff SIGNOFF_FLAGS=--release`` in one call from a
fresh clone of commit 8b44d0b, tagged v1.3. It rebuilt run 33's final
DEF byte for byte and passed with 31 checks and nothing open in 78 min
16 s, every figure equal to run 34's (run record "Zonda-BSY Release 1.3
Sign-off Run"). CI passed on the same commit in 9 min 19 s, and on
229f407 in 8 min 41 s.

5. Release 1.4
==============

5.1 Changes
-----------

Release 1.4 adds the 1,200 MHz grade, the block closed with ``clk`` at
833 ps (``GRADE=1200``), beside the 1,062.5 MHz grade, which keeps
release 1.3's layout (run records "1,200 MHz Grade Timing Analysis" and
"Zonda-BSY Release 1.4 Runs"). The grade builds into ``build/1200/``
with its settings in ``flow/grade_1200.mk`` (specification, section
13), its limits in ``signoff/zonda_bsy_1200.limits.toml`` and its
views in ``views/1200/``.

- The 1,200 MHz grade: its limits (locked), sign-off configuration,
  design file with ``clk`` at 0.833 ns, functional constraints, grade
  settings, layout, views and integration notes (section 15).
- Each accumulator loop of the 1,200 MHz grade hangs on one leaf buffer
  of its own, which took the timing loop's skew at SS from 25.9 to
  0.9 ps once the pessimism credit is counted.
- The model takes either grade's period, the case generator checks
  every case at 0.941 and 0.833 ns and refuses one that is open or
  differs at either, and the interface gives both grades' ring
  handshake figures. The fourteen cases regenerate byte for byte.
- A buffer unit case (``make buffer-gates``, in CI) catches the three
  gate-term faults that pass every locked run (verification plan,
  section 11.5).
- CI also runs the 1,200 MHz grade's lock, bench at 833 ps, synthesis,
  placement, placed equivalence and early sign-off.
- The 1,062.5 MHz grade's layout, views and REVISION are those of
  release 1.3.

5.2 Figures
-----------

The 1,200 MHz grade's figures come from its layout run 38 (commit
0c548c6) and its whole sign-off run 39 on commit 5216b25, which passed
30 checks in 45 minutes. The 1,062.5 MHz grade's are those of release
1.3 (whole sign-off run 34 on commit 5ddc341). The figures of the two
grades are listed below, at TT in mW where power, from the same
scripts, corners and activity windows. The SRAMs are left out of the
power figures, since their model charges every clock edge whatever its
enables.

===========================================  ============  ============  ==========  ==========================
Figure                                       1,062.5 MHz   1,200 MHz     1,200 MHz   Source of the 1,200 MHz
                                                                         limit       figure
===========================================  ============  ============  ==========  ==========================
Setup at SS, both modes                      +30.3 ps      +30.1 ps      met         sign-off, run 39
Hold at FF, both modes                       +9.2 ps       +8.4 ps       met         sign-off, run 39
Accumulator loops, timing / phase            +30.7 /       +41.5 /       one cycle   loop report, run 39
                                             +47.9 ps      +80.6 ps
Throughput                                   2.1254 Gbaud  2.401 Gbaud   2.40        sign-off bench, run 39
Logic power, sign-off's workload run         12.01         13.86         15.0        sign-off goal, run 39
Logic, sustained, TT (hand-off extraction)   21.5          24.9          26.0        integration notes, 15.1
Logic, idle, TT (hand-off extraction)        3.1           3.5           4.5         integration notes, 15.1
Leakage at SS, idle                          0.706         0.918                     power analysis of run 38
SLVT share of cells (of area)                3.2% (2.8%)   7.6% (6.5%)   25%         power analysis of run 38
Cells placed                                 51,562        52,417        100,000     sign-off, run 39
IR drop                                      0.83%         0.94%         3%          sign-off, run 39
===========================================  ============  ============  ==========  ==========================

The targets of the grade's limits and of its plan (specification,
section 13) are listed below against the measured results of the
grade, with release 1.3's beside them.

=============================  ===============  ======================  ============  ======================
Target                         Grade's limit    1,200 MHz grade         Release 1.3   Run or source
=============================  ===============  ======================  ============  ======================
Sustained throughput           2.40 Gbaud       2.401 Gbaud             2.1254        sign-off, run 39
Setup at SS, 833 ps            met              +30.1 ps (func and      +30.3 at      sign-off, run 39
                                                shift)                  941 ps
Hold at FF (and SS, TT)        met              +8.4 ps                 +9.2          sign-off, run 39
Port budgets                   372, 416, 332    met (sdc, slack)        n/a           sign-off, run 39
                               and 416 ps
Timing accumulator loop        one cycle        +41.5 ps, skew 0.9 ps   +30.7, 23.9   loop report, run 39
Phase accumulator loop         one cycle        +80.6 ps, skew 0.0 ps   +47.9, 30.9   loop report, run 39
Logic power, sign-off          at most 15.0 mW  13.86 mW                12.01         sign-off goal, run 39
workload run
Logic power, sustained, TT     at most 26.0 mW  24.9 mW                 21.5          integration notes 15.1
Logic power, idle, TT          at most 4.5 mW   3.5 mW                  3.1           integration notes 15.1
Leakage at SS, idle                             0.918 mW                0.706         power analysis, run 38
SLVT share                     at most 25%      7.6% of cells, 6.5%     3.2%          power analysis, run 38
                                                of their area
LVT, RVT share of cells                         49.4%, 43.0%            50.4%, 46.4%  power analysis, run 38
(of area)                                       (69.6%, 23.8%)
Threshold recovery margin      30 ps at SS      kept, final +30.1 ps    the same      ``6_vt.rpt``, run 38
Clock-gate enable checks       met at SS, FF    +86.1 ps setup at SS,   +77.4, +75.5  ``make gating-report``
                                                +84.8 ps hold at FF
Register skew at SS                             20.4 ps                 15.6          ``make clock-report``
Hold cells                                      462                     363           ``make hold-report``
Sign-off clock / port skew                      18.9 / 6.8 ps           13.6 / 6.2    sign-off, run 39
Static IR drop                 3% per rail      0.94%                   0.83%         sign-off, run 39
DRC, LVS, routing              clean            pass (DRC sampled)      pass          sign-off, run 39
Cells                          at most 100,000  52,417 placed           51,562        sign-off, run 39
Die                            23,100 to        214.434 x 109.080 um    the same      sign-off, run 39
                               23,400 um2       (23,390 um2)
Pins                           as release 1.0   687 of 687 the same     the same      ``make check-pins``
LEF against release 1.3        footprint, pins  no difference           n/a           ``make lef-compare``
SRAM sites                     as release 1.3   the six the same        n/a           the final DEFs
Spare cells                    about 1%,        587 (1.12%), 19.6 um    587, 19.5     ``make own-checks``
                               20 um            to a group
Through bus in the netlist     2 cycles         2 cycles, 257 bits      the same      ``make own-checks``
Scan shift                     every chain      16 chains, no mismatch  the same      ``make own-checks``
Routed netlist against RTL     equivalent       EQUIVALENT, copies      the same      ``make own-checks``,
                                                folded; sign-off equiv                sign-off
Clock-gate faults              16 of 16         16 of 16 at 833 ps      16 of 16      sign-off, run 39
Coverage (lines, branches)     90%              100%, 100%              the same      sign-off, run 39
Mutants caught (all, control)  85%, 70%         29/30, 20/20            the same      sign-off, run 39
Wire                                            392,366 um              397,791       sign-off, run 39
REVISION                                        0x13                    0x13          bench, corners case
=============================  ===============  ======================  ============  ======================

5.3 Release runs
----------------

Runs 40 and 41 ran one after the other in one fresh clone of commit
7ed5dd6, tagged v1.4 (run record "Zonda-BSY Release 1.4 Sign-off
Runs"). Run 40, ``make signoff GRADE=1200 SIGNOFF_FLAGS=--release``,
rebuilt run 38's final DEF byte for byte (SHA-256 ``c4c3f47c...``) and
passed with 31 checks and nothing open in 79 min 26 s. Run 41, ``make
signoff SIGNOFF_FLAGS=--release``, rebuilt run 33's final DEF byte for
byte (``4eea9337...``) and passed with 31 checks in 73 min 21 s.

CI passed on v1.4 in 14 min 58 s. In that release its 1,200 MHz part
placed the 1,062.5 MHz netlist, which it inherited from the first make,
so the grade's placed proof compared the wrong layout (Release 1.4
Findings, section 1). The lock now held the grade's limits file, which
the checkouts of v1.0 to v1.3 lack, and the copy step of section 7.4
was first run then on a fresh clone of v1.3.

6. Release 1.5
==============

6.1 Changes
-----------

Release 1.5 adds the 256x128 derivative (``VARIANT=w128``): the
1,062.5 MHz block with each sample buffer held in one fakeram_256x128,
in the same outline (specification, section 14). It builds into
``build/w128/`` with its settings in ``flow/variant_w128.mk``, its
buffer in ``rtl/w128/zbsy_buffer.sv``, its limits in
``signoff/zonda_bsy_w128.limits.toml`` and its views in
``views/w128/``. Both grades keep their layouts.

The derivative keeps the buffer's ports, so only its buffer changed.
Each word is written in its own cycle, an even word into both halves of
its pair and its odd partner with the held even word, and a pair window
(the newest pair read and the older pair's odd word) answers the read
sequencer's two word requests with at most one pair read a cycle.
Three sites were tried for the macros. The 1.3 columns with pins east
were kept. The macros lying with their pin edge west to east could not
be routed, since their pins' M4 landings fall inside the macro's M4
obstruction (run record "256x128 Derivative Floorplan and Timing").

- The 256x128 derivative: its limits (locked), sign-off configuration
  with its own buffer faults, design file, buffer, SRAM model, variant
  settings, layout, views and integration notes (section 16). The flow
  takes the SRAM master, its views and the number of macros in a
  column from the variant, and the released layouts came out byte for
  byte as before.
- ``make compare-1-3`` compares a build's ports with the 1.3 RTL on the
  fifteen port-record runs. The derivative differs in no cycle.
- ``make buffer-w128`` (in CI) checks the derivative's buffer with the
  read sequencer and window in every position cycle against the fill
  stream, and every SRAM access. The unit benches' SRAM models drive
  the complement of their last output while disabled, so the buffer
  cases catch every listed fault by value.
- CI runs the three levels side by side, each with its lock, bench,
  synthesis, placement, placed proof and early sign-off, and records
  each part's time. The 1,200 MHz grade's placed proof is back in CI,
  since its make no longer inherits the 1,062.5 MHz make's netlist and
  layout names (Release 1.4 Findings, section 1).
- The commit timing bench runs at the grade's period, in CI and in the
  own checks of both grades.

6.2 Figures
-----------

The derivative's figures come from its layout run 42 (commit 9384216,
rebuilt byte for byte on the main line), its own checks and power runs,
and its whole sign-off run 45 on commit 8c6756a, which passed every
check with nothing open (SIGNOFF PASS, 30 checks, 46 minutes) and
recorded its figures in ``runs/signoff.csv``. They are listed below
beside the 1,062.5 MHz grade's, at TT in mW where power. The SRAMs are
left out of the power figures, since their model charges every clock
edge whatever its enables.

===========================================  ============  ============  ==========  ==========================
Figure                                       1,062.5 MHz   256x128       Its limit   Source of the derivative's
                                                           derivative    or goal     figure
===========================================  ============  ============  ==========  ==========================
Setup at SS, both modes                      +30.3 ps      +30.8 ps      met         sign-off, run 45
Hold at FF, both modes                       +9.2 ps       +8.2 ps       met         sign-off, run 45
Accumulator loops, timing / phase            +30.7 /       +42.0 /       one cycle   loop report, run 45
                                             +47.9 ps      +55.0 ps
Throughput                                   2.1254 Gbaud  2.1254 Gbaud  2.125       sign-off bench, run 45
Logic power, sign-off's workload run         12.01         11.96         13.0        sign-off goal, run 45
SRAM power, sign-off's workload run          47.98         39.00                     sign-off, run 45
(limits' figure and Liberty's 3.0 each)
Logic, sustained, TT (hand-off extraction)   21.5          21.5          23.0        integration notes, 16.1
Logic, idle, TT (hand-off extraction)        3.1           3.1           3.5         integration notes, 16.1
Leakage at SS, idle                          0.706         0.764                     power analysis of run 42
SLVT share of cells (of area)                3.2% (2.8%)   4.5% (3.7%)   25%         layout check of run 42
Hold cells                                   363           661                       hold report of run 42
Register skew at SS                          15.6 ps       19.3 ps                   clock report of run 42
Cells placed                                 51,562        52,707        100,000     sign-off, run 45
IR drop, at 10 mW for each SRAM              0.83%         0.68%         3%          sign-off, run 45
===========================================  ============  ============  ==========  ==========================

The targets of the derivative's limits and of its plan (specification,
section 14) are listed below against its measured results, with
release 1.3's beside them.

=============================  ===============  ======================  ============  ======================
Target                         Its limit        256x128 derivative      Release 1.3   Run or source
=============================  ===============  ======================  ============  ======================
Sustained throughput           2.125 Gbaud      2.1254 Gbaud            2.1254        sign-off, run 45
Setup at SS, 941 ps            met              +30.8 ps (func and      +30.3         sign-off, run 45
                                                shift)
Hold at FF (and SS, TT)        met              +8.2 ps                 +9.2          sign-off, run 45
Port budgets                   as 1,062.5 MHz   met (sdc, slack)        met           sign-off, run 45
Timing accumulator loop        one cycle        +42.0 ps                +30.7         loop report, run 45
Phase accumulator loop         one cycle        +55.0 ps                +47.9         loop report, run 45
Logic power, sign-off          at most 13.0 mW  11.96 mW                12.01         sign-off goal, run 45
workload run
SRAM power, sign-off workload                   39.00 mW (3 x 13.0)     47.98 (6 x    sign-off, run 45
run                                                                     8.0)
Logic power, sustained, TT     at most 23.0 mW  21.5 mW                 21.5          integration notes 16.1
Logic power, idle, TT          at most 3.5 mW   3.1 mW                  3.1           integration notes 16.1
Leakage at SS, idle                             0.764 mW                0.706         power analysis, run 42
SLVT share                     at most 25%      4.5% of cells, 3.7%     3.2%, 2.8%    ``make check-layout``
                                                of their area
Threshold recovery margin      30 ps at SS      kept, final +30.8 ps    the same      ``6_vt.rpt``, sign-off
Clock-gate enable checks       met at SS, FF    worst +77.6 ps          +75.5         ``make gating-report``
SRAM read data, setup / hold                    +732.2 / +93.7 ps       +669.8 /      ``make sram-paths``
                                                                        +111.7
SRAM inputs, setup / hold                       +450.7 / +48.2 ps       +413.7 /      ``make sram-paths``
                                                                        +28.2
Register skew at SS                             19.3 ps                 15.6          ``make clock-report``
Hold cells                                      661 (440 functional,    363           ``make hold-report``
                                                146 port input, 75
                                                scan)
Sign-off clock / port skew                      16.8 / 8.0 ps           13.6 / 6.2    sign-off, run 45
Static IR drop                 3% per rail,     0.68% (VSS), 0.64%      0.83%         sign-off, run 45
                               10 mW an SRAM    (VDD)
DRC, LVS, routing              clean            pass (DRC sampled)      pass          sign-off, run 45
Cells                          at most 100,000  52,707 placed           51,562        sign-off, run 45
Die                            23,100 to        214.434 x 109.080 um    the same      sign-off, run 45
                               23,400 um2       (23,390 um2)
Pins                           as release 1.0   687 of 687 the same     the same      ``make check-pins``
LEF against release 1.3        pins the same    no difference           n/a           ``make lef-compare``
SRAM sites                     1.3 columns      three fakeram_256x128,  six 256x64    the final DEF
                                                pins east
Spare cells                    about 1%,        586 (1.11%), 19.6 um    587, 19.5     ``make own-checks``
                               20 um            to a group
Ports against release 1.3      equal            every port equal on 15  n/a           ``make compare-1-3``
                                                runs
Through bus in the netlist     2 cycles         2 cycles, 257 bits      the same      ``make own-checks``
Scan shift                     every chain      16 chains, no mismatch  the same      ``make own-checks``
Routed netlist against RTL     equivalent       EQUIVALENT; sign-off    the same      ``make own-checks``,
                                                equiv                                 sign-off
Clock-gate faults              every gate       18 of 18 (14 shared, 4  16 of 16      sign-off, run 45
                                                of its buffer)
Coverage (lines, branches)     90%              100%, 100%              the same      sign-off, run 45
Mutants caught (all, control)  85%, 70%         29/30, 20/20            the same      sign-off, run 45
Wire                                            390,312 um              397,791       sign-off, run 45
REVISION                                        0x13                    0x13          bench, corners case
=============================  ===============  ======================  ============  ======================

6.3 Release run
---------------

Run 46 ran ``make signoff VARIANT=w128 SIGNOFF_FLAGS=--release`` in one
fresh clone of commit b872a39, tagged v1.5 (run record "Zonda-BSY
Release 1.5 Sign-off Runs"). It rebuilt run 42's final DEF byte for
byte (``d26f6716...``) and passed with 31 checks and nothing open in
71 min 21 s. ``make final`` and ``make GRADE=1200 final`` in the same
checkout rebuilt the final DEFs of runs 33 and 38 byte for byte, in
8 min 35 s and 8 min 47 s. CI passed on v1.5 in 5 min 0 s, and on
commit 4c019fb in 7 min 15 s. The copy step of section 7.4, then for
the derivative's limits file, made ``signoff lock`` pass on fresh
clones of v1.4 and v1.3.

7. Release 1.6
==============

7.1 Changes
-----------

Release 1.6 adds the compact outline (``VARIANT=compact``): the
1,062.5 MHz block (its RTL, six fakeram_256x64, ports, clocks, modes,
function, constraints and synthesized netlist) laid out in a die of
183.222 x 109.080 um (19,986 um2, 14.6% less than 23,390 um2) for a
column of eight instances at most 183.3 um wide. It builds into
``build/compact/`` with its settings in ``flow/variant_compact.mk``,
reads the 1,062.5 MHz synthesis from ``build/synth/`` (specification,
section 15), and has its own limits
(``signoff/zonda_bsy_compact.limits.toml``) and views
(``views/compact/``). The die stands around a core of 181.062 by
106.920 um, at 62% starting utilization and 1.68:1 (specification,
section 15.1). The other three layouts keep those of releases 1.3, 1.4
and 1.5, all with REVISION 0x13.

The compact outline keeps every west and east pin at release 1.0's
layer, size, distance from the south edge and order, the east pins on
the new east edge, 31.212 um further west. Its 56 north pins keep their
order and layers on the shorter edge. Its abstract differs from release
1.3's in its size, its obstructions' extent, the x of its east and
north pins and the M9 supply stripes east of the new edge, which are
gone (integration notes, section 17). Two floorplans were taken through
routing from one synthesis: release 1.3's columns with their pins east
(trial A, ``flow/variant_compact_a.mk``) and the columns turned with
their pins west, towards the ingest (trial B). B was chosen for its
hold cells, 385 against 572, with both routed clean (run record
"Compact Outline").

- The compact outline: its limits (locked), sign-off configuration
  with the die's height, width and area goals and a logic power goal
  of 12.0 mW, variant settings, pin plan (written by
  ``scripts/pin_plan_compact.py``), layout, views and integration
  notes (section 17), and the specification's section 15.
- The layout settings that a level changes (outline, pin plan,
  placement density, grid pitches and the macro arrangement) are set
  with ``?=`` in ``flow/config.mk`` and start undefined in every make,
  so a variant's value takes effect. The final DEFs of runs 33, 38 and
  42 came out byte for byte as before.
- The floorplan check holds the die to the level's slot
  (``DIE_SLOT``) and takes the level's aspect and utilization. ``make
  check-floorplan-slot-fault`` fails release 1.3's die built as the
  compact. ``make check-pins`` and ``make lef-compare`` take rules by
  edge (``PIN_RULES``) and a list of allowed differences
  (``LEF_ALLOWED``), each with its fault case.
- ``make sram-paths`` also gives each SRAM's clock arrival at FF beside
  the mean of its launch and capture registers.
- ``make gate-extra`` runs sign-off's two extra runs (``saturate_miss``
  and ``saturate_det``) on the final netlist at the grade's period,
  which sign-off runs on the RTL only. It takes about an hour and is
  not part of the own checks. Its fault case is ``make
  gate-extra-fault``.
- CI runs the compact outline's lock, placement with its slot fault,
  placed proof, early sign-off and pin check (``make
  check-pins-place``) beside the other levels.
- Content stamps are written through a temporary file of each make, so
  that two levels that share a synthesis no longer race on one file.

7.2 Figures
-----------

The compact outline's figures come from its layout run 48 (commit
b6371ce, rebuilt on the main line with its views byte for byte as
committed), its own checks and power runs, and its whole sign-off run
49 on commit a467e35, which passed every check with nothing open
(SIGNOFF PASS, 30 checks, 54 minutes) and recorded its figures in
``runs/signoff.csv``. One target of the plan is not met: the compact
holds 385 hold cells against release 1.3's 363 (section 7.5). The
figures are listed below beside the 1,062.5 MHz grade's, at TT in mW
where power. The SRAMs are left out of the power figures, since their
model charges every clock edge whatever its enables.

===========================================  ============  ============  ==========  ==========================
Figure                                       1,062.5 MHz   Compact       Its limit   Source of the compact
                                                           outline       or goal     figure
===========================================  ============  ============  ==========  ==========================
Die                                          214.434 x     183.222 x     at most     sign-off goals, run 49
                                             109.080 um    109.080 um    183.3 x
                                                                         109.08 um
Die area                                     23,390 um2    19,986 um2    20,000 um2  sign-off goals, run 49
Setup at SS, both modes                      +30.3 ps      +30.5 ps      met         sign-off, run 49
Hold at FF, both modes                       +9.2 ps       +8.5 ps       met         sign-off, run 49
Accumulator loops, timing / phase            +30.7 /       +37.8 /       one cycle   loop report, run 49
                                             +47.9 ps      +65.3 ps
Throughput                                   2.1254 Gbaud  2.1254 Gbaud  2.125       sign-off bench, run 49
Logic power, sign-off's workload run         12.01         11.36         12.0        sign-off goal, run 49
SRAM power, sign-off's workload run          47.98         47.98                     sign-off, run 49
Logic, sustained, TT (hand-off extraction)   21.5          20.8          21.6        integration notes, 17.1
Logic, idle, TT (hand-off extraction)        3.1           2.9           3.2         integration notes, 17.1
Leakage at SS, idle                          0.706         0.739                     power runs of run 48
SLVT share of cells (of area)                3.2% (2.8%)   4.6% (3.6%)   25%         layout check of run 48
Hold cells                                   363           385, not met  363         hold report of run 48
Register skew at SS                          15.6 ps       20.5 ps                   clock report of run 48
Cells placed                                 51,562        50,845        100,000     sign-off, run 49
Utilization, final                           55.2%         64.3%                     sign-off, run 49
Wire                                         397,791 um    366,252 um                sign-off, run 49
IR drop, at 5 mW for each SRAM               0.83%         0.88%         3%          sign-off, run 49
===========================================  ============  ============  ==========  ==========================

The targets of the compact outline's limits and of its plan
(specification, section 15) are listed below against its measured
results, with release 1.3's beside them.

=============================  ===============  ======================  ============  ======================
Target                         Its limit        Compact outline         Release 1.3   Run or source
=============================  ===============  ======================  ============  ======================
Die height                     109.07 to        109.080 um              109.080       sign-off goals, run 49
                               109.09 um
Die width                      at most          183.222 um              214.434       sign-off goals, run 49
                               183.3 um
Die area                       at most          19,986 um2              23,390        sign-off goals, run 49
                               20,000 um2
Sustained throughput           2.125 Gbaud      2.1254 Gbaud            2.1254        sign-off, run 49
Setup at SS, 941 ps            met              +30.5 ps (func and      +30.3         sign-off, run 49
                                                shift)
Hold at FF (and SS, TT)        met              +8.5 ps                 +9.2          sign-off, run 49
Port budgets                   as 1,062.5 MHz   met (sdc, slack)        met           sign-off, run 49
Timing accumulator loop        one cycle        +37.8 ps, no exception  +30.7          loop report, run 49
Phase accumulator loop         one cycle        +65.3 ps, no exception  +47.9          loop report, run 49
Logic power, sign-off          at most 12.0 mW  11.36 mW                12.01         sign-off goal, run 49
workload run
Logic power, sustained, TT     at most 21.6 mW  20.8 mW                 21.54         integration notes 17.1
Logic power, idle, TT          at most 3.2 mW   2.9 mW                  3.14          integration notes 17.1
Leakage at SS, idle                             0.739 mW                0.706         integration notes 17.1
SLVT share                     at most 25%      4.6% of cells, 3.6%     3.2%, 2.8%    ``make check-layout``
                                                of their area
Threshold recovery margin      30 ps at SS      kept, flow +30.0 ps,    the same      ``6_vt.rpt``, sign-off
                                                sign-off +30.5
Hold cells                     at most 363      385 (153 functional,    363 (125,     ``make hold-report``
                                                179 port input, 52      164, 67)
                                                scan): not met
SRAM clocks at FF              stated           55.9 to 69.3 ps, their  87.8 to       ``make sram-paths``
                                                registers 130.5 to      106.8, 152.7
                                                132.5 ps                to 156.7
SRAM read data, setup / hold                    +691.6 / +102.7 ps      +669.8 /      ``make sram-paths``
                                                                        +111.7
SRAM inputs, setup / hold                       +439.8 / +45.6 ps       +413.7 /      ``make sram-paths``
                                                                        +28.2
Register skew at SS            stated           20.5 ps                 15.6          ``make clock-report``
Sign-off clock / port skew                      20.3 / 12.2 ps          13.6 / 6.2     sign-off, run 49
Static IR drop                 3% per rail,     0.88%                   0.83%         sign-off, run 49
                               5 mW an SRAM
Routing                        no overflow, no  0 final overflow, 0     the same      router, run 48
                               violation        violations
DRC, LVS                       clean            pass (DRC sampled)      pass          sign-off, run 49
Cells                          at most 100,000  50,845 placed           51,562        sign-off, run 49
Wire                           stated           366,252 um              397,791       sign-off, run 49
Pins                           as release 1.0,  687 of 687 by rule,     the same      ``make check-pins``
                               east and north   the moved-pin fault
                               by rule          caught
LEF against release 1.3        five kinds of    no other difference     n/a           ``make lef-compare``
                               difference
Spare cells                    about 1%,        487 (0.96%), 19.4 um    587, 19.5     ``make own-checks``
                               20 um            to a group
Through bus in the netlist     2 cycles         2 cycles, 257 bits      the same      ``make own-checks``
Scan shift                     every chain      16 chains, no mismatch  the same      ``make own-checks``
Routed netlist against RTL     equivalent       EQUIVALENT; sign-off    the same      ``make own-checks``,
                                                equiv                                 sign-off
Clock-gate faults              every gate       16 of 16                16 of 16      sign-off, run 49
Coverage (lines, branches)     90%              100%, 100%              the same      sign-off, run 49
Mutants caught (all, control)  85%, 70%         29/30, 20/20            the same      sign-off, run 49
REVISION                                        0x13                    0x13          bench, corners case
=============================  ===============  ======================  ============  ======================

7.3 Release run
---------------

Run 50 ran ``make signoff VARIANT=compact SIGNOFF_FLAGS=--release`` in
one fresh clone of commit 105f0f5, tagged v1.6 (run record "Zonda-BSY
Release 1.6 Sign-off Runs"). It rebuilt the final DEF that run 49
signed off byte for byte (``46e80e78...``) and passed with 31 checks
and nothing open in 88 min 22 s. ``make final``, ``make GRADE=1200
final`` and ``make VARIANT=w128 final`` in the same checkout rebuilt
the final DEFs of runs 33, 38 and 42, compared by SHA-256.

CI passed on a fresh clone of commit a467e35 with an empty ``HOME`` in
7 min 44 s, with the compact outline's whole sign-off running on the
same machine, and on v1.6 in 8 min 6 s (run record "Zonda-BSY Release
1.6 Runs", section 4). ``make gate-extra VARIANT=compact`` passed on
the compact's final netlist, ``saturate_miss`` in 236 s and
``saturate_det`` in 77 minutes, and its fault copy failed from
through-bus cycle 5.

7.4 Rebuilding older releases
-----------------------------

The lock now holds the limits files of the 1,200 MHz grade, of the
256x128 derivative and of the compact outline as well. The checkouts
of releases 1.0 to 1.3 lack all three, that of release 1.4 the last
two and that of release 1.5 the last one, so their lock check fails as
they stand. Before the call, copy the missing files from the main line
into the older checkout. They are read by no configuration of those
releases, so none of their inputs changes:

.. code-block:: sh

   git worktree add ../zonda-bsy-1.3 8b44d0b
   cd ../zonda-bsy-1.3
   git show main:signoff/zonda_bsy_1200.limits.toml > signoff/zonda_bsy_1200.limits.toml
   git show main:signoff/zonda_bsy_w128.limits.toml > signoff/zonda_bsy_w128.limits.toml
   git show main:signoff/zonda_bsy_compact.limits.toml > signoff/zonda_bsy_compact.limits.toml
   signoff lock
   make signoff SIGNOFF_FLAGS=--release

On fresh clones of v1.5 and v1.3 these steps made ``signoff lock``
pass, where it had failed on the one or three missing files before the
copy (run record "Zonda-BSY Release 1.6 Runs", section 5). The 1.3
layout itself is rebuilt by ``make signoff`` on release 1.6, the 1.4
layout of the 1,200 MHz grade by ``make signoff GRADE=1200`` and the
1.5 derivative by ``make signoff VARIANT=w128``.

7.5 Open items
--------------

The items below were open at release 1.6, or not checked by the
sign-off runs, as their notes state.

- DRC ran on 49 of the die's 242 windows (42 of 209 on the compact
  outline). Markers in rules that stock blocks break too are not judged
  (35,961 on the 1.3 layout, 35,973 on the 1,200 MHz layout, 35,278 on
  the derivative's, 31,569 on the compact outline's). The router's own
  checker found no violation on any whole layout.
- The SRAMs are black boxes with a typical-only timing view and no
  layout. Their paths, their lead over the registers, their power (5 mW
  each as the limits take it, 5.7 mW in the 1,200 MHz grade, 10 mW for
  each fakeram_256x128 of the derivative) and the IR drop near them are
  estimates.
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- Sign-off's RTL comparison rests on random cycles for 1,093 of 30,928
  compare points (1,101 of 30,937 in the 1,200 MHz grade, 1,089 of
  31,570 in the derivative, 1,093 of 30,927 in the compact outline). The own routed proof covers them in the functional
  mode only, with ``scan_en`` at 0 and the clock-gate copies folded
  into their gates (each copy's enable is checked to come from its
  gate's net).
- No equivalence proof of the 1.3 RTL against the 1.2 function was
  obtained: every job ended without an answer (verification plan,
  section 12). The port-by-port comparison of ``make compare-1-2``
  stands in: every output port equal at every clock edge of the
  fifteen runs, in the functional mode, two-state, for the locked
  bench's stimuli only.
- No locked bench run catches the correlator stages closing one needed
  word early at the search window's or the postamble range's end; the
  nearest caught faults close 9 and 11 words early. The front unit case
  ``window_end``, which CI runs, catches both one-word faults.
- Dropping the ``rd_en1`` or ``|rd_valid_q`` term of a buffer's request
  gate, or taking its read gate from bank 0's flag alone, passes every
  locked run. The buffer unit case of ``make buffer-gates`` (CI) catches
  all three by a wrong word (verification plan, section 11.5), since
  its SRAM model drives the complement of its last output while its
  enable is low.
- The correlator's inputs are not isolated (specification, section
  12.3): 1.32 mW of its adder trees still toggle with the incoming word.
- The threshold recovery leaves 30.3 ps of setup at SS (54.6 ps in 1.2),
  and the accumulator loops keep 30.7 and 47.9 ps (167.1 and 144.2 ps).
  Register skew at SS rose from 13.9 to 15.6 ps with the gate copies,
  and hold cells from 328 to 363.
- The 1,200 MHz grade keeps the same 30 ps margin at 833 ps, where it is
  a larger share of the period. Its register skew at SS is 20.4 ps and
  it holds 462 hold cells, 83 more on port inputs than 1.3: 97 more on
  the through bus and 16 fewer on the sample inputs. The placer put 67
  of the through bus's first-stage registers near its west pins, where
  the short input wires get no repair inverters and need hold cells
  instead (Release 1.4 Findings, section 2). The flow leaves that
  stage's place to the placer.
- The commit timing bench runs at both periods with resets of five
  ``clk`` cycles. The reload bounds of the interface for resets of
  30 ns or more rest on the model alone.
- The whole rebuilds of releases 1.0 to 1.5 were not run again for 1.6;
  only the lock checks of v1.3 and v1.5 checkouts were, by the steps
  of section 7.4, and the final DEFs of runs 33, 38 and 42 were rebuilt and
  compared in the release checkout.
- The compact outline holds 385 hold cells against the plan's target
  of release 1.3's 363: 153 functional, 179 on port inputs and 52 on
  scan paths, against 125, 164 and 67 (1 and 7 on no end's worst
  path). The functional cells sit on direct transfers between the
  branches of two clock gates (correlator stage 4 to the search window
  58, estimator to its hand-off 33, drain to drain 37), which the tree
  builder balances against the free tree but not against each other,
  and the port cells on the through bus's first stage (47 against 26),
  whose registers stand nearer the west pins. Three attempts were made:
  the second floorplan (572), a shift of two gates' clocks (657 after
  the tree against 405, not kept) and a tighter skew target for the
  tree builder (no change). The target stays unmet; sign-off's limits
  do not hold it (run record "Compact Outline", section 6).
- The compact outline's register skew at SS is 20.5 ps (1.3: 15.6 ps),
  its SRAM clocks lead their launch and capture registers by 62 to
  76 ps at FF (1.3: 64 ps), and its leakage at SS is 0.739 mW against 0.706 mW.
  Its wire came out 7.9% shorter than release 1.3's, not the
  15% of the plan's estimate.
- The derivative holds 661 hold cells against 1.3's 363, 315 more on
  its SRAM read paths: its read data reach the pair window with no
  multiplexer between, and its SRAMs are clocked 83 ps ahead of the
  registers at FF (1.3: 64 ps). A tree with the SRAM clocks one level
  lower gave fewer hold cells in one trial of the tree stage and was
  not carried through (review finding W1, open for the derivative,
  whose layout stays as released). Its register skew at SS is 19.3 ps.
  Site C of its floorplan trial had no hold cells there because its
  flop tree reaches the pair window about 25 ps sooner at SS, where
  these paths are short (run record "Compact Outline", section 4; an
  estimate on the tree-stage databases, site C's routed database not
  read).
- The derivative writes each even word twice (alone, then with its
  partner), one write more per even word than a fill that held it to
  the close. The sign-off model charges every clock edge alike, so no
  figure shows that energy.
- The derivative's ports were compared with the 1.3 RTL's on the locked
  bench's stimuli only, two-state, in the functional mode. No proof of
  equivalence between the two RTLs was attempted.
- The floorplan trial judged the lying SRAMs (site B) with the kit's one
  view of the fakeram_256x128. Only the failure of its pins' access is
  shown.
- Power excludes glitches, since its activity comes from runs without
  cell delays. The SRAM enables were left as they are; their duty is an
  estimate (run record "Release 1.2 Power Analysis", section 7).
- Crossings were checked by structure. Gray coding, pulse widths and the
  data's stability are left to the bench, and the shift mode was not
  searched.
- The history holds the configuration, estimator, buffer and drain gate
  commits twice, from a branch rewritten with the same content.
- The commit messages of two tools-only commits name the tools.

Nothing is open in the sign-off sense, so ``signoff/pending`` and
``tb/pending`` hold no row.

8. Release 1.7
==============

8.1 Changes
-----------

Release 1.7 lays out the 256x128 derivative (``VARIANT=w128``) again
for fewer hold cells and lower leakage, with the RTL, the three
fakeram_256x128, ports, clocks, modes, function, REVISION (0x13),
outline, pins and abstract of release 1.5. Its LEF is release 1.5's
byte for byte. The macros face west with their channel west of each
column (site C of the trial), every SRAM clock hangs one tree level
lower, inside the hold window that the specification's section 14.7.1
derives, and the threshold recovery halves failing batches down to 25
cells. The other three layouts keep those of releases 1.3, 1.4 and 1.6,
byte for byte.

- The tree stage takes a feed level or net per SRAM
  (``MACRO_CLOCK_FEEDS``) and an optional delay cell on an SRAM clock
  (``MACRO_CLOCK_DELAY``), and stops on a pattern that matches no SRAM.
  It also writes its database before repair (``3_cts_tree.odb``). Two
  rules for the clock gates' branches (``TREE_LATE_LIMIT``,
  ``GATE_SHARED_FEEDS``) are off by default. These settings and
  ``VT_RECOVERY_MIN_BATCH`` are overridable and start undefined in
  every make. The final DEFs of runs 33, 38, 42 and 48 came out byte
  for byte with them at their defaults.
- ``make sram-window`` gives each SRAM clock's hold window from the
  terms of its worst paths before repair. ``make sram-paths`` times the
  SRAM paths and clock arrivals at SS as well as FF, and ``make
  hold-report`` adds the register ends by launch and capture gate and
  reads any stage's database.
- ``make power-analysis`` adds the SLVT cells by unit and setup slack.
- ``make buffer-compare`` compares the two sample buffers at their
  ports with a constrained-random unit bench and two fault copies, in
  CI (verification plan, section 14.1).
- The generated integration documents name each kit file by its file
  name.
- The README is a short hand-off page, and the history of each release
  stands in these notes.
- The interface specification says that REVISION reads the release of
  the function, which stays 0x13.

8.2 Figures
-----------

The derivative's figures come from its layout run 56 (byte for byte
run 54 of the respin's trial), its own checks and power runs, and its
whole sign-off run 57 on commit adf4c1f, which passed 30 checks with
nothing open and recorded its figures in ``runs/signoff.csv``. Every
target of the respin is met. They are listed below beside release
1.5's (run 42, sign-off run 45), with power at TT where not stated and
the SRAMs left out (run record "256x128 Derivative Respin for Hold
Cells and Leakage", section 8).

=====================================  ================  ================  =============
Figure                                 Release 1.7       Release 1.5       Target
=====================================  ================  ================  =============
Setup at SS, hold at FF                +30.3, +8.8 ps    +30.8, +8.2 ps    met, 30 ps
                                                                           kept at SS
Timing and phase loops at SS           +47.1, +37.6 ps   +42.0, +55.0 ps   one cycle
Hold cells, scan / port / functional   48 / 101 / 79     75 / 146 / 440
Hold cells                             228               661               at most 363
Hold cells on SRAM read paths          0                 271               none
Read hold, worst, SS / FF              +53.9 / +111.7    +27.8 / +93.7
Input hold, worst, SS / FF             +114.2 / +32.4    +132.0 / +48.2
Leakage at SS, idle                    0.675 mW          0.764 mW          at most 0.720
SLVT cells                             1,591 (3.1%)      2,388 (4.5%)      at most 25%
Logic power, sign-off's workload       11.54 mW          11.96 mW          at most 11.90
Sustained, idle                        20.9, 2.9 mW      21.5, 3.1 mW
Cell area, wire                        8,269 um2,        8,339 um2,
                                       390,315 um        390,312 um
Register skew at SS                    17.3 ps           19.3 ps
Sign-off clock / port skew             18.9 / 7.3 ps     16.8 / 8.0 ps
Static drop, VDD / VSS                 1.18 / 0.78%      0.64 / 0.68%      at most 3%
Spare cells, farthest point            587, 19.0 um      586, 19.6 um      about 1%, 20
=====================================  ================  ================  =============

Routing left no overflow and no router violation, the REVISION ties
read 0x13, and the LEF is release 1.5's byte for byte. The checks on
the new layout are those of the verification plan, section 14, all
passed: the placed and final netlists are equivalent to the RTL, the
twelve locked runs pass on the final netlist (sign-off's gatesim) and
the two extra runs too (``make gate-extra``: ``saturate_miss`` in 186 s,
``saturate_det`` in 3,647 s), scan shifts through all 16 chains, the
through bus takes two cycles on 257 bits, 18 of 18 clock-gate faults
are caught, the ports equal the 1.3 RTL's on fifteen runs, the pins
equal release 1.0's and two abutted instances meet their timing, each
with its fault case caught.

8.3 Release run
---------------

The release run is ``make signoff VARIANT=w128 SIGNOFF_FLAGS=--release``
in one fresh clone of the release commit, tagged v1.7, followed in the
same checkout by ``make final``, ``make GRADE=1200 final`` and ``make
VARIANT=compact final``, whose final DEFs must equal those of runs 33,
38 and 48. Release 1.5's layout of the derivative stays buildable: a
fresh clone of commit b872a39 (tag v1.5) gave run 42's final DEF
(SHA-256 ``d26f6716...``) with ``make VARIANT=w128 final``. The run
record "Zonda-BSY Release 1.7 Runs" gives the results.

8.4 Open items
--------------

- The compact outline's 385 hold cells stand. The respin found that
  the transfers between gate branches need cells because of the 5%
  early and late derates on the clock path below the node where the
  branches part, not because a branch ends late. Its two attempts, a
  late-leaf rule that found no leaf more than 12 ps late and shared
  feeds for two gates, which raised the derivative's cells from 228 to
  330, were not kept. The next step is a node chosen with the moved
  gate's own wire timed.
- Site C needs 43 fewer port-input cells than site A, and the drop on
  VDD rose to 1.18%. Neither was traced.
- The power documents of the integration notes for the 1,062.5 MHz and
  1,200 MHz grades still give their generator's command with the kit's
  absolute paths, since regenerating them needs the sign-off reports of
  runs 34 and 39, which were not run again. The other six generated
  documents name the kit files by their file names.
- The two sample buffers are compared by the unit bench of the
  verification plan, section 14.1. The proof between them ended
  NOT-EQUIVALENT on stimuli that the protocol forbids.
- The open items of release 1.6 (section 7.5) stand otherwise, besides
  W1, which this release closes, and W3, which the unit bench covers.

Nothing is open in the sign-off sense, so ``signoff/pending`` and
``tb/pending`` hold no row.

9. Release 1.8
==============

9.1 Changes
-----------

Release 1.8 mends two faults at the ends of a reset and reads REVISION
0x18. Both change the RTL of every layout, so all four are laid out
again from one set of sources (run record "Zonda-BSY Reset Crossing
Fixes").

- The ``clk`` half of the status handshake is reset with the ring
  domain, through a synchronizer of the ring's reset, and runs on
  through a ``clk`` reset. A ``clk`` reset no longer reloads the status
  snapshot while the ring may still capture it, and the reload window
  after a ``clk`` reset opens 21.3 to 97.6 cycles after edge ``A + 3``
  (interface specification, section 4.2).
- A ring run still high at the last edge of a ring reset is neither
  acted on nor forwarded, so the next node never takes its rest as a
  frame (interface specification, section 4.3).
- The commit bench checks that the snapshot never changes while the
  request or either stage of the ring's request synchronizer is 1,
  under clk resets swept over a whole status loop, and the ring node's
  bench (``make unit-ring``, now in CI) cuts 1,188 runs. Both fail on
  the RTL of release 1.7.
- The derivative's SRAM clocks hang at the default tree level again
  (specification, section 14.7.5).
- The case bench holds the ring rule of interface 4.3. A RESET_RUN
  expects no byte of the cut run back, and every run's first three
  bytes on ``ring_out`` are framed as the next node would frame them.
- The derivative and the 1,062.5 MHz grade fill their clock tree leaves
  up to 40 registers (specification, section 14.7.6). The tree
  builder's own choice had given the derivative 655 leaves of 16
  registers and a ninth tree level, and its logic power rose to 11.96
  mW against the goal of 11.90 mW. The 1,200 MHz grade and the compact
  outline keep the builder's own choice.
- The routed proof folds a clock-gate copy whose enable comes from a
  copy of the gate's enable cell (``make fold-test``, in CI).
- The interface specification defines when a set arrives, and gives a
  commit's arrival, the PENDING of a commit taken inside a ``clk``
  reset and the status registers' age from the model, with other
  clarifications of its sections 3 and 4.

9.2 Figures
-----------

The figures of the four layouts are listed below, beside those of
release 1.7's layouts (runs 33, 38, 56 and 48), from their layout runs
and whole sign-off runs. Power is at TT on the sustained workload and
idle, with the SRAMs left out.

==================  =====================  =====================  =====================  =====================
Figure              1,062.5 MHz            1,200 MHz              256x128                Compact
==================  =====================  =====================  =====================  =====================
Layout, sign-off    72, 72                 60, 73                 74, 74                 62, 75
Setup SS, hold FF   +30.6, +8.4 ps         +30.5, +8.0 ps         +29.9, +9.0 ps         +31.5, +8.4 ps
Logic, workload     11.92 mW               13.62 mW               11.61 mW (11.54)       11.42 mW
Sustained, idle     21.4, 3.0 mW           24.6, 3.5 mW           20.9, 3.0 mW           20.8, 3.0 mW
Leakage SS, idle    0.722 mW               0.856 mW               0.684 mW               0.683 mW
Hold cells          601 (363)              448 (462)              215 (228)              321 (385)
SLVT                4.0%                   6.6%                   3.5%                   3.1%
Loops, SS           +81.1, +58.4 ps        +36.9, +62.9 ps        +42.7, +68.7 ps        +83.4, +60.7 ps
==================  =====================  =====================  =====================  =====================

Sign-off runs 72 to 75 passed all 30 checks and read SIGNOFF PASS. Each
laid its layout out from an empty build folder first, and runs 73 and
75 rebuilt layout runs 60 and 62 byte for byte. Release 1.7's figures
are given in parentheses where a target applies. The derivative keeps
no hold cell on its SRAM read paths, and its worst read hold is
+37.2 ps at SS and +99.2 ps at FF.

9.3 Open items
--------------

- The derivative's setup at SS is +29.9 ps in sign-off and +30.0 ps by
  the layout flow's timing, whose threshold recovery keeps 30 ps.
- The tree builder's own choice of leaf clusters depends on the
  placement in a way that no setting was found to predict. The 1,200
  MHz grade and the compact outline, which keep it, can move to the
  finer kind of tree when they are laid out again.
- The 1,062.5 MHz grade takes 601 hold cells, 238 more than release
  1.3, 434 of them on port inputs, mostly ``thru_in_*``.
- The case bench cuts a ring run by a ring reset at one alignment only.
- The commit bench holds only its swept resets' reloads to the model's
  bounds.
- The open items of release 1.7 (section 8.4) stand otherwise, besides
  the compact outline's hold cells, now 321 against the target of 363,
  and the power documents' absolute paths, which the regenerated
  documents no longer give.

