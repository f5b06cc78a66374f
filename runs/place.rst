..
   ==============================================================
   place.rst
   Floorplan and placement run of the synthesized netlist
   ==============================================================

=====================================
Zonda-BSY Floorplan and Placement Run
=====================================

1. Run
======

The floorplan and placement stages (``make place``) ran on the flat
netlist of the full RTL, 46,538 instances with 9,988 flops and the six
SRAMs, under the functional-mode constraints at the slow corner (SS) with
their derates and uncertainty. Clocks are ideal. Both stages took 41 s on
four threads, and a second run of the same inputs gave the same DEF. The
layout picture is ``layout_place.png``.

2. Floorplan
============

The outline is sized from the netlist's area with every DFFHQN counted
as its SDFH twin, plus an estimate of the taps and the SRAMs. Its
figures are listed below.

=============================  ================================================
Figure                         Value
=============================  ================================================
Die                            214.434 x 109.080 um
Core                           212.274 x 106.920 um (1.99:1)
Utilization at the start       52.8% (cells 7,663 um2, taps 108 um2, SRAMs
                               4,213 um2)
SRAM columns                   3, pitch 28.08 um, pins east (MY)
Channels between halos         9.36 um
Middle band                    84.2 um
Through-bus bands              7.29 um south and north of the columns
Taps                           3,696, farthest site 24.95 um from one
Power grid                     M1 and M2 rails, M5 and M6 straps, M8 and M9
                               mesh of 1.6 um at 10.8 um, pins on M9
=============================  ================================================

The band height carries half of the 257 through-bus wires on half of
the M4 and M6 tracks. Each ``thru_in_*`` pin faces its ``thru_out_*``
pin at the same height, inside a band.

3. Placement and timing
=======================

Global placement was timing-driven and routability-driven at a target
density of 0.62. The scan chains were stitched after it, and the design
was then repaired and legalized. Area and cell counts are listed below.

=====================  ==================  ==================
Figure                 Floorplan           Placed
=====================  ==================  ==================
Utilization            52.8%               53.9%
Instances              50,235              52,529
Largest cell move                          9.9 um
=====================  ==================  ==================

Setup timing at the slow corner before and after repair is listed
below.

=====================  ==================  ==================
Figure                 Before repair       After repair
=====================  ==================  ==================
Setup WNS (SS, func)   -5.9 ps             +12.4 ps
Setup TNS (SS, func)   -5.9 ps             0.0 ps
=====================  ==================  ==================

The worst path runs through the correlator's first adder stage:

.. code-block:: text

   Startpoint: u_front.u_correlator.uw_same[85]$_SDFF_PP0_
   Endpoint: u_front.u_correlator.s1_b[119]$_DFF_P_
                                871.6   data arrival time
                         -28.0  913.0   clock uncertainty
                         -29.0  884.0   library setup time
                                 12.4   slack (MET)

The two accumulator loops of the drain keep a wide margin, as listed
below.

======================================  ============  =========
Loop                                    Arrival       Slack
======================================  ============  =========
Timing accumulator (``pos_q``)          781.5 ps      108.5 ps
Phase accumulator (``phase_q``)         735.6 ps      153.7 ps
======================================  ============  =========

No slew, capacitance or fanout limit is broken after repair. The
``scan_en`` net reaches its 9,996 loads through a tree of 255 buffers.

4. Congestion
=============

A global route of the placed design, which is not kept, ended without
overflow on 491,651 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              607723         93509           15.39%             0 /  0 /  0
   M3              890617        145153           16.30%             0 /  0 /  0
   M4              670807        167591           24.98%             0 /  0 /  0
   M5              777070         72073            9.27%             0 /  0 /  0
   M6              514975        121597           23.61%             0 /  0 /  0
   M7              630450         64439           10.22%             0 /  0 /  0
   Total          4091642        664362           16.24%             0 /  0 /  0

The channel mouths therefore have no soft blockages.

5. Scan chains
==============

All 9,988 flops were swapped for SDFH cells of the same drive, and the
eight clock gates were kept. The chains were cut into strips by location
and are listed below.

=======  ============  ===============  ====================================
Chains   Clock         Flops a chain    Last flop
=======  ============  ===============  ====================================
0-14     ``clk``       640 to 641       none on a crossing's first stage
15       ``ring_clk``  380              ``u_ring.ring_out_valid_q``
=======  ============  ===============  ====================================

Each chain runs down the west half of its strip and back up the east
half, and its ``scan_in`` and ``scan_out`` pins are moved to the north
edge above its two ends.

6. Checks
=========

The floorplan check passed all 21 of its rules on the placed DEF
(utilization, aspect, columns, orientation, grid, channels, bands, halos,
taps, pin sides, clock pins, pin layers, setting layers, scan swap and
chains). Each of five corrupted copies (a macro turned with its pins
west, a symbol pin on the west edge, a cell in a halo, a cell in a
through-bus band, a broken chain) failed on its own rule.

The early sign-off run on the placed DEF ended PARTIAL with all five
checks that it runs passing: lock, placement (taps, 48,827 cells),
constrained, exceptions and sdc.

7. Findings
===========

The first grid joined the M6 straps to the M8 mesh, which runs the same
way, so no via could be placed and the lower grid was cut off from the
pins. The mesh now lands on the M5 straps, through V6 and V8 arrays at
the cut pitches of 0.078 and 0.114 um.

Taps that fell under the through-bus blockages failed the legality
check. The rows under the bands are now cut as those under the SRAMs.

Repair rebuilt some chain links through a pair of inverters, and the
chain check now follows inverters as well as buffers. Clock roots are
traced through the clock gates' CLK pins.

8. Open items
=============

- Hold is not repaired. Every chain link runs straight from QN to SI, so
  the clock tree stage must pad them.
- 316 output ports have no slew limit in the constraints, so repair
  leaves their nets as they are.
- The V6 and V8 cut pitches are not yet checked by a DRC run.
- The figures follow the netlist, which changes while the RTL units do.

6. Placed-design check
======================

The check of the placed design (``make check-place``) failed on its first
run, on 32 supply pins of the sixteen scan output buffers, which the
chain script creates after the power grid has connected every other
cell. The placement stage now connects supply pins once more before it
writes the database, and the check passes. The same check was also run
on constraints with an extra exception to a port that does not exist,
and failed with two warnings from reading them. Timing and area were
unchanged by the fix.
