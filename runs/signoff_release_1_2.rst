..
   ==============================================================
   signoff_release_1_2.rst
   Release 1.2 sign-off from a clean checkout
   ==============================================================

======================================
Zonda-BSY Release 1.2 Sign-off Run
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in one call in a fresh
clone of commit b0888ed, the commit tagged v1.2, at another path and
with an empty build folder, on four cores. It rebuilt release 1.1 from
the RTL to the final DEF and GDS, ran its own checks and its whole
sign-off run with the release bars, then applied the 1.2 patch to a
copy, made the ECO on the 1.1 database, ran the ECO's own checks and
views, and the whole sign-off run of the ECO configuration with the
release bars. The call took 98 min 15 s and ended with exit 0. Both
sign-off runs gave SIGNOFF PASS with nothing open, and both reports mark
them as release runs.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_gbaud=2.1254 synth_cells=47418 die_area_um2=23390 core_area_um2=22696
            cell_area_um2=8128.4 wire_length_um=3.6608e+05 power_mw=70.876 period_ns=0.941
            setup_slack_ns=0.054625 hold_slack_ns=0.00819 timed_endpoints=41634
   SIGNOFF PASS zonda_bsy: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  frozen       19 of 19 items passed, 224 s
   PASS  slack        36 of 36 items passed, 757 s
   PASS  gatesim      24 of 24 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 1896 s
   PASS  mutants      2 of 2 items passed, 1997 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_gbaud=2.1254 synth_cells=47533 die_area_um2=23390 core_area_um2=22696
            cell_area_um2=8128.4 wire_length_um=3.6613e+05 power_mw=70.876 period_ns=0.941
            setup_slack_ns=0.054625 hold_slack_ns=0.00819 timed_endpoints=41634
   SIGNOFF PASS zonda_bsy_eco: 31 passed; not applicable: antenna, levels, faults

The lines above are an excerpt, and the other checks passed as well.
The record checks compared the figures with the rows of run 26
(``zonda_bsy``) and run 29 (``zonda_bsy_eco``) in ``runs/signoff.csv``
and passed, and ``rebuilt`` found the committed views of each release
equal to the rebuilt ones.

2. Result
=========

The 1.1 final DEF is byte for byte that of runs 26 and 27, and the ECO's
final DEF byte for byte that of runs 28 and 29. The ECO's GDS differs
from that of run 29 only in the dates of its library and structure
headers. The own checks of both layouts in the same call passed:

- 1.1: the routed proof and its fault, scan shift, through bus,
  floorplan check, spare, hold and clock reports, layout check with its
  faults, views, pins, two instances and the CORDIC mutant proof;
- 1.2: the patched synthesis and its proof, the routed ECO proof and the
  1.1 layout failing it (exit 2), scan shift, through bus, floorplan
  check with REVISION 0x12 and 3 spares used of 588, spare report,
  views, clock report, layout check with its faults, pins against 1.0,
  the refused-rule and revision faults of the patched copy, the commits
  case passing on the 1.2 netlist and failing on the 1.1 netlist at the
  STATUS read of cycle 14,623, and the mask and path reports.

The loop reports gave +167.1 ps for the timing accumulator and
+144.2 ps for the phase accumulator on both layouts. The ECO's wires
put 112 of their 139 points in sign-off's DRC window 4.

3. Not checked
==============

The sign-off runs' notes state what they leave out. DRC ran on 49 of
the die's 242 windows, and 34,937 and 34,939 markers in rules that
stock blocks break too are not judged. The SRAMs are black boxes with
typical-only timing and no layout. The kit has no LVS deck, crossings
were checked by structure, and power leaves glitches out.
