..
   ==============================================================
   respin_w128.rst
   Hold and leakage respin of the 256x128 derivative
   ==============================================================

=====================================================
256x128 Derivative Respin for Hold Cells and Leakage
=====================================================

Release 1.5's derivative (layout run 42) carries 661 hold cells against
release 1.3's 363 and leaks 0.764 mW at SS against 0.706 mW. This
record covers its new layout for release 1.7, from the same RTL,
outline and pins. The plan and the windows of the SRAM clocks stand in
the specification, section 14.7.

1. Baseline
===========

Run 42's final DEF was rebuilt byte for byte (SHA-256 ``d26f6716...``)
with the tree's new settings at their defaults, and its figures below
are those that the respin's targets compare with. Release 1.3's come
from run 33, also rebuilt byte for byte (``4eea9337...``). The leakage
tables come from ``make power-analysis`` on each layout's hand-off
extraction at SS, idle, functional mode (ps of setup slack at SS).

====  ===========================  ===========================
Vt    Run 42: cells, leakage (mW)  Run 33: cells, leakage (mW)
====  ===========================  ===========================
LVT   26,380, 0.514                25,995, 0.513
RVT   23,939, 0.036                23,918, 0.035
SLVT  2,388 (4.5%), 0.213          1,649 (3.2%), 0.157
All   52,707, 0.764                51,562, 0.706
====  ===========================  ===========================

The SLVT cells are split by setup slack and by unit below. The 739
more SLVT cells of the derivative lie on paths of 25 to 100 ps, and
560 of them in the Farrow interpolators and the derotators, whose RTL
is that of release 1.3.

=============================  ================  ================
SLVT cells                     Run 42            Run 33
=============================  ================  ================
Under 25 / 25 to 50 ps         34 / 1,617        51 / 1,134
50 to 100 / over 100 ps        687 / 50          415 / 49
Farrow interpolators           771               506
Derotators                     616               321
Correlator                     663               644
Estimator / search window      132 / 110         56 / 34
=============================  ================  ================

Before the threshold recovery run 42 held 5,376 SLVT cells against
4,290 in run 33, and the recovery moved 2,988 and 2,641 of them to LVT,
with 397 and 388 batches undone. The extra SLVT cells are therefore
made by the setup repair of the placement, tree and routing stages and
left by the recovery on paths that keep 25 to 100 ps.

The hold cells of run 42 are listed below by launch and capture gate
(``make hold-report``, final layout, register ends).

=========================================================  =====  =====  =====
Launch gate, capture gate                                  Ends   Cells  Skew
=========================================================  =====  =====  =====
Buffer 0 SRAM, buffer 0 read gate                          128    143    103.2
Buffer 2 SRAM, buffer 2 read gate                          128    128    98.3
Correlator stage 4, search window word gate                56     56     17.4
Drain gate, another copy of the drain gate                 37     39     17.4
Free tree, estimator job gate                              37     37     19.2
Correlator stage 3, correlator stage 4                     19     19     14.6
Estimator, estimator hand-off                              11     11     20.1
Other pairs, 5 cells at most each                          82     82
=========================================================  =====  =====  =====

Run 42's 661 hold cells are 271 on the read paths of buffers 0 and 2,
244 on other register ends (75 of them scan links) and 146 on port
inputs. Its SRAM paths are listed
below (``make sram-paths``, final layout and extraction, ps).

======  ======================  ======================  ==============
Buffer  Read hold, SS / FF      Input hold, SS / FF     Lead, SS / FF
======  ======================  ======================  ==============
0       +28.5 / +95.3           +162.3 / +67.4          140.7 / 83.4
1       +37.9 / +102.2          +132.0 / +48.2          108.5 / 62.0
2       +27.8 / +93.7           +163.8 / +67.8          136.8 / 79.2
======  ======================  ======================  ==============

The lead is that of the SRAM clock over the mean of the registers that
capture its read data. The read paths of buffers 0 and 2 hold their
margin at SS only through their hold cells, and those of buffer 1,
whose clock hangs one level lower, need none.

2. SRAM clock windows
=====================

