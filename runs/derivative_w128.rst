..
   ==============================================================
   derivative_w128.rst
   Plan, floorplan trial and results of the 256x128 derivative
   ==============================================================

==========================================
256x128 Derivative Floorplan and Timing
==========================================

1. Plan
=======

The derivative holds each sample buffer in one fakeram_256x128 in
place of two fakeram_256x64 banks, in the outline, pins and function of
the 1,062.5 MHz block (specification, section 14). Only the buffer
changes. It keeps the buffer's ports, so that the ingest, the read
sequencer and the window of 1.3 stay as they are, and the derivative is
selected by the file list of its design file.

Two choices set the design:

- Writes. The SRAM has no write mask, and the buffer does not see
  where a fill ends. Each word is therefore written in its own cycle,
  as in 1.3: an even word into both halves of its pair, and its odd
  partner with the held even word. Holding an even word until the fill
  closes would have needed a new port from the ingest and a write
  after the close, near the drain's priming read.
- Reads. The sequencer still asks for two words a cycle. The buffer
  reads the pair that is not in its pair window (the newest pair and
  the older pair's odd word), which is at most one pair a cycle since
  ``wb`` advances by at most two words. The pair window replaces the
  capture register, so the read path keeps the stages of 1.3.

The predictions made before the trial are listed below.

===========================  ===============================================
Figure                       Prediction and reason
===========================  ===============================================
Function                     Equal to 1.3 at every port and edge, since the
                             read pipeline keeps its stages
Registers                    About 220 more: 64 for each older odd word, 18
                             for each buffer's tags, against 16 fewer
                             address and enable bits
Logic power                  At or below 1.3's: the pair window loads 192
                             bits every other position cycle where 1.3's
                             capture loaded 128 every cycle, and the write
                             data load 96 bits a word where 1.3 loaded 128
SRAM read and write paths    Far from the clock, as in 1.3, since the data
                             pass no new logic between the pins and their
                             registers
Pin edges                    Congestion as in 1.3: 267 pins on 84 um against
                             278 on the stacked pair
===========================  ===============================================

2. Floorplan trial
==================

2.1 Sites
---------

Three sites were laid out from one synthesis of the derivative (47,992
cells, 10,262 registers), each with placement, the tree, global and
detailed routing on four threads. The settings of each site stand in
its variant file.

====  ============================================  ========================
Site  Macros                                        Variant
====  ============================================  ========================
A     the 1.3 columns, one macro each, pins east,   ``flow/variant_w128.mk``
      channel east, halos 1 um east and west and
      2 um north and south
B     lying (84 x 16.72 um), stacked north to       ``flow/variant_w128b.mk``
      south, pins north, write pins at the west
      end and read pins at the east end, a
      10.6 um channel north of each
C     the 1.3 columns, pins west, channel west      ``flow/variant_w128c.mk``
====  ============================================  ========================

B is the site that the data flow suggests: writes arrive from the west
and reads leave to the east along the pin edge. C is the nearest
alternative once B had failed. Each was built with ``make VARIANT=NAME
place route``, and A on to ``final``.

2.2 Results
-----------

Setup at SS and hold at FF in ps, from ``make speed-classes`` (hold
ends listed down to ``SPEED_HOLD_LIMIT``) at placement with ideal clocks
and at global route after the tree. ``sram_read`` holds the paths from
the macros' read data, and ``sram_inputs`` those into their address,
data and enables. The wire usage beside the pin edges is the signal
wire in a 5 um strip along each macro's pin edge, as a share of the
tracks (``scripts/edge_usage.py`` on the routed DEF).

=========================================  ===========  ===========  ===========
Figure                                     A            B            C
=========================================  ===========  ===========  ===========
Placed, worst setup after repair           +28.1        +24.8        +33.5
Placed, SRAM read / inputs setup           +621.9 /     +637.7 /     +615.7 /
                                           +662.6       +606.4       +629.6
Global route, worst setup                  +28.8        +32.8        +18.3
Global route, SRAM read / inputs setup     +755.3 /     +760.0 /     +722.3 /
                                           +457.1       +432.4       +438.8
Global route, SRAM inputs / read hold      +53.9 /      +45.6 /      +57.0 /
                                           +73.9        +85.8        +78.8
Global route overflow, first / final       9,775 / 0    729 / 0      6,668 / 0
Usage beside the pin edges, by macro       17.9, 19.2,  16.7, 19.4,  15.5, 20.0,
                                           20.1%        17.5%        23.3%
Routed wire                                390,310 um   357,909 um   392,399 um
Router violations                          0            1,815        0
Hold cells after the tree                  556          229          195
=========================================  ===========  ===========  ===========

The 1.3 layout had a first overflow of 8,669 tracks, usage of 18.1 to
23.5% beside its pin edges and 233 hold cells after the tree.

2.3 Site B
----------

B fits the outline, its power grid connects, and it has the least wire
and overflow, but the router cannot reach its pins. The macro's pins
are 0.024 um M4 squares on its edge, and its LEF obstructs M4 over the
whole footprint. Standing, the pins lie on a vertical edge, and M4,
a horizontal layer, leaves them outward. Lying, the pins lie on a
horizontal edge, and each M4 landing runs along the edge inside the
obstruction:

::

  DRT-9910 1815 violations are left after 5 rounds
  violation type: Short  srcs: net:macro_clock_0 inst:g_buffer\[0\].u_buffer.u_bank
  bbox = (66.0850, 28.2720) - (66.1690, 28.2960) on Layer M4

The 1,815 violations hold one short for each of the 801 SRAM signal
pins. The first placement had also left every pin off the tracks
(MPL-0036), which placing the macros on the M4 and M5 tracks cured. A
lying fakeram_256x128 is not routable with this view.

2.4 Choice
----------

A was chosen. It keeps 10.5 ps more setup than C at global route
(+28.8 against +18.3) and more on the SRAM paths, and both route with no
violation. It also keeps the 1.3 sites and pin side, with the read data
leaving east to the drain. C's fewer hold cells were not traced to a
cause (section 3.3).

3. Results
==========

The chosen site was finished as run 42 (``make VARIANT=w128 final``):
the ECO stage with its threshold recovery, the GDS and the views. Run 45
is the whole sign-off of that layout with ``--record``, which passed 30
checks with nothing open in 46 minutes. Release 1.3's figures are those
of its layout run 33 and sign-off run 34.

3.1 Timing
----------

The derivative's timing is listed below beside 1.3's. The SRAM paths
come from ``make sram-paths`` on each final layout, the skew from ``make
clock-report`` and the loops from ``make loop-report`` on sign-off's SS
parasitics.

===================================  =================  =================
Figure                               Derivative         Release 1.3
===================================  =================  =================
Setup at SS, both modes              +30.8 ps           +30.3 ps
Hold at FF, both modes               +8.2 ps            +9.2 ps
Timing accumulator loop              +42.0 ps           +30.7 ps
Phase accumulator loop               +55.0 ps           +47.9 ps
SRAM read data, setup / hold         +732.2 / +93.7 ps  +669.8 / +111.7 ps
SRAM inputs, setup / hold            +450.7 / +48.2 ps  +413.7 / +28.2 ps
Register skew at SS                  19.3 ps            15.6 ps
SRAM clock lead at FF                83 ps              64 ps
Sign-off clock / port skew           16.8 / 8.0 ps      13.6 / 6.2 ps
Clock-gate enables, worst            +77.6 ps           +75.5 ps
===================================  =================  =================

The SRAM paths stay far from the clock, as predicted. The read data's
hold is the one figure that moved for a reason of the design: the
derivative's 256x128 pins reach the pair window with no logic between,
since its read gate is the window's only enable, where 1.3's captures
were enable registers with a multiplexer ahead of each data input.

3.2 Hold cells
--------------

The hold cells of the final layout are listed below by class (``make
hold-report``, ends and cells at FF in both modes).

======================  ===========  ===========  ===========  ===========
Class                   Ends, 1.3    Cells, 1.3   Ends         Cells
======================  ===========  ===========  ===========  ===========
Scan, across a gate     64           67           75           75
Port input              180          164          83           146
Functional              320          125          423          440
All                     564          356          581          661
======================  ===========  ===========  ===========  ===========

1.3's report counts 363 hold cells, 7 of which lie on no end's worst
path and stand in no class. The functional class grew by 315 cells. Its ends' average skew is
67.9 ps (1.3: 7.7 ps), the lead of the SRAM clock over the pair
window's registers. The SRAMs are clocked 83 ps ahead of the registers
at FF, against 64 ps in 1.3: the derivative's tree reaches the
registers 20 ps sooner (144.4 against 164.6 ps at FF), and six levels
above their nearest leaf two of its three SRAM clock pins reach the
root net. Together with the read data's missing multiplexer, that
leaves the read paths short of their hold before repair (247 hold cells
on the pair window after the tree in the trial). Those paths fall short
at SS, not at FF as this record first said: the SRAM's one typical view
gives the same clock-to-output at both corners, while the lead of its
clock grows with the tree's delay (compact outline record, section 4,
and the respin record, section 2). Site C, whose SRAM clocks also hang
on the root net, had none there after the tree; that difference was
not traced. The port-input cells are 115 on
``smp_*`` and 31 on the other controls, with none on ``thru_in_*``
(1.3: 26). The hold cells take 46.2 um2.

