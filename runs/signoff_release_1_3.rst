..
   ==============================================================
   signoff_release_1_3.rst
   Release 1.3 sign-off from a clean checkout
   ==============================================================

======================================
Zonda-BSY Release 1.3 Sign-off Run
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in one call in a fresh
clone of commit 8b44d0b, the commit tagged v1.3, at another path and
with an empty build folder, on four cores (run 36 of the run table). It
synthesized the RTL, built the layout to the final DEF and GDS, ran the
own checks (among them the routed proof with the gate copies folded,
scan shift, the gating report, the views, the pins against release 1.0,
two abutted instances and the comparison with the 1.2 function), the
whole sign-off run with the release bars, and the accumulator loop
report. The call took 78 min 16 s and ended with exit 0. Sign-off gave
SIGNOFF PASS with nothing open, and its report marks it as a release
run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 12 s
   PASS  bench        16 of 16 items passed, 1677 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 440 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zonda_bsy: 31 passed; not applicable: frozen, antenna, levels

The figures equal those of run 34: setup at SS +30.3 ps, hold at FF +9.2
ps, logic power on the workload 12.01 mW (``power_mw`` 60.00 less
``macro_power_mw`` 47.98), and the loops +30.7 and +47.9 ps. The final
DEF is byte-identical to that of run 33, which run 34 signed off. The
own checks repeated run 33's results: the routed proof EQUIVALENT, 16
chains with no mismatch, 50 gates with a worst enable check of +75.5
ps, 687 of 687 pins, two instances met, every output port equal to the
1.2 function's in fifteen runs.

2. Before it
============

Run 35, the same call on commit 229f407, rebuilt the same layout and
stopped in the own checks, before sign-off, on the gate-level file list
(``runs/release_1_3.rst``, section 5). v1.3 was first set on 229f407
and moved to 8b44d0b, which holds the mend and the run table row of run
35.

3. CI
=====

``.ci/run`` passed in a fresh clone of 8b44d0b with an empty ``HOME``
in 9 min 19 s, with the release call running on the same machine. On
229f407 it had passed in 8 min 41 s.
