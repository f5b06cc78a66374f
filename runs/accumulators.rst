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
are from run 26 in the run table, the whole sign-off run on the layout
of release 1.1 (commit bfe0ea4), with runs 18 (release 1.0), 13 and 9
beside them. The paths printed further down are those of run 26.

2. Results
==========

The worst path of each loop is listed below.

==============================  =========  ============  ==========  ==========  ===========  ==========
Loop                            Registers  Arrival (ps)  Slack (ps)  Run 18      Run 13 (ps)  Run 9 (ps)
                                                                     (ps)
==============================  =========  ============  ==========  ==========  ===========  ==========
Timing accumulator (pos_q)      35         968.2         +167.1      +135.7      +104.5       +107.4
Phase accumulator (phase_q)     24         994.1         +144.2      +163.6      +155.6       +154.3
==============================  =========  ============  ==========  ==========  ===========  ==========

The timing loop runs from bit 1 to bit 34 of the 35-bit position
through the carry chain of the adder:

.. code-block:: text

   Startpoint: u_drain.u_timing_acc.pos_q[1]$_DFF_P_
   Endpoint: u_drain.u_timing_acc.pos_q[34]$_DFF_P_
                         260.5  260.5   clock network delay (propagated)
        87.2  347.7 v u_drain.u_timing_acc.pos_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        38.9  425.6 ^ _064945_/CON (FAx1_ASAP7_75t_L)
        46.4  645.7 v _078686_/Y (OA33x2_ASAP7_75t_SL)
        27.2  891.2 v _082527_/Y (OR2x2_ASAP7_75t_SL)
        28.8  968.1 ^ _085462_/Y (AO32x1_ASAP7_75t_L)
                                968.2   data arrival time
                         217.9 1158.9   clock network delay (propagated)
                         -28.0 1130.9   clock uncertainty
                          27.8 1158.7   clock reconvergence pessimism
                         -23.4 1135.3   library setup time
                                167.1   slack (MET)

The phase loop runs from bit 0 to bit 23 of the 24-bit phase:

.. code-block:: text

   Startpoint: u_drain.u_phase_acc.phase_q[0]$_DFF_P_
   Endpoint: u_drain.u_phase_acc.phase_q[23]$_DFF_P_
                         262.0  262.0   clock network delay (propagated)
        77.9  339.9 v u_drain.u_phase_acc.phase_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        34.5  410.7 ^ _071774_/CON (FAx1_ASAP7_75t_L)
        57.4  673.1 v _080898_/Y (OA331x1_ASAP7_75t_L)
        63.0  975.8 v _081129_/SN (FAx1_ASAP7_75t_L)
        18.3  994.1 ^ _084406_/Y (OAI22x1_ASAP7_75t_L)
                                994.1   data arrival time
                         218.0 1159.0   clock network delay (propagated)
                         -28.0 1131.0   clock uncertainty
                          35.2 1166.1   clock reconvergence pessimism
                         -27.8 1138.3   library setup time
                                144.2   slack (MET)

Some of the cells between the lines shown are left out. Both loops
carry no timing exception. Their slack moves by up to 32 ps between
layouts, because synthesis builds the adders anew for each netlist.

At placement the same loops had +108.5 ps and +153.7 ps of slack on
estimated wires (``place.rst``), so routing moved them by 4 ps or
less.
Neither loop is among the worst paths of the block, whose worst setup
slack at SS is in the correlator and the Farrow multipliers.
