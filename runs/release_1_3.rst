..
   ==============================================================
   release_1_3.rst
   Sources, layout and sign-off runs of release 1.3
   ==============================================================

=====================================
Zonda-BSY Release 1.3 Runs
=====================================

1. Sources
==========

Release 1.3 starts from the 1.2 function. The ECO patch of release 1.2
was applied to ``rtl/``, ``model/`` and ``tests/`` in place (commit
9552e17), REVISION was set to 0x13 in its tie pairs and in the model,
and the cases were generated again with ``model/gen_cases.py``. The
regenerated cases differ from those of the patched 1.2 copy (the
build copy of ``make eco-source`` at commit b0888ed) only in the
corners case, as the diff below shows:

::

  diff -r build/eco/src/tests/cases tests/cases
  diff -r build/eco/src/tests/cases/corners/ring.hex tests/cases/corners/ring.hex
  30,32c30,32
  < 00001de5027f0012
  < 00001edf017feded
  < 00001fd9027f0012
  ---
  > 00001de5027f0013
  > 00001edf017fecec
  > 00001fd9027f0013
  42c42
  < 0000299d027f0012
  ---
  > 0000299d027f0013

Lines 30, 32 and 42 are the three REVISION reads (operation 2 at
address 0x7F), which expect 0x13. Line 31 is the corners case's write
to REVISION, whose data is the complement of the release value (0xEC
for 0x13, 0xED for 0x12), so it changes with it. The model's 55
self-tests pass, and sign-off's lock, design and bench checks passed
on commit 9552e17.

The clock gates of the specification, section 12, came in on commits
767dbe5 and 8527f39 (correlator, sample line, ingest) and 63c24e3 to
707b719 (configuration unit, estimator, buffers, drain). The history
holds the second group twice, from a branch that was rewritten with
the same content after its first merge; the two trees are identical.

2. Layout runs
==============

Every layout was made by ``make final`` from the netlist of its
commit. The flow's figures are listed below, with setup at SS and hold
at FF over both modes on the flow's own extraction.

====  =========  ========  ======  =================================================
Run   Commit     Setup SS  Hold    Change
                           FF
====  =========  ========  ======  =================================================
31    589f8fb    +53.9     +8.2    gated RTL on the 1.2 flow
32    95fa044    +30.3     +8.6    clock gates placed and copied, threshold recovery
33    d6e8a0d    +30.2     +8.9    ``scan_en`` tree drivers made stronger
====  =========  ========  ======  =================================================

Run 31 met every target of the plan's power section already (21.98 mW
sustained and 3.05 mW idle at TT on the hand-off extraction), but its
gates drove up to 2,000 registers each from one point. Run 32 added the
gate placement and copies and the threshold recovery. Its quick
sign-off (slack, electrical and clocks) failed the slew limit at ten
spare-flop SE pins (0.367 ns against 0.32 ns): an INVx1 that timing
repair had put into the ``scan_en`` tree drove them, and the flow does
not see that slew, since both modes hold ``scan_en``. Run 33 makes
every inverter or buffer of that tree with more than one load at
least INVx3 or BUFx4 (108 of 283 cells), and its quick sign-off passed
the slack and electrical checks.

The threshold recovery of run 33 is listed below with the flow's
leakage sum at SS by class.

==========  ======  ======  =========  =========
Class       Before  After   uW before  uW after
==========  ======  ======  =========  =========
SLVT        4,290   1,649   306.0      156.5
LVT         47,272  25,995  732.9      520.4
RVT         0       23,918  0.0        34.6
All                         1,038.9    711.5
==========  ======  ======  =========  =========

It moved 23,918 cells from LVT to RVT and 2,641 from SLVT to LVT in 193
s, undid 388 batches that broke a limit, and left setup at SS at +30.2
ps against +40.2 ps before it, with the 30 ps margin of the
specification, section 12.4. Hold at FF did not change.

The other figures of run 33 are listed below.

=============================  ==================  ==================
Figure                         Release 1.2         Run 33
=============================  ==================  ==================
Cells placed (without fill)    51,006              51,479
Cell area                      8,128 um2           8,203 um2
Utilization at the end         54.9%               55.2%
Hold cells                     328                 363
Wire                           366,134 um          398,258 um
Clock gates                    8                   28, with 22 copies
Register skew at SS            13.9 ps             15.6 ps
SLVT share                     8.5% of cells       3.2% of cells
Spare cells                    585 free            587, 19.5 um
=============================  ==================  ==================

