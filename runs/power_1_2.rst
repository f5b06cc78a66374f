..
   ==============================================================
   power_1_2.rst
   Power of release 1.2 by unit, register and Vt
   ==============================================================

=====================================
Zonda-BSY Release 1.2 Power Analysis
=====================================

1. Layout and activity
======================

The layout is that of release 1.2: the routed ECO layout of run 28
(``build/eco/pnr/final.def``) with the sign-off parasitics of run 29 at
each corner. It was read as it stands and not rebuilt. The tables come
from one call on the main line, which reuses the activity and report
rules of the integration notes, section 12:

::

  make power-analysis POWER_DIR=build/power_1_2 POWER_DEF=build/eco/pnr/final.def \
    POWER_SPEF=build/signoff/zonda_bsy_eco/parasitics/%.spef

The activity windows are those of section 12.2. The sustained window
runs from cycle 3,675 to cycle 8,220 of the workload case (4,545
cycles, 3,458.6 to 7,735.5 ns at 0.941 ns). The idle window runs from
3,000 to 5,000 ns of the idle testbench. Both simulations ran on the
netlist written from the ECO layout, without cell delays, and ended as
the rules require (``stopped 0 timeout 7735491`` and ``ran 0 finish
5000000``). Every pin was annotated.

``flow/power_analysis.tcl`` writes the power of every cell and the
activity of every pin of one case, in the same tool and with the same
inputs as the power reports. ``flow/power_vt.tcl`` runs in OpenROAD's
own timer at SS and writes every cell's leakage in the idle window and
its worst setup slack in the functional mode.
``scripts/power_analysis.py`` turns both into the tables below, which
``build/power_1_2/analysis/tables.rst`` holds in full. Power is at TT
(0.70 V, 25 °C) unless SS is named.

2. Power by unit
================

The logic draws 35.16 mW on the sustained workload and 8.79 mW idle.
Every cell is counted once. A register belongs to the unit of its
name. A combinational cell belongs to the register, SRAM or port that
its output reaches in the fewest cells, and a cell whose output drives
nothing to the register that drives it. The clock tree's buffers are
kept apart in their own row, and the eight clock gates sit in their
units.

The power of each unit is listed below in mW, split into registers,
clock network and combinational logic.

==========================  =====  =====  =====  =====  =====  =====  =====  =====
Unit                        Sustained                   Idle
--------------------------  --------------------------  --------------------------
\                           Reg    Clock  Logic  Total  Reg    Clock  Logic  Total
==========================  =====  =====  =====  =====  =====  =====  =====  =====
u_front.u_correlator         4.62   0.00   6.18  10.80   1.32   0.00   0.03   1.35
u_drain.g_lane.u_farrow      2.89   0.00   2.92   5.80   0.00   0.00   0.02   0.02
Clock tree                   0.00   5.13   0.00   5.13   0.00   2.83   0.00   2.83
u_thru                       1.32   0.00   1.19   2.51   0.69   0.00   0.00   0.69
u_drain.u_window             0.91   0.00   0.67   1.58   0.00   0.00   0.00   0.00
u_drain.g_lane.u_derotator   0.23   0.00   1.18   1.42   0.00   0.00   0.01   0.01
u_front.u_search             1.12   0.00   0.27   1.40   0.17   0.00   0.00   0.17
u_front.u_ingest             1.09   0.00   0.25   1.33   0.98   0.00   0.00   0.98
g_buffer[0]                  0.36   0.00   0.41   0.77   0.20   0.00   0.00   0.20
u_front.u_estimator          0.62   0.00   0.06   0.68   0.58   0.00   0.01   0.59
u_config                     0.56   0.00   0.01   0.57   0.57   0.00   0.00   0.57
u_drain, own                 0.50   0.00   0.01   0.51   0.50   0.00   0.00   0.51
u_drain.u_timing_acc         0.39   0.00   0.07   0.45   0.00   0.00   0.00   0.00
u_drain.u_phase_acc          0.33   0.00   0.12   0.45   0.00   0.00   0.00   0.00
g_buffer[1]                  0.36   0.00   0.08   0.44   0.20   0.00   0.00   0.20
g_buffer[2]                  0.36   0.00   0.07   0.43   0.20   0.00   0.00   0.20
u_drain.u_read_seq           0.31   0.00   0.04   0.35   0.03   0.00   0.00   0.03
u_front, own                 0.20   0.00   0.00   0.20   0.21   0.00   0.00   0.21
u_drain.u_output             0.11   0.00   0.07   0.19   0.08   0.00   0.00   0.08
Spares                       0.08   0.00   0.00   0.08   0.08   0.00   0.00   0.08
u_ring                       0.05   0.00   0.00   0.05   0.05   0.00   0.00   0.05
Other (top, resets)          0.00   0.00   0.01   0.01   0.00   0.00   0.00   0.00
All                         16.40   5.14  13.62  35.16   5.86   2.83   0.10   8.79
==========================  =====  =====  =====  =====  =====  =====  =====  =====

