..
   ==============================================================
   release_1_8.rst
   Clock tree trials, sign-off and release of 1.8
   ==============================================================

==========================
Zonda-BSY Release 1.8 Runs
==========================

1. Locked case bench
====================

The case bench of release 1.8 holds the ring rule of interface
specification, section 4.3. Its RESET_RUN expects no byte of a run cut
by a ring reset, and every run's first three bytes on ``ring_out`` are
framed as the next node would frame them. The locked copy was taken
into ``tb/`` unchanged (commit 4250107), and the four rows of
``tb/pending`` that its old rule had held open were removed with it.
The sign-off checks design, bench, coverage and mutants then gave the
figures below on the RTL of commit 4250107.

=========  ===============================================================
Check      Result
=========  ===============================================================
bench      12 of 12 runs pass, 2.1254 Gbaud
coverage   lines 100% (1,461 of 1,461), branches 100% (688 of 688)
mutants    all modules 29 of 30 caught (1 proved equivalent), control
           logic 20 of 20 caught (2 proved equivalent)
=========  ===============================================================

The survivor is the CORDIC mask of bit 13 of ``x``, which
``make mutant-proof`` proves equal to the RTL (verification plan,
section 4), so no test can catch it.

The port compare against the 1,062.5 MHz RTL (``make compare-1-3
VARIANT=w128``) still took the corners run as an open run, which must
fail on both designs. Now that it passes on both, the own checks of the
derivative stopped on it, and the open-run branch was removed
(commit 130f7ce).

2. The derivative's logic power
===============================

Sign-off run 68 measured 11.96 mW of logic power on the derivative
against its goal of 11.90 mW, and release 1.7's layout (run 56) had
11.54 mW. The clock network drew 4.04 mW on the sustained workload at
TT against 3.5 mW. The clock tree stage's databases of both layouts
were read level by level with scratch scripts, which were not kept.

=========================  ============  ============
Figure                     Run 56        Run 64
=========================  ============  ============
Tree buffers               539           797
Leaf buffers               449           655
Registers per leaf, mean   23            16
Registers per leaf, most   51            37
Levels to a register       7 to 9        8 to 9
Buffers on a ninth level   n/a           76
=========================  ============  ============

Release 1.8 adds a few registers only, so the tree builder's choice of
leaf clusters made the difference. Without a cluster size, it picks the
clusters itself, and its pick fell into one of two kinds: coarse leaves
with slews up to 39.4 ps at the registers, or fine leaves whose slews
stay at 25.4 ps on average, well inside its aim of 32.6 ps. The pick
follows the placement and no setting. The tree step alone, run on
release 1.7's placement with a cluster span of 80 um, gave 654 leaves,
and on release 1.8's 449. The 1,062.5 MHz grade had the fine kind in
both releases (608 and 612 leaves), and the 1,200 MHz grade (446) and
the compact outline (456) the coarse one.

The derivative and the 1,062.5 MHz grade therefore set the cluster size
to 40 registers (``CTS_CLUSTER_SIZE``, commits 866707e and 69756ec).
The trials (runs 69 to 71) are given in the specification, section
14.7.6. Clusters of up to 30 registers within 100 um made the tree a
level shallower, so the SRAM clocks came early and their reads missed
hold before repair, and 655 hold cells followed. Clusters of up to 40
kept the SRAM reads inside their hold window and gave the figures below.

==========================  ============  ============  =============
Figure                      Run 68        Run 74        Target
==========================  ============  ============  =============
Logic power, workload       11.96 mW      11.61 mW      at most 11.90
Setup at SS, hold at FF     +30.2, +8.2   +29.9, +9.0
                            ps            ps
Hold cells                  267           215           at most 363
Hold cells on SRAM reads    0             0             none
Leakage at SS, idle         0.694 mW      0.684 mW      at most 0.720
SLVT share of cells         3.5%          3.5%          at most 25%
==========================  ============  ============  =============

The 1,062.5 MHz grade went from 12.14 mW (run 65) to 11.92 mW (run 72)
and from 591 to 601 hold cells. The layout flow's timing gives the
derivative +30.0 ps of setup at SS, which its threshold recovery keeps
at 30 ps, while sign-off reads +29.9 ps on the same files.

Timing repair on the derivative's new layout copied the OR4 cell that
drives the estimator gate's enable, so the routed proof could not fold
the gate's copies and gave no answer. The fold script now takes two
enables as one where they come from cells of one function whose inputs
trace to the same nets (commit a9a528b). ``make fold-test`` runs eight
cases. The two new folds fail on the script before, and the five cases
that must stop still stop.

3. Sign-off runs
================

Runs 72 to 75 are whole sign-off runs with ``--record`` at commit
130f7ce, each from an empty build folder, so each laid its layout out
first. All four read SIGNOFF PASS.

::

   SIGNOFF PASS zonda_bsy: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS zonda_bsy_1200: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS zonda_bsy_w128: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS zonda_bsy_compact: 30 passed; not applicable: frozen, antenna, levels, record

The final DEF of run 72 equals that of trial run 71 and that of run 74
equals run 70's (SHA-256 14cfff97aa6d... and 042297abf3c6...). Runs 73
and 75 rebuilt views equal to the committed ones of runs 60 and 62,
which sign-off's rebuilt check compares.

4. Release run
==============

Release 1.8 is commit 69efc00
(``69efc00`` carries the final documents), tagged v1.8. Only run records
follow it. A clone from a repository that carries no tags gets the tag
with:

.. code-block:: sh

   git tag -a v1.8 69efc00 -m "Release 1.8"

Runs 76 to 79 are the release run, ``make signoff`` with
``SIGNOFF_FLAGS=--release`` for each layout, side by side in one clean
clone of commit 69efc00 with an empty build folder. Each laid its
layout out again and read SIGNOFF PASS with 31 checks passed (the
record check too), and each final DEF equals that of its sign-off run.

::

   SIGNOFF PASS zonda_bsy: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zonda_bsy_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zonda_bsy_w128: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zonda_bsy_compact: 31 passed; not applicable: frozen, antenna, levels

==========  ===========  ======================  ====================
Run         Layout       Final DEF, SHA-256      Equal to
==========  ===========  ======================  ====================
76          1,062.5 MHz  14cfff97aa6d...         run 72
77          1,200 MHz    540db16d2ccd...         run 73
78          256x128      042297abf3c6...         run 74
79          Compact      5490956c7e63...         run 75
==========  ===========  ======================  ====================

5. CI
=====

``.ci/run`` passed from a fresh clone of commit 69efc00, placed beside
the lock as CI places it, with an empty ``HOME``, in 4 min 25 s. A first
try from a clone in ``/tmp`` failed the compact outline's lock part,
because the lock is not beside that clone and a run that compares
nothing fails. Each part's time stands in ``build/ci/times.txt``.

6. Not done
===========

The level-by-level tree figures of section 2 were read with scratch
scripts that are not in the tree, and run 69's worst hold and area were
not kept. No whole sign-off ran on the trial layouts 69 to 71. Run 71's
and run 70's power was measured by sign-off's power and goals checks
alone, and runs 72 and 74 then rebuilt their layouts byte for byte.
