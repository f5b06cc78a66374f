..
   ==============================================================
   release_1_7.rst
   Release runs, rebuilds and CI of release 1.7
   ==============================================================

==========================
Zonda-BSY Release 1.7 Runs
==========================

1. Release
==========

Release 1.7 is commit ec7fc42 (``ec7fc4229874a97217238790dd54429f3430a829``),
tagged v1.7, which carries the final documents. Only run records follow
it. A clone from a repository that carries no tags gets the tag with:

.. code-block:: sh

   git tag -a v1.7 ec7fc42 -m "Release 1.7"

It builds four layouts from one set of sources with REVISION 0x13: the
1,062.5 MHz grade (release 1.3's layout, run 33), the 1,200 MHz grade
(release 1.4's, run 38), the compact outline (release 1.6's, run 48)
and the respun 256x128 derivative (run 56, signed off by run 57), whose
plan, trial, choice and figures are given in the run record "256x128
Derivative Respin for Hold Cells and Leakage".

2. Release run of the derivative, run 58
========================================

One fresh clone of the tag, at another path and with an empty build
folder, ran the release command:

.. code-block:: sh

   make signoff VARIANT=w128 SIGNOFF_FLAGS=--release

The call ran from 20:09 to 21:33 and ended with exit 0 after 5,070 s
(84 min 30 s). It built the derivative's layout from the RTL to the
final DEF and GDS, whose final DEF is run 56's byte for byte, ran the
own checks (the commit timing bench and its fault, the routed proof,
scan shift, the through bus, the floorplan, hold, clock and gating
reports, the layout check and its faults, the views, the pins against
release 1.0, two abutted instances, the CORDIC mask proofs, the ports
against the 1.3 RTL, the LEF against release 1.3 and the buffer unit
bench), the whole sign-off run with the release bars, and the
accumulator loop report:

::

  bf7b370c9a57e68f9aef788cec2a556d3137493a1dc67e34449e38b879442ae4  build/w128/pnr/final.def

Sign-off gave SIGNOFF PASS with nothing open. Its checks' lines, in the
order in which they ended, are:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 11 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  slack        36 of 36 items passed, 827 s
   PASS  rtl          7 of 7 items passed, 1083 s
   PASS  bench        16 of 16 items passed, 1419 s
   PASS  gatesim      24 of 24 items passed, 1952 s
   PASS  drc          3 of 3 items passed, 2073 s
   PASS  mutants      2 of 2 items passed, 2183 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       18 of 18 items passed, 422 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zonda_bsy_w128: 31 passed; not applicable: frozen, antenna, levels

The record check passed 17 of 17 items against the figures that run 57
wrote to ``runs/signoff.csv``. The loop report gave
+47.1 ps on the timing accumulator and +37.6 ps on the phase
accumulator at SS, as run 57.

3. The released layouts
=======================

In the same checkout, ``make final`` and ``make GRADE=1200 final`` ran
side by side with the release run, and ``make VARIANT=compact final``
after the first of them, since the compact outline places the
1,062.5 MHz synthesis. Each ended with exit 0 and gave the final DEF
of its release byte for byte:

::

  4eea9337c49f27be9011c1c20a9351ac1e48dcb4f3548bc178d1e90e85d74411  build/pnr/final.def
  c4c3f47c560113e810db939c8f322c856ab6bbbd97bdb8c495b6788936e7a6c3  build/1200/pnr/final.def
  46e80e78ed8108f118bb37c6bd0847040aa68d1a0ab72eaf6acc67b0c8bd340e  build/compact/pnr/final.def

They took about 10 minutes each.

The first is run 33's (release 1.3), the second run 38's (release 1.4)
and the third run 48's (release 1.6).

4. Release 1.5's derivative
===========================

The new layout replaces release 1.5's in ``flow/variant_w128.mk`` and
``views/w128/``. Release 1.5's layout stays buildable from its own
commit: in a fresh clone of commit b872a39 (tag v1.5), ``make
VARIANT=w128 final`` ended with exit 0 in about 11 minutes and gave run
42's final DEF byte for byte:

::

  d26f6716bb22b9f1ec7fcc4984f328ae6fc5e958dd6947c7dd903128787438fd  build/w128/pnr/final.def

A sign-off of that checkout needs the limits files that it lacks,
copied from the main line first (release notes, section 7.4).

5. Extra runs on the final netlist
==================================

``make gate-extra VARIANT=w128 GATE_DEF=build/w128/pnr/final.def
GATE_DIR=build/w128/gate/route_extra`` ran the locked bench's two extra
runs on the final netlist of run 56 at 941 ps, beside the recorded
sign-off run 57 (commit adf4c1f), and passed:

::

  saturate_miss on the netlist: BENCH PASS (186 s)
  run saturate_miss: 0 of 0 beats checked, 42 ring operations (43 frames), 382504 through-bus cycles checked, 3161 reset cycles checked (3161 clk, 0 ring), 0 mismatches
  saturate_det on the netlist: BENCH PASS (3647 s)
  run saturate_det: 3145728 of 3145728 beats checked, 42 ring operations (43 frames), 3157031 through-bus cycles checked, 3161 reset cycles checked (3161 clk, 0 ring), 0 mismatches

Its fault case, ``make gate-extra-fault`` with the same settings, ran
``saturate_miss`` on the copy whose through-bus bit 100 skips its first
stage and ended in BENCH FAIL, as it must.

6. CI
=====

``.ci/run`` ran on a fresh clone of the tag with an empty ``HOME``,
beside the release run, and passed in 8 min 32 s (``all 511 s``, the
shell's wall time 8 min 32 s). It runs ``make ci``, whose parts ran
side by side with the times below, from ``build/ci/times.txt``.

=====================  =========  =====================  =========
Part                   Time (s)   Part                   Time (s)
=====================  =========  =====================  =========
function               510        compact-lock           1
1062-function          29         compact-place          47
1062-synth             17         compact-proof          51
1062-place             40         compact-early          328
1062-proof             50         compact-pins           5
1062-early             343        w128-function          28
1200-function          28         w128-synth             18
1200-synth             17         w128-place             41
1200-place             41         w128-proof             51
1200-proof             53         w128-early             315
1200-early             323        all                    511
=====================  =========  =====================  =========

The function part now holds ``make buffer-compare`` (about 40 s) and
stays the longest. On a fresh clone of commit b8d2892, beside the
recorded sign-off run 57, CI passed in 8 min 55 s. Both are under the
20 minutes that CI is allowed.

7. Finding of the release run
=============================

In the fresh checkout the ECO stage ran twice with the same result: once
in ``make final`` and again in the own checks' first call that reads
the final layout (``make equivalence-route``). The ECO stage's content
stamp lists the threshold table (``build/w128/pnr/vt_table.txt``) among
its inputs, but make writes the stamp before it writes the table in a
fresh build, and the stamp's ``cat`` hashes a missing file as absent
without failing:

::

  cat: build/w128/pnr/vt_table.txt: No such file or directory

The next call then finds the stamp's content changed and runs the stage
again. The layout is the same both times (final DEF ``bf7b370c...``),
and the cost is one ECO run, about 5 minutes, in a fresh build. A
stamp whose input is missing should stop the build. This was found
after the tag, and the flow is unchanged in this release.
