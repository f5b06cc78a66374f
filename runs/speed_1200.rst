..
   ==============================================================
   speed_1200.rst
   Timing of the 1.3 implementation at 833 ps
   ==============================================================

=====================================
1,200 MHz Grade Timing Analysis
=====================================

1. Method
=========

The 1,200 MHz grade runs the 1.3 function with ``clk`` at 833 ps, with
the same uncertainty (28 ps setup, 8 ps hold), derates and corners as
sign-off, and port budgets at the same share of the period as the
1,062.5 MHz grade's. Before any change to the RTL or to the flow's
method, the implementation of release 1.3 was timed at 833 ps in two
ways:

- the routed layout of release 1.3 itself (run 33's final DEF, on the
  slow-corner parasitics of sign-off run 34), read with the grade's
  functional constraints;
- the 1.3 flow run again with the grade's constraints (run 37, commit
  c5b1533: synthesis at 833 ps, placement, tree, global route, detailed
  route and the ECO stage with its threshold recovery), timed at each
  stage.

Each stage was classified by ``make speed-classes GRADE=1200
SPEED_STAGE=...`` (``flow/speed_classes.tcl``). It takes every setup
end at SS and every hold end at FF in both modes at or below a bound,
sorts it into a path class by its end register or port (or by its start
for SRAM reads, input ports and the window offset), and prints each
class's count, worst slack and TNS, the worst path of each class with
its cells, and the clock network delays of each accumulator loop. The
placed stage is timed with ideal clocks in the functional mode, as the
placement stage times it. Setup ends are listed down to 30 ps, the
margin that the threshold recovery keeps, where no end fails.

2. The 1.3 layout at 833 ps
===========================

Read at 833 ps, the routed 1.3 layout misses setup at SS on 1,170 ends,
with a worst slack of -77.8 ps and a TNS of -46.9 ns. Hold at FF is met
in both modes (+8.9 ps). The failing ends by class are listed below.

==============  =====  ============  ===========
Class           Ends   Worst (ps)    TNS (ps)
==============  =====  ============  ===========
Correlator      223    -77.8         -9,369
Derotators      58     -77.5         -2,985
Timing loop     5      -77.4         -290
Ingest          64     -77.3         -2,139
Estimator       158    -77.2         -5,487
Drain, other    137    -77.2         -4,300
Window offset   35     -77.1         -1,176
Farrow taps     327    -74.5         -14,009
Peak search     96     -74.2         -5,063
Front, other    21     -70.1         -771
Arctangent      32     -69.9         -1,133
Phase loop      4      -60.0         -121
Configuration   9      -16.6         -103
SRAM reads      0      n/a           0
Gate enables    0      n/a           0
Ports, each     0      n/a           0
==============  =====  ============  ===========

Nearly every class ends within 8 ps of the same worst slack, because
the threshold recovery of 1.3 raised cells to higher thresholds until
each path kept 30 ps at 941 ps. At 833 ps the 108 ps shorter period
takes that 30 ps and 78 ps more from every such path. The ports, the
SRAM reads and the clock-gate enables kept more than the cut, as their
paths are short and hold the cells of the tree or the port buffers,
which the recovery leaves alone.

The worst path of each class holds mostly small LVT cells that the
recovery had left, with a few RVT and SLVT cells, as listed below
(registers are counted as LVT).

==============  =====  =====  =====  =====  ===========
Class           Cells  LVT    RVT    SLVT   Sizes x1/x2
==============  =====  =====  =====  =====  ===========
Correlator      16     9      3      4      14/2
Derotators      20     12     4      4      14/6
Timing loop     27     23     4      0      16/11
Estimator       28     24     4      0      18/10
Farrow taps     24     12     1      11     19/5
Peak search     15     7      8      0      14/1
Arctangent      24     20     0      4      17/6, one x3
Phase loop      22     16     5      1      19/3
==============  =====  =====  =====  =====  ===========

The failing paths hold 6,328 distinct cells: 4,134 LVT, 1,504 RVT and
690 SLVT. Moving every one of the 5,638 LVT and RVT cells to SLVT would
raise the SLVT count from 1,649 to 7,287 cells, 14.1% of the 51,562
cells, within the limit of 25%. That is an upper bound of what the
Vt alone would need, with no sizing and no new placement.

3. The 1.3 flow at 833 ps
=========================

The 1.3 flow, run again with the grade's constraints (run 37), closed
setup at every stage without a change to its method. Synthesis at
833 ps gave 47,853 cells against 47,136 at 941 ps, and its estimate met
the clock with 1 ps to spare. The worst slacks of each stage are listed
below.

=============================  =========  ============  ============
Stage                          Setup SS   Hold FF       SLVT share
=============================  =========  ============  ============
Placement, ideal clocks        over +30   (no tree)     14.7%
After the tree, before repair  -93.4      -41.3         n/a
After the tree's repair        +27.4      +10.1         n/a
Global route                   +19.8      +1.8          13.8%
After global-route repair      +23.3      +10.3         n/a
Routed, extracted, ECO stage   +33.5      +8.1          15.6%
After threshold recovery       +30.1      +8.8          9.2%
=============================  =========  ============  ============

