..
   ==============================================================
   release_1_6.rst
   Compact outline, own checks, sign-off and CI of release 1.6
   ==============================================================

=====================================
Zonda-BSY Release 1.6 Runs
=====================================

1. Layouts
==========

Release 1.6 builds four layouts from one set of sources. The
1,062.5 MHz grade is release 1.3's layout (run 33), the 1,200 MHz grade
release 1.4's (run 38) and the 256x128 derivative release 1.5's (run
42), all three to be rebuilt unchanged. The compact outline
(``VARIANT=compact``) is the 1,062.5 MHz block in a die of 183.222 x
109.080 um (specification, section 15). Its estimate, predictions,
floorplan trial, choice and measured figures are given in the run
record "Compact Outline". Its layout is run 48, made from the sources
of commit b6371ce and rebuilt from main at commit a467e35 on a new
machine, where its views came out byte for byte as committed (final
DEF SHA-256 ``46e80e78...``).

The settings that a level changes were made overridable in
``flow/config.mk`` (commit aa3af1d), and the flow, checks and tools
files changed for the compact outline after release 1.5. With those
changes, the final DEFs of runs 33, 38 and 42 came out byte for byte
as released (SHA-256 ``4eea9337...``, ``c4c3f47c...`` and
``d26f6716...``) in a build of the working tree before the compact
views were committed, and again in the release checkout
(``runs/signoff_release_1_6.rst``).

2. Own checks of the compact outline
====================================

``make own-checks VARIANT=compact`` ran on run 48's layout and passed
(exit 0, 23 min 9 s). Its results are listed in the run record
"Compact Outline", section 7: the routed proof EQUIVALENT, 16 scan
chains with no mismatch, the through bus in two cycles on 257 bits,
687 of 687 pins by rule, the LEF with no difference from release
1.3's besides the five allowed kinds, two abutted instances met with
the fault caught, the ports equal to the 1.2 function on fifteen runs,
and the slot fault caught. ``make sram-paths VARIANT=compact`` and the
power runs (``make power-reports VARIANT=compact``) ran on the same
layout.

``make gate-extra VARIANT=compact`` then ran sign-off's two extra runs
on the final netlist of the same layout at 941 ps (commit 02682c0),
beside the release run, and passed:

::

  saturate_miss on the netlist: BENCH PASS (236 s)
  run saturate_miss: 0 of 0 beats checked, 42 ring operations (43 frames), 382504 through-bus cycles checked, 3161 reset cycles checked (3161 clk, 0 ring), 0 mismatches
  saturate_det on the netlist: BENCH PASS (4607 s)
  run saturate_det: 3145728 of 3145728 beats checked, 42 ring operations (43 frames), 3157031 through-bus cycles checked, 3161 reset cycles checked (3161 clk, 0 ring), 0 mismatches

Its fault case, ``make gate-extra-fault VARIANT=compact``, ran
``saturate_miss`` on the copy whose through-bus bit 100 skips its first
stage and ended in BENCH FAIL, from through-bus cycle 5, as it must.
The second run took 77 minutes on the netlist, more than the hour that
the README and the verification plan give.

3. Whole sign-off of the compact outline
========================================

Run 49 is ``signoff run signoff/zonda_bsy_compact.toml --record`` on
run 48's layout, at commit a467e35 (the documents of this record were
uncommitted then and are read by no check). It passed every check with
nothing open and wrote 15 figures to ``runs/signoff.csv``:

::

  PASS  rebuilt      10 of 10 items passed, 12 s
  PASS  slack        36 of 36 items passed, 844 s
  PASS  bench        16 of 16 items passed, 1833 s
  PASS  coverage     5 of 5 items passed, 1854 s
  PASS  ir           2 of 2 items passed, 2027 s
          drop/VDD 0.80943 % (at most 3), drop/VSS 0.88343 % (at most 3)
  PASS  drc          3 of 3 items passed, 2498 s
          note: the deck ran on 42 of the die's 209 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2752 s
  PASS  goals        6 of 6 items passed, 0 s
          bench_gbaud 2.1254 (at least 2.125)
          die_height_um 109.08 (at least 109.07, at most 109.09)
          die_width_um 183.22 (at most 183.3)
          die_area_um2 19986 (at most 20000)
          logic_power_mw 11.362 (at most 12)
  PASS  faults       16 of 16 items passed, 456 s
  SIGNOFF PASS zonda_bsy_compact: 30 passed; not applicable: frozen, antenna, levels, record

