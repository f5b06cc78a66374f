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

1. SRAM clock windows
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

2. Predictions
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