3.3 Power
---------

Power is listed in mW, from sign-off's run on the workload and from
the power runs on the hand-off extraction at TT (``make power-reports
VARIANT=w128``). Logic is the total less the SRAMs.

===================================  =================  =================
Figure                               Derivative         Release 1.3
===================================  =================  =================
Logic, sign-off's workload run       11.96              12.01
SRAMs, sign-off's workload run       39.00 (13.0 each)  47.98 (8.0 each)
Logic, sustained, TT                 21.55              21.54
Logic, idle, TT                      3.11               3.14
===================================  =================  =================

Sign-off counts each SRAM at the limits' figure (10 mW, 5 mW in 1.3)
plus the power that the kit's Liberty model of the SRAM states, which
charges the same energy on every clock edge whatever the enables: 3.0 mW
for each macro at TT, of either size (integration notes, section
16.1.3). The SRAM figures therefore follow the macro count and the
limits alone. Of the derivative's 9,940 ``clk`` registers, 8,864 (89.2%)
stand behind a gate; in the buffers 1,047 of 1,056, all but the three
odd-word select bits of each. The logic power came out 0.05 mW below 1.3's on the
workload, against the prediction of a clear saving: the pair window's
and the write data's fewer loads were offset by the 315 hold cells and
the older odd word's registers.

