..
   ==============================================================
   signoff_clean.rst
   Whole sign-off chain from a clean checkout
   ==============================================================

==========================================
Zonda-BSY Sign-off from a Clean Checkout
==========================================

1. Run
======

``make signoff`` ran in one call in a fresh clone of commit b9ee15b,
with an empty build folder, on four cores. It synthesized the RTL, laid
out the block to the final DEF and GDS, ran the own checks and the
hand-off views, then the whole sign-off run and the loop report. The
call took 54 minutes, 42 of them in the sign-off run, and ended with
SIGNOFF PASS. The RTL, constraints and flow are those of commit fed9ebc,
and the carrier_range case is new in the bench.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 843 s
   PASS  bench        15 of 15 items passed, 1655 s
   PASS  ir           2 of 2 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 2360 s
   PASS  gatesim      22 of 22 items passed, 2360 s
   PASS  mutants      2 of 2 items passed, 2525 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_gbaud=2.1254 synth_cells=46532 die_area_um2=23390 core_area_um2=22696
            cell_area_um2=8404.4 wire_length_um=3.7911e+05 power_mw=71.632 period_ns=0.941
            setup_slack_ns=0.03726 hold_slack_ns=0.007508 timed_endpoints=41502
   SIGNOFF PASS zonda_bsy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are an excerpt. The other 22 checks passed as well.
The record check compared the figures with ``runs/signoff.csv`` and
passed.

2. Result
=========

The final DEF is byte for byte that of run 11, although the clone lay
at another path, and the figures below equal those of
``signoff_pass.rst``. The two GDS files differ in their bytes and were
not compared shape by shape.

=====================================  ==================  ==================
Figure                                 Run 11 (fed9ebc)    Run 13 (b9ee15b)
=====================================  ==================  ==================
Setup slack, SS, func                  +37.3 ps            +37.3 ps
Hold slack, FF, func and shift         +7.5 ps             +7.5 ps
Power on the workload                  71.6 mW             71.6 mW
Bench runs                             10                  11
Mutants caught                         29/30, 20/20        29/30, 20/20
Checks passed                          28                  29
=====================================  ==================  ==================

The record check, not applicable in run 11, passed in run 13. The own
checks in the same call passed: the scan shift of all 16 chains (a cut
chain 7 fails alone), the through bus in the routed netlist, the
through-bus fault copy (on the placed netlist in that call, and on the
routed one right after it, bit 100 alone wrong in both), the clock
report, the layout check with its six corrupted copies, and the
views. The loop report gave +104.5 ps for the timing accumulator and
+155.6 ps for the phase accumulator (``accumulators.rst``).

3. Not checked
==============

The notes of run 11 stand unchanged (``signoff_pass.rst``, section 3).
