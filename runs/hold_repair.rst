..
   ==============================================================
   hold_repair.rst
   Hold repair traced to its causes and cut
   ==============================================================

==========================
Zonda-BSY Hold Repair Run
==========================

1. Starting point
=================

The layout of run 13 passed sign-off with 4,998 hold buffers in the
routing record. Its rebuild from commit 38d17d5 on this machine gave the
same final DEF, and the hold report (``make hold-report``, which sorts
every cell that hold repair inserted by the class of the worst hold
path through it, at FF in both modes) counted 5,046 such cells. The
difference of 48 was not traced further. The classes are listed below.
Required is the data delay from the launch clock that the hold check
needs, own is the path's delay without hold cells, and skew is the
capture clock less the launch clock after pessimism removal, all as
means over the class in ps.

=====================  =====  =====  ========  =====  =====
Class                  Ends   Cells  Required  Own    Skew
=====================  =====  =====  ========  =====  =====
Scan, one leaf         0      0      n/a       n/a    n/a
Scan, two leaves       352    404    25.4      32.8   11.4
Scan, across a gate    1,488  1,840  29.1      34.0   15.1
SRAM input             440    1,938  75.8      48.6   17.8
Port input             177    513    30.5      19.2   n/a
Port output            0      0      n/a       n/a    n/a
Functional             354    348    30.4      47.1   16.5
=====================  =====  =====  ========  =====  =====

No scan link between two flops of one leaf cluster needed a cell: with
no skew such a link has about 18 ps in hand. Every padded link crossed
from one leaf buffer to another, because the chains were stitched by
location before the tree was built. The SRAMs were clocked on the flop
tree, so their flat 50 ps input hold requirement had to be met by cells,
four BUFx2 or BUFx4 to an input. The hold delay cells (HB1 to HB4) were
barred by the platform's ``*xp*`` pattern, which left plain buffers of
about 10 ps each.

2. Changes
==========

All changes are in the clock tree stage and the hold repair of the
later stages. Each was judged on a full rebuild to the final layout.

- The scan chains are stitched again after the tree, leaf cluster by
  leaf cluster, in strips west to east and down and up each strip, and
  cut into chains of 640 or 641 flops (380 on ``ring_clk``). Within each
  half strip the clusters run from the latest clock arrival to the
  earliest. 9,481 of the 9,972 links stay within one leaf. The chain
  count, the shift check and the rule that no chain ends on a
  synchronizer's first stage are unchanged, and ``make
  check-floorplan-final`` now checks the chains of the final layout.
- Each SRAM clock pin hangs on the tree net five levels above the nearest
  free leaf. At SS the SRAMs are clocked at 152 ps on average, against
  261 ps for the registers (clock report of run 18). The write paths
  into the SRAMs had over 560 ps of setup slack, and keep over 480 ps.
  Four levels still left 316 inputs short of the margin.
- The hold delay cells are freed for hold repair alone.
- The hold margin is 10 ps in the functional mode and 4 ps in the shift
  mode, from the drift of hold slack between the tree estimate and the
  final extraction on the starting layout (first percentile: -3.7 ps on
  scan links, -14.4 ps on functional inputs).
- Hold repair pads only the ends that miss the margin. By default it
  also padded ends that met it: on global routes it had inserted about
  1,100 cells where 73 ends missed.
- A routed end under the ECO hold margin starts an ECO round, 5 ps at
  first and 8 ps in the end.
- The port budgets are read again in each stage once its wires are
  valued (section 5).

3. Runs
=======

The rebuilds on the way are listed below, with the flow's own figures
on its extraction of the final layout (setup at SS, hold at FF, both
modes).

=====  ==========================================  ======  ========  =======  =======  ==========
Run    Change                                      Hold    Cell      Setup    Hold     Wire
                                                   cells   area um2  (ps)     (ps)     (um)
=====  ==========================================  ======  ========  =======  =======  ==========
Start  rebuild of 38d17d5                          5,046   8,404     +29.7    +6.5     379,580
A      chains by leaf, SRAMs 4 levels up, HB       2,233   8,119     +35.1    +10.8    375,459
       cells, margins by mode
B      as A, SRAMs 5 levels up, no tree-stage      1,864   8,086     +20.4    +7.7     374,635
       margin
C      as A, SRAMs 5 levels up (ab7727f)           1,967   8,087     +43.7    +7.9     375,083
D      as C, clusters by clock arrival             1,673   8,125     +26.8    +2.5     380,426
E      as D, ECO round on a hold margin            1,752   8,125     +26.8    +13.0    380,465
F      as E, only missed ends padded (77da221)     458     8,045     +27.5    +7.7     379,981
G      as F, functional margin 15 ps               937     8,083     +26.2    +9.4     380,079
H      as F, budgets read after the wires          506     8,047     +30.6    +5.8     379,811
I      as H, ECO hold margin 8 ps (4ef92c6)        517     8,048     +30.6    +8.4     379,815
=====  ==========================================  ======  ========  =======  =======  ==========

