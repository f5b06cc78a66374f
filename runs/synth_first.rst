..
   ==============================================================
   synth_first.rst
   First synthesis of the complete RTL
   ==============================================================

=============================
Zonda-BSY First Synthesis Run
=============================

1. Run
======

The complete RTL at commit 86297d8 was synthesized flat with the
functional-mode constraints (``clk`` 941 ps, ``ring_clk`` 10 ns) on the
slow-corner (SS) libraries, LVT first with SLVT logic cells allowed.
Every flop is a DFFHQN cell, ready for the swap to SDFH after the
floorplan, and every register of the RTL keeps its name. The netlist is
``build/synth/zonda_bsy.v``, rebuilt by ``make synth``.

2. Cells by unit
================

The cells of each unit are listed below. Registers, SRAMs and clock
gates are counted by their instance path. A gate is counted with the
unit whose registers it feeds, or else with the unit whose registers
feed it. Gates that feed registers of several units are shared, and the
tie cells of the scan outputs stand under ports.

==================  ========  ==========
Unit                Cells     Registers
==================  ========  ==========
Front end           23,034    5,017
Drain               17,226    2,815
Sample buffers (3)  2,213     834
Active set          1,143     426
Ring node           1,357     378
Through bus         1,028     514
Reset, clk          4         2
Reset, ring_clk     4         2
Shared              513
Ports               16
Total               46,538    9,988
==================  ========  ==========

The total is 93% of the planned 50,000 cells. The sample buffers hold
the six SRAMs and three of the eight clock gates.

3. Area and threshold mix
=========================

The area splits as follows.

========================  ===========  =======
Part                      Area (um2)   Share
========================  ===========  =======
SRAMs (6)                 4,127.8      37.3%
Flops (9,988)             2,915.1      26.4%
Logic, gates and ties     4,020.0      36.3%
Total                     11,062.9     100%
========================  ===========  =======

SLVT cells are 3,082 of the 46,532 standard cells (6.6%), well inside
the limit of 25% that the script enforces. No flop is SLVT.

4. Timing
=========

Setup in functional mode was read in three ways, given below. None
includes placement, so the figures bound the layout only loosely.

===========================================  ==========  ===========
View                                         Worst       Total
                                             setup (ps)  negative (ps)
===========================================  ==========  ===========
Synthesis estimate of the layout             +3
Synthesis timing, fan-out wires, no repair   -69.0       -7,676
OpenROAD, ideal clocks, no wires, derated    +80.3       0
===========================================  ==========  ===========

The worst endpoints in OpenROAD are in the Farrow and derotator
multipliers of the drain and in the preamble search, as below.

.. code-block:: text

   u_drain.g_lane[0].u_farrow.g_comp[0].p3_q[21]$_DFF_P_/D   896.49  816.18   80.31 (MET)
   u_drain.g_lane[0].u_derotator.z_i_q[23]$_DFF_P_/D         890.20  809.72   80.48 (MET)
   u_drain.g_lane[0].u_farrow.g_comp[1].p3_q[21]$_DFF_P_/D   897.17  809.50   87.68 (MET)
   u_drain.g_lane[1].u_derotator.z_i_q[23]$_DFF_P_/D         896.37  807.17   89.19 (MET)
   u_front.u_search.cap_mag[16]$_DFF_P_/D                     897.06  805.71   91.35 (MET)

Synthesis's own timing ranks the same paths worst: the derotator
products from the phase accumulator's cosine (-69.0 ps), the search
magnitude capture (-65.1 ps) and the Farrow Horner products. The bounded
paths have room: ``rst_n`` to its synchronizer 444 ps, the committed set
into the reciprocal divider 684 ps, and the ring-side paths 5.4 ns.
Hold was not repaired and reads -12.5 ps at worst.

5. Hierarchy
============

A first run kept the unit hierarchy so that cells could be counted by
module. Synthesis then names inner registers with a slash behind each
kept module, so none of the crossing and reset exceptions matched, and
the unbounded committed-set crossing set the clock. The flat run on the
same RTL and constraints met it, as the table shows.

=====================  ===============  ========
Figure                 Hierarchy kept   Flat
=====================  ===============  ========
Cells                  46,352           47,267
Area (um2)             11,029.1         11,095.1
Estimated clk slack    -202 ps          0 ps
Exceptions matched     0 of 16          16 of 16
=====================  ===============  ========

The netlist is therefore flat, and cells are counted by unit as section
2 describes.

6. Checks
=========

The results of the checks on this netlist are listed below.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Equivalence with the RTL               proved, both clocks, in about 1 minute
Placed layout with scan, with the RTL  proved with ``scan_en`` at 0 and the scan
                                       outputs removed, 3,696 tap cells
                                       dropped, in 40 s
Early sign-off, both modes             SIGNOFF PARTIAL: lock, sdc (21 items),
                                       constrained (19) and exceptions (18
                                       with the case analyses, each with a
                                       reason and on real paths, no blanket)
                                       pass
Constraints, OpenROAD and router       both modes read after the clock tree
                                       flag, without a warning, in one session
                                       each
=====================================  ==========================================

Not checked here: hold, the shift mode's timing (OpenSTA leaves the
registers behind clock gates untimed while ``scan_en`` is 1), and
timing with wires. Ten reads of three-entry arrays by a two-bit index
(buffer state and estimator tables, one CORDIC table) give x in
simulation for index 3. The equivalence check passed with every such x
left free, so none of these reads reaches an output.

6. Lane count
=============

The drain with two lanes synthesized to 17,226 cells, and alone with one
lane to 10,397, so one lane would give about 39,700 synthesized cells
and, with the 13% that placement and scan added here, about 45,000
placed. Two lanes give 52,529 placed instances, taps included. Two lanes
come nearer 50,000 and carry the 2.125 Gbaud of the specification, so
``LANES`` stays 2.
