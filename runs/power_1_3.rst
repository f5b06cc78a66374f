..
   ==============================================================
   power_1_3.rst
   Power of release 1.3 against release 1.2 and the plan
   ==============================================================

=====================================
Zonda-BSY Release 1.3 Power Record
=====================================

1. Layout and activity
======================

The layout is run 33 of the run table (commit d6e8a0d): the gated RTL
of the specification, section 12, with its clock gates placed and
copied and the threshold recovery of the ECO stage. The tables come
from the same rules as those of release 1.2 (run record "Release 1.2
Power Analysis"), with the same windows: the sustained workload from
cycle 3,675 to 8,220 of the workload case and idle from 3,000 to 5,000
ns of the idle testbench, both on the routed netlist without cell
delays. Two extractions were read, as for release 1.2:

::

  make power-analysis POWER_DIR=build/power_1_3s \
    POWER_SPEF=build/signoff/zonda_bsy/parasitics/%.spef
  make power-analysis POWER_DIR=build/power_1_3

The first reads sign-off's parasitics of run 34 and is the one
compared with the 1.2 analysis. The second reads the hand-off views'
extraction, as the integration notes do. Every pin was annotated in
both. A first try of the second left 96,225 pins without activity: the
simulator treats the kit's models as cells and wrote none of their
pins, and the recovered layout uses RVT cells as the kit models them.
The file list now wraps every cell (``tests/scan/gate_files.py``,
commit c30c124).

2. Against the targets
======================

The logic power of release 1.3 is listed below in mW at TT, against
release 1.2, the plan's prediction and the target.

=================================  ======  ==========  ======  ======
Figure                             1.2     Predicted   1.3     Target
=================================  ======  ==========  ======  ======
Sustained, sign-off extraction     35.16   22.8        21.29   30.0
Idle, sign-off extraction          8.79    4.4         3.13    4.5
Sustained, hand-off extraction     35.6                21.54   30.0
Idle, hand-off extraction          8.9                 3.14    4.5
Sign-off's workload run            22.91               12.01   20.0
Leakage at SS, idle                1.024               0.706   1.02
=================================  ======  ==========  ======  ======

The hand-off figures of 1.2 are those of the integration notes on the
1.1 layout (run 26), which the ECO changed in 13 nets of the ring node
only. Sign-off's figure is ``power_mw - macro_power_mw`` of its
workload run, the whole workload case from reset to its last check.

3. Savings by change
====================

The savings of each unit are listed below in mW at TT on the sign-off
extraction, measured as the difference of the two analyses, against
the saving that the 1.2 analysis predicted for its gates. The
prediction counted each group's clock pins and its share of the leaf
buffers, but for the correlator, whose logic stops with its stages.

=============================  ============  ============  ============  ============
Unit                           Predicted,    Measured,     Predicted,    Measured,
                               sustained     sustained     idle          idle
=============================  ============  ============  ============  ============
Correlator                     9.50          8.86          1.32          1.29
Ingest                         0.98          0.58          0.98          0.75
Peak search (not gated)        0             0.62          0             0.00
Estimator                      0.46          0.53          0.46          0.56
Configuration unit             0.43          0.55          0.43          0.55
Buffers, three                 0.47          0.41          0.71          0.60
Drain, own registers           0.48          0.39          0.48          0.50
Drain, read sequencer and      0             0.02          0             0.11
output (beat gate)
Clock tree                     in the rows   1.21          in the rows   1.28
                               above                       above
Drain datapath and through     0             0.67          0             0.00
bus (not gated)
All                            12.3          13.87         4.4           5.66
=============================  ============  ============  ============  ============

The correlator saved 8.86 mW of the predicted 9.50: its stages load
on 36 of the 513 words of a fill and its older sample line on 52, as
the plan's ranges give, but the stage-1 adder trees still see the
incoming word and the newest line word change in every cycle (1.32
mW of combinational power remain). The peak search was not gated, but
its comparators see stale magnitudes outside the needed words and
toggle less. The ingest unit saved less than predicted on the
sustained workload, because its input word and write data still load
in every cycle (0.16 and 0.15 mW). The clock tree lost 1.21 mW
sustained and 1.28 mW idle below the gates, although it grew from 476
to 791 buffers with the gates' copies. The drain datapath and the
through bus, which carry data in every sustained cycle, changed by
0.67 mW together (Farrow lanes 0.34, through bus 0.16, window 0.11,
derotators 0.07), with the threshold recovery's cells and the new
extraction; that was not traced further.

4. Clock gates
==============

The gates of release 1.3 pass the shares of ``clk`` edges listed below
on the sustained workload; idle, every gate but the status gate (1.6%)
is closed. A copy passes the share of its gate.

================================================  =====  =========
Gate                                              Regs   Sustained
================================================  =====  =========
``u_front.u_correlator.u_shift_gate`` (4 in all)  928    9.5%
``u_front.u_correlator.u_stage1_gate`` (2)        364    6.3%
``u_front.u_correlator.u_stage2_gate``            112    6.3%
``u_front.u_correlator.u_stage3_gate`` (2)        312    6.3%
``u_front.u_correlator.u_stage4_gate``            176    6.3%
``u_front.u_ingest.u_limit_gate``                 47     0.2%
``u_front.u_ingest.u_open_gate`` (2)              342    0.2%
``u_front.u_ingest.u_close_gate``                 222    0.2%
``u_front.u_estimator.u_job_gate``                90     0.4%
``u_front.u_estimator.u_est_gate`` (4, 1.2)       908    6.3%
``u_front.u_estimator.u_handoff_gate``            196    0.2%
``u_config.u_commit_gate`` (2)                    299    0.0%
``u_config.u_status_gate``                        120    1.6%
``g_buffer[N].u_buffer.u_read_gate``, each        128    32.8 to 33.9%
``g_buffer[N].u_buffer.u_request_gate``, each     22     66.5 to 67.4%
``u_drain.u_handoff_gate`` (2)                    319    0.2%
``u_drain.u_beat_gate``                           138    100%
================================================  =====  =========

The drain's own 1.2 gate (10 copies, 2,358 registers) and the peak
search's word gate (2 copies) pass every sustained cycle, since a
drain runs and a word arrives in each. Of the 9,718 ``clk`` registers
of the 1.3 netlist, 8,651 (89.0%) stand behind a gate, against 5,330
of 9,666 (55.1%) in release 1.2. The rest are the through bus (514),
the input word, write data and their flags, the reset synchronizers,
the counters and 58 spare flops. The registers of each unit behind a
gate are listed below, for release 1.2 (integration notes of the 1.1
layout, run 26, whose gates the ECO left as they were) and release 1.3
(integration notes, section 12.4, run 34).

==========  =========  =============  =============
Unit        Registers  1.2 gated      1.3 gated
==========  =========  =============  =============
u_front     5,069      2,588 (52%)    4,583 (90%)
u_drain     2,815      2,358 (84%)    2,815 (100%)
g_buffer    834        384 (46%)      834 (100%)
u_thru      514        0              0
u_config    426        0              419 (98%)
==========  =========  =============  =============

u_front counted 5,017 registers in 1.2; the 52 new ones hold the word
flags and range limits of section 12.2 of the specification. The seven
registers of u_config outside a gate are its synchronizers and
handshake flags.

5. Threshold recovery
=====================

The leakage at SS in the idle window is listed below by class, with
the worst setup slack that the cells of each class hold (sign-off's SS
parasitics, functional mode).

====  ======  ======  ======  =======  ============================
Vt    Cells   Share   Area    Leakage  Slack at SS: under 50 ps /
                      (um2)   (mW)     50 to 100 / over 100 ps
====  ======  ======  ======  =======  ============================
LVT   25,995  50.4%   5,818   0.513    3,398 / 8,691 / 13,906
RVT   23,918  46.4%   2,153   0.035    750 / 4,342 / 18,826
SLVT  1,649   3.2%    232     0.157    897 / 692 / 60
All   51,562          8,203   0.706
====  ======  ======  ======  =======  ============================

Release 1.2 leaked 1.024 mW (LVT 0.704, SLVT 0.320, no RVT). The
recovery took leakage down by 31% and setup at SS from +40.2 to +30.2
ps in the flow. At TT the logic leaks 0.034 mW, so the recovery is
worth little on the TT targets: the analysis predicted 0.02 mW.

6. Tried and not kept
=====================

- Isolation of the correlator's inputs while no word is needed: an
  estimated 0.1 to 0.2 mW, against 128 AND gates on stage 1, the
  block's worst path at placement. Not implemented (specification,
  section 12.3). Section 3 shows what it would have taken back.
- Gates without copies (run 31): 21.98 mW sustained and 3.05 mW idle
  on the hand-off extraction, against 21.54 and 3.14 mW with copies
  and the recovery (run 33). The copies cost about 0.46 mW of tree
  power sustained, for a tree built from each register group rather
  than from one point per gate.
- The first layout with copies (run 32) failed sign-off's slew limit
  in the ``scan_en`` tree; run 33 mends it (``runs/release_1_3.rst``).
- An equivalence proof of the 1.3 RTL against the 1.2 function gave no
  answer in any of its jobs (verification plan, section 12). The
  port-by-port comparison of ``make compare-1-2`` stands in.

7. Not measured
===============

Glitch power is not counted, since the activity comes from runs
without cell delays. The SRAMs are left out: their model charges each
clock edge whatever its enables, so their enables were not changed and
their clock pins stay on the tree. The FF corner was not analysed.
The 0.67 mW by which the drain datapath and the through bus changed
between the two layouts was not split into the recovery's and the
extraction's parts.
