..
   ==============================================================
   signoff_release.rst
   Release sign-off from a clean checkout
   ==============================================================

======================================
Zonda-BSY Release 1.0 Sign-off Run
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in one call in a fresh
clone of commit 55be6ff, the commit tagged v1.0, at another path and
with an empty build folder, on four cores. It synthesized the RTL, laid
out the block to the final DEF and GDS, ran the own checks and the
hand-off views, then the whole sign-off run with the release bars and
the loop report. The call took 61 min 44 s and ended with SIGNOFF PASS,
with nothing open.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  coverage     5 of 5 items passed, 590 s
   PASS  slack        36 of 36 items passed, 797 s
   PASS  power        4 of 4 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 2211 s
   PASS  mutants      2 of 2 items passed, 2363 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_gbaud=2.1254 synth_cells=46532 die_area_um2=23390 core_area_um2=22696
            cell_area_um2=8047.8 wire_length_um=3.7936e+05 power_mw=71.208 period_ns=0.941
            setup_slack_ns=0.037157 hold_slack_ns=0.005863 timed_endpoints=41502
   SIGNOFF PASS zonda_bsy: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above are an excerpt, and the other 23 checks passed as well.
The report marks the run as a release run. The record check compared
the figures with ``runs/signoff.csv`` of run 18 and passed.

2. Result
=========

The final DEF is byte for byte that of run 18, and every figure of the
sign-off run equals run 18's. The own checks in the same call passed:

- the routed netlist proved equal to the RTL, and its fault copy not;
- the scan shift of all sixteen chains, with chain 7 cut failing alone;
- the through bus in the routed netlist, with bit 100 bypassed failing
  alone;
- the floorplan and chain rules on the final layout, the hold report,
  the clock report, and the layout check with its six corrupted copies;
- the views, equal to the committed ones in the sign-off run;
- the two-instance check, with its raised-hold fault caught;
- the proof of the CORDIC mask mutant and its fault.

The loop report gave +135.7 ps for the timing accumulator and
+163.6 ps for the phase accumulator.

3. Not checked
==============

The sign-off run's notes state what it leaves out. DRC ran on 49 of the
die's 242 windows, and 35,884 markers in 14 rules that stock blocks
break too are not judged. The SRAMs are black boxes with typical-only
timing and no layout, so their paths, power and the drop near them are
estimates. The kit has no LVS deck, and the GDS's metal and vias were
traced to the cells' pins. Crossings were checked by structure, and
power leaves glitches out.
