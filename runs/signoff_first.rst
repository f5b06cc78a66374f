..
   ==============================================================
   signoff_first.rst
   First whole sign-off run of the routed block
   ==============================================================

===================================
Zonda-BSY First Whole Sign-off Run
===================================

1. Run
======

``signoff run signoff/zonda_bsy.toml`` ran whole on the final layout of
commit d153664 (supply pins on M9 alone), in both modes at the SS, TT
and FF corners, on four cores. It took 54 minutes, most of it in the
equivalence, the mutants and the DRC deck. The verdict was FAIL on
three checks, and 26 checks passed.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 700 s
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  drc          3 of 5 items passed, 3063 s
           fail rule/M6.W.2: 182 of 'Max. vertical width of M6 : 640nm' at (195.78, 13.88) ...
           fail rule/V7.M7.EN.1: 32 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zonda_bsy: run once with --record, and commit it
   figures: bench_gbaud=2.1254 synth_cells=46532 die_area_um2=23390 core_area_um2=22696
            cell_area_um2=8395.8 power_mw=71.941 setup_slack_ns=0.040279 hold_slack_ns=0.006143
   SIGNOFF FAIL zonda_bsy (not signed off): 26 passed; failed: crossings, drc, record

2. Figures
==========

The main figures of the checks that passed are listed below.

=====================================  =================================
Figure                                 Value
=====================================  =================================
Setup slack, SS, func                  +40.3 ps
Hold slack, FF, func and shift         +6.1 ps
Register clock skew                    15.1 ps
Register arrival at the port flops     6.6 ps spread
Clock latency (mean, SS)               241.1 ps
Static IR drop, VDD and VSS            0.70% (4.89 mV), limit 3%
Power on the workload                  71.9 mW, 48.0 mW of it the SRAMs
Coverage, mutants, gate simulation     pass
Equivalence and RTL match              pass
LVS, routing, grid, macros             pass
=====================================  =================================

3. Causes and fixes
===================

The crossing entry for the shift mode named the reset pins with the
scheme ``other``. The crossing check searches only the functional mode,
because shift mode only shifts the chains, so the entry matched nothing
and failed. It was removed. The reset entry of the functional mode
stands.

Both DRC rules broke in the power grid. The M8 and M9 mesh was joined to
the M5 straps by one via stack, since M6 and M8 both run east to west.
Where a 1.6 um M8 strap crossed an M5 strap, the stack left an M6 pad
1.6 um tall, over the 640 nm width limit of the horizontal M6, and V7
cuts with no M7 enclosure on two opposite sides. The grid now has
vertical M7 straps of 0.544 um at the mesh pitch, joined to M6 below and
M8 above, so every via joins two layers that cross.

The run record was missing because no run had yet been recorded. The
next whole run is made with ``--record`` and its ``runs/signoff.csv``
committed.
