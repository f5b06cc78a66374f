..
   ==============================================================
   integration.rst
   Integration notes for the burst synchronizer macro
   ==============================================================

=============================
Zonda-BSY Integration Notes
=============================

1. Macro
========

Zonda-BSY is delivered as one flat hard macro. The demodulator places
eight instances in a row from west to east, each fed by its own
channelizer, with the through bus and the configuration ring chained
from each instance to the next.

The hand-off views are listed below.

==============================  ==================================================
View                            Content
==============================  ==================================================
GDS                             Final layout
``zonda_bsy.lef``               Abstract with pins, supply stripes and
                                obstructions
``zonda_bsy_CORNER.lib``        Functional-mode timing model at SS, TT and FF
``zonda_bsy_shift_CORNER.lib``  Shift-mode timing model at SS, TT and FF
``zonda_bsy.v``                 Netlist with scan
``zonda_bsy.pg.v``              Netlist with supplies and every physical cell
``zonda_bsy_CORNER.spef``       Extracted parasitics of each corner
``zonda_bsy_func.sdc``          Functional-mode constraints as read on the layout
``zonda_bsy_shift.sdc``         Shift-mode constraints as read on the layout
==============================  ==================================================

Release 1.3 hands over the views of its own layout in ``views/``. Its
LEF has the outline and every pin of release 1.2, with the same
shapes, and its obstructions add the RVT implant layers (RVTN, RVTP),
since the layout holds RVT cells (``make lef-compare``). The Liberty
views were written again for each corner and mode. Release 1.4 hands
over these views unchanged for the 1,062.5 MHz grade, and those of the
1,200 MHz grade in ``views/1200/`` (section 15). Release 1.5 adds those
of the 256x128 derivative in ``views/w128/`` (section 16), and release
1.6 those of the compact outline in ``views/compact/`` (section 17). A
chip library holds the views of one of the four. Release 1.8 hands over
new views of all four layouts, laid out again from its RTL. Their
abstracts equal those of release 1.7 byte for byte, and their
netlists, timing models and constraints are new.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

2. Placement
============

Each instance stands with its west edge on the east edge of its western
neighbor, all in orientation R0. The through bus then needs no wiring at the top,
because every ``thru_out_*`` pin meets its ``thru_in_*`` partner on the
same layer and track at the shared edge. The ring output of one
instance drives the ring input of the next over a wire of the top
along the north edges. The abstract's obstructions are given in section
11.

3. Pins
=======

Samples and the through bus enter on the west edge, symbols and the
through bus leave on the east edge, and the ring, ``slot_start``, both
resets, the scan ports and the clocks are on the north edge.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Sample ``k`` of a ``smp_tdata`` word and the fields of ``sym_tdata`` are
given in the interface specification, section 1.

Every pin of release 1.1 has the layer and shape that it has in release
1.0, so either release fits the same place and routing on the chip.

4. Clocks
=========

The clocks are listed below. They are asynchronous to each other, and
the block contains every crossing between them.

==========  =========  ===========  ==========================================
Clock       func       shift        Use
==========  =========  ===========  ==========================================
clk         941 ps     10 ns        samples, datapath, output, through bus
ring_clk    10 ns      10 ns        configuration ring
==========  =========  ===========  ==========================================

Both clock pins are on the north edge near its center. The figures of
the clock pins are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The timing models carry the block's clock insertion delay in every arc.
The chip must time them with propagated clocks, also while its own clock
tree is still ideal. On an ideal clock the timer takes the models'
insertion delay off their arcs, the shortest at launch and the longest
at capture, so every path between two instances gains the spread of the
block's tree as false slack.

5. Port timing
==============

Port budgets count from the mean clock arrival at the block's
registers, and every port is registered inside the block.

.. include:: integration_tables.rst
   :start-after: .. begin inputs
   :end-before: .. end inputs

The reset pins carry only the bound of one clock period that the
block's constraints place on them, and no hold requirement, because
they are asynchronous.

.. include:: integration_tables.rst
   :start-after: .. begin outputs
   :end-before: .. end outputs

6. Through bus
==============

``thru_in_tdata`` and ``thru_in_tvalid`` enter on the west edge and leave
as ``thru_out_*`` on the east edge two ``clk`` cycles later, on every
bit. The first register stage stands at the west edge and the second at
the east edge. Eight instances in a row therefore add sixteen cycles to
the channelizer's bus, equal on every bit. Abutting instances need no
further pipeline stage for a gap of up to the budget below.

