..
   ==============================================================
   signoff_pass.rst
   Whole sign-off run that passed
   ==============================================================

==================================
Zonda-BSY Whole Sign-off Run, Pass
==================================

1. Run
======

``signoff run signoff/zonda_bsy.toml --record`` ran whole on the final
layout of commit fed9ebc (the power grid with M7 straps), in the func
and shift modes at the SS, TT and FF corners, on four cores. It took
38 minutes and gave SIGNOFF PASS. Its figures are in
``runs/signoff.csv``, which the run wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 394 s
   PASS  grid         7 of 7 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  crossings    5 of 5 items passed, 799 s
   PASS  macros       7 of 7 items passed, 891 s
   PASS  electrical   13 of 13 items passed, 955 s
   PASS  slack        36 of 36 items passed, 958 s
   PASS  routing      5 of 5 items passed, 1147 s
   PASS  ir           2 of 2 items passed, 1411 s
   PASS  clocks       16 of 16 items passed, 1656 s
   PASS  coverage     6 of 6 items passed, 1730 s
   PASS  bench        14 of 14 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 2160 s
   PASS  mutants      2 of 2 items passed, 2281 s
   figures: bench_gbaud=2.1254 synth_cells=46532 die_area_um2=23390 core_area_um2=22696
            cell_area_um2=8404.4 wire_length_um=3.7911e+05 power_mw=71.632 period_ns=0.941
            setup_slack_ns=0.03726 hold_slack_ns=0.007508
   SIGNOFF PASS zonda_bsy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above are an excerpt. The checks gatesim, rtl, parasitics,
corners, power, constrained, exceptions, sdc and goals passed as well.

2. Figures
==========

The main figures are listed below.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Setup slack, SS, func                  +37.3 ps
Hold slack, FF, func and shift         +7.5 ps
Register clock skew                    18.7 ps
Spread of the port registers           7.3 ps
Clock latency (mean, SS)               251.8 ps
Clock-pin slew at TT                   23.7 ps (limit 60)
Static IR drop                         0.84% (5.85 mV), limit 3%
Power on the workload                  71.6 mW, 48.0 mW of it the SRAMs
Placed cells                           54,565, utilization 56.1%
Coverage                               100% of lines and branches
Mutants caught                         29 of 30, 20 of 20
Router violations                      0
=====================================  ====================================

3. What the checks left out
===========================

The run's notes say what it did not judge, and they are repeated here.

- DRC ran the flow's deck on 49 of the die's 242 windows of 10 um.
  35,885 markers fall in 14 rules that stock blocks break as well and
  are not judged.
- The kit has no antenna rules and no LVS deck. LVS traced the GDS's
  metal and vias to the cells' pins, with no device extraction.
- The SRAMs have no layout in the kit, so they are black boxes in the
  GDS, taken as their LEF pins. Their timing views are typical only, so
  paths through them are estimates (10% derate), and their power is the
  5 mW of the specification on top of Liberty's, so power and IR drop
  are estimates too.
- The RTL match rests on 20,000 random cycles for 1,107 of 30,730
  compare points (derotator products), and the equivalence is proved
  with ``scan_en`` at 0 and the scan outputs not compared.
- Shift mode was timed but not searched for crossings. Glitch power is
  left out.
