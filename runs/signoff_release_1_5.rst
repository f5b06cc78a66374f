..
   ==============================================================
   signoff_release_1_5.rst
   Release 1.5 sign-off from a clean checkout
   ==============================================================

======================================
Zonda-BSY Release 1.5 Sign-off Runs
======================================

1. Runs
=======

The release is commit b872a39, tagged v1.5. A clone carries no tags,
so the tag is set in a clone with:

.. code-block:: sh

   git tag -a v1.5 b872a39 -m "Release 1.5"

Three calls ran in one fresh clone of that commit, at another path and
with an empty build folder: ``make final`` and ``make GRADE=1200 final``
side by side, and beside them ``make signoff VARIANT=w128
SIGNOFF_FLAGS=--release`` (run 46 of the run table). The last
synthesized the derivative, built its layout to the final DEF and GDS,
ran its own checks (the routed proof, scan shift, the through bus, the
floorplan, hold, clock and gating reports, the layout check, the views,
the pins against release 1.0, two abutted instances, the CORDIC mask
proofs, the commit timing bench, the comparison with the 1.3 RTL, the
LEF against release 1.3 and the buffer bench), the whole sign-off run
with the release bars, and the accumulator loop report.

2. The released layouts
=======================

Both finals ended with exit 0, in 8 min 35 s and 8 min 47 s, and both
final DEFs are byte-identical to the released ones:

::

  4eea9337c49f27be9011c1c20a9351ac1e48dcb4f3548bc178d1e90e85d74411  build/pnr/final.def
  c4c3f47c560113e810db939c8f322c856ab6bbbd97bdb8c495b6788936e7a6c3  build/1200/pnr/final.def

The first is run 33's (release 1.3, signed off by runs 34, 36 and 41)
and the second run 38's (release 1.4, signed off by runs 39 and 40).
Release 1.5 therefore builds both grades' layouts unchanged.

3. The derivative, run 46
=========================

The call took 71 min 21 s and ended with exit 0. Sign-off gave SIGNOFF
PASS with nothing open, and its report marks it as a release run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  slack        36 of 36 items passed, 611 s
   PASS  bench        16 of 16 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 1459 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       18 of 18 items passed, 512 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zonda_bsy_w128: 31 passed; not applicable: frozen, antenna, levels

The final DEF is byte-identical to that of run 42 (SHA-256
``d26f6716bb22b9f1ec7fcc4984f328ae6fc5e958dd6947c7dd903128787438fd``),
which run 45 signed off, and the ten committed views in ``views/w128/``
were rebuilt exactly. The figures equal those of run 45: setup at SS
+30.8 ps, hold at FF +8.2 ps, 2.1254 Gbaud, logic power on the workload
11.96 mW (``power_mw`` 50.96 less ``macro_power_mw`` 39.00), 52,707
cells placed, 390,312 um of wire, a drop of 0.68%, and the loops +42.0
and +55.0 ps. The own checks repeated run 42's results: the routed
proof EQUIVALENT, 687 of 687 pins, the ports equal to the 1.3 RTL's on
the fifteen runs (132 s), the LEF with no difference from release
1.3's, and the buffer bench with every fault caught.

4. CI
=====

``.ci/run`` passed in a fresh clone of v1.5 with an empty ``HOME`` in
5 min 0 s, while run 46's own checks ran on the same machine. Each
part's time, from ``build/ci/times.txt``:

===============  ==========  ==========  ==========
Part             1,062.5     1,200       256x128
===============  ==========  ==========  ==========
Lock and bench   20 s        21 s        20 s
Synthesis        13 s        13 s        13 s
Placement        28 s        28 s        29 s
Placed proof     36 s        35 s        35 s
Early sign-off   189 s       179 s       185 s
===============  ==========  ==========  ==========

The function checks took 298 s beside the chains, and the whole run
299 s.