The correlator alone draws 31% of the sustained figure, and the two
Farrow lanes 16%. Idle, the clock tree and the ungated registers of the
front, the through bus and the configuration unit make up nearly all of
it. The write data of the three buffers is fanned out by one buffer
tree, which is counted with ``g_buffer[0]``.

The sum over the cells is compared below with the power reports of the
same layout and windows (the rule of section 12.1), in mW.

=========  ==========  =====  =============  ============  ============  =====
Case       Sequential  Clock  Combinational  Logic, 12.1   Sum of cells  Gap
=========  ==========  =====  =============  ============  ============  =====
Sustained  16.40       5.14   13.62          35.16         35.16         0.00
Idle       5.86        2.83   0.10           8.79          8.79          0.00
=========  ==========  =====  =============  ============  ============  =====

The integration notes, section 12.1, give 35.6 and 8.9 mW for the 1.1
layout of run 26, read with the extraction of the hand-off views. The
1.2 figures lie 0.44 and 0.11 mW below them. The layouts differ in 13
nets, and the parasitics come from two extractions. The gap was not
traced further. Sign-off's 22.9 mW of logic in run 29 (70.876 mW less
47.967 mW of SRAMs) is the whole workload run, reset and idle tail
included, and section 12.3 gives the steps between the two kinds of
figure.

3. Clock network
================

The ``clk`` tree holds 450 buffers in nine levels from the port, with
the eight clock gates at levels 4 to 6, and the ``ring_clk`` tree 26
buffers in three levels. Level 7 feeds most registers directly, and
level 8 lies mostly behind the gates, since its power drops from 0.98
to 0.16 mW idle. Each level is listed below with its power in mW.

========  ======  =======  =====  =========  =====  ==========================
Clock     Level   Buffers  Gates  Sustained  Idle   Masters
========  ======  =======  =====  =========  =====  ==========================
clk        1            1      0      0.013  0.013  BUFx12f
clk        2            2      0      0.050  0.050  BUFx12f
clk        3           10      0      0.159  0.159  BUFx12f, BUFx6f
clk        4            7      2      0.044  0.041  BUFx8, ICGx1, BUFx4f
clk        5            8      3      0.106  0.079  BUFx12f, ICGx1, BUFx8
clk        6           29      3      0.464  0.278  BUFx8, BUFx12f, ICGx1
clk        7          263      0      3.183  1.908  BUFx6f (183), BUFx12f (78)
clk        8          119      0      0.977  0.157  BUFx12f (81), BUFx6f (37)
clk        9           11      0      0.112  0.112  BUFx6f
ring_clk  1 to 3       26      0      0.033  0.033  BUFx12f
All                   476      8      5.140  2.830
========  ======  =======  =====  =========  =====  ==========================


The gates pass the shares of ``clk`` edges listed below. Three of them
are open in every sustained cycle, and all are closed idle.

========================================  =====  =========  ====
Gate                                      Sinks  Sustained  Idle
========================================  =====  =========  ====
u_drain.u_gate.u_icg                      2,358     100.0%  0.0%
u_front.u_correlator.u_search_gate.u_icg    992     100.0%  0.0%
u_front.u_search.u_word_gate.u_icg          426     100.0%  0.0%
u_front.u_estimator.u_est_gate.u_icg        774       6.3%  0.0%
g_buffer[0].u_buffer.u_wr_gate.u_icg        128      33.7%  0.0%
g_buffer[1].u_buffer.u_wr_gate.u_icg        128      32.5%  0.0%
g_buffer[2].u_buffer.u_wr_gate.u_icg        128      33.8%  0.0%
u_front.u_correlator.u_uw_gate.u_icg        396       0.2%  0.0%
========================================  =====  =========  ====

4. Register groups
==================

A group is one RTL register with its bits. For an edge-triggered flop
simulated without delays, Q can change only at a rising clock edge, and
it changes exactly when D differs from Q. The share of rising edges in
which D equals Q is therefore 1 - TC(QN) / (TC(CLK) / 2) over the
window, summed over the group's bits. The script stops when any
register toggles more often than its clock rises, and it was seen to
stop on a copy of the sustained activity with one bit of
``u_thru.stage1_q`` tripled. On the real activity the largest ratio is
1.000, at ``u_drain.beats_left_q[0]``, the counter's low bit.