Run G tried to buy hold margin on the port inputs with a functional
margin of 15 ps. It doubled the cells, because the functional mode also
times the scan links and padded 279 links within one leaf. Run F passed
a whole sign-off run, but with 0.4 ps of hold at FF on
``thru_in_tdata[104]``, where the flow had seen 7.7 ps (section 5). Runs
H and I mend that, and run I is kept. Its figures in the table are the
flow's own, read with the budgets as sign-off reads them.

4. Result
=========

The classes of the kept layout (run I) are listed below.

=====================  =====  =====  ========  =====  =====
Class                  Ends   Cells  Required  Own    Skew
=====================  =====  =====  ========  =====  =====
Scan, one leaf         0      0      n/a       n/a    n/a
Scan, two leaves       10     10     33.9      38.9   19.9
Scan, across a gate    22     25     35.9      43.2   21.8
SRAM input             0      0      n/a       n/a    n/a
Port input             132    212    28.7      12.5   n/a
Port output            0      0      n/a       n/a    n/a
Functional             259    268    38.0      47.6   24.3
=====================  =====  =====  ========  =====  =====

The picture of the kept layout is ``layout_route.png``.

Of the 517 cells, 480 are hold delay cells (144 HB1, 155 HB2, 137 HB3
and 44 HB4) and 37 are BUFx2 and BUFx4, inserted by hold repair at
placement or resized by setup repair.

The whole sign-off run on the kept layout (run 18) passed, 29 checks,
with the views compared with the committed ones:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 10 s
   PASS  slack        36 of 36 items passed, 778 s
   PASS  clocks       16 of 16 items passed, 1361 s
   PASS  power        4 of 4 items passed, 1478 s
   figures: bench_gbaud=2.1254 synth_cells=46532 die_area_um2=23390 core_area_um2=22696
            cell_area_um2=8047.8 wire_length_um=3.7936e+05 power_mw=71.208 period_ns=0.941
            setup_slack_ns=0.037157 hold_slack_ns=0.005863 timed_endpoints=41502
   SIGNOFF PASS zonda_bsy: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures before and after are listed below, from sign-off: run 13
and a run of the slack check on its rebuilt layout (commit 38d17d5)
before, run 18 after. Slacks are the worst of both modes.

=============================  ================  ================
Figure                         Before            After (run 18)
=============================  ================  ================
Hold cells (hold report)       5,046             517
Placed cells (sign-off)        54,565            49,931
Cell area                      8,404.4 um2       8,047.8 um2
Utilization                    56.1%             54.5%
Setup slack, SS                +37.3 ps          +37.2 ps
Setup slack, TT                +233.3 ps         +238.4 ps
Setup slack, FF                +290.2 ps         +285.9 ps
Hold slack, SS                 +19.6 ps          +15.1 ps
Hold slack, TT                 +12.6 ps          +11.5 ps
Hold slack, FF                 +7.5 ps           +5.9 ps
Power on the workload (TT)     71.6 mW           71.2 mW
Wire length                    379,108 um        379,360 um
=============================  ================  ================

The hold slacks before and after are set by different paths. Before,
the worst at SS and TT were scan links and the worst at FF the input
``thru_in_tdata[30]``. After, all three are the input
``thru_in_tdata[84]``. The flow's own worst hold at FF after its ECO
round was 8.4 ps.

5. Classes that stay
====================

- Port inputs (212 cells). The budgets give every input a minimum delay
  of 0 from the mean clock arrival, and the registers behind the inputs
  are clocked up to about 28 ps after that mean. The budgets are the
  specification's, so the class stays. The whole sign-off run on
  layout F found these paths 5.5 ps (median) to 12.6 ps (first
  percentile) below the flow's reading, 0.4 ps at worst. The
  constraints choose the reference register of a budget, the register
  nearest the mean arrival, when they are read, and each stage had read
  them before its wires were valued. The stages now read them again
  after. On layout F the flow then read 1.2 ps on
  ``thru_in_tdata[104]``, against sign-off's 0.4 ps.
- Functional (268 cells). These are register-to-register transfers
  between units, such as ``corr_mag`` to ``win_mag`` and
  ``buf_wr_data`` to ``wd_q``, whose launch and capture registers sit
  in different clock-gate branches with about 24 ps of skew. Cutting
  them would take skew on purpose at the capture registers, which was
  not tried.
- Scan links between clusters (35 cells). A link that leaves a cluster
  enters one with an earlier arrival only within a half strip. The 491
  links between clusters are not ordered otherwise.

6. Not done
===========

- The hold slack at FF fell from 7.5 to 5.9 ps. The ECO stage keeps
  8 ps in the flow's reading, which still lies about 2.5 ps above
  sign-off's on the worst input. A margin of 10 ps there would restore
  the old figure with a few more cells, and was not run.
- The skew on purpose that would cut the functional class was not
  tried, nor an order of the links between clusters by arrival across
  half strips.
- The hold report attributes a cell to the first end whose worst path
  it is on. Ends that share a cell are counted once.
