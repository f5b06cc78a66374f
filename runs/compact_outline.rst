..
   ==============================================================
   compact_outline.rst
   Plan, floorplan trial and results of the compact outline
   ==============================================================

===============================
Compact Outline
===============================

1. Estimate
===========

The compact outline holds the 1,062.5 MHz block of release 1.3 in a
slot of at most 183.3 x 109.08 um (specification, section 15). The
widest core on the site grid is 181.062 x 106.920 um, for a die of
183.222 x 109.080 um (19,986 um2, 14.6% less than 23,390 um2).

Release 1.3's placed cells (8,203 um2 in run 33) stand 3,662 um2 west
of the SRAM band, 1,544 um2 in its channels and 2,997 um2 east of it,
at 53% of the west rows and 43% of the east rows. In the compact core,
with the band of 1.3 (84.24 um) centred, the west would stand at 71%
and the east at 58%.

The band is narrowed by cutting the channel east of each column from
9.36 to 7.63 um, which leaves 102.0 um of rows beside it. Sharing them
so that both sides stand at the same density, with the channels' excess
over 62% (about 310 um2) split between the sides, gives 55.9 um west
and 46.1 um east (band centre at 0.527 of the core), each side at
about 64%. The placer's target density goes from 0.62 to 0.72.

2. Predictions
==============

The predictions below were written when trial A's tree stage had
finished and before either trial's global route was read. At that
point A stood at +25.6 ps of setup at SS after the tree's repair
(1.3: +31.8 ps) with 386 hold cells inserted after the tree (1.3: 233).

==============================  =============================================
Figure                          Prediction and reason
==============================  =============================================
Setup at global route, A        Within 10 ps of 1.3's +22.2 ps: paths in the
                                west are denser but shorter
Setup at global route, B        About 10 ps below A, since the read data
                                cross their own column on M6 before the
                                drain, as site C of the 256x128 trial did
Overflow                        None at full track capacity in A. B's
                                channels face the denser west and may crowd
Wire                            About 15% below 1.3's 397,791 um
Hold cells after the tree       More than 1.3 in both, from the port inputs
                                and SRAM inputs on shorter wires
==============================  =============================================

3. Floorplan trial
==================

3.1 Floorplans
--------------

Both floorplans place the netlist of the 1,062.5 MHz grade (the
synthesis of release 1.3, unchanged) in the 183.222 x 109.080 um die,
with the three columns at a 26.352 um pitch (7.5 um channels), the band
centred at 0.527 of the core and a target density of 0.72:

- A, release 1.3's arrangement with the channels resized: columns
  mirrored, pins and channels east (``flow/variant_compact_a.mk``).
- B, the columns turned so that their pins and channels face west,
  towards the ingest that writes them, which is also the denser side
  (``flow/variant_compact.mk``). The read data then cross their own
  column eastward on M6, over the macro.

Each was built with ``make VARIANT=NAME final`` from one synthesis and
read at placement, after the tree, at global route and routed.

3.2 Results
-----------

Setup at SS and hold at FF are in ps. The placed and global-route
figures by class come from ``make speed-classes`` (40 ps limit), the
hold cells from the tree stage's log and from the hold report of the
final layout, and the pin-edge usage from ``scripts/edge_usage.py`` on
the routed DEF (signal wire in a 5 um strip along each macro's pin edge,
as a share of the tracks, listed by macro from buffer 0 bank 0 to
buffer 2 bank 1). The band usage is the signal wire in the two
through-bus bands, by layer, with the same script. The last rows come
from sign-off's slack, electrical, power, drop and clock checks run on
each final layout alone (``signoff run --only``).

=========================================  ==================  ==================
Figure                                     A (pins east)       B (pins west)
=========================================  ==================  ==================
Placed, worst setup after repair           +20.4               +28.4
Placed, ends within 40 ps, worst class     66, Farrow +20.4    3, correlator
                                                               +28.4
Tree stage, setup after repair             +25.6               +25.1
Global route, worst setup before repair    +25.5 (correlator)  +11.9 (correlator)
Global route overflow, first / final       4,439 / 0           6,331 / 0
Usage beside the pin edges                 20.2, 17.8, 21.9,   15.7, 11.1, 29.4,
                                           20.1, 21.4, 24.3%   19.2, 32.3, 24.3%
