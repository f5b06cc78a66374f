..
   ==============================================================
   release_1_2.rst
   Metal-only ECO of release 1.2 on the 1.1 layout
   ==============================================================

====================================
Zonda-BSY Release 1.2 ECO Runs
====================================

1. Change
=========

Release 1.2 makes a commit written while PENDING is 1 set REFUSED, and
REVISION read 0x12 (interface specification, sections 3.2 and 3.3). In
the RTL that is the enable and data of ``refused_q`` in ``zbsy_ring``
and two tie pairs of ``zbsy_revision``, carried in
``eco/release_1_2.patch``. The layout is the routed 1.1 database of run
27, rebuilt by ``make`` from the unchanged 1.1 sources, and
``make eco-layout`` edits it in three steps:

- ``eco/edit.tcl`` finds the AO33 that drives ``u_ring.refused_q`` and
  the decode, ``pending_q`` and ``set_valid`` nets behind it by
  structure, takes the nearest free NOR2x1, NAND2x1 and INVx2 by query,
  clears dont_touch on exactly the cells and nets that it edits, rewires
  them as the specification, section 11.3, gives, moves REVISION bits 0
  and 1 to the other cells of their pairs, sets dont_touch again and
  removes the wires of the touched nets alone.
- ``eco/route.tcl`` reads the edited DEF in a session of its own, makes
  every other routed net special with its segments and vias copied one
  for one, and routes the touched nets on M2 to M4.
- ``eco/splice.py`` puts the routed nets into the edited DEF, and
  ``eco/finish.tcl`` checks the whole layout with the router's checker,
  extracts it as sign-off does and reports the changed paths.

No cell was added, removed, moved or resized, no filler was touched and
no detailed placement ran. The edit, routing and checks take under two
minutes.

2. Edit
=======

The edit's log names the cells and nets that it found.

::

  eco: AO33 _079687_, OR3 _069347_, decode _028593_ net361
  eco: set_valid _028583_, pending QN _009911_
  eco: spare spare_19_nor2_0, 8.53 um from refused_q
  eco: spare spare_19_nand2_0, 8.53 um from refused_q
  eco: spare spare_19_inv_0, 8.53 um from refused_q
  eco: 15 touched nets: _009911_ _009989_ _009990_ _028583_ _028584_ ...
  eco: 55812 nets held with 990600 shapes, 15 to route

dont_touch was set on the three spares, their tie net
``spare_19_low``, the four revision ties and their four nets, and was
cleared on those alone and set again. The AO33 and the other edited
nets carried none.

The touched nets and their wire before and after the ECO are listed
below. Eleven were routed; the other four are left with one pin.

===============================  =====  ========  ========  ==================
Net                              Pins   1.1 (um)  1.2 (um)  Role
===============================  =====  ========  ========  ==================
``eco_commit_write``             3      new       9.92      NOR2 to A2 and INV
``eco_commit_write_n``           2      new       8.23      INV to B2
``eco_refuse_data``              2      new       9.20      NAND2 to A3
``net361``                       4      8.75      17.21     decode term, +NOR2
``_028593_``                     4      1.08      4.17      decode term, +NOR2
``_009911_``                     5      3.67      14.76     pending QN, +NAND2
``_028583_``                     4      2.79      6.97      set_valid, +NAND2
``spare_19_low``                 21     9.06      9.17      tie, 5 inputs off
``net1699``                      2      1.24      1.19      lost B2
``net3416``                      1      0.38      0         lost A2
``_028584_``                     1      0.65      0         lost A3
``_009989_``, ``_009990_``       2      0.22,     0.31,     REVISION bits 0, 1
                                        0.32      0.20
``open_tie[0]``, ``[1]``         1      0         0         open tie outputs
All                                     28.16     81.33
===============================  =====  ========  ========  ==================

The provision's estimate (specification, section 11.2) was at most
about 40 um of wire on a changed path. The paths through the spares
added 18.4 um (``net361`` and ``eco_commit_write`` to A2), 26.6 um
(on to B2 through the inverter) and 20.3 um (``_009911_`` and
``eco_refuse_data`` to A3).

The touched nets are drawn below over the held wires in grey (M2 red,
M3 green, M4 yellow), with the edited cells filled: the spares of group
19 left of center, the AO33 and ``refused_q`` at the bottom and the two
revision tie pairs at the top right (``make eco-picture``, from the DEF
of run 28).

.. image:: eco_wires.png
   :width: 400
   :alt: Touched nets of the release 1.2 ECO over the held wires

3. Masks
========

``eco/compare_masks.py`` compares the wiring of the 1.1 and 1.2 DEFs
shape by shape. Thirteen nets changed their wires, the special wiring
did not change, and the shapes below were removed and added.