The new gates and their copies add 14 leaf branches to the tree, and
register skew at SS rose from 13.9 to 15.6 ps (clock report at SS,
9,718 registers). The worst enable check of the 50 gates on the flow's
extraction is +77.4 ps of setup at SS (``u_stage1_gate``) and +75.5 ps
of hold at FF (the request gate of buffer 2). Wire grew by 9%, with
the gates' enable nets and the 22 copies' branches. The spare grid
lost one of its eight ``ring_clk`` flops: the ring-flop rule places one
only in a group with ``ring_clk`` registers within 20 um, and seven
groups qualify on this placement.

3. Views
========

``make lef-compare`` compares the rebuilt LEF with the view that
release 1.2 handed over (commit b0888ed):

::

  size 214.434 x 109.08, 687 pins, 15 obstruction shapes in 1.3
  difference: obstructions differ: layers LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP in 1.2,
              LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP in 1.3
  compare_lef: 1 differences

The footprint and every pin, with its direction, use and shapes, are
those of 1.2. The obstructions gain the RVT implant layers, since the
threshold recovery places RVT cells. ``make check-pins`` found the 687
pins of release 1.0 unchanged. The Liberty views of each corner and
mode were written again (``views/``).

4. Sign-off
===========

The whole sign-off run 34 read the layout of run 33 with the views
committed in 5ddc341 and ``--record``. It passed every check in 43 min
20 s:

::

  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  equiv        6 of 6 items passed, 355 s
  PASS  electrical   13 of 13 items passed, 651 s
  PASS  slack        36 of 36 items passed, 652 s
  PASS  power        4 of 4 items passed, 1248 s
  PASS  bench        16 of 16 items passed, 1562 s
  PASS  clocks       16 of 16 items passed, 1726 s
  PASS  gatesim      24 of 24 items passed, 1928 s
  PASS  mutants      2 of 2 items passed, 2207 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       16 of 16 items passed, 382 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS zonda_bsy: 30 passed; not applicable: frozen, antenna, levels, record

The goal on the workload's logic power read ``logic_power_mw 12.012 (at
most 20)``: ``power_mw`` 60.00 less ``macro_power_mw`` 47.98. Setup at
SS was +30.3 ps and hold at FF +9.2 ps in both modes, clock skew 13.6
ps and port skew 6.2 ps, IR drop 0.83%. The faults check planted each
of the sixteen clock-gate faults in a copy of the project and saw the
bench run that it names fail. ``make loop-report`` on the run's SS
parasitics gave the accumulator loops +30.7 ps (timing) and +47.9 ps
(phase).

The notes of the run stand as before: DRC ran on 49 of 242 windows
(35,961 markers in rules that stock blocks break too, not judged), the
SRAMs are typical-only black boxes, LVS traced metal to the cells'
pins, crossings were checked by structure, power has no glitches, and
1,093 of 30,928 rtl compare points rest on random cycles.

The own checks ran on run 33's layout at commit d6e8a0d: the routed
netlist, with the 22 gate copies folded, is equivalent to the RTL; the
sixteen chains shift with no mismatch; the through bus takes two cycles
on its 257 bits; the floorplan, layout and pin checks pass, each with
its fault caught; two abutted instances meet their timing. ``make
compare-1-2`` found every output port equal to the 1.2 function's at
every clock edge of the fifteen runs (3,794,332 ``clk`` and 357,050
``ring_clk`` edges), and its fault copy differs from cycle 8,796 on.

5. Release
==========

The first release call (run 35), ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit 229f407, rebuilt the layout and stopped in
the own checks before sign-off. The gate-level file list, changed to
wrap RVT cells for the power runs, gave cells without pins (fill and
tap cells) a wrapper that named the unrenamed model, so a fill cell
instantiated itself and the tap cell had no model, and the scan-shift
bench did not build. Commit e3e54eb mends it; scan shift, the cut-chain
fault, the through bus and its fault passed again on run 33's layout.
The final DEF of run 35 is byte-identical to that of run 33, and its
GDS differs only in the dates of its header.

The release call was made again from a fresh clone of commit 8b44d0b,
tagged v1.3 (run 36, ``runs/signoff_release_1_3.rst``). It rebuilt run
33's final DEF byte for byte, ran the own checks and the whole sign-off
run with the release bars, and passed with nothing open in 78 min 16
s.
