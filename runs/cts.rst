..
   ==============================================================
   cts.rst
   Clock tree run of the placed design
   ==============================================================

==========================
Zonda-BSY Clock Tree Run
==========================

1. Run
======

The clock tree stage (``make cts``) ran on the placed database of run 3
(52,529 instances, 53.9% utilization). It builds the ``clk`` and
``ring_clk`` trees, hangs the six SRAM clock pins on the ``clk`` register
tree, buffers the ports that met logic, reads the constraints again with
the tree marked built, and repairs setup at the slow corner (SS) and hold
at the slow and fast corners (SS, FF) in both the functional and the
shift mode. The stage took about 70 s on four threads, 33 s of it in
setup repair and 3 s in hold repair.

2. Trees
========

Both trees are built from LVT buffers (BUFx4f to BUFx12f, root BUFx12f)
with the clock wires valued on M5 and a skew bound of 25 ps. The
builder's own figures are listed below.

==========  ==================  ========  ==================  ===========
Clock       Latency             Skew      Slew at registers   Wire
==========  ==================  ========  ==================  ===========
clk         255.5 to 260.0 ps   4.5 ps    31.9 ps             16,264 um
ring_clk    127.9 to 131.8 ps   3.9 ps    25.2 ps             835 um
==========  ==================  ========  ==================  ===========

The eight clock gates are reached 161.6 ps before the last register, and
their branches are balanced against the free ones. Over all ways and
edges, derates included, the timer puts the ``clk`` registers within
48.1 ps of each other:

.. code-block:: text

   [INFO CTS-0901]  Latency 255.5 - 260.0 ps, skew 4.5 ps, largest slew at a register 31.9 ps, wire 16264 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 161.6 ps before its last register.
   [WARNING CTS-0928] By the timer the registers of clk lie 48.1 ps apart, over all ways and edges, derates included.

The mean register arrival of ``clk``, from which the port budgets count,
is 249.6 ps at SS and 147.9 ps at FF on placement estimates.

3. SRAM clock pins
==================

The SRAM clock pins are taken off ``clk`` before the tree, so that they
get no macro tree of their own, and each is hung afterwards on a buffer
of its own beside the nearest leaf buffer of the free branch, driven by
the same parent net. The leaf buffers chosen stand 2.1 to 6.5 um from
the pins.

The first run used a BUFx4f for these buffers. With the SRAM's 25 fF
clock pin it was the slowest stage of the tree, and the SRAMs were the
latest clock sinks. A BUFx12f brought them close to the registers, as
listed below (extracted, SS).

===================================  ==============  ==============
Figure                               BUFx4f          BUFx12f
===================================  ==============  ==============
Buffer delay                         52.9 ps         33.2 ps
Slew at the SRAM clock pin           61.5 ps         25.7 ps
Latest ``clk`` sink (late derate)    295.4 ps        272.9 ps
Mean register arrival                240.8 ps        240.2 ps
===================================  ==============  ==============

4. Port buffers
===============

The first sign-off run on the routed layout failed its port check on
three inputs that met logic with no buffer between:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_in_data[0], ring_in_valid, slot_start

These already met logic in the placed database, where setup repair had
taken their buffers out. The stage now puts a BUFx2 on every port that
meets logic other than registers, buffers and inverters (these three)
and marks all 605 port buffers and inverters so that later repairs keep
them.

5. Repair
=========

Setup and hold before and after repair are listed below, on placement
estimates with propagated clocks.

===================  =================  =================
Figure               After the tree     After repair
===================  =================  =================
Setup WNS (SS)       -9.2 ps            +29.8 ps
Setup TNS (SS)       -9.2 ps            0.0 ps
Hold WNS (SS)        -61.2 ps           +19.1 ps
Hold WNS (FF)        -38.4 ps           +9.9 ps
Hold TNS (FF)        -12,822.6 ps       0.0 ps
Utilization          53.9%              55.5%
===================  =================  =================

Setup was repaired to a margin of 15 ps and hold to 10 ps. Hold repair
added 3,647 buffers, most of them on scan links, which run straight from
QN to SI across leaf clusters, gated and free branches. These links are
timed in the shift mode, where ``scan_en`` is held at 1, so the flow
loads that mode with its own slow and fast scenes beside the functional
one. The SRAM inputs needed about ten buffers for their 50 ps of hold.

6. Open items
=============

- Hold buffers take 3.6% of the cell area. Scan chains ordered by clock
  gate would need fewer, but the chains are stitched at placement. The
  hold repair run (``hold_repair.rst``) later restitched the chains
  after the tree and cut the hold cells of the final layout from 5,046
  to 458.
- The tree is judged here on placement estimates. The extracted figures
  and the sign-off run are in the routing record.
