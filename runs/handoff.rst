..
   ==============================================================
   handoff.rst
   Clock report, layout check and hand-off views of the layout
   ==============================================================

======================================
Zonda-BSY Clock, Layout and View Run
======================================

1. Run
======

The clock report (``make clock-report``), the layout check
(``make check-layout`` and ``check-layout-faults``) and the hand-off
views (``make views``) ran on the finished layout after the ECO stage,
``build/pnr/6_eco.odb`` and its DEF, with the clock tree, routing and
finishing stages as they stood in the working tree. The rules are in
``flow/handoff.mk``. Each corner (SS, TT, FF) is read in a session of its
own with the slow corner's Vt mix and the single SRAM view. All four
targets took under four minutes on four threads, most of it in the six
corrupted copies.

The same targets were first run on the placed layout
(``build/place/2_place.odb``). There the clocks are ideal, so every
insertion delay reads 0.0 ps, and the views stop at the three missing
parasitic files, since an unrouted layout cannot be extracted.

2. Clock report
===============

Insertion delay is taken midway between the early and late arrival of
the rising edge, as the port budgets count it, with the extracted
parasitics of the views. Every clock pin that is not the input of a tree
buffer counts as a sink: 9,608 registers, the eight clock gates and the
six SRAM clock pins on ``clk``, and 380 registers on ``ring_clk``. The
figures are listed below.

========  ======  ============  ========  ========  ========  ========
Clock     Corner  Sinks         Min (ps)  Mean      Max       Skew
========  ======  ============  ========  ========  ========  ========
clk       SS      all 9,622     91.6      240.7     254.1     162.5
clk       SS      registers     235.1     240.8     251.8     16.7
clk       SS      SRAMs         246.5     251.3     254.1     7.6
clk       TT      all 9,622     68.1      178.0     188.4     120.3
clk       TT      registers     173.1     178.0     188.3     15.1
clk       FF      all 9,622     54.8      142.6     152.5     97.7
clk       FF      registers     137.6     142.6     152.5     14.9
ring_clk  SS      380           118.3     119.6     121.0     2.7
ring_clk  TT      380           87.3      88.9      90.2      2.8
ring_clk  FF      380           69.7      71.4      73.0      3.3
========  ======  ============  ========  ========  ========  ========

The skew over all sinks is set by the clock gates, whose CLK pins lie
one to three tree levels above the registers they feed (91.6 to
156.4 ps at SS). The SRAM clock pins arrive 10.5 ps after the register
mean at SS, and the latest ``clk`` sink at SS and TT is bank 0 of
buffer 1. The same script, run in OpenROAD on the same files, gave every
figure within 0.2 ps.

Fed a copy of the placed DEF with the ``ring_clk`` net cut from its
sinks, the report failed as it must:

.. code-block:: text

   CLOCK-FAIL ring_clk: no clock sink found

3. Layout check
===============

The check reads the final DEF, the floorplan DEF and the flow settings,
and takes its pin rules from the floorplan check. Its results are listed
below.

============  =======  ====================================================
Rule          Result   Figures
============  =======  ====================================================
slvt          PASS     4,682 of 54,300 standard cells (8.6%, 5.8% of their
                       area), at most 25%
start_util    PASS     52.8% at the floorplan against 53%
final_util    PASS     56.1% without fill and decap, 3.2 points more
aspect        PASS     die 214.434 x 109.080 um, 1.97:1
pin_side      PASS     685 pins on their edges
clock_pins    PASS     at the north center
band_pins     PASS     514 through-bus pins level with the bands
pin_layers    PASS     M4 to M7
routed        PASS     59,799 signal nets wired, none open
wire_layers   PASS     signal wires on M1 to M7
via_layers    PASS     534,030 signal vias, none above V6
supply_pins   FAIL     20 shapes of VDD and 20 of VSS on M8
============  =======  ====================================================

The supply pins carry 0.04 um stubs on M8 where the M8 mesh stripes meet
the west and east edges of the die, beside their M9 shapes. The abstract
written from this layout has an M8 port on both supply pins for the same
reason.

Each of six corrupted copies of the final DEF failed on its own rule,
with a verdict that differs from the one on the layout itself, as
listed below.

