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

Zonda-BSY is delivered as one flat hard macro with GDS, LEF, Liberty
views for the slow, typical and fast corners in each mode, the
scan-inserted netlist, SPEF and the constraints of both modes. The demodulator places eight
instances in a row from west to east, each fed by its own channelizer.

2. Clocks
=========

The clocks are listed below. They are asynchronous to each other, and
the block contains every crossing between them.

==========  =========  ===========  ==========================================
Clock       func       shift        Use
==========  =========  ===========  ==========================================
clk         941 ps     10 ns        samples, datapath, output, through bus
ring_clk    10 ns      10 ns        configuration ring
==========  =========  ===========  ==========================================

Both clock pins are on the north edge near its center. Port budgets count
from the mean clock arrival at the block's registers, which the Liberty
views include.

3. Resets
=========

``rst_n`` and ``ring_rst_n`` are active low, may be asserted and
released at any time, and are synchronized inside the block by two
stages in their own domain. The latencies in cycles are given in the
interface specification, section 4. A reset of one domain leaves the
other running. The ``clk`` domain reloads its configuration from the
ring after its own reset, so the ring need not be written again.

The through bus has no reset and keeps flowing through a reset of either
domain, so one instance's reset never cuts off the instances downstream.

4. Through bus
==============

``thru_in_tdata`` and ``thru_in_tvalid`` enter on the west edge and leave
as ``thru_out_*`` on the east edge exactly two ``clk`` cycles later, on
every bit. The first register stage stands at the west edge and the
second at the east edge. Eight instances in a row therefore add sixteen
cycles to the channelizer's bus, equal on every bit. Abutting instances
need no further pipeline stage for a gap of up to the budget below.

=====================  ==========================================
Path                   Budget
=====================  ==========================================
pin to first stage     443 ps (input delay 470 ps)
second stage to pin    443 ps (output delay 470 ps)
=====================  ==========================================

5. Pins
=======

Samples and the through bus enter on the west edge, symbols and the
through bus leave on the east edge, and the ring, ``slot_start``, both
resets, the scan ports and the clocks are on the north edge. All signal
pins are on M4 to M7 and the supply pins on M9. The ring output of one
instance is meant to drive the ring input of the next.

6. What the integrator provides
===============================

- ``clk`` at 1.0625 GHz and ``ring_clk`` at 100 MHz, each driven with at
  most the strength of BUFx2_ASAP7_75t_R at the pin, as the constraints
  assume.
- The ring: the ring output of the last instance returns to the ring
  master, and the master addresses instance ``k`` (from 0, nearest first)
  with HOP ``k``.
- ``slot_start`` from the frame timer, in the same cycle as the first word
  of a slot.
- ``scan_en`` held at 0 in functional operation, and the sixteen scan
  chains connected to the chip's test controller.
- Supply on M9 straps over the block. The static drop limit of 3% is
  shared between the block and the chip's grid, and the block's own share
  is reported in ``runs/``.