Through-bus bands, M4 / M6, south          27.8 / 19.8%        40.1 / 23.6%
Through-bus bands, M4 / M6, north          51.7 / 38.4%        54.4 / 34.1%
Hold cells after the tree                  405                 257
Routed wire, router violations             359,509 um, 0       366,249 um, 0
Final setup at SS / hold at FF             +32.0 / +8.5        +30.5 / +8.5
Final hold cells (functional / port /      572 (282 / 242 /    385 (153 / 179 /
scan)                                      47)                 52)
Register skew at SS                        14.9                20.5
SRAM read data, setup / hold               +693.3 / +102.2     +691.6 / +102.7
SRAM inputs, setup / hold                  +471.6 / +35.5      +439.8 / +45.6
Logic power on the workload, mW            11.44               11.36
Static drop                                0.78%               0.88%
=========================================  ==================  ==================

Release 1.3 for comparison: placed +27.3, global route +22.2 with a
first overflow of 8,669, routed wire 397,787 um, 363 hold cells (233
after the tree), register skew 15.6 ps, band usage M4 / M6 26.0 /
19.9% south and 44.4 / 30.7% north, pin-edge usage 18.9 to 21.8%.

3.3 Choice
----------

B is chosen. Both floorplans route clean with no final overflow, meet
setup with the threshold recovery's margin and stay under the power
goal, so the hold cells decide: B had 257 after the tree and 385 in
the end, against 405 and 572 for A. A is the better floorplan for
setup at global route, for overflow and for wire, by margins that the
repairs absorbed in both.

The hold cells of both concentrate on direct transfers between the
branches of two clock gates, which the tree builder balances against
the free tree but not against each other. The hold report's
functional ends, sorted by the gates of their launch and capture
registers (run on each final layout), show it:

==========================================  =============  =============  =============
Launch gate to capture gate                 Release 1.3    A              B
==========================================  =============  =============  =============
Correlator stage 4 to search window         46 (17.7 ps)   125 (19.5 ps)  58 (14.8 ps)
Estimator to estimator handoff              22 (20.7 ps)   60 (24.6 ps)   33 (22.4 ps)
Drain to drain                              19 (15.2 ps)   28 (15.1 ps)   37 (20.6 ps)
Free to free                                14 (2.6 ps)    40 (4.5 ps)    2
==========================================  =============  =============  =============

Each cell is listed with the mean skew of its ends (capture clock
after launch clock, at FF). The correlator's 112 window bits pass from
one register to the next through an inverter alone, so a few ps of
skew more or less decide for each bit whether it needs a cell. The
count follows where the builder's clusters fall more than the
floorplan.

4. Finding W2: read-path hold cells of the derivative's site C
==============================================================

Site A of the 256x128 derivative's trial had 247 hold cells on its
SRAM read paths after the tree, and site C none. Both databases of
the tree stage were read again (site A from the derivative's release
build, whose tree stage is that of the trial, and site C from the
trial), with the placement estimate of the parasitics, and the read
paths were timed with their hold cells taken out in memory (nothing
was written back).

These paths are short of hold at SS, not at FF. The SRAM has one
typical view, so its clock-to-output (196.2 ps with the early derate)
is the same at both corners, while the lead of the SRAM clock over the
pair window grows with the tree's delay, from 80 to 95 ps at FF to 140
to 160 ps at SS. Both sites feed the SRAM clocks through three buffers
from the root and clock the window six or seven levels down, but site
C's flop tree reaches its registers about 25 ps sooner at SS (mean
register arrival 233.8 ps against 259.9 ps), so its leads are about
20 ps shorter.

====  ======  =========  =========  ==============  ==============  ==========
Site  Buffer  Lead, FF   Lead, SS   Hold FF, no     Hold SS, no     Hold cells
                                    cells           cells
====  ======  =========  =========  ==============  ==============  ==========
A     0       94.4       161.1      +75.2           -2.0            119
A     1       70.2       125.0      +99.2           +33.5           0
A     2       91.8       159.8      +77.5           -1.2            128
C     0       79.6       137.8      +88.4           +19.5           0
C     1       84.8       142.4      +80.7           +13.2           0
C     2       82.4       138.0      +85.9           +19.6           0
====  ======  =========  =========  ==============  ==============  ==========