The windows were taken with ``make sram-window`` on the tree stage's
database before repair (``3_cts_tree.odb``, written by the tree stage
since this release and otherwise unchanged), with the placement
estimate. Run 42's tree was rebuilt byte for byte for this, and release
1.5's site C (``flow/variant_w128c.mk``) was built to its tree stage
from the same sources. Site C's read paths stood at +0.6 to +2.9 ps of
hold at SS before repair, under the 10 ps margin, and its tree stage
gave 390 functional hold cells, 384 of them on read bits. The
compact outline's record had found site C's read paths at +13 to +20 ps
on the trial of release 1.5. That trial's database was not kept, so
the difference was not traced.

The drift from the tree stage's estimate to the final extraction was
read on run 42 with the same script on ``6_eco.odb`` and its SPEF
(``WINDOW_SPEF``). The terms of the paths without hold cells are listed
below (ps).

====================  ==========  ==========  ========
Path, corner          Tree stage  Final       Drift
====================  ==========  ==========  ========
Buffer 1 read, SS     +33.2       +37.9       +4.7
Buffer 1 read, FF     +98.6       +102.2      +3.6
Buffer 0 input, SS    +170.1      +162.3      -7.8
Buffer 0 input, FF    +74.7       +67.4       -7.3
Buffer 1 input, FF    +49.3       +48.2       -1.1
Buffer 2 input, FF    +72.5       +67.8       -4.7
====================  ==========  ==========  ========

The lead of each SRAM clock over its read captures fell by 4.5 to
11.0 ps from the estimate to the extraction, so the read side needs no
drift allowance and is given none in its favour. The input side is
given 8 ps.

3. Predictions
==============

These were written after the trial's runs had started and before any
of their reports was read.

==============================  ==================================  ==================================
Figure                          Site A, buffers 0 and 2 one level   Site C, all three one level lower
                                lower
==============================  ==================================  ==================================
Read hold at SS before repair   about +31 ps on buffers 0 and 2,    about +34 to +36 ps
                                +33 ps on buffer 1
Input hold at FF before repair  about +52 to +54 ps on buffers 0    about +45 to +49 ps
                                and 2, +49 ps on buffer 1
Hold cells after the tree       about 300 (run 42: 556), with no    about 230, with no read path
                                read path
Hold cells, final               about 400: run 42 added 105 after   about 330
                                the tree
Setup at global route           as run 42's site A in the 1.5       about 10 ps below site A
                                trial (+28.8 ps)
SLVT and leakage at SS          as run 42 (4.5%, 0.764 mW) within   more SLVT than A, for its lower
                                0.01 mW                             setup
First / final overflow          about 9,800 / 0                     about 6,700 / 0
==============================  ==================================  ==================================

Neither arrangement is predicted to reach 363 hold cells on the SRAM
feeds alone. The port-input cells (146 in run 42) and the scan cells
(75) stand apart from the SRAM clocks, and the functional cells that
remain lie on transfers between the branches of two clock gates, as in
the compact outline.
4. Trial
========

Both arrangements were built from the derivative's one synthesis
through the ECO stage and its threshold recovery (``make final
VARIANT=w128ra`` and ``VARIANT=w128rc``). Trial A's first run matched
no SRAM with its feed patterns, because the database escapes the
brackets of the instance names, and rebuilt run 42's DEF unchanged.
The tree stage now matches the plain name and stops on a pattern that
matches nothing, and trial A was run again. Setup at SS and hold at FF
are in ps. The placed and global-route figures come from ``make
speed-classes`` (40 ps limit), the hold cells from ``make hold-report``
on the tree stage's database and on the final one, the SRAM slacks from
``make sram-window`` (before repair) and ``make sram-paths`` (final),
the register skew from ``make clock-report`` on the flow's final
extraction, and the leakage from the ECO stage's sum of the SS Liberty
leakage (run 42 gives 769.0 uW there, run 33 711.5 uW).

