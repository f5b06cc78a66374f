..
   ==============================================================
   release_1_1.rst
   ECO provision and re-closure of release 1.1
   ==============================================================

====================================
Zonda-BSY Release 1.1 Layout Runs
====================================

1. Changes
==========

Release 1.1 adds the REVISION register (0x11) and spare cells in the
base layers (specification, section 11), and rebuilds the block on the
outline and the pins of release 1.0. Nothing else in the RTL changed.
The runs below are those of the run table, 20 to 26, with the flow's
figures on its own extraction unless a sign-off run is named.

- REVISION comes from eight tie pairs in ``zbsy_revision``, which
  synthesis keeps as a black box and ``scripts/link_revision.py`` links
  in. The ties and their nets are kept unchanged by every repair, and
  each pair is placed side by side after global placement.
- 58 spare groups are created after global placement on a grid per
  region, laid for 19 um so that the legalizer has 1 um to spend.
- The core size and every pin come from release 1.0. The new netlist
  alone had moved 681 of the 687 pins, and ``place_pin`` rounded the
  shapes of 164 pins 1 nm past the die edge, so the pin plan writes the
  shapes in database units.
- The SRAM clock buffers hang on a feed buffer, six levels up
  (section 3).
- The ECO stage extracts its DEF as sign-off does (section 4).

Synthesis counts 47,409 cells against 46,538 for 1.0 (sign-off counts
47,418 with the linked ties). The REVISION multiplexer entry is a few
gates, and the rest of the difference was not traced: synthesis gives a
different netlist for a changed input. Its estimate of the layout fell
from 3 ps to spare to 30 ps short, which placement repair recovered
(+39.5 ps at SS after placement repair, run 25).

2. Runs
=======

The rebuilds are listed below. Setup is at SS, hold at FF over both
modes, in ps.

=====  =========  =====================================  =======  ======  ======  ========  =========
Run    Commit     Change                                 Setup    Hold    Hold    Wire      Reading
                                                                          cells   (um)
=====  =========  =====================================  =======  ======  ======  ========  =========
(A)    none       spares on a grid for 20 um             +33.3    +8.4    374     364,931   flow
20     59d3717    grid for 19 um                         +27.3    +8.4    441     367,519   flow
21     8c119d3    SRAM feed buffers                      +24.1    +8.2    383     369,338   flow
22     8c119d3    sign-off slack, electrical, clocks     +36.4    +8.5    383     369,338   sign-off
23     c77d586    ECO stage on sign-off's extraction     +36.1    +8.5    383     369,338   flow
24     b726497    whole sign-off, stopped                n/a      n/a     383     369,338   sign-off
25     bfe0ea4    pins of 1.0, nets renamed              +50.3    +8.2    282     366,509   flow
26     bfe0ea4    whole sign-off with record             +54.6    +8.2    328     366,081   sign-off
=====  =========  =====================================  =======  ======  ======  ========  =========

Hold cells are those of the tree stage, and run 26 counts those of the
final layout by the hold report. Run A left a standard-cell point
20.5 um from the nearest group once the groups were legalized, and
was not committed. Run 24 stopped in sign-off's netlist reader, because
the feed buffers and the spare tie nets each had a net of the cell's
own name. The rtl, structure, crossings, equiv, power and ir checks
ended with that error. The names were changed, and the floorplan check
gained a rule that failed that layout with 61 such nets.

3. Register skew
================

The register skew at SS was 16.7 ps at the tree stage of the hold-repair
start (17.9 ps extracted) and 28.7 ps in release 1.0. The tree was the
same in every run of the 1.0 hold repair, with the same 599 nodes and
the same registers on each leaf. Only the net that the six SRAM clock
buffers hang on changed. Five levels up, five of them loaded the net
``clknet_leaf_0_clk``, which feeds 6 of the 10 third-level branches
(5,991 registers). Its load rose from 26.4 to 47.0 fF and its slew from
36 to 60 ps, and those registers came 10 to 17 ps later than the rest.

Each tree net that feeds SRAMs now drives one feed buffer beside its
driver, and the SRAM buffers hang on that. Six levels up keep the SRAMs
ahead of the registers. At the tree stage, on the same placement, the
register skew fell from 21.0 to 10.2 ps, with setup and hold within
4 ps. The clock reports of the final layout are listed below, in ps.

