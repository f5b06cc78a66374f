..
   ==============================================================
   signoff_release_1_6.rst
   Release 1.6 sign-off from a clean checkout
   ==============================================================

======================================
Zonda-BSY Release 1.6 Sign-off Runs
======================================

1. Runs
=======

The release is commit 105f0f5, tagged v1.6. A clone from a repository
that carries no tags gets the tag with:

.. code-block:: sh

   git tag -a v1.6 105f0f5 -m "Release 1.6"

Four calls ran in one fresh clone of that commit, at another path and
with an empty build folder, after ``make synth`` there (21 s): ``make
final`` and ``make GRADE=1200 final`` side by side, then ``make
VARIANT=w128 final``, and beside them all ``make signoff
VARIANT=compact SIGNOFF_FLAGS=--release`` (run 50 of the run table).
The last placed the 1,062.5 MHz synthesis in the compact outline,
built its layout to the final DEF and GDS, ran its own checks (the
routed proof, scan shift, the through bus, the floorplan, hold, clock
and gating reports, the layout check, the views, the pins against
release 1.0 by rule, two abutted instances, the CORDIC mask proofs,
the commit timing bench, the comparison with the 1.2 function, the LEF
against release 1.3 and the slot fault), the whole sign-off run with
the release bars, and the accumulator loop report.

2. The released layouts
=======================

The three finals ended with exit 0, in 11 min 11 s, 11 min 32 s and
10 min 28 s, and their final DEFs are byte-identical to the released
ones:

::

  4eea9337c49f27be9011c1c20a9351ac1e48dcb4f3548bc178d1e90e85d74411  build/pnr/final.def
  c4c3f47c560113e810db939c8f322c856ab6bbbd97bdb8c495b6788936e7a6c3  build/1200/pnr/final.def
  d26f6716bb22b9f1ec7fcc4984f328ae6fc5e958dd6947c7dd903128787438fd  build/w128/pnr/final.def

The first is run 33's (release 1.3, signed off by runs 34, 36 and 41),
the second run 38's (release 1.4, signed off by runs 39 and 40) and the
third run 42's (release 1.5, signed off by runs 45 and 46). Release 1.6
therefore builds those three layouts unchanged.

3. The compact outline, run 50
==============================

The call took 88 min 22 s and ended with exit 0. Sign-off gave SIGNOFF
PASS with nothing open, and its report marks it as a release run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  slack        36 of 36 items passed, 1346 s
   PASS  bench        16 of 16 items passed, 1372 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 2328 s
   PASS  mutants      2 of 2 items passed, 2534 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       16 of 16 items passed, 448 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zonda_bsy_compact: 31 passed; not applicable: frozen, antenna, levels

The final DEF is byte-identical to that of the layout that run 49
signed off (SHA-256
``46e80e78ed8108f118bb37c6bd0847040aa68d1a0ab72eaf6acc67b0c8bd340e``),
and the ten committed views in ``views/compact/`` were rebuilt exactly.
The figures equal those of run 49: die 183.222 x 109.080 um (19,986
um2) within its height, width and area goals, setup at SS +30.5 ps,
hold at FF +8.5 ps, 2.1254 Gbaud, logic power on the workload 11.36 mW
(``power_mw`` 59.35 less ``macro_power_mw`` 47.98, goal at most 12.0),
50,845 cells placed, 366,252 um of wire, a drop of 0.88%, clock and
port skew of 20.3 and 12.2 ps, and the loops +37.8 and +65.3 ps. The own
checks repeated run 48's results: the routed proof EQUIVALENT, 687 of
687 pins by rule, the ports equal to the 1.2 function on the fifteen
runs, the LEF with no difference from release 1.3's besides the five
allowed kinds, and the slot fault caught. Its two-instance fault copy
failed hold at ``thru_in_tdata[158]`` (-9.4 ps, and -91.4 ps with the
late skew), as it must.

4. CI
=====

CI on a fresh clone of the tag passed in 8 min 6 s beside this run
(``runs/release_1_6.rst``, section 4).
