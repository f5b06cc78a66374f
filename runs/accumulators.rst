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