============  =====================================  =========================
Fault         Change                                 Verdict
============  =====================================  =========================
slvt          every LVT cell swapped to SLVT         100.0% SLVT
aspect        die made square                        1.00:1
pin_side      ``sym_tdata[0]`` moved to the west     1 misplaced
wire_layers   one signal wire on M8                  signal wires on M8
via_layers    one V7 via in a signal net             1 signal via reaches M8
supply_pins   one VDD shape moved to M7              1 on M7
============  =====================================  =========================

4. Hand-off views
=================

The views are written into ``build/views/`` and are listed below. The
timing models are written in the functional mode from a copy of the
constraints without the ``set_driving_cell`` command, made by
``scripts/sdc_without_drivers.py``.

==============================  ==================================================
File                            Content
==============================  ==================================================
``zonda_bsy.lef``               Abstract, every layer in use blocked over the die
``zonda_bsy.v``                 Netlist with scan, without taps, fill and decap
``zonda_bsy.pg.v``              Netlist with supplies and every physical cell
``zonda_bsy_func.sdc``          Functional-mode constraints as read on the layout
``zonda_bsy_shift.sdc``         Shift-mode constraints as read on the layout
``zonda_bsy_CORNER.lib``        Timing model of each corner
``zonda_bsy_shift_CORNER.lib``  Shift-mode timing model of each corner
``zonda_bsy_CORNER.spef``       Extracted parasitics of each corner
==============================  ==================================================

Figures of the three timing models are listed below. The output delay is
that of ``sym_tvalid`` from ``clk`` at the smallest load of its table.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Minimum period (ps)    910.6       659.5       526.5
Clock tree, min (ps)   214.0       158.9       127.8
Clock tree, max (ps)   244.9       183.2       149.2
clk to sym_tvalid      293.5       214.1       168.9
=====================  ==========  ==========  ==========

The clock-to-output figures differ by corner, so no model took another
corner's arcs.

5. Findings
===========

A slow-corner model written from the full constraints, driving cells
included, was identical byte for byte to the one from the copy. The
copy therefore changes nothing with the present release of the router,
and is kept so that the views do not depend on that.

The shift-mode models were added later, on the layout of commit
fed9ebc, each in a session of its own from the shift-mode constraints
and the functional session's parasitics. They hold the same arcs as the
functional models, ``scan_in`` and ``scan_out`` included. Of their 4,060
tables, 3,529 at SS and 3,763 at FF are identical to the functional
model's. The others mostly sample other loads, and where the load points
agree they differ by at most 0.1 ps at SS.

The kit has one set of extraction rules, so the three parasitic files
hold the same extraction. They still differ by less than 1% in 166
lines, which the rules cannot explain, so each corner keeps the file
extracted in its own session.

6. Final layout
===============

The same targets ran in the own checks of run 18, on the final layout
after the hold repair (commit 4ef92c6). The SRAM clock pins now hang
five tree levels above the registers, so the SRAMs are the earliest
sinks after the clock gates. The clock report gave the figures below,
in ps.

========  ======  ==========  =====  =====  =====  =====
Clock     Corner  Sinks       Min    Mean   Max    Skew
========  ======  ==========  =====  =====  =====  =====
clk       SS      registers   250.6  260.9  279.3  28.7
clk       SS      SRAMs       142.2  152.3  161.1  18.9
clk       SS      gates       109.9  147.1  178.8  69.0
clk       TT      registers   181.8  191.6  209.3  27.5
clk       TT      SRAMs       104.2  112.8  121.3  17.1
clk       FF      registers   142.0  152.7  170.1  28.1
clk       FF      SRAMs       82.5   90.7   99.2   16.7
ring_clk  SS      380         116.3  117.9  119.9  3.6
ring_clk  FF      380         68.7   70.6   72.1   3.5
========  ======  ==========  =====  =====  =====  =====

The register skew is 28.7 ps at SS, against 16.7 ps before. The tree
settings are unchanged, and the SRAM buffers now load nets higher in
the tree. Release 1.1 traced that load as the cause and hung the SRAM
buffers on a feed buffer (``release_1_1.rst``, section 3). The views
of that run are committed in ``views/`` and were compared with the
rebuilt ones by the sign-off run.

7. Open items
=============

- The supply pins fail the layout check on their M8 stubs. Either the
  power grid drops the M8 pin shapes, or the supply pin rule accepts M8.
- The timing models leave out exceptions that name ``-through`` or
  ``-to`` points, as the writer warns, so they may be tighter than the
  block.
- The figures follow a layout whose stages are not yet committed.