In site A the number of read paths under the 10 ps margin at SS equals
the number of cells on them. Site C's west-facing pins put its window
registers 1 to 3 ps further away on average, too little to matter. The
derivative's record says that these paths fall short at FF before
repair; these runs show that they fall short at SS. The flow keeps no
slack from before hold repair, so the figures without cells are
estimates on the repaired databases, and site C's routed database was
not read.

The compact outline reads its SRAMs through 1.3's multiplexers ahead
of each capture register, and its read data hold +102.7 ps at FF on
its own extraction (``make sram-paths``).

5. Measured against the predictions
===================================

The figures of section 3.2 are set against the predictions of section
2 below. Trial A was built again for this record from its committed
variant file. It came out with section 3.2's routed wire (359,509 um),
no router violation and the same 572 hold cells (final DEF SHA-256
``4cde636b...``); its sign-off checks were not run again. Trial B's
rebuild gave views byte-identical to those committed in
``views/compact/`` (final DEF SHA-256 ``46e80e78...``).

==============================  ==========================  ===========================
Prediction                      Measured                    Held
==============================  ==========================  ===========================
A within 10 ps of 1.3's +22.2   +25.5 ps                    yes
ps at global route
B about 10 ps below A at        +11.9 ps, 13.6 ps below A   in figure, not in cause:
global route                                                B's worst path there is
                                                            the correlator's, not an
                                                            SRAM read path
No overflow at full capacity    0 final overflow in both    yes, and B also routed
in A; B may crowd               (first 4,439 and 6,331;     clean
                                1.3: 8,669)
Wire about 15% below 1.3's      router: A 359,509 um        no: about half of the
397,791 um                      (9.6% less), B 366,249 um   width's 14.6%; the cause
                                (7.9%); sign-off: B         was not traced
                                366,252 um
Hold cells after the tree       A 405, B 257 (1.3: 233)     yes
above 1.3 in both
==============================  ==========================  ===========================

The densities by side (``scripts/side_density.py`` on the placed and
final DEFs of run 48, cells and taps without fill, over the rows west
of the band, inside it and east of it; the floorplan cuts the rows at
the macros, their halos and the through-bus blockages) came out as
below. The estimate of section 1 gave about 64% on each side.

==============  ============  ============  ============
Layout          West          Band          East
==============  ============  ============  ============
Placed          63.5%         65.8%         56.4%
                (3,768 um2)   (1,577 um2)   (2,748 um2)
Final           64.6%         67.7%         57.2%
                (3,833 um2)   (1,622 um2)   (2,785 um2)
Rows            5,935 um2     2,397 um2     4,870 um2
==============  ============  ============  ============

The east side stands 7 points below the west. In the final layout the
west holds 3,833 um2 of cells and taps, the band 1,622 um2 and the east
2,785 um2, against 3,662, 1,544 and 2,997 um2 by side in release 1.3
(section 1): the east holds about 210 um2 less, and the west and the
band that much more. Which units' cells moved was not measured.

6. Final figures and the hold cells
===================================

The chosen floorplan B is run 48 of the run table. Its whole sign-off
run 49 (``--record``, commit a467e35) gave SIGNOFF PASS, 30 checks, 54 minutes, with the
die's goals at 109.080 um high, 183.222 um wide and 19,986 um2. Its
figures against release 1.3's are given in the release notes, section
7.2 (in the README, section 2.4, until release 1.6), and in the
integration notes, section 17.

Hold cells stay above the target of release 1.3's 363 (``make
hold-report`` on run 48, ends and cells at FF in both modes):

======================  ===========  ===========  ===========  ===========
Class                   Ends, 1.3    Cells, 1.3   Ends         Cells
======================  ===========  ===========  ===========  ===========
Scan                    64           67           51           52
Port input              180          164          126          179
Functional              320          125          151          153
On no worst path                     7                         1
All                     564          363          328          385
======================  ===========  ===========  ===========  ===========

By port group, the compact has 106 cells on ``smp_*`` (1.3: 110), 47
on ``thru_in_*`` (26), none on ``ring_*`` (1) and 26 on the other
inputs (27). The through bus's first-stage registers stand nearer the
west pins in the narrower die, where their short input wires need
hold cells, as in the 1,200 MHz grade (Release 1.4 Findings, section
2). The functional cells sit on the transfers between gate branches of
section 3.3.