The budgets of the two stages are listed below.

=====================  ==========================================
Path                   Budget
=====================  ==========================================
pin to first stage     443 ps (input delay 470 ps)
second stage to pin    443 ps (output delay 470 ps)
=====================  ==========================================

The through bus has no reset and keeps flowing through a reset of either
domain, so one instance's reset never cuts off the instances downstream.

7. Neighbor skew
================

.. include:: integration_tables.rst
   :start-after: .. begin abutment
   :end-before: .. end abutment

``make two-instances`` times two abutted instances from the views
alone, with each corner and mode in a session of its own, and fails if
an abutment path misses or is unconstrained at either end. It applies
the skew above to instance 1 in both directions.

8. Resets
=========

``rst_n`` and ``ring_rst_n`` are active low, may be asserted and
released at any time, and are synchronized inside the block by two
stages in their own domain. A reset of one domain leaves the other
running. The sequence is listed below, with ``A`` the first rising edge
of the domain's clock that samples the pin low and ``B`` the first that
samples it high again (interface specification, section 4, which
gives the reload's bounds for both grades).

==========================================  ==================================
Event                                       Cycle of the domain's clock
==========================================  ==================================
Registers take their reset values           edge ``A + 2``
Outputs at reset values                     after edge ``A + 2``
Reset in effect                             edges ``A + 2`` to ``B + 1``
First transfer accepted                     edge ``B + 2``
``clk`` domain enabled again after its      22.0 cycles after ``B + 2`` at the
own reset, by the reload of the committed   earliest, and at the latest 132.3
set                                         after ``A + 2`` or 22.0 after
                                            ``B + 2``, whichever is later
                                            (146.0 after ``A + 2`` in the
                                            1,200 MHz grade)
==========================================  ==================================

A transfer at edges ``A`` and ``A + 1`` may be accepted, but its effect
is cleared at ``A + 2``. Until the reload arrives, every ``slot_start``
is ignored. The ring need not be written again after a ``clk`` reset,
because the ``clk`` domain reloads the committed set from it.

A ``ring_clk`` reset returns the working and committed sets to their
defaults, while the ``clk`` domain keeps its active set and traffic
continues. The ring master must therefore write and commit the
configuration again after a ring reset, or a later ``clk`` reset
reloads the defaults. A ring reset also resets the ``clk`` half of the
status handshake, which a ``clk`` reset leaves running, so both pins
must be asserted together at power-up. A run on the ring that is still
high when the ring reset ends is dropped, and the next instance never
sees its rest. The through bus carries unknown values in its first two
cycles after power-up.

9. Configuration ring
=====================

Each instance registers the ring once. The ring output of the last
instance returns to the ring master, and the master addresses instance
``k`` (from 0, nearest first) with HOP ``k``. Frames and registers are
given in the interface specification, section 3.

Bring-up software tells the releases apart by the REVISION register at
0x7F, which reads 0x18 from release 1.8, 0x13 in releases 1.3 to 1.7,
0x12 in release 1.2, 0x11 in release 1.1 and 0x00 in release 1.0,
where the address is unlisted. A metal-only revision of the block
changes this value with its metal (section 14). Release 1.8 changes
the reset behaviour of the interface specification, sections 4.2 and
4.3, so its reload after a ``clk`` reset can take longer than that of
1.7 (section 8).

From release 1.2 a commit written while PENDING is 1 is refused and
sets REFUSED, so a STATUS read after each commit tells whether it was
taken. This covers the reload that follows every ``clk`` reset, which
holds PENDING for a window that software does not see (interface
specification, section 4.2). Release 1.1 ignored such a commit and left
REFUSED as it was. Driver software for both releases reads REVISION
once and, on 1.1, lets the reload window's latest closing pass after a
``clk`` reset before its first commit.

10. Scan
========

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The sixteen chains connect to the chip's test controller, and
``scan_en`` must be 0 in functional operation.

11. Supply
==========

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The static drop limit of 3% per rail is shared between the block and the
chip's grid. The block's own drop was 0.83% on VSS and 0.77% on VDD in
the whole sign-off run 72 of the run table, with the supplies ideal at
the M9 pins, which leaves 2.17% for the chip's grid.

12. Power
=========

.. include:: integration_power.rst

The tables above come from the layout of release 1.3. Release 1.2 drew
35.6 mW of logic on the sustained workload and 8.9 mW idle at TT, on
the layout of release 1.1 with the same scripts (its ECO changed 13
nets of the ring node). The clock gates that release 1.3 added are
those of the specification, section 12.

13. What the integrator provides
================================

The chip provides the items below.

- ``clk`` at 1.0625 GHz and ``ring_clk`` at 100 MHz, each driven with at
  most the strength of BUFx2_ASAP7_75t_R at the pin, as the constraints
  assume, and within the neighbor skew of section 7.
- The ring from each instance's ``ring_out_*`` to the next one's
  ``ring_in_*``, and from the last instance back to the ring master.
- ``slot_start`` from the frame timer, in the same cycle as the first
  word of a slot.
- ``scan_en`` held at 0 in functional operation, and the sixteen scan
  chains connected to the chip's test controller.
- Supply straps that meet the stripes of section 11.

14. ECO provision
=================

The base layers carry spare cells and the revision tie pairs, so that
a late fix and the new REVISION value can be made in the metal layers
alone, the same in all eight instances.

The spare cells stand in 58 groups on a regular grid in each region of
standard cells: 4 by 5 groups in the west and in the east logic, four
in the channel east of each SRAM column, and three in each strip of
rows under the through-bus bands. Every point of the standard-cell area
lies within 19.7 um of a group's center on the 1.8 layout of the
1,062.5 MHz grade, measured along the axes. The
mix of a group is listed below.

==================  =====  ===================================================
Cell                Count  Connection in the base layers
==================  =====  ===================================================
NAND2x1, NOR2x1     2, 2   inputs tied low, output open
INVx2               1      input tied low, output open
AOI22x1, OAI22x1    1, 1   inputs tied low, output open
AO22x1, XOR2x1      1, 1   inputs tied low, output open
SDFHx1 on ``clk``   1      clocked by the tree, D tied low, on a scan chain
SDFHx1 on           1      in the groups near the ring node (seven on the
``ring_clk``               1.3 layout), as above
TIELOx1             1      drives the tied inputs of its group
==================  =====  ===================================================

All cells are LVT. The gates, their tie cell and its net are kept
unchanged by every repair. The spare flops ride the scan chains, so the
chain counts of section 10 include them, and a change that uses one
reconnects its D input and the loads of its QN while the chain stays as
it is. Names start with ``spare_`` and the group number, for example
``spare_12_nand2_0``, ``spare_12_flop`` and ``spare_12_tie``.

Each of REVISION's eight bits has a TIEHI and a TIELO cell side by side
(``u_ring.u_revision.bitN_hi`` and ``bitN_lo``), and the bit's net
leaves from one of them. Moving that net to the other cell of the pair
changes the bit. A metal-only change reconnects spare inputs and outputs
or revision bits, removes the wires of each touched net and routes them
again. Cells, their places and the fill stay as they are, and the
block's views are then written again.

Release 1.2 was such a change on the layout of release 1.1: it took
one NOR2x1, one NAND2x1 and one INVx2 of group 19 and moved REVISION
bits 0 and 1 to the other cells of their pairs. Release 1.3 is a new
layout, so every spare cell is free again, and so is release 1.8's.
The spares of release 1.8's 1,062.5 MHz layout are listed below.

==================  ======
Cell                Count
==================  ======
NAND2x1             116
NOR2x1              116
INVx2               58
AOI22x1             58
OAI22x1             58
AO22x1              58
XOR2x1              58
SDFHx1 on ``clk``   58
SDFHx1 on           8
``ring_clk``
All                 588
==================  ======

A ``ring_clk`` spare flop is placed only in a group with ``ring_clk``
registers within 20 um, and eight groups qualify on the 1.8 layout,
against seven on 1.3's and eight on 1.1's. Every point of the
standard-cell area lies within 19.7 um of a group. The threshold
recovery of release 1.3 keeps
30 ps of setup at SS on every path, room for one ECO wire of up to 40
um through a spare.

15. The 1,200 MHz grade
=======================

The 1,200 MHz grade is the same block closed with ``clk`` at 833 ps. Its
outline, pins, pin shapes, ports, function, REVISION, supply stripes,
scan chains, reset sequence and ECO provision are those of the
1,062.5 MHz grade, and its LEF equals release 1.3's
(``make lef-compare GRADE=1200``). Its own views stand in
``views/1200/``: the timing models at 833 ps in both modes and at each
corner, the netlist and the constraints as read on its layout. Its
parasitics are written by ``make views GRADE=1200``. The ring handshake
moves with the period (interface specification, sections 3.2 and 4.2):
PENDING clears 8 ``ring_clk`` cycles after a commit's edge, not 9.

The chip drives ``clk`` at 1.2 GHz, with the same driver and neighbor
rules as in section 13. Two abutted instances of the grade were timed
from its views (``make two-instances GRADE=1200``), with the skew of
the grade's clock table. Its clock pins and port timing are listed below,
and its power in the subsections that follow.

.. include:: integration_tables_1200.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_1200.rst
   :start-after: .. begin inputs
   :end-before: .. end inputs

.. include:: integration_tables_1200.rst
   :start-after: .. begin outputs
   :end-before: .. end outputs

.. include:: integration_tables_1200.rst
   :start-after: .. begin abutment
   :end-before: .. end abutment

.. include:: integration_power_1200.rst

16. The 256x128 derivative
==========================

The derivative is the 1,062.5 MHz block with each of its three sample
buffers held in one fakeram_256x128 in place of two fakeram_256x64,
for chips whose memory test and repair plan carries 256x128 instances
(specification, section 14). Its outline, pins, pin shapes, ports,
clocks, modes, function, REVISION, supply stripes, scan chains,
reset sequence and ECO provision are those of the 1,062.5 MHz block:
its LEF equals release 1.3's in footprint, pins and obstructions
(``make lef-compare VARIANT=w128``), and every output equals that of
the 1,062.5 MHz block at every ``clk`` and ``ring_clk`` edge of the
fifteen port-record runs (``make compare-1-3 VARIANT=w128``). The
abstract obstructs every layer over the whole die, so the macros' own
obstructions do not show in it.

Its views stand in ``views/w128/``. Every one of them describes the
cell ``zonda_bsy``, as sign-off read it, so the chip's library holds
either the views of ``views/`` or those of ``views/w128/``, never both.
The folder, the file names of these notes and this section tell the two
blocks apart. Its parasitics are written by ``make views VARIANT=w128``.

The three SRAMs stand in the three columns of the 1,062.5 MHz block,
pins west since release 1.7 (east in release 1.5), and the chip
charges 10 mW to each for its supply, as the derivative's limits
state. The block's own static drop was 0.65% on VDD and 0.81% on VSS
with the supplies ideal at the M9 pins (sign-off's drop check, run 74;
release 1.7: 1.18% and 0.78%, run 57). Two abutted instances were timed from its views
(``make two-instances VARIANT=w128``). Its clock pins and port timing
are listed below, and its power in the subsections that follow.

.. include:: integration_tables_w128.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_w128.rst
   :start-after: .. begin inputs
   :end-before: .. end inputs

.. include:: integration_tables_w128.rst
   :start-after: .. begin outputs
   :end-before: .. end outputs

.. include:: integration_tables_w128.rst
   :start-after: .. begin abutment
   :end-before: .. end abutment

.. include:: integration_power_w128.rst

17. The compact outline
=======================

The compact outline is the 1,062.5 MHz block laid out in a narrower
slot of the same height, for chips that stack eight instances in a
column of at most 183.3 um (specification, section 15). Its RTL, six
fakeram_256x64, ports, clocks, modes, function, REVISION,
constraints, scan chains, reset sequence, port timing budgets and ECO
provision are those of the 1,062.5 MHz block; its floorplan, north
pins, power grid, placement, tree and routing are its own.

Its die is 183.222 x 109.080 um (19,986 um2), 31.212 um narrower than
the 1,062.5 MHz block's 214.434 um at the same height. Each west and
east pin keeps its layer, its size, its distance from the south edge
and its order, so the channelizer's pins and the neighbour's meet them
as before: the west pins stand where release 1.0 has them and the east
pins on the new east edge. The 56 north pins keep release 1.0's order
and layers on the shorter edge; the ring, ``slot_start``, reset and
clock pins keep their spacing 15.552 um further west, and the scan pins
on either side of them are spaced anew (specification, section 15.2).
``make check-pins VARIANT=compact`` compares every pin with release
1.0's by these rules.

The abstract differs from release 1.3's in its size, in the extent of
its obstructions (the whole new outline, on the same layers), in the x
of each east pin (31.212 um further west), in the x of each north pin,
and in the M9 supply stripes, of which those east of the new edge are
gone and the others keep release 1.3's x; nothing else differs
(``make lef-compare VARIANT=compact``). A chip laid out for the
1,062.5 MHz block therefore needs a new slot and new north wiring, and
its through-bus abutment holds as in section 2.

Its views stand in ``views/compact/``. Every one of them describes the
cell ``zonda_bsy``, as sign-off read it, so a chip library holds the
views of one block only: those of ``views/``, ``views/1200/``,
``views/w128/`` or ``views/compact/``. The folder, the file names of
these notes and this section tell them apart. Its parasitics are
written by ``make views VARIANT=compact``.

The six SRAMs stand in three columns east of the middle, turned so that
their pins face west, towards the ingest that writes them; the read
data cross their own column eastward on M6 towards the drain. The chip
charges 5 mW to each SRAM for its supply, as the limits state. The
block's own static drop was 0.81% on VSS and 0.78% on VDD with the
supplies ideal at the M9 pins (sign-off's drop check, run 67), against
0.83% for the
1,062.5 MHz block. The grid is that of section 11 on the new outline,
with M9 stripes at the same pitch and offset.

Its timing was signed off in both modes at SS, TT and FF with the
1,062.5 MHz limits: setup +31.5 ps at SS and hold +8.4 ps at FF
(run 67). Two abutted instances were timed from its views (``make
two-instances VARIANT=compact``). Its outline, pins, supply stripes,
clock pins and port timing are listed below, and its power in the
subsections that follow.

.. include:: integration_tables_compact.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables_compact.rst
   :start-after: .. begin pins
   :end-before: .. end pins

.. include:: integration_tables_compact.rst
   :start-after: .. begin supply
   :end-before: .. end supply

.. include:: integration_tables_compact.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_compact.rst
   :start-after: .. begin inputs
   :end-before: .. end inputs

.. include:: integration_tables_compact.rst
   :start-after: .. begin outputs
   :end-before: .. end outputs

.. include:: integration_tables_compact.rst
   :start-after: .. begin abutment
   :end-before: .. end abutment

.. include:: integration_power_compact.rst

18. The derivative of release 1.7
=================================

Release 1.8 lays the derivative out again (section 1), so a chip
takes its views whole. Release 1.7 replaced release 1.5's layout of
the 256x128 derivative with a new one of the same RTL, SRAMs, ports, clocks, modes, function,
REVISION (0x13), outline, pins and abstract (specification, section
14.7). A chip that took the views of release 1.5 keeps its floorplan
and its wiring to the block, and takes the new netlist, timing models
and constraints. The views of ``views/w128/`` are listed below against
release 1.5's.

==========================  =============================================
View                        Against release 1.5
==========================  =============================================
``zonda_bsy.lef``           byte for byte the same
``zonda_bsy.v``             new netlist, the same ports
``zonda_bsy_*.lib`` (six)   new timing models, the same pins and arcs
``zonda_bsy_func.sdc``,     the same constraints, with new reference
``zonda_bsy_shift.sdc``     registers for the port budgets
==========================  =============================================

Sign-off ran on the new layout as on release 1.5's, and its timing and
power are listed below beside release 1.5's (sign-off runs 57 and 45,
the power runs at TT on each layout's hand-off extraction, and the
clock report of each).

=====================================  ================  ================
Figure                                 Release 1.7       Release 1.5
=====================================  ================  ================
Setup at SS, hold at FF                +30.3, +8.8 ps    +30.8, +8.2 ps
Logic power, sign-off's workload       11.54 mW          11.96 mW
Logic power at TT, sustained and idle  20.9, 2.9 mW      21.5, 3.1 mW
Logic leakage at SS, idle              0.68 mW           0.76 mW
Cell area                              8,269 um2         8,339 um2
Wire                                   390,315 um        390,312 um
Register skew at SS                    17.3 ps           19.3 ps
``clk`` pin capacitance, SS            3.43 to 4.00 fF   2.49 to 3.06 fF
``clk`` insertion, SS, min to max      127.7 to 246.7    84.6 to 253.1 ps
                                       ps
Abutment hold margin, through bus      102 ps            94 ps
Static drop, VDD and VSS               1.18, 0.78%       0.64, 0.68%
=====================================  ================  ================

The shortest insertion delay is now that of the SRAM clocks, which hang
one tree level lower. The port budgets change by a few ps in either
direction (section 16 gives them in full), and every input and output
still meets the budgets of section 5. A chip timed with release 1.5's
models must be timed again with the new ones, since its hold at the
through bus and the ring rests on the block's clock insertion. The
``clk`` pin loads 0.9 fF more, which the chip's clock tree takes.
