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
are from run 18 in the run table, on the final layout of commit
4ef92c6 after the hold repair, with run 13 (commit b9ee15b) beside them.
The paths printed further down are from the first report, on the layout
of run 9 (commit d153664, before the M7 straps).

2. Results
==========

The worst path of each loop is listed below.

==============================  =========  ============  ==========  ===========  ==========
Loop                            Registers  Arrival (ps)  Slack (ps)  Run 13 (ps)  Run 9 (ps)
==============================  =========  ============  ==========  ===========  ==========
Timing accumulator (pos_q)      35         1,027.3       +135.7      +104.5       +107.4
Phase accumulator (phase_q)     24         1,003.5       +163.6      +155.6       +154.3
==============================  =========  ============  ==========  ===========  ==========

The timing loop runs from bit 3 to bit 32 of the 35-bit position through
the carry chain of the adder:

.. code-block:: text

   Startpoint: u_drain.u_timing_acc.pos_q[3]$_DFF_P_
   Endpoint: u_drain.u_timing_acc.pos_q[32]$_DFF_P_
                         260.5  260.5   clock network delay (propagated)
        91.1  351.5 v u_drain.u_timing_acc.pos_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                              1034.4   data arrival time
                        220.5 1161.5   clock network delay (propagated)
                        -28.0 1133.5   clock uncertainty
                         25.1 1158.6   clock reconvergence pessimism
                        -16.8 1141.8   library setup time
                               107.4   slack (MET)

The phase loop runs from bit 0 to bit 23 of the 24-bit phase:

.. code-block:: text

   Startpoint: u_drain.u_phase_acc.phase_q[0]$_DFF_P_
   Endpoint: u_drain.u_phase_acc.phase_q[23]$_DFF_P_
                         261.1  261.1   clock network delay (propagated)
                                995.0   data arrival time
                                154.3   slack (MET)

At placement the same loops had +108.5 ps and +153.7 ps of slack on
estimated wires (``place.rst``), so routing moved them by 4 ps or
less.
Neither loop is among the worst paths of the block, whose worst setup
slack at SS is in the correlator and the Farrow multipliers.