======  =======  =====
Layer   Removed  Added
======  =======  =====
V1      28       29
M2      47       57
V2      35       61
M3      27       55
V3      4        26
M4      2        14
======  =======  =====

The change therefore needs new masks for V1, M2, V2, M3, V3 and M4. M1
and every layer from V4 up are unchanged, which sign-off's frozen check
confirms with those layers listed.

4. Timing and checks
====================

The worst paths into ``refused_q`` on each layout, with each one's own
extraction, are listed below (``make eco-reports``). ``ring_clk`` has a
period of 10 ns, and the worst setup path starts at the ring input
``ring_in_valid``, whose constraint places it late in the cycle.

=============================  ===========  ===========
Path into ``refused_q``        Release 1.1  Release 1.2
=============================  ===========  ===========
Setup at SS, arrival           4,317.1 ps   4,321.5 ps
Setup at SS, slack             +5,741.3 ps  +5,736.8 ps
Hold at SS, slack              +49.6 ps     +53.7 ps
Hold at FF, slack              +22.0 ps     +21.5 ps
=============================  ===========  ===========

The paths through each new net, in the ECO's own report, have setup
slack at SS of +5,736.8 ps (``eco_commit_write`` and
``eco_commit_write_n``) and +9,249.1 ps (``eco_refuse_data``), and hold
slack at FF of +21.5, +23.4 and +54.5 ps. The worst setup path gained
4.4 ps, against the provision's estimate of 10 to 15 ps for 40 um.

The router's checker found no marker on the whole ECO layout, and its
stricter reading counted 3,475 line ends near a block against 3,473 on
1.1. A copy with one M2 segment of ``eco_commit_write`` drawn into
``eco_refuse_data`` gave 5 markers; that copy was made by hand and is
not part of a target.

5. Runs
=======

The runs are listed below. Setup is at SS, hold at FF over both modes,
in ps.

=====  =========  =====================================  =======  ======  ========  =========
Run    Commit     Change                                 Setup    Hold    Wire      Reading
                                                                          (um)
=====  =========  =====================================  =======  ======  ========  =========
28     e006107    ECO layout on the 1.1 database         +50.3    +8.2    366,562   flow
29     b3791d1    whole ECO sign-off with record         +54.6    +8.2    366,134   sign-off
=====  =========  =====================================  =======  ======  ========  =========

Run 28 is ``make eco-layout`` on the scripts of commit e006107, and
later commits left them unchanged, so every later build made the same
DEF. Its setup and hold are the flow's reading on its own extraction.

6. Sign-off
===========

Run 29 is the whole sign-off run of ``signoff/zonda_bsy_eco.toml`` with
``--record``, which wrote the configuration's first rows into
``runs/signoff.csv``. It passed every check in 34 minutes:

::

  PASS  frozen       19 of 19 items passed, 247 s
  PASS  equiv        6 of 6 items passed, 396 s
  PASS  slack        36 of 36 items passed, 664 s
  PASS  gatesim      24 of 24 items passed, 1612 s
  PASS  drc          3 of 3 items passed, 1812 s
  PASS  mutants      2 of 2 items passed, 2030 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS zonda_bsy_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures against those of 1.1 (run 26) are listed below.

==========================  ==============  ==============
Figure                      Release 1.1     Release 1.2
==========================  ==============  ==============
Setup at SS, FF             +54.6, +291.3   +54.6, +291.3
Hold at FF, SS              +8.2, +20.0     +8.2, +20.0
Clock skew, port skew       14.2, 6.6 ps    14.2, 6.6 ps
Wire                        366,081 um      366,134 um
Power at TT                 70.9 mW         70.9 mW
IR drop                     0.83%           0.83%
Stock DRC markers           34,937          34,939
Cells added, removed,       n/a             0, 0, 0, 0
moved, resized
Nets rerouted               n/a             13
==========================  ==============  ==============

Sign-off's DRC runs on 49 sampled windows. Window 4, from (48.1, 88.7)
to (59.1, 99.7) um, holds the spare group, ``refused_q`` and 112 of the
139 distinct points of the touched nets' wires (``make
eco-drc-windows``). The revision ties near (59, 103) um and the wires
east of x = 59.1 um lie in no checked window, and there the router's
checker, which found no violation on the whole layout, stands alone.

7. Tried and not kept
=====================

- Highlighting the touched nets with OpenROAD's ``select``, which does
  not work without its GUI, and drawing them as SVG, which the image
  converter rendered without colors. The picture above is drawn by
  KLayout from the DEF's shapes instead.
- A routed proof of the 1.1 layout against the 1.2 RTL that names
  ``refused_q``: with the reset named, with the 1.1 synthesis stages
  and with paired registers the checker either gave no proof without a
  point or could not pair 18,297 registers. The commits case on both
  netlists names the failing read instead (``make eco-gate-commits``).