The SRAM clocks and the registers that launch into their inputs and
capture their read data arrive at FF as below (``make sram-paths``,
mean arrival of each register group in ps, on the flow's extraction,
with the number of registers of each SRAM's groups in the header).
No hold cell stands on a read path; the inputs hold +45.6 ps at worst
(1.3: +28.2 ps) and the read data +102.7 ps (1.3: +111.7 ps).

========================  ==========  ===============  ===============
SRAM                      Clock pin   Launch (74)      Capture (64)
========================  ==========  ===============  ===============
buffer 0, bank 0          68.8        132.4            131.0
buffer 0, bank 1          58.0        131.4            132.5
buffer 1, bank 0          67.4        130.5            130.8
buffer 1, bank 1          55.9        130.6            131.7
buffer 2, bank 0          69.3        132.1            131.7
buffer 2, bank 1          58.7        131.3            132.5
========================  ==========  ===============  ===============

Release 1.3 clocks its SRAMs at 87.8 to 106.8 ps and their registers
at 152.7 to 156.7 ps at FF.

Three attempts were made on the hold cells, each from a cause read in
the reports:

==========================================  ==================================
Attempt                                     Result
==========================================  ==================================
Floorplan: trial A against trial B          572 against 385 final; B kept
Clocks of two gates shifted in the tree     657 hold cells after the tree
(correlator stage 4 later, estimator        against 405 (trial A). Not kept
hand-off earlier)                           or committed; where the added
                                            cells fell was not traced
A skew target of 15 ps for the tree         the tree came out unchanged (the
builder, in place of 25 ps (trial B)        builder's skew was 11.1 ps
                                            already) and 385 cells again. Not
                                            kept
==========================================  ==================================

The target is therefore listed as not met, with the best figure, 385
cells (28.8 um2), and what limits it: direct transfers between the
branches of clock gates, which the tree builder does not balance
against each other, and the through bus's first stage near its pins.
Sign-off's limits do not hold the number of hold cells, and the layout
meets hold at FF with +8.5 ps.

7. Own checks
=============

``make own-checks VARIANT=compact`` ran on run 48's layout and ended
with exit 0 in 23 min 9 s. Its results are listed below.

================================  ================================================
Check                             Result
================================  ================================================
Routed netlist against the RTL    EQUIVALENT, ``scan_en`` at 0, clock-gate copies
                                  folded
Scan shift                        16 chains (15 of 647 or 648 flops, 1 of 387),
                                  no mismatch; a cut chain fails
Through bus in the netlist        2,998 cycles, 257 bits, no mismatch; a bit
                                  that skips its first stage fails
Floorplan on the final layout     every rule passes: die in the slot, core 1.69:1
                                  against 1.7:1, 6 fakeram_256x64 in 3 columns,
                                  pins west, channels 7.63 um, band 80.0 um
Spare cells                       487 in 48 groups (0.96% of 50,772 cells),
                                  farthest point 19.4 um
Revision ties                     8 pairs, 0x13
Hold cells                        385 (section 6)
Register skew at SS               20.5 ps
Clock-gate enables                50 gates, worst +81.5 ps (hold at FF)
Layout targets                    SLVT 4.6% of cells (3.6% of area), start 62.3%
                                  and final 64.3% utilization, die 1.68:1,
                                  pins and layers as planned; each fault caught
Pins against release 1.0          687 of 687 by rule; the east pin moved by a
                                  track is caught
Two abutted instances             257 through-bus pins meet at the shared edge
                                  in every session; the fault copy fails hold at
                                  ``thru_in``
CORDIC mask mutants               each proof as expected (EQUIVALENT, and
                                  NOT-EQUIVALENT on the fault)
Ports against the 1.2 function    15 runs, no differing cycle; the fault differs
                                  from ``clk`` cycle 8796
LEF against release 1.3           no difference besides the 5 allowed kinds
                                  (supply shapes 57 to 51 on VDD, 60 to 51 on VSS)
Slot fault                        release 1.3's die fails the slot rule
================================  ================================================
