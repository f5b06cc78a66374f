..
   ==============================================================
   signoff_release_1_4.rst
   Release 1.4 sign-off of both grades from a clean checkout
   ==============================================================

======================================
Zonda-BSY Release 1.4 Sign-off Runs
======================================

1. Runs
=======

Both calls ran one after the other in one fresh clone of commit
7ed5dd6, the commit tagged v1.4, at another path and with an empty
build folder, on four cores: first ``make signoff GRADE=1200
SIGNOFF_FLAGS=--release`` (run 40 of the run table), then ``make signoff
SIGNOFF_FLAGS=--release`` (run 41). Each synthesized the RTL at its
grade's period, built the layout to the final DEF and GDS, ran the own
checks (the routed proof with the gate copies folded, scan shift, the
through bus, the gating report, the views, the pins against release
1.0, two abutted instances and the comparison with the 1.2 function),
the whole sign-off run with the release bars, and the accumulator loop
report.

2. The 1,200 MHz grade, run 40
==============================

The call took 79 min 26 s and ended with exit 0. Sign-off gave SIGNOFF
PASS with nothing open, and its report marks it as a release run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  bench        16 of 16 items passed, 1399 s
   PASS  mutants      2 of 2 items passed, 2296 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 392 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zonda_bsy_1200: 31 passed; not applicable: frozen, antenna, levels

The figures equal those of run 39: setup at SS +30.1 ps, hold at FF
+8.4 ps, 2.401 Gbaud, logic power on the workload 13.86 mW
(``power_mw`` 68.25 less ``macro_power_mw`` 54.40), and the loops
+41.5 and +80.6 ps. The final DEF is byte-identical to that of run 38
(SHA-256 c4c3f47c...), which run 39 signed off. The own checks repeated
run 38's results: the routed proof EQUIVALENT, 16 chains with no
mismatch, the through bus in two cycles at 833 ps, 50 gates with a
worst enable check of +84.8 ps, 3,989 of 52,417 cells SLVT (7.6%), 687
of 687 pins, two instances met, and every output port equal to the 1.2
function's in fifteen runs at 833 ps.

3. The 1,062.5 MHz grade, run 41
================================

The call took 73 min 21 s and ended with exit 0. Sign-off gave SIGNOFF
PASS with nothing open, and its report marks it as a release run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  bench        16 of 16 items passed, 800 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 389 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zonda_bsy: 31 passed; not applicable: frozen, antenna, levels

The final DEF is byte-identical to that of run 33 (SHA-256 4eea9337...),
which run 34 signed off, so this grade is release 1.3's layout built
from release 1.4's sources. The figures equal those of runs 34 and 36:
setup at SS +30.3 ps, hold at FF +9.2 ps, 2.1254 Gbaud, ``power_mw``
60.00 mW, and the loops +30.7 and +47.9 ps.

4. CI
=====

``.ci/run`` passed in a fresh clone of v1.4 with an empty ``HOME`` in
14 min 58 s, while run 40 ran on the same machine
(``runs/release_1_4.rst``, section 6).