========  ======  ==========  =====  =====  =====  =====
Release   Corner  Sinks       Min    Mean   Max    Skew
========  ======  ==========  =====  =====  =====  =====
1.0       SS      registers   250.6  260.9  279.3  28.7
1.0       SS      SRAMs       142.2  152.3  161.1  18.9
1.1       SS      registers   235.3  241.4  249.2  13.9
1.1       SS      SRAMs       107.0  114.7  121.4  14.4
========  ======  ==========  =====  =====  =====  =====

Sign-off's clock skew figure went from 30.8 ps (run 18) to 14.2 ps
(run 26).

4. Hold reading at the inputs
=============================

On the 1.0 layout the flow read 8.4 ps of hold at FF on
``thru_in_tdata[84]``, and sign-off 5.9 ps. Both readings were
reproduced, and one input was exchanged at a time. The input delay,
the 8 ps uncertainty, the derates, the driving cell, the clocks and the
Liberty set were the same. The layout tool's own extraction gave 7.1%
more total wire capacitance than sign-off's, with the same rules
(-4.5% to +35% by net), and none of its options moved it. Sign-off's
SPEF in the flow's session took the slack from 8.41 to 5.58 ps
(-2.82 ps). Loading the fast corner alone changed the budget's
reference register (+0.24 ps), and sign-off's own session gave 5.86 ps.

The ECO stage now extracts its DEF as sign-off does, with OpenROAD and
the platform's cut resistances, whose SPEF matched sign-off's net for
net. The figures of the final layout are listed below, in ps.

==========  =======  ========  =======  ========
Release     Flow     Sign-off  Flow     Sign-off
            setup    setup     hold FF  hold FF
==========  =======  ========  =======  ========
1.0         +30.6    +37.2     +8.4     +5.9
1.1         +50.3    +54.6     +8.2     +8.2
==========  =======  ========  =======  ========

5. Spare cells
==============

The spare report (``make spare-report``) of the final layout of run 26
is listed below, leakage at TT.

.. code-block:: text

   spare cells and revision ties on build/pnr/final.def, leakage at TT
   group     kind       cell                    count  area um2   leakage nW
   revision  tie_pair   TIEHIx1_ASAP7_75t_L         8      0.35        0.009
   revision  tie_pair   TIELOx1_ASAP7_75t_L         8      0.35        0.017
   spare     ao22       AO22x1_ASAP7_75t_L         58      7.61       42.824
   spare     aoi22      AOI22x1_ASAP7_75t_L        58      8.46       43.947
   spare     flop       SDFHx1_ASAP7_75t_L         58     21.14      148.821
   spare     inv        INVx2_ASAP7_75t_L          58      3.38       60.369
   spare     nand2      NAND2x1_ASAP7_75t_L       116     10.15       43.832
   spare     nor2       NOR2x1_ASAP7_75t_L        116     10.15      120.853
   spare     oai22      OAI22x1_ASAP7_75t_L        58      8.46       43.947
   spare     ring_flop  SDFHx1_ASAP7_75t_L          8      2.92       20.419
   spare     xor2       XOR2x1_ASAP7_75t_L         58     10.15      116.844
   support   tie        TIELOx1_ASAP7_75t_L        58      2.54        0.123
   spare     total                                588     82.41      641.858
   support   total                                 58      2.54        0.123
   revision  total                                 16      0.70        0.026
   placed cells 50923 without fill, of them 1.15% spare cells

The floorplan check found every standard-cell point within 19.6 um of a
group's center, the farthest at (65.1, 86.8) on the west logic's edge
by the south column, against 20 um. Spares and their ties take
85.0 um2, 0.37% of the core, and 0.64 uW of leakage at TT.

6. Not checked
==============

The spare cells are checked for their connections and places, not for
an ECO that uses them: that comes with the next release. Their leakage
is Liberty's figure with no activity. The SRAMs' lead over the
registers and their input hold rest on the typical-only SRAM model.
The flow's stages before the ECO stage still time on the layout tool's
estimates and extraction.