At global route 14 setup ends lie within 30 ps of the clock, and none
fails. They are listed below by class.

==============  =====  ==========
Class           Ends   Worst (ps)
==============  =====  ==========
Through bus in  3      +19.8
Arctangent      2      +22.4
Correlator      1      +25.7
Farrow taps     5      +25.8
Drain, other    2      +27.8
Derotators      1      +27.9
==============  =====  ==========

Synthesis at the grade's period and the repairs of placement, tree and
global route therefore close every class by sizing and SLVT within its
share, before the threshold recovery. The recovery then moved 21,651
LVT cells to RVT and 3,381 SLVT cells to LVT, and left 9.2% of the
cells at SLVT.

Hold at FF was met at every stage after the tree. With 15.6% SLVT
before the recovery, hold at FF stood at +8.1 ps, and at +8.8 ps after
the recovery made 3,381 SLVT cells slower. The hold repair adds delay
cells where the faster cells shorten a path, so SLVT costs hold cells
rather than hold slack.

4. Loop clocks
==============

At SS both loops launch about 44 ps later than they capture by the
clock network delays that the path report prints. Most of it is the
derate on the part of the tree that launch and capture share (5% late
against 5% early on about 220 ps), which the reconvergence pessimism
credit gives back. The skew that remains is that of the leaves, listed
below with the worst loop path of each.

========================  ======  =======  =======  ======  ====  =======
Layout                    Loop    Launch   Capture  Credit  Skew  Slack
========================  ======  =======  =======  ======  ====  =======
Run 37, 1.3 flow, 833 ps  timing  262.3    218.1    18.3    25.9  +50.8
Run 37, 1.3 flow, 833 ps  phase   261.6    216.7    36.9    8.0   +60.5
Run 38, loop leaves       timing  268.4    224.3    43.2    0.9   +38.6
Run 38, loop leaves       phase   263.2    219.6    43.6    0.0   +79.9
========================  ======  =======  =======  ======  ====  =======

In run 37 the timing loop's 35 registers lay on six leaf buffers and
the phase loop's 24 on three, and the worst paths launched on a later
leaf than they captured on. The grade's plan puts each loop on one leaf
buffer of its own (specification, section 13.3), which took the skew
to 1 ps or less. The loop slack after the recovery follows the
recovery's margin rather than the tree, since the recovery slows loop
cells while they keep more than 30 ps.

5. Plan
=======

No class fails once the flow repairs at the grade's constraints, so no
RTL change is made, and the floorplan, the pins and the SRAM sites stay
those of release 1.3. The plan (specification, section 13) keeps the
1.3 flow with the grade's constraints and adds the loop leaves, with
these predictions:

==============  =======================================  =================
Class           Means                                    Predicted
==============  =======================================  =================
Every class     synthesis and repair at 833 ps, SLVT     from -77.8 ps to
                within its share                         over +30 ps
Loops           one leaf buffer each                     skew 25.9 and 8.0
                                                         ps to under 5 ps
Recovery        margin of 30 ps kept                     +30 ps at SS
==============  =======================================  =================

Regions for the loops and for the Farrow taps with their window-offset
fan-out, and the correlator near the ingest, were not tried: no class
of run 37 came within 19 ps of failing at global route, and the SLVT
share after the recovery was 9.2%, well within the limit.

6. Measured
===========

The grade's layout (run 38, commit 0c548c6) was timed by class on the
slow-corner parasitics of its whole sign-off run 39, with ends listed
down to +40 ps. No end fails. The worst slack of each class is listed
below against the 1.3 layout at 833 ps (section 2).

==============  ===============  ===============  ======
Class           1.3 layout (ps)  Run 39 (ps)      Gain
==============  ===============  ===============  ======
Correlator      -77.8            +31.5            109.3
Derotators      -77.5            +30.3            107.8
Timing loop     -77.4            +41.5            118.9
Ingest          -77.3            +34.6            111.9
Estimator       -77.2            +31.2            108.4
Drain, other    -77.2            +31.8            109.0
Window offset   -77.1            +39.6            116.7
Farrow taps     -74.5            +30.0            104.5
Peak search     -74.2            +30.5            104.7
Arctangent      -69.9            +31.9            101.8
Phase loop      -60.0            +80.6            140.6
Configuration   -16.6            over +40         over 56
==============  ===============  ===============  ======

The loop figures are those of the loop report of run 39
(``runs/accumulators.rst``). Every class ends near the recovery's
margin of 30 ps, as predicted, since the recovery slows the cells of
any path that keeps more. Sign-off gave +30.1 ps of setup at SS and
+8.4 ps of hold at FF over both modes. The recovery left 7.6% of the
cells at SLVT (3,989 of 52,417), against 15.6% before it, and the loop
skew fell to 0.9 and 0.0 ps.

7. Tried and not kept
=====================

Nothing was tried and dropped in the grade's layout: the flow of run 37
with the loop leaves of run 38 is the grade's flow. The analysis of
sections 2 to 4 was run on commit c5b1533, before the loop leaves came
in, and this record was committed after them (commit a751fc6 follows
0c548c6).
