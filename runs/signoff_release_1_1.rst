..
   ==============================================================
   signoff_release_1_1.rst
   Release 1.1 sign-off from a clean checkout
   ==============================================================

======================================
Zonda-BSY Release 1.1 Sign-off Run
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in one call in a fresh
clone of commit 1d48670, the commit tagged v1.1, at another path and
with an empty build folder, on four cores. It synthesized the RTL,
linked the revision tie cells, laid out the block to the final DEF and
GDS, ran the own checks and the hand-off views, then the whole sign-off
run with the release bars and the loop report. The call took 52 min 48 s
and ended with SIGNOFF PASS, with nothing open. The report marks it as a release run.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  slack        36 of 36 items passed, 802 s
   PASS  power        4 of 4 items passed, 965 s
   PASS  coverage     5 of 5 items passed, 1253 s
   PASS  gatesim      24 of 24 items passed, 1634 s
   PASS  drc          3 of 3 items passed, 1837 s
   PASS  mutants      2 of 2 items passed, 1951 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_gbaud=2.1254 synth_cells=47418 die_area_um2=23390 core_area_um2=22696
            cell_area_um2=8128.4 wire_length_um=3.6608e+05 power_mw=70.876 period_ns=0.941
            setup_slack_ns=0.054625 hold_slack_ns=0.00819 timed_endpoints=41634
   SIGNOFF PASS zonda_bsy: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above are an excerpt, and the other 22 checks passed as well.
The record check compared the figures with ``runs/signoff.csv`` of run
26 and passed, and ``rebuilt`` found the committed views equal to the
rebuilt ones. Every figure equals run 26's.

2. Result
=========

The final DEF is byte for byte that of run 26. The own checks in the
same call passed:

- the routed netlist proved equal to the RTL, and its fault copy not;
- the scan shift of all sixteen chains, with chain 7 cut failing alone;
- the through bus in the routed netlist, with bit 100 bypassed failing
  alone;
- the floorplan, chain, revision, spare and name rules on the final
  layout, the spare report, the hold report, the clock report, and the
  layout check with its six corrupted copies;
- the views, and the pins against release 1.0 (687 of 687 the same),
  with the moved-pin fault caught;
- the two-instance check, with its raised-hold fault caught;
- the proof of the CORDIC mask mutant and its fault.

The loop report gave +167.1 ps for the timing accumulator and +144.2 ps for the phase accumulator, as in run 26.

3. Not checked
==============

The sign-off run's notes state what it leaves out. DRC ran on 49 of the
die's 242 windows, and 34,937 markers in 13 rules that stock blocks
break too are not judged. The SRAMs are black boxes with typical-only timing and
no layout, so their paths, power and the drop near them are estimates.
The kit has no LVS deck, and the GDS's metal and vias were traced to the
cells' pins. Crossings were checked by structure, and power leaves
glitches out. No ECO has used the spare cells yet.