The share was checked on registers of known behaviour, listed below
with their rising edges and Q toggles a cycle on the sustained
workload.

========================  ====  =====  =========  ======  ======================================
Group                     Bits  Edges  Q toggles  D==Q    Expected
========================  ====  =====  =========  ======  ======================================
u_thru.stage1_q            257  1.000      0.501   49.9%  random word every cycle, so 50%
u_thru.stage2_q            257  1.000      0.501   49.9%  as stage 1, a cycle later
u_front.u_ingest.in_data    64  1.000      0.507   49.3%  random samples, so about 50%
u_drain.beats_left_q        11  1.000      0.182   81.8%  binary down-counter of 11 bits
u_drain.run_q                1  1.000      0.000  100.0%  drain runs through the window
u_config.hold_q            115  1.000      0.000  100.0%  no commit in the window
========================  ====  =====  =========  ======  ======================================

The 15 groups of highest sustained power are listed below with their
clock edges a cycle, D==Q share, power in mW and the existing signal
that could open a gate for them. The enable duty comes from the
register that carries that signal where one exists. Otherwise it is
taken as one less the D==Q share, the least that any enable can have,
and marked "at least".

==============================  ====  =====  ======  =====  ====  ============  ===================================
Group                           Bits  Edges  D==Q    mW,    mW,   Enable duty   Enable
                                                     sust.  idle
==============================  ====  =====  ======  =====  ====  ============  ===================================
u_front.u_correlator.history     992   1.00   49.3%   2.26  0.00          100%  gated on word_valid already
u_thru.stage1_q                  257   1.00   49.9%   0.68  0.34  at least 50%  none, thru_out repeats thru_in
u_thru.stage2_q                  257   1.00   49.9%   0.64  0.34  at least 50%  none, as stage 1
u_front.u_correlator.s1_a        176   1.00   47.3%   0.48  0.24          100%  tag_valid[0]
u_front.u_correlator.s1_b        176   1.00   47.4%   0.48  0.24          100%  tag_valid[0]
u_drain.u_window.window_q        192   1.00   49.4%   0.47  0.00  at least 51%  gated on the drain's enable already
u_drain.queue_q                  266   1.00  100.0%   0.35  0.35   at least 0%  enqueue, launch_queued
u_drain.u_window.taps            128   1.00   49.4%   0.35  0.00  at least 51%  gated on the drain's enable already
u_front.u_search.win_b           112   1.00   46.7%   0.27  0.00          100%  gated on corr_valid already
u_front.u_search.win_a           112   1.00   46.9%   0.27  0.00          100%  gated on corr_valid already
u_front.u_search.win_mag         128   1.00   73.8%   0.25  0.00          100%  gated on corr_valid already
u_front.u_ingest.edge_after      192   1.00  100.0%   0.24  0.26   at least 0%  fill_close of the filling buffer
u_front.u_ingest.edge_before     192   1.00  100.0%   0.24  0.26   at least 0%  fill_open of the opened buffer
g_buffer[1].u_buffer.capture_q   128   1.00   91.5%   0.20  0.17         33.8%  rd_valid_q
g_buffer[0].u_buffer.capture_q   128   1.00   91.5%   0.20  0.17         33.5%  rd_valid_q
==============================  ====  =====  ======  =====  ====  ============  ===================================

The other listed groups, 60 in all, are in the full tables. Among them
are the correlator's stages 2 to 4 (0.13 to 0.20 mW each, enable
``tag_valid[1]`` or ``[2]``), the configuration's ``hold_q`` and
``snapshot_q`` (0.15 mW each, ``cfg_load`` and ``sts_load``), the third
buffer's capture (0.19 mW), the input word (0.16 mW,
``smp_tvalid``), the Farrow lanes' delay lines (0.05 to 0.13 mW each,
behind the drain's gate) and the estimator's captures (0.04 to 0.06 mW
each, ``cap_valid``). The groups below 0.05 mW and 32 bits are
summed by unit below, in mW.

==========================  ====  =========  ====
Unit                        Bits  Sustained  Idle
==========================  ====  =========  ====
u_drain.g_lane.u_farrow      810       1.91  0.00
u_front.u_estimator          936       0.36  0.31
u_drain.u_phase_acc          230       0.33  0.00
u_drain.u_read_seq           192       0.31  0.03
u_front.u_search             149       0.24  0.10
u_drain.u_timing_acc         155       0.22  0.00
u_front, own                 155       0.20  0.21
u_front.u_ingest             129       0.18  0.17
u_config                     127       0.17  0.17
u_drain, own                 112       0.15  0.15
Spares                        66       0.08  0.08
g_buffer[0] to [2]            66       0.12  0.09
u_front.u_correlator          44       0.04  0.04
u_ring                       250       0.03  0.03
u_drain.u_output              17       0.02  0.02
==========================  ====  =========  ====