==========================================  =================  =================
Figure                                      A (pins east)      C (pins west)
==========================================  =================  =================
Placed, ends within 40 ps, worst            8, +28.1           20, +31.6
Tree stage, setup after repair              +27.1              +29.5
Global route, worst setup before repair     +23.7 (search)     +27.1 (derotator)
Global route overflow, first / final        10,207 / 0         7,162 / 0
Router violations                           0                  0
Read hold at SS before repair, worst        +46.4              +48.7
Input hold at FF before repair, worst       +38.6              +34.6
Hold cells after the tree, scan / port /    52 / 138 / 115     26 / 97 / 52
functional
Hold cells after the tree                   305                175
Hold cells, final, scan / port /            71 / 144 / 156     48 / 101 / 79
functional
Hold cells, final                           371                228
Hold cells on SRAM read paths, final        0                  0
Read hold, final, SS / FF                   +48.3 / +107.5     +53.9 / +111.7
Input hold, final, SS / FF                  +117.0 / +38.1     +114.2 / +32.4
Register skew at SS                         17.2               18.9
SLVT cells after the recovery               2,439 (4.7%)       2,124 (4.1%)
Leakage at SS, Liberty sum                  751.2 uW           729.3 uW
Wire                                        391,866 um         390,762 um
==========================================  =================  =================

The three SRAM clocks of each site share the feed net, so their
reconvergence credit against the window grew from 6.7 to 11.3 and
12.0 ps. The read paths therefore stood 15 ps above the prediction
before repair, and the inputs, whose feed buffer now drives three SRAM
buffers, 10 ps below it. No read path and no SRAM input took a hold
cell at either site.

5. Choice
=========

C was chosen. It has 143 fewer hold cells than A (228 against 371),
holds 3.4 ps more setup at global route with a third less overflow, and
leaks 22 uW less, with 315 fewer SLVT cells. A keeps 5.7 ps more input
hold at FF, and both keep more than the 10 ps margin there. The
compact outline's trial also chose its floorplan with the SRAM pins
west. Of the 143 cells, 43 are port inputs and 77 functional. Why
C's port inputs need fewer was not traced.

6. Threshold attempt
====================

The baseline places the extra SLVT cells on paths of 25 to 100 ps, left
by the recovery (section 1). The recovery undoes a batch that breaks
its margin, halves it and tries again, but a batch of 100 cells or
fewer that fails is left whole, and on site C it undid 402 batches. The
attempt halves failing batches down to 25 cells
(``flow/variant_w128rv.mk``, ``VT_RECOVERY_MIN_BATCH = 25``) and keeps
the 30 ps margin. Everything before the ECO stage's recovery is site
C's, and the hold cells stay at 228.

=====================================  ============  ============
Figure                                 Site C        With 25
=====================================  ============  ============
SLVT cells after the recovery          2,124         1,591
SLVT share of cells                    4.1%          3.1%
SS leakage, Liberty sum                729.3 uW      682.6 uW
Setup at SS after the recovery         +30.0 ps      +30.1 ps
Hold at FF after the recovery          +8.8 ps       +8.8 ps
Batches undone                         402           1,098
Recovery time                          349 s         307 s
=====================================  ============  ============

The attempt was kept, and the derivative's variant file takes site C
with it. Its layout is that of ``VARIANT=w128rv`` byte for byte (final
DEF SHA-256 ``bf7b370c...``).

7. Gate-branch attempts
=======================

On the chosen site the register ends with hold cells are listed below
by launch and capture gate (``make hold-report``, final layouts). The
hold report's skew is the capture clock's late arrival less the launch
clock's early one, after the reconvergence credit.

=================================================  ==========  ==========  ==========
Launch gate, capture gate                          Run 42      Chosen      Shared
                                                                           feeds
=================================================  ==========  ==========  ==========
Free tree, estimator job gate                      37          41          62
Drain gate, another copy of the drain gate         39          26          27
Correlator stage 3, correlator stage 4             19          10          65
Correlator stage 4, search window word gate        56          0           0
SRAM read paths of buffers 0 and 2                 271         0           0
All register ends (scan and functional)            515         127         207
All hold cells                                     661         228         330
=================================================  ==========  ==========  ==========

The first attempt, a rule that hangs any leaf buffer whose registers
arrive more than 12 ps after the mean one level higher
(``flow/variant_w128rt.mk``), found none of the 424 leaves beyond the
limit and left the layout byte for byte that of site C. The early
arrivals of the pairs' registers lie within 5 ps of each other at FF
(job gate 144.8 against 140.0 ps for the search registers that launch
into it, two drain gate copies 138.4 against 136.7 ps). What the
report calls skew is mostly the 5% early and 5% late derates on the
clock path below the node where the two branches part, about 22 ps on
a 150 ps path, less the reconvergence credit of the shared part (6 ps
here). The transfers need cells because their branches part near the
root, not because a branch ends late.

