..
   ==============================================================
   rounding_ties.rst
   The arctangent's rounding ties: fault, checks and sign-off
   ==============================================================

==================================
Zonda-BSY Arctangent Rounding Ties
==================================

1. The fault
============

In ``zbsy_cordic_atan`` the round bit of ``rnd(v, i)`` needs the bits
of ``v`` below its round bit (``below``) to tell a tie of a negative
value, which must round away from zero (specification, section 5.2).
A copy in which ``below`` is the OR of ``v`` and the mask, and so never
zero, rounds the ties of a negative ``Y`` toward zero
(``tests/unit/front_arith/faults/tie_negative.patch``). Built with the
locked case bench, the copy passed the twelve locked runs and the three
saturation cases, run here one by one at 0.941 ns. The RTL is
unchanged.

``model/tie_census.py`` gives the cause (verification plan, section
3.5): the locked runs give the CORDIC 271 distinct inputs, and no tie
of ``Y`` decides the phase of any of them. At their correlation
magnitude, near 3,000, such a tie decides 94 of 100,000 random phases.

2. Checks
=========

The checks added at commit c0b64f8, with what each printed on the RTL
and on the copy, are listed below.

=====================  ===============================  ===============================
Check                  RTL                              Copy
=====================  ===============================  ===============================
``make unit-arith``    20,000 passed, 0 failed; ties    19,765 passed, 235 failed (in
                       decide 235 vectors (Y < 0) and   ``make tie-fault``)
                       90 (Y > 0)
``make cordic-ties``   14,400 of 14,400 beats, 0        7 mismatches, BENCH FAIL (in
                       mismatches, BENCH PASS           ``make tie-fault``)
Model test             the tie variant changes beats    n/a
``RoundingTies``       of the committed case for
                       both signs of ``Y``
=====================  ===============================  ===============================

The first mismatch of the case on the copy, as ``make tie-fault``
printed it:

::

   mismatch 1: beat 831 cycle 4042: expected data f77d9f8020 last 0 user 11, actual data f77d9f8021 last 0 user 11
   tie-fault: unit bench, 19765 passed, 235 failed
   tie-fault: case=cordic_ties, 7 mismatched beats

The unit bench's own gate, which fails when its vectors reach no
deciding tie of a sign, was run once on the bench's eight directed
vectors alone. It printed 0 vectors for each sign and failed.

3. Sign-off runs
================

Runs 80 to 83 are whole sign-off runs (``make signoff``, without
``--record``) at commit c0b64f8, whose configurations add cordic_ties
to the extra bench and the patch as the fault ``tie_negative``, which
``make cordic-ties`` must show. Each laid its layout out from an empty
build folder, side by side, and each final DEF equals that of sign-off
runs 72 to 75, since the RTL, constraints and flow are release 1.8's.
All four read SIGNOFF PASS with 31 checks passed.

::

   SIGNOFF PASS zonda_bsy: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zonda_bsy_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zonda_bsy_w128: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zonda_bsy_compact: 31 passed; not applicable: frozen, antenna, levels

The checks that the change touches read as below in run 80. The other
three runs gave the same coverage and mutant counts (the derivative's
coverage: lines 1,473 of 1,473, branches 695 of 695; its control
mutants: none proved equivalent), and their faults checks passed 17 of
17, 19 of 19 (the derivative) and 17 of 17.

::

   PASS  coverage     5 of 5 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 1556 s
   PASS  faults       17 of 17 items passed, 255 s
   coverage lines     100 % (at least 90), 1461 of 1461 covered
   coverage branches  100 % (at least 90), 688 of 688 covered
   mutants all        96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control    100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   faults tie_negative  the command exited with 2 and printed 'BENCH FAIL'

The mutant draw, which the extra bench does not move, holds no mutant
of the rounding logic other than the survivor ``x[13]``, which ``make
mutant-proof`` proves equal to the RTL (verification plan, section 4).
The counts equal those of runs 72 to 75.

==========  ===========  ======================  ====================
Run         Layout       Final DEF, SHA-256      Equal to
==========  ===========  ======================  ====================
80          1,062.5 MHz  14cfff97aa6d...         run 72
81          1,200 MHz    540db16d2ccd...         run 73
82          256x128      042297abf3c6...         run 74
83          Compact      5490956c7e63...         run 75
==========  ===========  ======================  ====================

4. CI
=====

``.ci/run`` in a fresh clone of commit c0b64f8, with an empty ``HOME``
and no other run going, passed in 5 min 27 s. Its function part ran
the three new checks and the 1,200 MHz and derivative parts ran
cordic_ties; its ``build/ci/function.log`` holds the lines below.

::

   tie rule of rnd(Y, i) decides the phase of 235 vectors for Y < 0 and 90 for Y > 0
   20000 passed, 0 failed
   run cordic_ties: 14400 of 14400 beats checked, 36 ring operations (37 frames), 22123 through-bus cycles checked, 3161 reset cycles checked (3161 clk, 0 ring), 0 mismatches
   BENCH PASS
   tie-fault: unit bench, 19765 passed, 235 failed
   tie-fault: case=cordic_ties, 7 mismatched beats