The clock pin of an SDFHx1 takes 1.25 fJ an edge at TT, the median over
4,709 registers of the idle case whose D and Q stayed still. At
1.0627 GHz that is 1.33 uW a register, and the leaf buffers add about
0.5 uW more.

5. Combinational blocks
=======================

Each block is the logic captured by its registers, as counted in
section 2. The correlator computes a magnitude for every word of every
fill, but the search takes it only for keys in the search window
(``ctx_low`` to ``ctx_high``, 16 words with the workload's window of 64
positions) and the postamble capture takes it at ``post_end``, about 2
words. The drain's blocks run in every sustained cycle, since
``sym_tvalid`` is 1 throughout.

The blocks are listed below with their power in mW and the share of
sustained cycles in which their result is not used.

===================================  =====  =====  =====  ======  ===============================
Block                                Cells  mW,    mW,    Unused  Evidence
                                            sust.  idle
===================================  =====  =====  =====  ======  ===============================
Correlator group sums (stage 1)      6,840   4.08  0.021  96.5%   window and postamble, 18 of 512
                                                                  words
Correlator A and B (stage 2)           612   0.32  0.001  96.5%   as stage 1
Correlator squares (stage 3)         1,637   0.82  0.006  96.5%   as stage 1
Correlator magnitude (stage 4)         430   0.08  0.001  96.5%   as stage 1
Correlator history input             1,058   0.88  0.001  96.5%   as stage 1
Peak refinement and captures         1,418   0.27  0.004  99.6%   cap_valid duty 0.4%
Estimator CORDIC, divider, mults     4,799   0.06  0.010  93.7%   estimator gate open 6.3%
Read sequencer and window            2,624   0.71  0.004   0.0%   sym_tvalid duty 100%
Farrow interpolators                 6,960   2.92  0.020   0.0%   sym_tvalid duty 100%
Derotators                           2,496   1.18  0.014   0.0%   sym_tvalid duty 100%
Phase accumulator and sine table     1,890   0.12  0.003   0.0%   sym_tvalid duty 100%
Timing accumulator                     519   0.07  0.001   0.0%   sym_tvalid duty 100%
Reciprocal                             147   0.00  0.000  100.0%  busy_q duty 0%
===================================  =====  =====  =====  ======  ===============================

The ``cap_valid`` duty of 0.4% is two captures a 512-cycle slot, the
preamble and the postamble, as the RTL gives. The estimator's logic is
already behind its gate, so little is left to save there.

6. Leakage by Vt
================

Every cell of the layout is LVT or SLVT. RVT cells are on the flow's
dont-use list. The
worst setup slack at SS over all cells is +54.6 ps, as in sign-off. A
cell's slack is the worst over its pins in the functional mode with
sign-off's SS parasitics.

The cells of each class are listed below with their leakage in mW idle
at SS, and the leakage of those with more than 100 ps of slack, also at
TT.

=====  ======  =====  =======  =====  =======  =====  =============  =============
Vt     Cells   Share  Area,    Share  Leakage  Share  Over 100 ps,   Over 100 ps,
                      um2                             SS             TT
=====  ======  =====  =======  =====  =======  =====  =============  =============
LVT    46,689  91.5%  7,707.1  94.8%    0.704  68.8%          0.622         0.065
RVT         0   0.0%      0.0   0.0%    0.000   0.0%          0.000         0.000
SLVT    4,317   8.5%    421.3   5.2%    0.320  31.2%          0.131         0.021
All    51,006         8,128.4           1.024                 0.753         0.087
=====  ======  =====  =======  =====  =======  =====  =============  =============

The cells and their leakage (mW) by worst setup slack at SS are listed
below, with the slack bins in ps. No cell lies below 50 ps.

=====  =====  =====  =======  =======  =======  ========
Vt     < 25   25-50  50-100   100-200  > 200    No timed
                                                path
=====  =====  =====  =======  =======  =======  ========
LVT    0      0      4,085    13,509   29,095   0
       0.000  0.000  0.082    0.212    0.410    0.000
SLVT   0      0      2,393    1,719    205      0
       0.000  0.000  0.189    0.119    0.013    0.000
=====  =====  =====  =======  =======  =======  ========

7. SRAM enables
===============

The chip and write enables of each SRAM are listed below as the share
of the window in which they are 1.

