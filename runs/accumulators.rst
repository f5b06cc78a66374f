..
   ==============================================================
   accumulators.rst
   Worst paths of the two accumulator loops
   ==============================================================

====================================
Zonda-BSY Accumulator Loop Timing
====================================

1. Run
======

The timing accumulator and the carrier phase accumulator each update from
their own value in every cycle, through one adder and the load
multiplexer, with no timing exception on either. ``make loop-report``
times both loops on the final layout (``build/pnr/final.def``) at the
slow corner (SS) in functional mode, with the sign-off run's own
extraction (``parasitics/SS.spef``), propagated clocks, 28 ps of setup
uncertainty and the 5% derates of the constraints. The figures below
are from run 34 in the run table, the whole sign-off run on the layout
of release 1.3 (commit 5ddc341), with runs 26 (releases 1.1 and 1.2),
18 (release 1.0) and 13 beside them. The paths printed further down are
those of run 34.

2. Results
==========

The worst path of each loop is listed below.

==============================  =========  ============  ==========  ==========  ==========  ===========
Loop                            Registers  Arrival (ps)  Slack (ps)  Run 26      Run 18      Run 13 (ps)
                                                                     (ps)        (ps)
==============================  =========  ============  ==========  ==========  ==========  ===========
Timing accumulator (pos_q)      35         1,139.6       +30.7       +167.1      +135.7      +104.5
Phase accumulator (phase_q)     24         1,125.4       +47.9       +144.2      +163.6      +155.6
==============================  =========  ============  ==========  ==========  ==========  ===========

The timing loop runs from bit 1 to bit 32 of the 35-bit position
through the carry chain of the adder:

.. code-block:: text

   Startpoint: u_drain.u_timing_acc.pos_q[1]$_DFF_P_
   Endpoint: u_drain.u_timing_acc.pos_q[32]$_DFF_P_
                         304.7  304.7   clock network delay (propagated)
        87.0  391.6 v u_drain.u_timing_acc.pos_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        26.8  457.8 ^ _086541_/CON (FAx1_ASAP7_75t_L)
        36.6  494.4 v _086543_/Y (INVx1_ASAP7_75t_R)
        39.3  829.3 v _086656_/Y (OA331x1_ASAP7_75t_L)
        33.9  895.2 ^ _086658_/CON (FAx1_ASAP7_75t_L)
        27.1 1139.6 ^ _086682_/Y (AO32x1_ASAP7_75t_L)
                               1139.6   data arrival time
                         261.9 1202.9   clock network delay (propagated)
                         -28.0 1174.9   clock uncertainty
                          18.9 1193.9   clock reconvergence pessimism
                         -23.6 1170.3   library setup time
                                 30.7   slack (MET)

The phase loop runs from bit 0 to bit 23 of the 24-bit phase:

.. code-block:: text

   Startpoint: u_drain.u_phase_acc.phase_q[0]$_DFF_P_
   Endpoint: u_drain.u_phase_acc.phase_q[23]$_DFF_P_
                         308.9  308.9   clock network delay (propagated)
        80.3  389.1 v u_drain.u_phase_acc.phase_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        35.9  476.3 ^ _082004_/CON (FAx1_ASAP7_75t_L)
        38.3  514.6 v _082009_/CON (FAx1_ASAP7_75t_L)
        29.5  943.3 v _082111_/CON (FAx1_ASAP7_75t_L)
        36.9 1032.7 ^ _082117_/CON (FAx1_ASAP7_75t_L)
                               1125.4   data arrival time
                         259.1 1200.1   clock network delay (propagated)
                         -28.0 1172.1   clock uncertainty
                          18.9 1191.0   clock reconvergence pessimism
                         -17.7 1173.3   library setup time
                                 47.9   slack (MET)

Some of the cells between the lines shown are left out. Both loops
carry no timing exception. Against run 26, the logic of the timing loop
takes 127 ps more (835 against 708 ps from the launch clock to the
arrival): the threshold recovery moved its cells with slack to RVT and
slower flavours, down to its 30 ps margin at SS, and synthesis built
the adders anew. Both loops launch about 45 ps later than they capture
(305 and 309 ps against 262 and 259 ps of clock delay), as in run 26
(261 against 218 ps). The recovery's margin keeps both loops in one
cycle.

3. The 1,200 MHz grade
======================

``make loop-report GRADE=1200`` times both loops on the grade's final
layout at 833 ps, with the parasitics of its whole sign-off run 39 and
the same uncertainty and derates. Each loop hangs on one leaf buffer of
its own (specification, section 13.3), so launch and capture share the
whole tree path, and the pessimism credit returns the derate on it. The
worst paths are listed below, with the skew that remains after the
credit.

============================  =========  ============  ==========  ======  =======  ======  ====
Loop                          Registers  Arrival (ps)  Slack (ps)  Launch  Capture  Credit  Skew
============================  =========  ============  ==========  ======  =======  ======  ====
Timing accumulator (pos_q)    35         1,015.8       +41.5       268.4   224.3    43.2    0.9
Phase accumulator (phase_q)   24         957.0         +80.6       263.2   219.7    43.5    0.0
============================  =========  ============  ==========  ======  =======  ======  ====

In run 34 of the 1,062.5 MHz grade the same figures were 304.7 and
261.9 ps with a credit of 18.9 ps for the timing loop, 23.9 ps of skew,
and 308.9 and 259.1 ps with 18.9 ps for the phase loop, 30.9 ps of
skew. The timing loop runs from bit 1 to bit 34 through the carry chain:

.. code-block:: text

   Startpoint: u_drain.u_timing_acc.pos_q[1]$_DFF_P_
   Endpoint: u_drain.u_timing_acc.pos_q[34]$_DFF_P_
                         268.4  268.4   clock network delay (propagated)
        71.7  340.1 v u_drain.u_timing_acc.pos_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        42.3  382.3 v rebuffer4701/Y (BUFx2_ASAP7_75t_L)
        38.9  467.6 ^ _062127_/CON (FAx1_ASAP7_75t_L)
        84.3  689.9 v _062191_/Y (OA331x1_ASAP7_75t_R)
        52.2 1015.8 v _062268_/Y (AO32x1_ASAP7_75t_R)
                               1015.8   data arrival time
                         224.3 1057.3   clock network delay (propagated)
                         -28.0 1029.3   clock uncertainty
                          43.2 1072.5   clock reconvergence pessimism
                         -15.1 1057.3   library setup time
                                 41.5   slack (MET)

Some of the cells between the lines shown are left out. Neither loop
carries a timing exception. The threshold recovery moved loop cells
with more than 30 ps of slack to RVT, so the loop slack follows its
margin rather than the tree.
