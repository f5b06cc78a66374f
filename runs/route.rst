..
   ==============================================================
   route.rst
   Routing, fill, ECO and GDS run of the clock-tree database
   ==============================================================

========================
Zonda-BSY Routing Run
========================

1. Run
======

The routing, finishing and ECO stages (``make final``) ran on the clock
tree database of the clock tree run (``cts.rst``). Global routing was
followed by repair on its estimates, detailed routing on M2 to M7, the
antenna check, fill and the supply connections. The database and DEF
were written before extraction, and the timing below comes from the
platform's extraction rules at SS and FF in both modes. From the placed
database to ``build/pnr/final.def`` and ``final.gds`` the chain took
3 min 30 s on four threads, of which detailed routing took 21 s. A second
run of the same inputs gave the same DEF. The picture is
``layout_route.png``.

2. Global route
===============

With the platform's layer adjustment of 0.25 the global route ended with
548 tracks of overflow on 458 gcell edges, 493 of them on M6. They lie
between the two banks of each column, where M6 is the only horizontal
layer free over the SRAMs and the gap of 2 um carries the west-to-east
wires. Every such edge still had free tracks, and the detailed route of
that run was clean. The adjustment is now 0, so the global route is
judged on the tracks that exist. Both global routes of the first clock
tree database are listed below.

===================  ==================  ==================
Figure               Adjustment 0.25     Adjustment 0
===================  ==================  ==================
Overflow (tracks)    548                 0
Overflow on M6       493                 0
M6 demand            121,285             124,280
Wire length          505,718 um          504,278 um
Router violations    0                   0
===================  ==================  ==================

The final congestion table of the kept run:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              607671         96053           15.81%             0 /  0 /  0
   M3              890617        147580           16.57%             0 /  0 /  0
   M4              670807        169964           25.34%             0 /  0 /  0
   M5              777070         75603            9.73%             0 /  0 /  0
   M6              514975        123346           23.95%             0 /  0 /  0
   M7              630450         64143           10.17%             0 /  0 /  0
   Total          4091590        676689           16.54%             0 /  0 /  0

3. Repair, detailed route and fill
==================================

On global-route estimates setup had 31.1 ps at SS, and hold missed by
5.6 ps at FF, and 411 ends lay under the 10 ps margin. Repair added
1,349 hold buffers, and the global route was updated in place. The
passes of the detailed route ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5491.
   [INFO DRT-0199]   Number of violations = 1667.
   [INFO DRT-0199]   Number of violations = 906.
   [INFO DRT-0199]   Number of violations = 290.
   [INFO DRT-0199]   Number of violations = 170.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The antenna check found no violation (the technology LEF has no antenna
rules). Fill of the three Vt flavours filled every site of the 1,427
rows, taps kept, and the router's check on the filled database found no
marker. The ECO stage found nothing to mend and wrote the final files
from the finished database.

4. Timing
=========

Slack from the stage's own extraction and from the sign-off run
(``--only slack,electrical,clocks``) on the final files is listed below.

=====================  ==================  ==================
Figure                 Own extraction      Sign-off
=====================  ==================  ==================
Setup WNS (SS)         +34.5 ps            +42.2 ps
Setup TNS (SS)         0.0 ps              0
Hold WNS (FF)          +8.3 ps             +8.5 ps
Hold WNS (SS)          +20.4 ps            +21.2 ps
Mean ``clk`` arrival   240.2 ps (SS)       240.9 ps (SS)
=====================  ==================  ==================

The sign-off run passed all three checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 499 s
   PASS  slack        36 of 36 items passed, 501 s
   PASS  clocks       16 of 16 items passed, 1072 s
   figures: period_ns=0.941 setup_slack_ns=0.042211 hold_slack_ns=0.008545

Its clock figures are a register skew of 16.3 ps, a port register skew
of 6.1 ps (limit 47.1 ps) and a clock-pin slew of 23.0 ps at TT (limit
60 ps). The worst setup path runs from the sine table to a derotator
register, and the worst hold end is a scan link in the correlator
history.

5. Layout
=========

The figures of the final layout are listed below.

=====================  ==============================================
Figure                 Value
=====================  ==============================================
Utilization            56.1% (cells 8,405 um2, taps 108 um2, SRAMs
                       4,213 um2)
Instances              58,235 without fill, 281,567 fill cells
Hold buffers           4,998
Clock buffers          747
Signal wire            385,960 um
Router DRC markers     0
Antenna violations     0
=====================  ==============================================

The GDS is streamed from the final DEF with the platform's layer map,
the cells kept as instances of the kit's GDS of the LVT, SLVT and RVT
libraries. The kit has no GDS of ``fakeram_256x64``, so the six SRAMs
are empty cells in it, black boxes.

6. Run from the RTL
===================

Once the RTL clean-up had landed, the whole chain ran once from the RTL
(``make final`` in an empty build folder) in 4 min 23 s. Synthesis gave
the same netlist and placement the same database as before, byte for
byte. The clock tree stage then repaired setup to 29.3 ps instead of
29.8 ps, and the routed layout ended slightly apart. Rerun from the same
path, every stage repeats exactly. The runs above read a copy of the
placed database, while the database in the placement folder, and a
second copy of it, gave this other repair. The flow now reads the
placed database from the placement folder, and ``make signoff`` in a
fresh clone at another path (run 13) rebuilt the final DEF of run 10
byte for byte. The figures of the run from the RTL are listed below.

===================  ==================  ==================
Figure               Own extraction      Sign-off
===================  ==================  ==================
Setup WNS (SS)       +30.4 ps            +40.3 ps
Hold WNS (FF)        +8.5 ps             +6.1 ps
Hold WNS (SS)        +22.4 ps            +23.5 ps
Utilization          56.0%
Router violations    0
Overflow             0
===================  ==================  ==================

The sign-off run passed the same three checks, with a register skew of
15.1 ps, a port register skew of 6.6 ps and a clock-pin slew of 23.0 ps:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 412 s
   PASS  slack        36 of 36 items passed, 414 s
   PASS  clocks       16 of 16 items passed, 1012 s
   figures: period_ns=0.941 setup_slack_ns=0.040279 hold_slack_ns=0.006143

7. Open items
=============

- drc and lvs were not run on the GDS, nor the rest of the sign-off.
- The SRAMs have no layout in the GDS.
- The ECO stage found nothing to mend here. Its rounds were tried once
  on a copy with 20 ps of extra hold uncertainty: one round added the
  hold buffers, rerouted 10,040 nets and ended with no router violation.
- 316 output ports have no slew limit in the constraints.
- The hold repair run (``hold_repair.rst``) changed the tree stage and
  the hold repair of every later stage. Its kept layout has 458 hold
  cells in place of 4,998, and its ECO stage ran one round for ends
  under 5 ps of hold.