3.4 Layout
----------

====================================  ===================  ===================
Figure                                Derivative           Release 1.3
====================================  ===================  ===================
Registers, synthesis                  10,262               10,040
Cells placed                          52,707               51,562
Cell area, utilization                8,339 um2, 55.8%     8,203 um2, 55.2%
Wire                                  390,312 um           397,791 um
Static IR drop, VDD / VSS             0.64 / 0.68%         0.83% (VSS)
SLVT share of cells (of area)         4.5% (3.7%)          3.2% (2.8%)
Spare cells, farthest point           586, 19.6 um         587, 19.5 um
Pins against release 1.0              687 the same         687 the same
LEF against release 1.3               no difference        n/a
====================================  ===================  ===================

The abstract obstructs every layer over the whole die in both blocks,
so the new macros change none of its obstructions. The drop is charged
at 10 mW for each fakeram_256x128, as the derivative's limits state,
and peaks beside buffer 0's macro.

3.5 Predictions against results
-------------------------------

==========================  ===============================  =========================
Prediction                  Result                           Held
==========================  ===============================  =========================
Function equal to 1.3       every port equal on 15 runs      yes
About 220 more registers    222 more                         yes
Logic power at or below     11.96 against 12.01 mW           yes, by 0.05 mW only
1.3's
SRAM paths far from the     +450.7 ps and more at SS         yes
clock
Pin edges as congested as   17.9 to 20.1% against 18.1 to    yes
1.3's                       23.5%
==========================  ===============================  =========================

4. Open
=======

- The hold cells rose from 363 to 661, on the SRAM read paths, with the
  cause of section 3.2. Hanging the SRAM clocks on a lower tree level
  gave 351 cells after the tree instead of 556 in one trial run of the
  tree stage. It was not carried through, since every limit is met.
- Site C's absence of hold cells on the read paths was not traced.
- Site B was judged at detailed routing with one SRAM view. Only the
  failure of the pins' access is shown; no other orientation of the
  lying macro was tried.
- The SRAM model and views are the kit's: their timing is typical only,
  and their power is what their Liberty and the limits state.