The second attempt therefore hung the estimator's job gate and
correlator stage 4 where they share the clock path of the registers
that launch into them (``flow/variant_w128rg.mk``): each gate went onto
the free-tree ancestor of its launch registers' most common leaf whose
arrival best put the gate's registers at theirs. The tree stage moved
the job gate from ``clknet_leaf_12_clk`` onto ``clknet_leaf_8_clk``
(93.6 ps) and stage 4 from ``clknet_leaf_7_clk`` onto
``clknet_leaf_6_clk`` (93.2 ps). The hold cells rose from 228 to 330,
with 65 between stages 3 and 4 and 62 into the job gate, setup at
global route fell from +27.1 to +24.9 ps with hold misses of -18.8 ps
before its repair, and the SLVT cells after the recovery rose from
1,591 to 2,175. On the tree stage's estimate the job gate's registers
came 7.6 ps later than the node's arrival and the branch's latency
predicted (153.4 against 145.8 ps at FF), so they stood 11.9 ps after
the search registers, against 4.8 ps before the move: the node's
arrival left out the new wire out to the gate. Stage 4 was not traced
further. The attempt was not kept. For the compact outline, whose
functional cells lie on the same kinds of pairs (385 cells, with 58
between correlator stage 4 and the word gate), the next step is the
builder's own balance of the gates that exchange data, or their
registers' clock pins hung on one leaf where the pairs are small, with
the reconvergence credit measured before and after. A moved gate must
be timed on the wires to its new node before the node is chosen.

8. The released layout
======================

Run 56 is ``make final VARIANT=w128`` with site C, the SRAM clocks one
level lower and the recovery's batches down to 25 cells, byte for byte
run 54 (final DEF SHA-256 ``bf7b370c...``). Run 57 is the whole sign-off
run on it with ``--record``, at commit adf4c1f: SIGNOFF PASS, 30 checks
passed with nothing open, in 64 minutes with the own checks. Its
figures are listed below beside release 1.5's (run 42, sign-off run 45)
and release 1.3's (run 33, sign-off run 34). Hold cells come from
``make hold-report``, the SRAM paths from ``make sram-paths``, the
leakage and SLVT table from ``make power-analysis``, the TT power from
``make power-reports`` on the hand-off extraction, and the skew from
``make clock-report``.

=====================================  ===============  ===============  ===============
Figure                                 Release 1.7      Release 1.5      Release 1.3
=====================================  ===============  ===============  ===============
Setup at SS, hold at FF                +30.3, +8.8 ps   +30.8, +8.2 ps   +30.3, +9.2 ps
Timing and phase loops at SS           +47.1, +37.6 ps  +42.0, +55.0 ps  +30.7, +47.9 ps
Hold cells, scan / port / functional   48 / 101 / 79    75 / 146 / 440   67 / 164 / 125
Hold cells                             228              661              363
Hold cells on SRAM read paths          0                271              0
Read hold, worst, SS / FF              +53.9 / +111.7   +27.8 / +93.7    n/a
Input hold, worst, SS / FF             +114.2 / +32.4   +132.0 / +48.2   n/a
SRAM clock lead over its read          90.2 to 93.7 /   108.5 to 140.7   n/a
captures, SS / FF                      50.8 to 52.2 ps  / 62.0 to 83.4
Leakage at SS, idle                    0.675 mW         0.764 mW         0.706 mW
SLVT cells                             1,591 (3.1%)     2,388 (4.5%)     1,649 (3.2%)
Logic power, sign-off's workload       11.54 mW         11.96 mW         12.01 mW
Logic at TT, sustained and idle        20.9, 2.9 mW     21.5, 3.1 mW     21.5, 3.1 mW
Cell area                              8,269 um2        8,339 um2        8,203 um2
Wire                                   390,315 um       390,312 um       397,791 um
Register skew at SS                    17.3 ps          19.3 ps          15.6 ps
Sign-off clock / port skew             18.9 / 7.3 ps    16.8 / 8.0 ps    13.6 / 6.2 ps
Static drop, VDD / VSS                 1.18 / 0.78%     0.64 / 0.68%     0.83% (VSS)
Spare cells, farthest point            587, 19.0 um     586, 19.6 um     587, 19.5 um
=====================================  ===============  ===============  ===============