============================  ========  ========  ========  ========
SRAM                          CE, sust  WE, sust  CE, idle  WE, idle
============================  ========  ========  ========  ========
g_buffer[0].u_buffer.u_bank0     50.3%     16.9%      0.0%      0.0%
g_buffer[0].u_buffer.u_bank1     50.3%     16.9%      0.0%      0.0%
g_buffer[1].u_buffer.u_bank0     50.0%     16.2%      0.0%      0.0%
g_buffer[1].u_buffer.u_bank1     50.0%     16.2%      0.0%      0.0%
g_buffer[2].u_buffer.u_bank0     49.6%     16.9%      0.0%      0.0%
g_buffer[2].u_buffer.u_bank1     49.6%     16.9%      0.0%      0.0%
============================  ========  ========  ========  ========

The function needs one write a sample word while a fill runs. Each
buffer fills for one slot in three and its words alternate between the
banks, so each bank needs writes in 1/6 of the cycles (16.7%), as
measured. The read sequencer reads words wb + 1 and wb + 2 in every
position cycle, so both banks of the draining buffer are read in every
cycle, 1/3 of the cycles a bank (33%, CE less WE). Positions advance
about one word a cycle, so every word is read twice. Read once, a bank
would need reads in 16.7% of the cycles, and CE in 33% rather than 50%.
This is an estimate only. The SRAM model charges every clock edge
whatever its enables (3.01 mW a bank sustained, 2.99 mW idle), so no
saving can be measured here, and the SRAM clock pins stay on the tree.

8. Candidates
=============

A gate's saving is estimated as (1 - enable duty) x (the group's
clock-pin internal power + its share of its leaf buffer's power). The
clock-pin power is the energy of section 4 times the group's edges, and
the leaf share is the leaf buffer's internal and switching power
divided among the pins of its net. For the correlator, the whole power
of the gated registers and of the logic that they feed is counted,
because that logic stops with them. The gates' own power and their
enable logic are not subtracted.

The candidates are ranked below with their predicted saving in mW.

=  ===================================  =============================  =====  ====
#  Group or block                       Enable                         mW,    mW,
                                                                       sust.  idle
=  ===================================  =============================  =====  ====
1  Correlator history (but the newest   search window from ctx_word,    9.50  1.32
   word) and stages 1 to 4, with their  ctx_low, ctx_high, and the
   logic                                approach to post_end; idle by
                                        tag_valid
2  Ingest edge words (edge_before,      fill_open and fill_close of     0.70  0.70
   edge_after)                          each buffer
3  Drain hand-off queue (queue_q)       enqueue, launch_queued          0.48  0.48
4  Buffer read captures (capture_q,     rd_valid_q of each bank         0.47  0.71
   three buffers)
5  Estimator and search captures        cap_valid, est_valid            0.46  0.46
   (pre_*, job_*, cap_*, est_*)
6  Configuration hold and snapshot      cfg_load, sts_load              0.43  0.43
7  Per-fill latches and active word     fill_open, cfg_load             0.28  0.28
   (buf_recip, buf_len, act_uw_q)
8  Input word (in_data)                 smp_tvalid                      0.00  0.12
9  SLVT cells with over 100 ps of       Vt recovery to LVT, at most     0.02  0.02
   slack (1,924)
=  ===================================  =============================  =====  ====

Items 2 to 7 need only a gate in place of an existing load enable and
together save about 2.8 mW sustained and 3.1 mW idle. Item 1 holds three
quarters of the reachable saving. It is an estimate for the workload's search
window (positions 0 to 63): the correlator must run in about 54 of the
512 words of a slot (words 0 to 35 for the window with its 62-sample
history and pipeline, and about 18 words before the postamble capture).
A wider window costs saving in proportion. The newest history word
must keep loading, because it is the before-edge word of the next fill.
Together, items 1 to 8 would take the logic to about 22.8 mW sustained
and 4.3 mW idle at TT.

9. Not measured
===============

- The savings are estimates from this layout's activity. No gated
  design was simulated, and no gate's own power was added.
- The correlator's open share comes from the RTL and the workload's
  configuration, not from a simulation of the gate.
- Glitches are not counted, because the activity comes from runs
  without cell delays.
- The SRAMs' saving cannot be measured with the kit's model.
- A Vt swap's effect on slack was not timed, and the leakage of the RVT
  versions of the LVT cells was not looked up.
- The whole workload run, FF and the SS sustained case were left out of
  the tables. The SS reports of both windows were made and give 29.65 mW
  sustained and 8.10 mW idle.
- The 0.44 mW between the 1.1 figures of section 12.1 and these was not
  traced.
