..
   ==============================================================
   two_instances.rst
   Two-instance abutment check on the hand-off views
   ==============================================================

==========================================
Zonda-BSY Two-Instance Abutment Check Run
==========================================

1. Run
======

``make two-instances`` and ``make two-instances-fault`` ran on the
snapshot views of the hold-repair run, passed as ``TWO_VIEWS_DIR``. The
check writes a top netlist from the abstract with instance 1 against
the east edge of instance 0, its through bus and ring driven by
instance 0, and both clock pins of each kind on one top clock. It
then times the abutment paths in four sessions, SS and FF in the
functional and shift modes, each with one timing model loaded. The
neighbor skew of the integration notes (section 7) is derived from the
same views by the table generator and applied to instance 1's clock
pins. Each target took about five seconds on four threads.

The stated skew for these views is listed below.

===========  ========  ===================  =====================
Interface    Clock     Instance 1 later by  Instance 1 earlier by
===========  ========  ===================  =====================
through bus  clk       82 ps                480 ps
ring         ring_clk  65 ps                9,501 ps
===========  ========  ===================  =====================

2. Result
=========

Every one of the 257 through-bus pins met its partner at the shared
edge, and every through-bus and ring input of instance 1 was timed from
its partner output of instance 0 on its own clock, in every session and
skew case. The worst slacks in ps are listed below. The ring pins lie
205.8 to 212.2 um apart along the north edges, and the check gives
their wire no delay.

=====  ======  =====  =========  ============  ======
Mode   Corner  Check  Skew case  Through bus   Ring
=====  ======  =====  =========  ============  ======
func   SS      setup  none       +480.8        +9501.7
func   SS      setup  late       +562.8        +9566.7
func   SS      setup  early      +0.8          +0.7
func   FF      hold   none       +82.1         +65.8
func   FF      hold   late       +0.1          +0.8
func   FF      hold   early      +562.1        +9566.8
shift  SS      setup  none       +9539.8       +9501.7
shift  SS      setup  early      +9059.8       +0.7
shift  FF      hold   none       +82.1         +65.8
shift  FF      hold   late       +0.1          +0.8
=====  ======  =====  =========  ============  ======

The shift-mode hold slacks equal the functional ones, and the shift
mode's setup at 10 ns has room to spare in every case not listed. The
binding bits are ``thru_in_tdata[73]`` for hold and
``thru_in_tdata[239]`` and ``ring_in_data[1]`` for setup. An excerpt of
the FF session in the functional mode follows.

.. code-block:: text

   abutment: 257 through-bus pins meet at the shared edge, 0 apart
   ring: 9 pins, 205.8 to 212.2 um between driver and receiver pins
   clocks clk 941 ps, ring_clk 10000 ps, transition 20 ps, scan_en 0

   case   check  bus     skew ps  slack ps   pins  worst endpoint
   none   hold   thru        0.0      82.1    257  u_bsy1/thru_in_tdata[73]
   late   hold   thru       82.0       0.1    257  u_bsy1/thru_in_tdata[73]
   late   hold   ring       65.0       0.8      9  u_bsy1/ring_in_valid

The slacks with no skew equal the limits that the generator derives
from the tables (82.1 and 65.8 ps at FF, 480.8 and 9,501.7 ps at SS),
because it reads the load, the transition and the capacitance ranges as
the timer does. A first version of the generator took the upper end of
each pin's capacitance range on hold paths as well, which put both hold
limits 0.4 to 0.5 ps too high, and the ring then failed at its stated
skew by 0.2 ps.

3. Fault
========

``make two-instances-fault`` raised every hold requirement of
``thru_in_*`` in a copy of the FF model by 92 ps, the stated late limit
and 10 ps more (257 pins, 514 tables). The FF session in the functional
mode failed on that copy as it must, on hold at the through bus alone.

.. code-block:: text

   none   hold   thru        0.0      -9.9    257  u_bsy1/thru_in_tdata[73]
   late   hold   thru       82.0     -91.9    257  u_bsy1/thru_in_tdata[73]
   FAIL hold slack -9.9 ps at u_bsy1/thru_in_tdata[73], skew case none
   FAIL hold slack -91.9 ps at u_bsy1/thru_in_tdata[73], skew case late

The other failures of the check were each seen once on a corrupted
input, as listed below.

===============================================  ==========================================
Input                                            Verdict
===============================================  ==========================================
views without the FF model of the shift mode     missing view, from the generator and from
                                                 the session alike
SS model without the setup and hold arcs of      ``u_bsy1/thru_in_tdata[12]`` unconstrained
``thru_in_tdata[12]``
SS model without the clock arcs of               ``u_bsy1/ring_in_data[3]`` unconstrained
``ring_out_data[3]``
abstract with ``thru_out_tdata[7]`` one M4       ``thru_out_tdata[7]`` does not meet its
track higher                                     partner, in all four sessions
===============================================  ==========================================

4. Clocks of the top
====================

The top clocks have no tree and no wire, and are declared propagated.
Left ideal, the timer takes the models' clock tree paths off their
arcs, the shortest at launch and the longest at capture. On
``thru_in_tdata[73]`` at FF the results are listed below.

==================  ===================  ===================
Timer               Ideal clocks         Propagated clocks
==================  ===================  ===================
the router's timer  +155.4 ps            +82.1 ps
OpenSTA 3.1.0       +159.3 ps            +82.1 ps
==================  ===================  ===================

Ideal clocks thus show the spread of the block's clock tree as hold
slack that the abutment does not have. The integration notes, section
4, ask the chip to time the models with propagated clocks.

5. Final views
==============

Both targets ran again in the own checks of run 18, on the views of the
final layout (commit 4ef92c6), which the sign-off run compared with the
committed ones. The stated skew there is 84 ps (through bus) and 74 ps
(ring) with instance 1 later, and 486 ps and 9,510 ps with it earlier.
The worst slacks in ps are listed below. The shift mode gave the same
hold slacks.

=====  ======  =====  =========  ============  ======
Mode   Corner  Check  Skew case  Through bus   Ring
=====  ======  =====  =========  ============  ======
func   SS      setup  none       +486.6        +9510.2
func   SS      setup  early      +0.6          +0.2
func   FF      hold   none       +84.8         +74.7
func   FF      hold   late       +0.8          +0.7
shift  SS      setup  early      +9059.5       +0.2
=====  ======  =====  =========  ============  ======

The fault copy failed as it must, on hold at the through bus alone:

.. code-block:: text

   FAIL hold slack -9.2 ps at u_bsy1/thru_in_tdata[32], skew case none
   FAIL hold slack -93.2 ps at u_bsy1/thru_in_tdata[32], skew case late
   two instances fault: caught, 2 hold failures at thru_in

6. Not checked
==============

- The ring's wire of about 210 um is not modelled. It only adds delay,
  which helps hold, and the ring's setup slack is over 9 ns.
- The derates of the block's constraints are not applied to the models
  at the top, and the TT corner is not timed.
- Only the abutment paths are timed. The other ports of the pair have
  no constraints in the check.
- The stated limits assume a clock transition of 20 ps at both clock
  pins. The through bus keeps 0.1 ps at its stated late limit, so a
  model that the generator and the timer read differently fails the
  check rather than passing it.
- Sections 2 to 4 ran on a snapshot of an earlier layout, which
  carried one parasitic file of the flow for all corners. Section 5
  and the integration notes use the views of the final layout, with the
  parasitics of each corner.