The SS leakage falls by 0.089 mW, of which the SLVT class gives 0.064
(0.149 against 0.213 mW) and the LVT class 0.027, with 2,654 LVT cells
fewer and 2,518 RVT cells more. The SLVT cells left lie in the
derotators and Farrow interpolators (469 each) and in the correlator
(421), nearly all on paths of under 50 ps. The drop on VDD rose from
0.64 to 1.18% with the SRAMs' pins turned west, and was not traced
further. It stays under the 3% that the limits allow.

The predictions of section 3 are set against the results below.

==============================  ================================  ===========================
Prediction for site C           Result                            Held
==============================  ================================  ===========================
Read hold at SS before repair,  +48.7 to +50.8 ps                 no, 15 ps better: the
about +34 to +36 ps                                               shared feed gives more
                                                                  reconvergence credit
Input hold at FF before         +34.6 to +42.2 ps                 no, 7 to 11 ps worse: one
repair, about +45 to +49 ps                                       feed buffer drives three
Hold cells after the tree,      175, none on a read path          yes
about 230, no read path
Hold cells, final, about 330    228                               better by 100
Setup at global route about     +27.1 against +23.7 ps            no, C stood higher
10 ps below site A
More SLVT than A                2,124 against 2,439 before the    no
                                threshold attempt
Overflow about 6,700 / 0        7,162 / 0                         yes
==============================  ================================  ===========================

9. Verification
===============

The RTL is that of release 1.5, with no change to ``rtl/`` since its
derivative buffer (commit 3eaa051), so coverage, mutants and the RTL
faults stand as release 1.5's whole sign-off run 45 measured them on
commit 8c6756a, and sign-off run 57 measured them again: 100% of lines and branches, 29 of 30 mutants over all modules
and 20 of 20 in control logic, and 18 of 18 clock-gate faults caught.
The checks on the new layout are listed below, from ``make own-checks
VARIANT=w128`` inside run 57 and from ``make gate-extra``.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Placed netlist against the RTL      EQUIVALENT (``make equivalence-place``, in CI)
Final netlist against the RTL       EQUIVALENT (``make equivalence-route``), and
                                    sign-off's equivalence check passed
Twelve locked runs on the netlist   sign-off gatesim, 24 of 24 items passed
Two extra runs on the final         ``saturate_miss`` BENCH PASS in 186 s,
netlist (``make gate-extra``)       ``saturate_det`` BENCH PASS in 3,647 s
                                    (3,145,728 beats)
Scan shift                          16 chains, 0 mismatches, a cut chain fails
Through bus on the routed netlist   257 bits in two cycles, 0 mismatches, the
                                    bypass copy fails
Clock-gate faults                   18 of 18 caught (sign-off faults check)
Ports against the 1.3 RTL           fifteen runs, 0 differing cycles, and the
                                    fault copy differs in 5,120 cycles
Buffer unit bench                   every case passes, eight faults caught
Pins                                687 of 687 as release 1.0's, a moved pin
                                    caught
LEF against release 1.3             0 differences
Two abutted instances               met in every session, the fault caught
==================================  ==============================================

The two buffers were also compared at their own ports (verification
plan, section 14.1). An equivalence proof was attempted and ended
NOT-EQUIVALENT on a witness outside the protocol, so the unit bench
stands in, and it fails on both of its fault copies.

10. Open
========

- The gate-branch attempts gave no fewer hold cells. The cells between
  gate branches come from the derates below the node where the
  branches part (section 7), and the next step is given there.
- Why site C needs 43 fewer port-input cells than site A was not
  traced, nor the rise of the VDD drop to 1.18%.
- The SRAM inputs hold +32.4 ps at FF, against +48.2 ps in release
  1.5, with the SRAM clocks one level lower. The repair's 10 ps margin
  stays clear by 22 ps.
- The tree stage's delay cell on an SRAM clock (``MACRO_CLOCK_DELAY``)
  was not needed by any window and has not been run. Its pattern check
  is shared with the feeds', which stopped the stage on a pattern that
  matched no SRAM.
- The SRAM model and views are the kit's: their timing is typical only,
  and their power is what their Liberty and the limits state.