The run took 53 min 39 s, beside the own checks, the power runs, trial
A's rebuild and CI. Its main figures are setup +30.5 ps at SS, hold
+8.5 ps at FF, 2.1254 Gbaud, logic power 11.36 mW (goal at most 12.0),
SRAM power 47.98 mW, 50,845 cells placed at 64.3% utilization, 366,252
um of wire, a drop of 0.88%, and clock and port skew of 20.3 and
12.2 ps. Coverage reached 100% of 1,456 lines and 685 branches, and
the mutants 29 of 30 and 20 of 20, the survivor being the CORDIC mask
bit of release 1.3. ``make loop-report VARIANT=compact`` on its
extraction gave +37.8 ps for the timing loop and +65.3 ps for the
phase loop at SS, each in one cycle with no exception.

4. CI
=====

CI runs the function checks beside one chain for each of the four
levels, each in its own build folder (``make ci``). A run on a fresh
clone of commit a467e35 with an empty HOME passed in 7 min 44 s, while
run 49 ran beside it. Each part's time, from ``build/ci/times.txt``:

===============  ==========  ==========  ==========  ==========
Part             1,062.5     1,200       256x128     Compact
===============  ==========  ==========  ==========  ==========
Lock and bench   30 s        30 s        29 s        1 s (lock)
Synthesis        18 s        18 s        18 s        the 1,062.5
                                                     MHz one
Placement        50 s        50 s        49 s        57 s (with
                                                     slot fault)
Placed proof     53 s        54 s        53 s        52 s
Early sign-off   296 s       270 s       290 s       296 s
Pins             n/a         n/a         n/a         5 s
===============  ==========  ==========  ==========  ==========

The function checks took 463 s beside the chains, and the whole run
464 s.

On a fresh clone of the tag v1.6 (commit 105f0f5) with an empty HOME,
``.ci/run`` passed in 8 min 6 s, beside the release run of the compact
outline. Each part's time:

===============  ==========  ==========  ==========  ==========
Part             1,062.5     1,200       256x128     Compact
===============  ==========  ==========  ==========  ==========
Lock and bench   28 s        28 s        28 s        1 s (lock)
Synthesis        18 s        18 s        19 s        the 1,062.5
                                                     MHz one
Placement        56 s        56 s        57 s        65 s (with
                                                     slot fault)
Placed proof     54 s        59 s        55 s        56 s
Early sign-off   308 s       289 s       309 s       311 s
Pins             n/a         n/a         n/a         5 s
===============  ==========  ==========  ==========  ==========

The function checks took 476 s, and the whole run 485 s.

5. Older releases
=================

The lock now holds the compact outline's limits file, which the
checkouts of releases 1.0 to 1.5 lack. On fresh clones of v1.5
(b872a39) and v1.3 (8b44d0b), ``signoff lock`` failed before the
README's copy step:

::

  fail files: 1 of 8 locked files are missing or changed: signoff/zonda_bsy_compact.limits.toml
  fail files: 3 of 8 locked files are missing or changed: signoff/zonda_bsy_1200.limits.toml, signoff/zonda_bsy_compact.limits.toml, signoff/zonda_bsy_w128.limits.toml

and passed after it (``LOCK PASS``) in both. Their whole rebuilds were
not run again for 1.6.

6. Findings
===========

W1 to W3 (from the reading of release 1.5) and C1 to C5 (raised
against the compact outline's plan) are listed with their covers in
the review table, section 8. W1 stays open for the derivative, whose
layout stays as released; W2 was traced (run record "Compact Outline",
section 4); W3 stays listed in the README.
