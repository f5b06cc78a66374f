..
   ==============================================================
   plan.rst
   Zonda-BSY specification and physical plan
   ==============================================================

==========================================
Zonda-BSY Burst Synchronizer Specification
==========================================

1. Design
=========

Zonda-BSY recovers the QPSK bursts of one wideband carrier group from a
sample stream at two samples per symbol. Each slot's samples are written
into one of three sample buffers while a correlator searches them for the
preamble. An estimator measures timing offset, symbol period, carrier
frequency and phase from the preamble and the postamble, which carry the
same 32-symbol unique word. The buffer is then drained through cubic
Farrow interpolators and derotators at two symbols a clock (1.0625 GHz,
2.125 Gbaud). Configuration arrives on an 8-bit daisy-chained ring at
100 MHz.

The block is one flat ASAP7 hard macro, placed eight times on the
demodulator ASIC. Ports and registers are given in the interface
specification, and clocks, resets and integration rules in the
integration notes.

The units are listed below with their role.

=====================  ========================================================
Unit                   Function
=====================  ========================================================
Sample ingest          input register, slot control, buffer states, edge words
Sample buffers         three buffers of two fakeram_256x64 banks each
Preamble correlator    unique-word correlation at four phases, magnitude, peak
Estimator              fractional timing, arctangent, period and phase step
Drain                  timing accumulator, read sequencer, window, tap select
Farrow interpolators   cubic Lagrange, one per lane
Derotators             phase accumulator, sine and cosine, complex multiply
Output                 rounding, burst tags, output register
Through bus            257 bits, two register stages
Configuration ring     ring node, register sets, clock-domain crossings
=====================  ========================================================

The RTL parameter ``LANES`` selects one or two symbol lanes. Two lanes
are built. One lane halves the output rate to 1.0625 Gbaud and is kept
only as a parameter value.

2. Operation
============

2.1 Data flow
-------------

Each accepted input word (``smp_tvalid`` high, ``clk`` not in reset)
carries four samples, oldest first. ``slot_start`` is honoured only in a
cycle with ``smp_tvalid`` high and marks that word as word 0 of a new
slot. Samples are indexed within their buffer: sample ``i`` is sample
``i mod 4`` of word ``i div 4``.

While the active enable is 0, ``slot_start`` is ignored and no fill is
opened. Fills, estimates and drains already in progress finish.

2.2 Buffer states
-----------------

Each buffer is idle, filling, waiting or draining.

==========  ================================================================
State       Rule
==========  ================================================================
Idle        Taken by the next accepted ``slot_start`` (see below).
Filling     Word ``w`` of the slot (``w`` from 0 to 511) is written to bank
            ``w mod 2`` at address ``w div 2``. The fill ends at the next
            accepted ``slot_start`` or after 512 words. The word after the
            last written word (the next ``slot_start`` word, or word 512) is
            kept as the after-edge word, and the buffer then waits.
Waiting     The correlator and estimator finish. The buffer returns to idle
            without draining if no preamble was found, if the postamble
            reaches past the after-edge word, or if a Farrow tap falls
            outside samples -4 to ``LAST``.
Draining    The drain reads the buffer. The buffer is idle again in the
            cycle after its last read.
==========  ================================================================

When a fill opens, the buffer also keeps the accepted input word just
before its word 0 (the before-edge word, samples -4 to -1, whichever
slot it belonged to, or zero after a reset) and latches the burst length
``L``, the reciprocal ``RD`` of ``D = L - 32``, the threshold and the
search window from the active set. A commit therefore never changes a
burst in flight.

``NW`` is the number of words written (512, or fewer if the next slot
started early), and ``LAST = 4 NW + 3`` is the last sample of the
after-edge word. A buffer holds samples -4 to ``LAST``.

An accepted ``slot_start`` opens the first idle buffer in the order that
starts after the most recently opened buffer (0, 1, 2, 0, ...). A slot
that finds no idle buffer is dropped and counted, and the buffers in use
are not disturbed. Every accepted ``slot_start`` while enabled gets the
next slot number (7 bits, and the first slot after a ``clk`` reset
gets 0), dropped slots included. Words after the after-edge word of a fill that has reached 512
words are discarded until the next ``slot_start``.

2.3 Drop and count rules
------------------------

Three 16-bit counters saturate at 65535 and clear at a ``clk`` reset.

============  ============================================================
Counter       Counts
============  ============================================================
DET_COUNT     bursts passed to the drain
MISS_COUNT    buffers in which no preamble was found
DROP_COUNT    slots that found no idle buffer, and buffers dropped because
              their postamble or a Farrow tap lies beyond the edge words
============  ============================================================

2.4 No-drop condition
---------------------

With slots of ``S`` cycles, back-to-back, each holding a burst of ``L``
symbols at offset 0 (``p = 0``), no burst is dropped when ``S >= L/2``
and ``2S >= L/2 + E``. The derivation uses the exact cycle rules of
sections 3 and 6. The burst of slot ``k`` ends in word ``L/2 - 1``,
accepted at cycle ``kS + L/2 - 1``. Its priming read is ``E`` cycles
later, its last read ``L/2`` cycles after that, and the buffer is idle
from cycle ``kS + L + E``. Slot ``k + 3`` opens at cycle ``(k + 3)S``, so it
finds the buffer idle when ``L + E <= 3S``, which both conditions
together give. Drains need ``L/2`` cycles each, so with ``S >= L/2`` they
never queue beyond one slot. With ``E = 48`` the condition holds for
every ``L`` from 96 to 1,024 at ``S = L/2``. At ``L = 96`` and ``S = 48``
the buffer is idle in exactly the cycle that slot ``k + 3`` opens, with
no cycle to spare. These figures hold for two lanes. With one lane,
drains take ``L`` cycles and no burst is dropped when ``S >= L``.

Back-to-back 512-cycle slots with 1,024-symbol bursts at offset 0 start
one drain every 512 cycles, each of 512 beats, so the output carries
two symbols in every cycle (2.125 Gbaud).

3. Latencies
============

The fixed latencies are listed below. A cycle is one ``clk`` period
unless stated. A word is accepted in the cycle in which it stands in the
input register, one cycle after it is on the pins. A read takes place in
the cycle in which its address stands in the address register beside the
SRAM pins.

=========  =======  ==========================================================
Symbol     Value    Definition
=========  =======  ==========================================================
E          48       From the accept cycle ``t_last`` of the word holding the
                    last postamble sample (sample ``p + 2L - 1``) to the
                    drain's first read of that buffer, when the drain is
                    free.
R          6        From a position in the timing accumulator to the taps
                    that it selects at the Farrow input (read address
                    register, SRAM access, capture register, window, tap
                    select).
G          14       From the drain's first position read ``t0`` to the first
                    beat of the burst on ``sym_*``.
X          2        Through bus, from ``thru_in_*`` to ``thru_out_*``.
=========  =======  ==========================================================

A buffer that has no preamble, or whose postamble reaches past its
after-edge word, is counted and idle from cycle ``a_e + 16``, where
``a_e`` is the accept cycle of its after-edge word. A buffer dropped for
a Farrow tap beyond its edge words is counted and idle from the cycle
after the one in which its hand-off would have been made.

A burst can end well before its fill does (a short burst in a long
slot). Its drain must not read the buffer while the fill still writes
it, and the tap check needs ``LAST``, so its estimate is handed over no
earlier than cycle ``a_e + 2`` and its priming read is at the later of
``t_last + E`` and ``a_e + 4``.

The first read of a drain is its priming read, so with the drain free
and the fill closed ``t0 = t_last + E + 1``. Position reads follow in cycles ``t0`` to
``t0 + B - 1``, where ``B = L / LANES`` is the number of beats, and the
buffer is idle from cycle ``t0 + B``, so a ``slot_start`` accepted in
that cycle can open it. A drain that is ready while another runs starts
at the earliest ``t0`` that is at least the previous drain's ``t0 + B``,
so its priming read overlaps the previous drain's last read (in another
buffer) and the beats follow without a gap. Beat ``b`` of a burst leaves
on ``sym_*`` in cycle ``t0 + G + b``. Drains start in the order in which
their estimates become ready, which is the order of their slots.

4. Correlator
=============

4.1 Correlation
---------------

The unique word ``UW`` holds 32 QPSK symbols. Symbol ``k`` has
``uI(k) = 1 - 2 UW[2k]`` and ``uQ(k) = 1 - 2 UW[2k+1]``. For each sample
position ``n`` of the stream,

.. code-block:: text

   cI(n) = sum over k = 0..31 of  uI(k) xI(n+2k) + uQ(k) xQ(n+2k)
   cQ(n) = sum over k = 0..31 of  uI(k) xQ(n+2k) - uQ(k) xI(n+2k)
   m(n)  = min(65535, (cI(n)^2 + cQ(n)^2 + 1024) >> 11)

``cI`` and ``cQ`` are exact (15-bit signed, at most 8,192 in
magnitude), and ``m`` is 16-bit unsigned. ``c(n)`` is complete when the
word holding sample ``n + 62`` is accepted, and uses the unique word in
effect for that word.

4.2 Unique word update
----------------------

The correlator takes the unique word from the active set at each
accepted ``slot_start``, together with the values that the fill
latches, and uses it from the next word on. The correlations that end
in the ``slot_start`` word itself (the after-edge word of the previous
fill) therefore still use the old word. At that point no postamble
capture is pending, since every postamble must end by its buffer's
after-edge word.

4.3 Preamble search
-------------------

Each buffer searches the positions ``n`` of its window,
``WS <= n < WS + WL``. The first position with ``m(n) >= THR`` is the
crossing ``n*``. The preamble position ``p`` is the position of the
largest of ``m(n*)``, ``m(n* + 1)`` and ``m(n* + 2)``, the earliest on a
tie. The estimator receives ``c(p)`` and ``m(p - 1)``, ``m(p)``,
``m(p + 1)``. A crossing, its refinement and its captures use only
positions whose correlation lies within samples -4 to ``LAST``. The
search ends when the buffer's fill ends. If no crossing was found with
``n* + 65 <= LAST``, the buffer has no preamble.

4.4 Postamble capture
---------------------

The postamble position is ``q = p + 2D``. The estimator receives
``c(q)``, ``m(q - 1)``, ``m(q)`` and ``m(q + 1)``. The last sample used
is ``p + 2L - 1``. If that lies beyond ``LAST``, the burst is dropped.

5. Estimator
============

5.1 Fractional timing
---------------------

From the three magnitudes ``mm = m(x - 1)``, ``m0 = m(x)``,
``mp = m(x + 1)`` at each end (``x`` is ``p`` or ``q``), in units of
2^-12 sample:

.. code-block:: text

   num   = mp - mm
   den   = 2 m0 - mm - mp
   delta = 0                                                   if den <= 0
   delta = sign(num) min(2048, floor((|num| 2^12 + den) / (2 den)))   else

``delta`` is 13-bit signed, within plus and minus half a sample.

5.2 Arctangent
--------------

The phase of ``c = (cI, cQ)`` is found by a CORDIC in vectoring mode.
``rnd(v, s)`` is ``v / 2^s`` rounded to nearest with ties away from zero,
and ``rnd(v, 0) = v``.

.. code-block:: text

   if cI < 0:  X = -cI << 4,  Y = -cQ << 4,  Z = 2^19
   else:       X =  cI << 4,  Y =  cQ << 4,  Z = 0
   for i = 0..13:
       if Y >= 0:  X, Y, Z = X + rnd(Y, i), Y - rnd(X, i), Z + A(i)
       else:       X, Y, Z = X - rnd(Y, i), Y + rnd(X, i), Z - A(i)
   phi = rnd(Z, 4) mod 2^16

``Z`` counts 2^-20 turn, and ``A(i) = rnd(2^20 atan(2^-i) / 2 pi)``,
the table below. The shifts and additions use exact integers, and
``X`` stays below 2^20.

===  =======  ===  =====  ===  =====  ===  ===
i    A(i)     i    A(i)   i    A(i)   i    A(i)
===  =======  ===  =====  ===  =====  ===  ===
0    131072   4    10417  8    652    12   41
1    77376    5    5213   9    326    13   20
2    40884    6    2607   10   163
3    20753    7    1304   11   81
===  =======  ===  =====  ===  =====  ===  ===

``phi`` is 16-bit unsigned, one turn being 2^16.

5.3 Reciprocal
--------------

``RD = floor((2^25 + D) / (2D))``, the reciprocal of ``D = L - 32``
rounded to 2^-24, is computed from each set that arrives from the ring
domain before that set is loaded. The set and ``RD`` enter the active
set in the same cycle (interface specification, section 3.2), so a fill
that opens in any cycle latches an ``L`` and ``RD`` that belong
together. The reset value of ``RD`` is 16913, for the default ``L`` of
1,024, and no fill opens after a reset until the reload has loaded the
committed set, because ENABLE resets to 0.

5.4 Hand-off to the drain
-------------------------

From the preamble (``p``, ``delta_p``, ``phi_p``) and the postamble
(``delta_q``, ``phi_q``):

.. code-block:: text

   start  = p 2^22 + delta_p 2^10                     position, 2^-22 sample
   dT     = rnd((delta_q - delta_p) RD, 14)            2^-22 sample per symbol
   T      = 2^23 + dT                                  symbol period
   dphi16 = ((phi_q - phi_p + 2^15) mod 2^16) - 2^15
   dphi   = rnd(dphi16 RD, 16)                         2^-24 turn per symbol
   phi0   = (phi_p 2^8 - rnd(31 dphi, 1)) mod 2^24     phase of symbol 0

Symbol ``s`` (0 to ``L - 1``) lies at ``P(s) = start + s T`` with phase
``PH(s) = (phi0 + s dphi) mod 2^24``. The phase at the preamble
correlation is taken to be that of the preamble's middle, 15.5 symbols
after symbol 0. The frequency range that the estimate follows without
wrapping is ``|dphi| < 2^23 / D`` per symbol. The carrier range of the
interface specification, section 2, keeps a tenth of it for the error of
``phi_p`` and ``phi_q``. Beyond the range, ``dphi`` is wrong by
``2^24 / D``, one turn over the ``D`` symbols between the unique words.

The burst is dropped (section 2.3) when the first tap of symbol 0 lies
below -4 or the last tap of symbol ``L - 1`` lies above ``LAST``, with
the taps of section 6.1 and ``P(L - 1) = start + (L - 1) T``.

6. Drain datapath
=================

6.1 Timing accumulator and taps
-------------------------------

The timing accumulator holds ``P`` of lane 0, 35 bits signed (13 integer
and 22 fraction bits), is loaded with ``start`` and adds ``LANES T``
every cycle. Lane 1 is at ``P + T``. Each lane rounds its position to
2^-10:

.. code-block:: text

   Pr  = rnd(P, 12)
   n   = Pr >> 10          (floor)
   mu  = Pr mod 2^10       (10-bit unsigned)

The lane's taps are samples ``n - 1``, ``n``, ``n + 1`` and ``n + 2``.
The loop is one adder and the load multiplexer. The read sequencer, the
window and the tap select follow the accumulator's register by ``R``
cycles.

6.2 Read sequencer and window
-----------------------------

The window holds three consecutive words ``wb`` to ``wb + 2``, where
``wb = (n0 - 1) div 4`` for lane 0's tap ``n0 - 1``, which covers the
taps of both lanes. In each position cycle the sequencer reads words
``wb + 1`` and ``wb + 2`` (one from each bank). Word ``wb`` is in the
previous cycle's reads or window, because ``wb`` advances by at most two
words a cycle. The priming read at ``t0 - 1`` reads words ``wb0`` and
``wb0 + 1``. Words -1 and ``NW`` come from the edge-word registers.

6.3 Farrow interpolator
-----------------------

With taps ``a = x(n - 1)``, ``b = x(n)``, ``c = x(n + 1)``,
``d = x(n + 2)``, separately for I and Q:

.. code-block:: text

   N3 = -a + 3b - 3c + d
   N2 = 3a - 6b + 3c
   N1 = -2a - 3b + 6c - d
   ck = sat12(rnd(Nk 1365, 10))      k = 1, 2, 3    (2^-3 sample units)
   h2 = sat12(rnd(c3 mu, 10) + c2)
   h1 = sat12(rnd(h2 mu, 10) + c1)
   y  = sat12(rnd(h1 mu, 10) + 8 b)

``sat12`` saturates to -2048 to 2047. ``y`` is 12-bit signed in units of
2^-3 sample. Each Horner step is one 12-bit by 10-bit multiplication and
one addition.

6.4 Phase accumulator and sine table
------------------------------------

The phase accumulator holds ``PH`` of lane 0 (24 bits, 2^-24 turn), is
loaded with ``phi0`` and adds ``LANES dphi`` every cycle, modulo 2^24.
Lane 1 is at ``PH + dphi``. Each lane takes the table address

.. code-block:: text

   a10 = ((PH + 2^13) >> 14) mod 2^10
   qd  = a10 >> 8,  j = a10 mod 256

and reads a quarter-wave table ``W(k) = rnd(2047 sin(pi k / 512))`` for
``k`` from 0 to 256 (12-bit signed, ``W(256) = 2047``).

====  ==================  ==================
qd    sine                cosine
====  ==================  ==================
0     ``W(j)``            ``W(256 - j)``
1     ``W(256 - j)``      ``-W(j)``
2     ``-W(j)``           ``-W(256 - j)``
3     ``-W(256 - j)``     ``W(j)``
====  ==================  ==================

The table is generated by the model's table writer and committed with
it.

6.5 Derotator and output
------------------------

.. code-block:: text

   zI   = yI cos + yQ sin
   zQ   = yQ cos - yI sin
   outI = sat10(rnd(zI, 12))
   outQ = sat10(rnd(zQ, 12))

``sat10`` saturates to -512 to 511. The output is the symbol in units of
2^-2 sample. Beat ``b`` of a burst carries symbols ``LANES b`` to
``LANES b + LANES - 1``, symbol ``j`` of the beat in bits ``20j + 9`` to
``20j`` (I) and ``20j + 19`` to ``20j + 10`` (Q). With one lane the upper
symbol field is zero. ``sym_tuser[6:0]`` is the burst's slot number,
``sym_tuser[7]`` is 1 on the first beat of a burst, and ``sym_tlast`` is
1 on its last beat.

7. Number formats
=================

The formats of every stage are listed below. All rounding is to
nearest with ties away from zero, and every narrowing saturates.

==================  =====================  ================================
Quantity            Format                 Unit
==================  =====================  ================================
x (input)           8-bit signed           sample LSB
cI, cQ              15-bit signed          sample LSB
m                   16-bit unsigned        2^11 LSB^2
delta               13-bit signed          2^-12 sample
phi                 16-bit unsigned        2^-16 turn
RD                  19-bit unsigned        2^-24
start, P            35-bit signed          2^-22 sample
T                   25-bit unsigned        2^-22 sample per symbol
dT                  signed, within 2^16    2^-22 sample per symbol
dphi                signed, within 2^17    2^-24 turn per symbol
PH, phi0            24-bit unsigned        2^-24 turn
mu                  10-bit unsigned        2^-10 sample
ck, h2, h1, y       12-bit signed          2^-3 sample
sin, cos            12-bit signed          2^-11
out                 10-bit signed          2^-2 sample
==================  =====================  ================================

8. Sizes and margins
====================

8.1 Buffer size
---------------

A slot of 512 cycles brings 512 words, or 2,048 samples, which is one
1,024-symbol burst at two samples per symbol. Two banks of 256 words
hold it, and bank ``w mod 2`` lets the drain read two consecutive words
in one cycle. Taps reach one sample before and two after the symbol, and
the fractional offset moves the burst by up to half a sample, so a burst
at offset 0 needs samples -2 to 2,049. The edge words give -4 to 2,051.

8.2 Accumulator width
---------------------

Positions reach 2,051 plus a margin for negative starts, which needs 13
signed integer bits. 22 fraction bits keep the accumulated error of
1,023 steps of ``T`` below 2^-12 sample, under the 2^-10 step of ``mu``.

8.3 Three buffers and E
-----------------------

One buffer fills, one waits for its postamble estimate and one drains.
Section 2.4 gives the no-drop condition. A fourth buffer would relax
``E`` but adds two SRAMs.

9. Floorplan and clocking
=========================

The outline is derived from the synthesized area at 53% starting
utilization and an aspect of about 2:1, long side west to east. The
data flow runs west to east.

==========  ===============================================================
Region      Contents
==========  ===============================================================
West        input registers, through-bus stage 1, correlator, estimator
Middle      three SRAM columns, bank 0 south and bank 1 north, pins east,
            a channel of at least 9 um east of each column for the bank
            registers, 1 um halos
East        drain, Farrow lanes, phase accumulator, derotators, output
            registers, through-bus stage 2
North edge  ring node and configuration registers, clock pins at the
            center
==========  ===============================================================

The outline at the RTL freeze is listed below. It was derived by the
floorplan stage from the synthesized netlist of 46,538 cells (placement
run 3 of the run table), with every flop counted as its scan twin,
plus the taps and the six SRAMs (4,213 um2), at 53% utilization.

==================  ===============================
Figure              Value
==================  ===============================
Die                 214.434 x 109.080 um (23,390 um2)
Core                212.274 x 106.920 um (22,696 um2)
Aspect (core)       1.99:1
Utilization         52.8% at the start
==================  ===============================

The size of the layout of release 1.1 is listed below, from the whole
sign-off run 26 of the run table (commit bfe0ea4). Release 1.1 keeps
the outline and the pins of release 1.0.

==================  ===============================
Figure              Value
==================  ===============================
Cells, synthesized  47,330 logic cells, 9,988 flops
Cells, placed       51,006, of them 328 hold cells
                    and 588 spare cells
Cell area           8,128 um2, SRAMs 4,213 um2
Utilization         54.9% at the end
Signal wire         366,081 um on M2 to M7
==================  ===============================

Samples and the through bus enter on the west edge, symbols and the
through bus leave on the east edge, and the ring, ``slot_start``, resets,
scan and clocks are on the north edge. From release 1.1 on, the outline
and every pin are those of release 1.0: the floorplan holds the core
size and places the pins from a plan written from the 1.0 view
(``scripts/pin_plan.py``), and the scan chains keep those pins. Signals use M1 to M7. The power
grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
10.8 um and an M8 and M9 mesh of 1.6 um straps at 10.8 um, and the
supply pins are on M9 alone. The SRAMs' M4 supply bars meet the M5
straps. Each column's read data leaves
its channel eastward on M6, the only horizontal layer over the macros.
The 257 through-bus wires take M4 and M6 in bands north and south of the
columns, kept free of cells by placement blockages.

The ``clk`` tree is fed from the north center and balanced to the flops.
The SRAM clock pins join the flop tree after it is built, six levels
above the registers, so that the SRAMs are clocked about 127 ps ahead of
the registers at SS (run 26) and their 50 ps input hold needs no hold
cell. Each
tree net that feeds SRAMs drives one feed buffer beside its driver, and
each SRAM has its own buffer beside its pin on that feed. Hung on the
tree net directly, the SRAM buffers and their wire loaded a net above
about 6,000 registers, which then came 10 to 20 ps later than the rest. ``ring_clk`` has its own small tree. Every flop is a scan flop,
with sixteen chains: 0 to 14 in the ``clk`` domain and 15 in the
``ring_clk`` domain. The chains are stitched by location after
placement and again after the tree, leaf cluster by leaf cluster, so
that a shift link rarely crosses from one leaf buffer to another.

The 1,200 MHz grade keeps this floorplan and tree, and hangs each
accumulator loop on a leaf buffer of its own (section 13.3).

Clock gates are ICG cells behind one wrapper with the test enable on
``scan_en`` and the synchronized reset ORed into the enable. Release
1.2 has eight, one for each unit enable (correlator search and unique
word, peak search, estimator, buffer write, drain datapath). Release
1.3 adds the gates of section 12.

10. Unit interfaces
===================

The units meet at the interfaces below. A request is presented from a
register of the requesting unit.

==================  ===========================================================
Interface           Cycle rule
==================  ===========================================================
Buffer write        A write presented in cycle ``t`` stands in the wrapper's
                    address and data registers in cycle ``t + 1``. Word
                    ``w`` goes to bank ``w mod 2`` at address ``w div 2``.
Buffer read         A read of a bank presented in cycle ``t`` is the read of
                    cycle ``t + 1``. The word stands in the bank's capture
                    register from cycle ``t + 3`` until the next read of
                    that bank.
Hand-off            ``est_valid`` pulses in cycle ``t_last + E - 2``, or
                    ``a_e + 2`` if that is later, with the
                    buffer, ``start``, ``T``, ``phi0``, ``dphi``, ``L``,
                    ``NW`` and the slot number. The drain queues up to two
                    hand-offs.
Drain done          ``drain_done`` pulses in the cycle of the buffer's last
                    read, and the buffer is idle in the next cycle.
Edge words          ``edge_before`` and ``edge_after`` of a buffer are stable
                    from the end of its fill until it opens again.
Active set          Changes in one cycle, when a commit or reload arrives.
==================  ===========================================================

11. ECO provision
=================

The block is placed eight times on the demodulator, so late fixes must
be possible in the metal layers alone. The base layers therefore carry
spare cells and a revision value set by tie cells. Both are created by
the flow and never changed by repair.

11.1 Revision ties
------------------

The REVISION register (interface specification, section 3.3) is the
module ``zbsy_revision`` in the ring node. Each of its eight bits has a
TIEHI and a TIELO cell placed side by side (``u_ring.u_revision.bitN_hi``
and ``bitN_lo``), and the bit is wired to one of them. The other cell's
output stays open. A metal edit that moves the bit's wire to the other
cell of its pair changes the value, and nothing in the base layers.

Synthesis keeps ``zbsy_revision`` as a black box, so that every bit
reaches the ring's read multiplexer as a live input, and the module's
tie cells are then linked into the netlist. The flow marks the sixteen
cells and their nets dont_touch before any repair, so tie repair
neither duplicates nor removes them. The floorplan check fails a placed
or final layout in which a bit is not driven by a cell of its own pair
or a pair lacks a cell.

11.2 Spare cells
----------------

Spare cells stand in groups. The mix of a group follows the changes
that this design is most likely to need: an enable or a clear on a
counter, a comparator or a status condition, a multiplexer select in a
control path, and a term of the ring's read multiplexer. Each group
holds the cells below, all LVT at drive 1 or 2, since an ECO gate drives
a local load.

=================  =====  ====================================================
Cell               Count  Typical use
=================  =====  ====================================================
NAND2x1            2      enables, qualifying conditions
NOR2x1             2      clears, status conditions
INVx2              1      polarity, select inversion
AOI22x1, OAI22x1   1, 1   2:1 selects and and-or terms with inversion
AO22x1             1      read multiplexer terms
XOR2x1             1      counter increments, comparator bits (with INVx2 as
                          XNOR)
SDFHx1             1      status bit, counter bit or pipeline stage
=================  =====  ====================================================

A group of ten cells has 1.37 um2, 1.41 um2 with its tie cell. A group
with at least 20 ``ring_clk`` registers within 20 um of its center,
measured along the axes, gets an eleventh cell, an SDFHx1 on
``ring_clk``, for changes in the ring node.

Every point of the standard-cell area lies within 20 um of a group's
center, measured along the axes, as a route runs. An ECO wire to a
spare and back is then at most about 40 um of M2 to M5, which adds
about 8 fF and 10 to 15 ps at SS to the changed path. The area is
split into regions: the west and east logic, the channel east of each
SRAM column, and the strips of rows under the through-bus bands. Each
region gets the smallest regular grid of groups that keeps its points
within 19 um of a group, which leaves 1 um for the legalizer to move a
group. For the outline of section 9 that is 4 by 5 groups in the west
and in the east logic, four in each channel and three in each strip:
58 groups, 580 cells and eight ``ring_clk`` flops, with 58 tie cells
(85.0 um2, 0.37% of the core, run 26). The starting utilization is
53.2% without them and 53.6% with them.

The groups are created after global placement at their grid points and
legalized with the other cells. Gate inputs are tied low by a TIELOx1
of the group, and gate outputs stay open. The gates, the ties and
their nets are dont_touch. The spare flops are left free, since a
dont_touch flop stops the tree builder: the clock tree drives their
clock pins from the start, their D input is tied low, and they ride
the scan chains like every other flop, so the chain counts include
them. A later ECO rewires only a spare flop's D input and its QN
loads. Names start with ``spare_`` and the group number
(``spare_12_nand2_0``, ``spare_12_flop``, ``spare_12_tie``), so that
the flow, the floorplan check and a frozen-layout comparison can find
them.

11.3 An ECO on the base layers
------------------------------

A metal-only change runs on the routed database. It reconnects spare
inputs and outputs, or moves a revision bit to the other cell of its
pair, removes the wires of each touched net and routes those nets
again. Cells, their places and the fill stay as they are.

Release 1.2 is the first such change. Its only change of function is
the update of REFUSED in the ring node (interface specification,
section 3.2), which in the RTL is the enable and data of ``refused_q``:

=========  ==============================  ==============================
Release    Enable                          Data
=========  ==============================  ==============================
1.1        ``commit_write & ~pending_q``   ``~set_valid``
1.2        ``commit_write``                ``pending_q | ~set_valid``
=========  ==============================  ==============================

In the 1.1 netlist the D input of ``u_ring.refused_q`` comes from one
AO33 gate. Its first term is the reset's inverse, ``commit_write &
~pending_q`` and ``~set_valid``, and its second is the reset's inverse,
the complement of the enable and the register's own output. The ECO
keeps that gate and feeds three of its inputs anew:

============  ================================  ===============================
AO33 input    1.1                               1.2, from a spare
============  ================================  ===============================
A2            ``commit_write & ~pending_q``     ``commit_write``, NOR2 of the
                                                two inverted terms of the
                                                address and write decode
A3            ``~set_valid``                    ``pending_q | ~set_valid``,
                                                NAND2 of the pending
                                                register's QN and
                                                ``set_valid``
B2            ``~(commit_write & ~pending_q)``  ``~commit_write``, INVx2 of the
                                                NOR2's output
============  ================================  ===============================

The 1.1 drivers of A2, A3 and B2 keep their other loads, or stay with
no load, since no cell is removed. Each spare is taken from the group
nearest to ``u_ring.refused_q`` (Manhattan distance from the group's
tie cell) that still has a free cell of its type. REVISION moves bits 0
and 1 to the other cell of their pairs, so it reads 0x12.

The touched nets are those whose pins change: the three new spare
outputs, the nets that gain a spare input, the three nets that lose an
AO33 input, the spare group's tie nets that lose an input, and the four
nets of the two revision bits. Only their wires are removed and routed
again, on M1 to M4. Every other net keeps its wires, and M5 to M9 with
their vias stay exactly as in 1.1, so the change needs new masks for
M1 to M4 and V1 to V3 at most.

The ECO run (run 29 of the run table) took ``spare_19_nor2_0``,
``spare_19_nand2_0`` and ``spare_19_inv_0`` of group 19, whose tie cell
stands 8.5 um from the register. The new nets are ``eco_commit_write``,
``eco_commit_write_n`` and ``eco_refuse_data``, and 15 nets were
touched, of which 13 changed their wires. The changed masks are V1, M2,
V2, M3, V3 and M4, and M1 kept its shapes.

12. Power
=========

Release 1.3 implements the 1.2 function again with less power. The
power of 1.2 was measured on its routed layout with the activity
windows of the integration notes, section 12.2 (run record "Release 1.2
Power Analysis"): the logic draws 35.16 mW on the sustained workload
and 8.79 mW idle at TT, and sign-off's workload run reads 22.91 mW of
logic (70.876 mW less 47.967 mW of SRAMs, run 29). Idle, nearly all of
it is clock: register clock pins (5.86 mW) and the clock tree (2.83
mW). On the sustained workload the correlator alone draws 10.80 mW,
although the peak search reads its result in only about 50 of the 512
words of a slot. The SRAM power is left out of every target, since the
SRAM model charges each clock edge whatever its enables.

The targets of 1.3 are listed below. Every target of 1.2 holds as well.

=========================================  ==========  ==========
Figure                                     1.2         1.3 target
=========================================  ==========  ==========
Logic, sustained workload, TT              35.16 mW    30.0 mW
Logic, idle, TT                            8.79 mW     4.5 mW
Logic, sign-off workload run               22.91 mW    20.0 mW
Leakage, idle, SS                          1.02 mW     1.02 mW
=========================================  ==========  ==========

12.1 Clock gates
----------------

Every new gate is an instance of the clock gate wrapper of section 9:
an ICG cell with its test enable on ``scan_en``, so that shift clocks
every flop, and the synchronized reset of the ``clk`` domain ORed into
its enable, so that a reset reaches every gated register. Each enable
is a register output or a decode of a few gates from registers. A
gate's registers load exactly as in 1.2 whenever their value can be
read; the correlator stages and the older sample line (section 12.2)
keep stale values in words that nobody reads. No gate is added in the
``ring_clk`` domain: its working set is written by every frame between
commits. The through bus keeps its contract (no reset, no clock gate),
and the SRAM clock pins stay on the tree.

The gates are listed below with their registers, their enable and the
saving that the 1.2 analysis predicts at TT (sustained, idle). The
analysis gives one figure for each candidate, so gates that serve one
candidate share a row.

=================================  ========  =================================  ===========
Gate (instance)                    Regs      Enable                             mW saved
=================================  ========  =================================  ===========
``u_correlator.u_shift_gate``      928       ``word_shift``, section 12.2       9.50 / 1.32
``u_correlator.u_stage1_gate``     364       ``word_need``, section 12.2
``u_correlator.u_stage2_gate``     112       ``word_need`` delayed 1 cycle
``u_correlator.u_stage3_gate``     312       ``word_need`` delayed 2 cycles
``u_correlator.u_stage4_gate``     176       ``word_need`` delayed 3 cycles
``u_ingest.u_limit_gate``          47        ``slot_accept``
``u_ingest.u_open_gate``           342       ``fill_open``                      0.98 / 0.98
``u_ingest.u_close_gate``          222       ``fill_close``
``u_drain.u_handoff_gate``         321       ``est_valid | launch_queued``      0.48 / 0.48
``u_drain.u_beat_gate``            138       a launch, a drain running, a       (not ranked)
                                             token or ``sym_tvalid``
``u_buffer.u_read_gate``, each     128       ``|rd_valid_q``                    0.47 / 0.71
buffer
``u_buffer.u_request_gate``, each  22        a write or read request, or a      (not ranked)
buffer                                       chip enable or read flag still 1
``u_estimator.u_job_gate``         90        ``cap_valid``                      0.46 / 0.46
``u_estimator.u_est_gate`` (1.2)   +134      its 1.2 enable (busy window)
``u_estimator.u_handoff_gate``     195       end of the wait to the fill's
                                             close
``u_config.u_commit_gate``         299       ``cfg_start | busy_q |             0.43 / 0.43
                                             recip_done``
``u_config.u_status_gate``         120       ``sts_load``
=================================  ========  =================================  ===========

The predictions add up to 12.3 mW sustained and 4.4 mW idle, which
would take the logic to about 22.8 mW and 4.4 mW. They leave out the
gates' own power and that of their enable logic, and the correlator's
figure is that of the workload's search window (positions 0 to 63).

Each gate is placed at the centroid of its registers after global
placement. Before the tree is built, a gate with more than 256
registers is copied, one copy for each location group of at most 256
registers, with the same enable and test enable, so that each copy
heads about four leaf clusters of the tree builder (up to 64 registers
each) and the tree is built beneath it. Register skew at SS is
reported against 1.2's 13.9 ps, and the enable timing of every gate
(setup and hold at its clock pin) at SS and FF by ``make
gating-report``.

12.2 Correlator and sample line
-------------------------------

Word ``j`` of a fill (``j`` = 0 at the ``slot_start`` word) ends the
correlation positions ``4j - 62`` to ``4j - 59``, and position ``n``
uses samples ``n`` to ``n + 62``. The peak search reads only these
positions of a fill with search window ``WS``, ``WL`` and length
``L``:

- the search: candidates at ``WS`` to ``WS + WL - 1``, with the
  refinement's and the captures' neighbours, positions ``WS - 1`` to
  ``WS + WL + 2``;
- the postamble capture: ``q - 1`` to ``q + 1`` with ``q = p + 2L -
  64`` and the preamble peak ``p`` at most ``WS + WL + 1``, positions
  ``WS + 2L - 65`` to ``WS + WL + 2L - 62``. By the commit rule ``WS +
  WL <= 2 (L - 32)`` these lie outside the search window.

The correlator stages therefore load on the fill words listed below,
each range with one word of margin at both ends, and the older part of
the sample line (samples 0 to 57) shifts from 16 words ahead of the
postamble range, since a position needs the 15 words before its own.

===========================  ==========================================================
Registers                    Fill words ``j`` on which they load
===========================  ==========================================================
Stages 1 to 4                0 to floor((WS + WL + 64) / 4) + 1, and
                             floor((WS + 2L - 3) / 4) - 1 to floor((WS + WL + 2L) / 4) + 1
Sample line, samples 0-57    0 to floor((WS + WL + 64) / 4) + 1, and
                             floor((WS + 2L - 3) / 4) - 17 to floor((WS + WL + 2L) / 4) + 1
Sample line, samples 58-61   every valid word, as in 1.2
===========================  ==========================================================

Every ``slot_start`` word and the word after it are needed as well,
also when the slot is dropped, since the new limits load only with
that word. The newest word of the sample line is the before-edge word
that a fill takes when it opens (``edge_before``), at a ``slot_start``
that nothing announces, so it keeps loading on every valid word. For
the workload (``L`` = 1,024, ``WS`` = 0, ``WL`` = 64) the stages load
on words 0 to 33 and 510 to 512 and the sample line shifts on words 0
to 33 and 494 to 512. Each stage's flag (``word_need`` for stage 1,
delayed by one cycle a stage) and ``word_shift`` come from registers
that ingest sets one cycle ahead, from the fill's word count and four
limit registers loaded at each accepted ``slot_start``.

The peak search's window, context and word tags keep their 1.2 gate
(``corr_valid``): a window gated by the ranges would replay old
candidates after a gap. Outside the window keys the candidates are 0
whatever the stale magnitude, and the estimator reads the captures only
with ``cap_valid``.

12.3 Isolation
--------------

With the stages gated, the adder trees of stage 1 still see the
incoming word and the newest sample-line word change (samples 58 to
65). Forcing the correlator's copy of those inputs to 0 outside the
needed words was evaluated and is not part of 1.3: it would save an
estimated 0.1 to 0.2 mW at TT and puts 128 AND gates on stage 1, the
block's worst path at placement (+12.4 ps at SS after repair), where
synthesis could not show that timing holds.

12.4 Threshold recovery
-----------------------

After the fix rounds of the ECO stage, logic cells move from SLVT to
LVT and from LVT to RVT where setup at SS in both modes keeps a margin
of 30 ps (``VT_RECOVERY_MARGIN``). An ECO wire of up to 40 um through a
spare costs 10 to 15 ps at SS (section 11.2), so 30 ps leaves room for
one such change on any path. Clock-tree cells, clock gates, hold
cells, spares, revision ties and the SRAMs are never swapped. The RVT
logic libraries are loaded for this step alone and stay on the
don't-use list of every repair. The analysis predicts at most 0.02 mW
at TT, since the logic leaks only 0.085 mW there, and most of the 1.02
mW at SS idle sits in cells with more than 100 ps of slack (0.75 mW).

13. 1,200 MHz grade
===================

The 1,200 MHz grade is the 1.3 function closed with ``clk`` at 833 ps
in the same outline, pins, SRAM sites, ports and REVISION. Both grades
are built from one RTL. The grade's own limits set the figures below,
and every other limit is that of the 1,062.5 MHz grade.

=============================  =================  =================
Figure                         1,062.5 MHz        1,200 MHz
=============================  =================  =================
``clk`` period                 941 ps             833 ps
Samples in (``smp_*``)         420 ps             372 ps
Through bus in and out         470 ps             416 ps
Soft symbols out (``sym_*``)   375 ps             332 ps
Other functional ports         470 ps             416 ps
Throughput                     2.125 Gbaud        2.40 Gbaud
SRAM power, each               5.0 mW             5.7 mW
Logic power, sign-off run      20.0 mW            15.0 mW
Logic, sustained, TT           30.0 mW            26.0 mW
Logic, idle, TT                4.5 mW             4.5 mW
=============================  =================  =================

The port budgets keep the share of the period that those of the
1,062.5 MHz grade take. The ring handshake's figures in clk cycles
move with the period (interface specification, sections 3.2 and 4.2).

13.1 Timing by path class
-------------------------

The implementation of 1.3 was timed at 833 ps before any change (run
record "1,200 MHz Grade Timing Analysis"). The routed 1.3 layout misses
setup at SS by up to 77.8 ps on 1,170 ends of every datapath class,
because its threshold recovery left each path 30 ps at 941 ps. The 1.3
flow run again with the grade's constraints meets setup at every stage,
with 19.8 ps left at global route and 33.5 ps on the extracted layout
before the recovery, at 15.6% SLVT.

The means of the grade follow from that, class by class:

==========================  ===========================  ======================
Class                       Means                        Predicted slack at SS
==========================  ===========================  ======================
Correlator, peak search,    synthesis and repair at      from -77.8 to the
estimator, arctangent       833 ps, SLVT within its      recovery's margin
                            share
Farrow taps, window offset  the same                     the same
Derotators, drain           the same                     the same
Accumulator loops           the same, one leaf buffer    skew under 5 ps,
                            each (section 13.3)          one cycle
SRAM reads, gate enables,   the same                     met before any
ports                                                    repair
==========================  ===========================  ======================

No RTL change is made, since no class fails once the flow repairs at
the grade's period. The loops stay one cycle with no exception.

13.2 Floorplan
--------------

The grade keeps the floorplan of section 9: the outline, the 687 pins
of release 1.0, the six SRAM sites and the through-bus bands. No SRAM
read path comes near the clock (none within 30 ps at global route), so
the SRAMs stay at their 1.3 sites. Regions for the loops, the Farrow
taps or the correlator were not needed.

13.3 Clock tree
---------------

The tree is that of section 9, built to the same skew target. In
addition, each accumulator loop's registers hang on one leaf buffer of
their own, a sibling of the leaf that held most of them, added after
the tree is built (``LOOP_LEAF_GROUPS``). The target is a loop skew
under 5 ps at SS once the reconvergence pessimism credit is counted.
Spread over the builder's leaves, the timing loop launched its worst
path 25.9 ps after its capture at 833 ps.

13.4 Threshold mix
------------------

Synthesis maps to LVT and SLVT for the grade's period, and the repairs
may use SLVT up to a quarter of the cells. The threshold recovery of
section 12.4 is kept with its margin of 30 ps at SS, for the same
reason: one ECO wire through a spare costs 10 to 15 ps there.

13.5 Build
----------

``GRADE=1200`` on a make target selects the grade: its settings in
``flow/grade_1200.mk``, its functional constraints in
``constraints/zonda_bsy_1200_func.sdc`` (the shift mode's are shared),
its sign-off configuration ``signoff/zonda_bsy_1200.toml`` with its
design file ``design_1200.json``, its build folder ``build/1200`` and
its views in ``views/1200``. Without ``GRADE`` every target builds the
1,062.5 MHz grade of release 1.3 unchanged.

14. 256x128 derivative
======================

The derivative holds each sample buffer in one fakeram_256x128 in
place of the two fakeram_256x64 banks, for chips whose memory test and
repair plan carries 256x128 instances. It keeps the outline, the 687
pins, the ports, the clocks, the modes, the function and REVISION
of the 1,062.5 MHz block, and every output equals that of the
1,062.5 MHz block at every ``clk`` and ``ring_clk`` edge. Only the
sample buffer differs. It keeps the buffer interfaces of section 10,
so the ingest, the read sequencer and the window of section 6.2 are
those of 1.3. A chip library holds one of the two blocks, since both
are the cell ``zonda_bsy``.

The fakeram_256x128 is 16.72 x 84 um, the footprint of a stacked pair
of 256x64, with its 267 pins on one edge: the read data on the lower
36.6 um, the write data above it, and the address, enables and clock
at the far end. It has no write mask. With ``ce_in`` high it reads the
addressed word and, with ``we_in`` high as well, writes all 128 bits.
Its Liberty view has the access and setup figures of the 256x64.

14.1 Word layout and fill
-------------------------

Word ``w`` of a slot is stored in pair ``w div 2``, the even word in
bits 63:0 and the odd word in bits 127:64. Every word is written in
the cycle in which 1.3 writes it (section 10), one write per accepted
word:

==========  =================================================  ==============
Word        Written into pair ``w div 2``                      Held word
==========  =================================================  ==============
Even ``w``  word ``w`` in both halves                          loads ``w``
Odd ``w``   the held word (``w - 1``) and word ``w``           kept
==========  =================================================  ==============

The even word is held until its odd partner arrives, which then writes
the pair whole. The even word is also written at once, because the
SRAM has no write mask and the buffer does not see where a fill ends.
A fill of an odd number of words therefore writes its last word
``NW - 1`` in its own cycle, into both halves of pair ``(NW - 1) div 2``.
The odd half of that pair then holds a copy of word ``NW - 1``, which
is never read, since word ``NW`` is the after-edge word. This holds
for ``NW = 1`` (pair 0 holds word 0 twice) and for a fill ended by
``slot_start`` after any word, since nothing is written when a fill
ends. Pairs above the last written pair keep older contents and are
never read. The price is one extra write for each even word.

14.2 Reads and the pair window
------------------------------

The read sequencer asks for words ``wb + 1`` and ``wb + 2`` in each
position cycle and for words ``wb0`` and ``wb0 + 1`` in the priming
read, each as an even or odd word with its pair address, and asks for
no word outside 0 to ``NW - 1`` (section 6.2). The buffer answers from
its pair window. The window holds the newest pair read and the odd
word of the pair read before it, with the pair address of each as a
tag. A write or a ``clk`` reset clears both tags.

A read takes the pair of the requested words that is not in the window.
If both requested words miss and lie in two pairs, the buffer reads the
lower pair. With ``P = wb div 2`` (floor, so ``P = -1`` for ``wb = -1``),
the reads are those below.

==================  ===========================  ===================================
Request             Words asked for              Pair read
==================  ===========================  ===================================
Priming, ``wb0``    ``wb0``, ``wb0 + 1``         ``P0 = wb0 div 2``
even
Priming, ``wb0``    ``wb0`` (odd, pair ``P0``),  ``P0``, which holds ``wb0``
odd                 ``wb0 + 1`` (pair ``P0+1``)
Position, ``wb``    ``wb + 1``, ``wb + 2``,      ``P + 1``, or none if it is the
odd                 both in pair ``P + 1``       newest pair
Position, ``wb``    odd word of ``P``, even      ``P + 1``, or none if it is the
even                word of ``P + 1``            newest pair
==================  ===========================  ===================================

The window keeps only word ``wb0`` of the priming read (section 6.2),
so the lower pair is the one needed. For example, with ``wb0 = 5`` the
priming read takes pair 2, and the first position reads pair 3 for
words 6 and 7. Words outside the SRAM are not asked for, so with
``wb0 = -1`` (a negative first tap) the priming read asks for word 0
alone and takes pair 0.

Because ``wb`` advances by at most two words a cycle, ``P`` advances by
at most one pair, so one read a cycle is enough. When ``wb`` is even,
pair ``P`` is the newest pair as the request arrives: the previous
position was ``wb - 2`` (which read ``P``), ``wb - 1`` (which needed
only ``P``), or the priming read of ``wb0 = wb`` (which read ``P``).
After the read of ``P + 1``, the odd word of ``P`` stands in the older
slot. A repeated position (``wb`` unchanged) reads nothing, and the
window does not shift. The even word of an older pair is never asked
for again, since positions only advance, so the window does not keep
it.

The read path keeps the stages of 1.3: the sequencer's request
register, the buffer's address register (the read cycle), the SRAM
access and the pair window in place of the capture register. A word
asked for in cycle ``t`` is on the buffer's output from cycle
``t + 3`` until the buffer's next request is answered, while the read
addresses hold. That is shorter than the rule of section 10 (until the
next read of that bank), since the even output changes with every pair
read, and the odd output's select follows the odd read address in
cycles without a read as well, so a moving address changes it sooner.
The window takes each word in cycle ``t + 3`` alone. The taps of every position therefore stand in the window in the
same cycle as in 1.3, and ``E = 48``, ``R = 6`` and ``G = 14`` hold.
The odd output selects the newest pair's odd word or the older odd
word by a select that follows the request through three registers.

14.3 Access schedule
--------------------

A cycle below is the cycle in which an address stands in the address
register beside the SRAM pins (section 3). A word accepted in cycle
``a`` is written in cycle ``a + 2``. Each buffer makes at most one
access a cycle in every state:

================================  ==============================================
State or boundary                 Accesses of the buffer's SRAM
================================  ==============================================
Filling                           One write in cycle ``a_w + 2`` for each word
                                  ``w``, and none at the after-edge word ``a_e``
Waiting                           None
Priming read                      One read at ``max(t_last + E, a_e + 4)``,
                                  at least three cycles after the fill's last
                                  write
Position cycles ``t0`` to         At most one read each
``t0 + B - 1``
Drain queued behind another       The priming read of the next drain shares its
                                  cycle with the previous drain's last read, in
                                  another buffer
Fill opening after a drain's      A ``slot_start`` accepted at ``t0 + B`` writes
last read                         word 0 in cycle ``t0 + B + 2``
``clk`` reset during a fill or    The chip enable is 0 from the cycle after the
a drain                           reset acts, and no access follows until a new
                                  fill opens. The tags are cleared, the held
                                  word is rewritten by the next fill's word 0
================================  ==============================================

A write and a read of one buffer never meet in one cycle, which the
buffer asserts. Write wins over read in its address register, as in
1.3.

14.4 Clock gates
----------------

Every register of the buffer except the three-bit odd-word select is
behind a gate of the wrapper of section 12.1. The gates are listed
below for each buffer.

============================  ====  ===========================================
Gate (instance)               Regs  Enable
============================  ====  ===========================================
``u_buffer.u_wr_gate``        64    a write (odd half of the write data)
``u_buffer.u_held_gate``      64    a write of an even word (the held word)
``u_buffer.u_request_gate``   29    a write or read request, or a chip enable
                                    or read flag still 1 (address, enables,
                                    read flag, tags)
``u_buffer.u_read_gate``      192   the read flag (newest pair and older odd
                                    word)
============================  ====  ===========================================

The pair window shifts only when a read is captured, which is exactly
when its gate opens. The SRAM's ``ce_in`` is low in every cycle
without an access. The sign-off model of the SRAM charges the same
energy on every clock edge whatever its enables, so the macro power is
that of three macros clocked in every cycle.

14.5 Floorplan and clocking
---------------------------

The derivative keeps the floorplan of section 9 with one macro in each
of the three SRAM columns. In release 1.5 the macros were mirrored so
that their pins faced east, with the channel of at least 9 um east of
each column. Release 1.7 faces them west, with the channel west of each
column (site C of section 14.7.3). A column of the
stacked pair stood 88 um tall with its 1 um halos, so the macro has
halos of 1 um east and west and 2 um north and south, which keeps the
through-bus bands where the pins of release 1.0 put them. The pin
registers and the pair window stand in the channel, on the drain's
side, as in 1.3.

Three sites were tried with synthesis, placement, the tree and global
and detailed routing (run record "256x128 Derivative Floorplan and
Timing", section 2):

=====================  ============================  =============================
Site                   Result                        Reason
=====================  ============================  =============================
A, 1.3 columns, pins   chosen                        best setup at global route
east                                                 and on the SRAM paths, routes
                                                     clean
B, macros lying, pins  not routable                  every pin's M4 landing lies
north, writes west,                                  inside the macro's M4
reads east                                           obstruction
C, 1.3 columns, pins   routes clean                  10.5 ps less setup at global
west                                                 route than A
=====================  ============================  =============================

The power grid is that of section 9. Each macro's M4 supply bars meet
the M5 straps that cross it, with 327 VDD and 330 VSS vias a macro (a
stacked 256x64 pair had 330 and 330), and M6, M7 and the M8 and M9 mesh
pass over it. With 10 mW charged for each macro, the static drop was
estimated at 0.68% of the supply (sign-off's drop check alone, on the
chosen layout), against 3% allowed.

In release 1.5 the SRAM clock pins joined the flop tree six levels above
the registers, as in section 9, and were clocked about 139 ps ahead of
the registers at SS. The read data go straight into the pair window
with no enable multiplexer in front, since the read gate is their only
enable, so the hold of those paths was repaired by hold cells. Release
1.7 feeds every SRAM clock one level lower, inside its hold window
(section 14.7.1), and its read paths take no hold cell.

14.6 Build
----------

``VARIANT=w128`` on a make target selects the derivative: its settings
in ``flow/variant_w128.mk``, its design file ``design_w128.json`` (the
1.3 file list with ``rtl/w128/zbsy_buffer.sv`` in place of
``rtl/zbsy_buffer.sv``), its sign-off configuration
``signoff/zonda_bsy_w128.toml``, its build folder ``build/w128`` and its
views in ``views/w128``. Constraints, modes and clocks are those of the
1,062.5 MHz grade. ``flow/variant_w128b.mk`` and
``flow/variant_w128c.mk`` hold sites B and C of the trial.

14.7 Respin for hold cells and leakage
--------------------------------------

Release 1.7 lays the derivative out again with the RTL, macros, ports,
clocks, modes, REVISION (0x13), outline, pins and abstract of release
1.5. Only the macro sites, the clock tree, placement, the threshold
recovery and routing may change, and the repair margins stay as
released (10 ps functional and 4 ps shift hold, 8 ps at the ECO stage,
30 ps of setup kept by the threshold recovery). Its targets are listed
below beside release 1.5's figures (run 42, sign-off run 45).

==============================  =====================  =================
Figure                          Target                 Release 1.5
==============================  =====================  =================
Hold cells, hold report         at most 363            661
Hold cells on SRAM read paths   none, or each counted  about 250
Leakage at SS, idle             at most 0.720 mW       0.764 mW
Logic power, sign-off workload  at most 11.90 mW       11.96 mW
SLVT share of cells             at most 25%            4.5%
Setup at SS                     the 30 ps margin kept  +30.8 ps
==============================  =====================  =================

14.7.1 SRAM clock windows
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM has one typical view, so its clock-to-output and its input
setup and hold are the same at SS and FF, while the lead of its clock
over the registers grows with the tree's delay. The read data reach
the pair window with no logic between, so they are the paths that the
lead can break, and at SS rather than FF. For an SRAM whose clock
arrives at ``A_m`` and a capture register clocked at ``A_c``, the read
path holds its margin while the lead ``A_c - A_m`` stays at or below

``B_read = t_co + t_read - t_hold - u - p - M - D_read``

with ``t_co`` the SRAM's clock-to-output with its early derate
(196.2 ps), ``t_read`` the read wire, ``t_hold`` the capture register's
hold, ``u`` the 8 ps hold uncertainty, ``p`` the reconvergence credit
(negative), ``M`` the repair's 10 ps margin and ``D_read`` the drift
from the tree stage's estimate to the final extraction. An input
launched by a register clocked at ``A_l`` holds its margin while the
lead ``A_l - A_m`` stays at or above

``B_input = t_pin + u + p - t_cq - t_path + M + D_input``

with ``t_pin`` the SRAM pin's hold (50 ps), ``t_cq`` the launch
register's clock-to-output and ``t_path`` the input wire and cells.
Moving an SRAM clock later by ``d`` adds ``d`` to its read paths' hold
slack and takes ``d`` from its inputs', so ``d`` must lie between the
read side's need and the input side's room at both corners.

``make sram-window`` gives the terms of the worst read and input path
of each SRAM on the tree stage's database before any repair, with the
placement estimate, and the arrival of each tree net from the SRAM's
nearest leaf to the root. The drift was read on release 1.5's layout
(run 42) by comparing the same paths on its tree stage and on its
final extraction. The read slack of buffer 1 (no hold cell) rose by
4.7 ps at SS and 3.6 ps at FF, and the input slacks fell by up to
7.8 ps at SS and 7.3 ps at FF. The windows therefore take
``D_read = 0`` (no credit for the rise) and ``D_input = 8 ps``.

Release 1.5's site A gives the terms below at SS for the read paths
and at FF for the inputs, on the tree of run 42 before repair (ps).

=======  ======  =====  ======  ======  =======  ======  ======  ========
Buffer   Path    Lead   t_co    Wire    t_hold   p       Slack   Bound
=======  ======  =====  ======  ======  =======  ======  ======  ========
0        read    192.2  196.2   0.2     5.9      -6.7    -3.0    179.2
1        read    162.0  196.2   1.6     6.5      -11.9   +33.2   185.2
2        read    190.5  196.2   0.1     6.4      -6.7    -1.9    178.6
0        input   83.7   30.9    15.1    50.0     -3.0    +74.7   27.0
1        input   56.2   30.2    15.0    50.0     -5.9    +49.3   24.9
2        input   81.4   30.7    15.4    50.0     -3.0    +72.5   26.9
=======  ======  =====  ======  ======  =======  ======  ======  ========

For inputs, ``t_co`` is the launch register's clock-to-output and
``t_hold`` the SRAM pin's hold. The SRAM clocks of buffers 0 and 2 hang
on the root net (``clknet_0_clk``), since their nearest leaves lie five
levels below it, and lead the window by 13.0 and 11.9 ps more than
their bound at SS. Buffer 1 hangs one level lower and keeps 23.2 ps.
The windows of the shift ``d`` and the feeds chosen are listed below
for both sites of the trial (ps, SS and FF).

====  ======  ===============  ===============  =====  ==============  ==================
Site  Buffer  Window, SS       Window, FF       Level  Shift, SS / FF  Margin, SS / FF
====  ======  ===============  ===============  =====  ==============  ==================
A     0       13.0 to 152.1    -64.4 to 56.7    5      +34.0 / +20.3   21.0 / 36.4
A     1       -23.2 to 115.8   -88.6 to 31.3    6      0 / 0           23.2 / 31.3
A     2       11.9 to 150.7    -66.9 to 54.5    5      +34.0 / +20.3   22.1 / 34.2
C     0       7.1 to 142.2     -68.2 to 47.6    5      +33.3 / +20.2   26.2 / 27.4
C     1       8.5 to 143.4     -68.6 to 51.5    5      +33.3 / +20.2   24.8 / 31.3
C     2       9.4 to 145.3     -64.5 to 47.6    5      +33.3 / +20.2   23.9 / 27.4
====  ======  ===============  ===============  =====  ==============  ==================

The margin is the distance of the chosen shift from the read side's
need at SS and from the input side's room at FF. One more level down
would leave site A's buffers 0 and 2 9.4 and 10.2 ps inside their FF
room, and site C's 8.2 to 12.1 ps, too little for a tree that is
built again at every run. Every chosen feed
is the net ``clknet_1_0_0_clk``, one level below the root, so the three
SRAMs share one feed buffer. No delay cell is needed.

14.7.2 Clock gate branches
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact outline's functional hold cells lie mostly on transfers
between the branches of two clock gates (correlator stage 4 to the
search window, the estimator's hand-off, drain to drain). The tree
builder balances each gate's branch against the free tree, not against
the other gates' branches, so a capture branch can end later than the
launch branch that feeds it. With the 8 ps uncertainty and the 10 ps
margin, a direct transfer between two registers needs its capture
clock no later than its launch clock. The flow already places each gate
at its sinks' centre. One attempt is made on the chosen site, which
changes what the tree does for the gate pairs that the hold report
names (``make hold-report``, table by launch and capture gate), and its
hold cells by pair are reported before and after beside run 42's.

On the chosen site the early arrivals of the pairs' registers lie within
5 ps of each other at FF, and what the hold report calls skew is mostly
the early and late derates on the clock path below the node where the
two branches part. A rule that hangs late leaves one level higher
found no leaf more than 12 ps late. Hanging the estimator's job gate
and correlator stage 4 on nodes that they share with their launch
registers raised the hold cells from 228 to 330, since the new wire to
each gate put its registers about 8 ps later than the node's arrival
predicted. Neither change was kept (run record "256x128 Derivative
Respin for Hold Cells and Leakage", section 7).

14.7.3 Trial and choice
~~~~~~~~~~~~~~~~~~~~~~~

Two arrangements are laid out from one synthesis, each through
placement, the tree, global and detailed routing and the ECO stage
with its threshold recovery: site A of release 1.5 with the feeds of
section 14.7.1 (``flow/variant_w128ra.mk``) and site C, the columns with
their pins west, with every SRAM one level lower
(``flow/variant_w128rc.mk``). The choice weighs the hold cells and the
leakage at SS beside setup at global route, overflow, the SRAM slacks
at both corners and register skew. Site C stood about 10 ps lower in
setup at global route in release 1.5's trial, which the threshold
recovery may pay for in SLVT cells.

The trial's figures are listed below (run record "256x128 Derivative
Respin for Hold Cells and Leakage", section 4). Leakage is the ECO
stage's sum of the SS Liberty leakage, which gives 769.0 uW for release
1.5's layout.

====================================  ==================  ==================
Figure                                A, pins east        C, pins west
====================================  ==================  ==================
Global route, worst setup             +23.7 ps            +27.1 ps
First overflow, final overflow        10,207, 0           7,162, 0
Hold cells after the tree             305                 175
Hold cells, final                     371                 228
Read hold at SS, final, worst         +48.3 ps            +53.9 ps
Input hold at FF, final, worst        +38.1 ps            +32.4 ps
SLVT cells after the recovery         2,439               2,124
Leakage at SS                         751.2 uW            729.3 uW
====================================  ==================  ==================

Site C was chosen, for its fewer hold cells and lower leakage, with
more setup at global route and less overflow. Its SRAM inputs keep
22 ps over the repair's margin at FF.

14.7.4 Threshold mix
~~~~~~~~~~~~~~~~~~~~

Release 1.5 holds 4.5% SLVT cells against 3.2% in release 1.3, and an
SLVT cell leaks about 95 nW at SS, so the 720 extra cells carry most of
the 0.058 mW gap. The hold cells carry about 0.001 mW of it. The SLVT
cells are listed by unit and by setup slack at SS (``make
power-analysis``), and one attempt is made on the paths that hold the
cells that release 1.3 did without, on the chosen site and with the
recovery's 30 ps margin kept.

Release 1.5 holds 739 more SLVT cells than release 1.3, 560 of them in
the Farrow interpolators and the derotators, on paths of 25 to 100 ps.
Its setup repair left 5,376 SLVT cells before the recovery against
4,290 in release 1.3, and the recovery undid 397 batches. A batch that
breaks the margin is halved until it holds 100 cells or fewer and is
then left whole, so every cell beside a swap that breaks the margin
stays SLVT. The derivative halves failing batches down to 25 cells
(``VT_RECOVERY_MIN_BATCH``). On site C this took the SLVT cells from
2,124 to 1,591 (3.1%) and the SS leakage sum from 729.3 to 682.6 uW,
with setup at SS at +30.1 ps and the recovery's time from 349 to
307 s.

14.7.5 SRAM clock level of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 lays every layout out again from its new RTL, so the
derivative's placement and tree move. With every SRAM clock one level
lower, as in release 1.7, the windows of section 14.7.1 on the new tree
(``make sram-window``, before repair) left the read paths 124 to 139 ps
of hold at FF and the SRAM inputs only 14.1, 15.0 and -1.9 ps, and the
routed layout took 123 hold cells on the SRAM inputs, 422 in all. The
SRAM clocks therefore hang at the default level again, six above the
registers, which moves them 20 to 22 ps earlier at FF and 34 to 37 ps
at SS. The trial from the same synthesis (``flow/variant_w128l6.mk``)
took no hold cell on the SRAM inputs and 267 in all, with read
hold of +34.9 ps at SS and +97.4 ps at FF and input hold of +30.6 ps at
FF, and the derivative's settings took it over byte for byte.

14.7.6 Leaf clusters of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder groups the registers into leaf clusters, one buffer
each. Unless a level sets the cluster size (``CTS_CLUSTER_SIZE``, which
the clock tree stage passes on as ``-sink_clustering_size``), the
builder picks the clusters itself, and its pick falls into one of two
kinds of tree whichever the placement. On release 1.7's derivative it
made 449 leaves of 23 registers on average (at most 51), with slews up
to 39.4 ps at the registers on placement estimates. On release 1.8's
placement it made 655 leaves of 16 (at most 37), whose slews stay at
25.4 ps on average, well inside the builder's aim of 32.6 ps, 797
buffers in place of 539, and a ninth level of 76 buffers. On the
sign-off workload at TT the clock network then drew 4.04 mW against
3.5 mW, and the logic power was 11.96 mW against the goal of 11.90 mW.
Which kind the builder picks does not follow from any setting: the tree
step alone, run again on release 1.7's placement with a cluster span of
80 um, gave 654 leaves, and on release 1.8's 449.

The derivative and the 1,062.5 MHz grade therefore fill their leaves
up to 40 registers. Trials from the same synthesis and placement gave:

=========================  ===========  ===========  ===========  ============
Figure                     Own pick     30, 100 um   40           1,062.5 MHz,
                           (run 64)     (run 69)     (run 70)     40 (run 71)
=========================  ===========  ===========  ===========  ============
Leaf buffers               655          523          470          435
Tree buffers               797          631          576          538
Levels to a register       8 to 9       7 to 8       7 to 9       8 to 9
SRAM read hold at SS,      +25.4 ps     -2.6 ps      +24.6 ps     n/a
before repair
Hold cells                 267          655          215          601
Setup at SS, flow          +30.0 ps     +30.2 ps     +30.0 ps     +30.3 ps
Logic power, sign-off      11.96 mW     n/a          11.61 mW     11.92 mW
=========================  ===========  ===========  ===========  ============

With clusters of up to 30 registers within 100 um the tree was a level
shallower, so the SRAM clocks, six levels above the registers, came 39
ps after the root at SS and their reads missed hold before repair;
490 of its 655 hold cells were on functional ends, against 24 in the
trial at 40, and it was dropped. The
1,062.5 MHz grade's own pick had made 612 leaves of 16 registers in
release 1.8 and 608 in release 1.7, so it never changed kind there, but
it cost that grade 0.22 mW of logic power as well, against 12.14 mW in
sign-off run 65. The 1,200 MHz grade (446 leaves) and the compact
outline (456 leaves of 22 registers) got the coarse kind by their own
pick and keep it. Logic power in this table was measured by the
sign-off power check alone on each trial's final files.

15. Compact outline
===================

The compact outline is the 1,062.5 MHz block (its RTL, six
fakeram_256x64, ports, clocks, modes, function and REVISION)
laid out in a narrower slot of the same height, for chips that stack
eight instances in a column of at most 183.3 um. Its floorplan, north
pins, power grid, placement, tree and routing are its own. It is the
cell ``zonda_bsy`` like the other layouts, so a chip library holds one
of them.

For this level alone, the aspect and the starting utilization below
replace the 2:1 and 53% of section 9; the floorplan check takes them
from the level's settings.

15.1 Outline
------------

==================  ==================================================
Figure              Value
==================  ==================================================
Die                 183.222 x 109.080 um (19,986 um2), against at most
                    183.3 um and 20,000 um2
Core                181.062 x 106.920 um: 3,353 placement sites of
                    0.054 um and 396 rows of 0.270 um, the margin of
                    1.08 um of section 9 on every side
Aspect (core)       1.69:1
Utilization         62% at the start: 8,203 um2 of cells (the placed
                    cell area of release 1.3), taps and the SRAMs'
                    4,213 um2 over the core
==================  ==================================================

The die is the widest that the site grid allows under 183.3 um, since
the width decides the density of the standard-cell rows.

The floorplan check holds the die to the level's slot (``DIE_SLOT``),
read from the floorplan DEF with the core's margin on every side. Every
other level keeps release 1.0's die of exactly 214.434 x 109.080 um.
The compact outline must stay between 109.07 and 109.09 um high, at
most 183.3 um wide and at most 20,000 um2, so that release 1.3's die
fails it (``make check-floorplan-slot-fault``).

15.2 Pins
---------

Every west and east pin keeps its layer, its size and its distance
from the south edge as in release 1.0, in the same order. The west
pins are where release 1.0 has them; the east pins stand on the new
east edge, 31.212 um further west. The 56 north pins keep release
1.0's order and layers and are re-spaced on the shorter edge:

- the ring pins, ``slot_start``, ``rst_n``, ``clk``, ``ring_clk`` and
  the scan pins between them (release 1.0's x from 51.0 to 106.0 um)
  keep their spacing and move west by 15.552 um, a multiple of both
  the M5 and the M7 track pitch, so that the clock pins stay at the
  middle of the north edge and the ring pins above the ring node;
- the scan pins west of them are spaced in proportion over 0 to
  35.448 um, and those east of them over 90.448 to 183.222 um, each
  on a track of its layer.

The plan is written by ``scripts/pin_plan_compact.py`` from release
1.0's plan. ``make check-pins VARIANT=compact`` compares every pin
with release 1.0's by these rules (``PIN_RULES``). The supply pins are
the M9 straps of section 15.4, which keep release 1.0's x, so the
straps east of the new edge are gone and the others must be release
1.0's. The LEF is compared with release 1.3's, and only the
differences listed below are allowed (``LEF_ALLOWED``).

======================  ================================================
Difference              Allowed change
======================  ================================================
``size``                the new width and height
``obstruction_extent``  each obstruction shape stretched from 1.3's die
                        to the new one, on the same layers
``east_pin_x``          every east pin moved in x by exactly the change
                        of width (-31.212 um)
``north_pin_x``         a new x for each north pin, with its layer, y
                        and size unchanged
``supply_cut``          release 1.3's supply shapes that lie inside the
                        new die, and no others
======================  ================================================

15.3 Macros, channels and bands
-------------------------------

Release 1.3's placed cells stand by unit and by side as below (placed
area of run 33, cells outside the SRAM band west or east of it, or in
its channels; unnamed cells counted with the unit that most of their
neighbours belong to).

=====================  ========  ========  ========
Unit                   West      Channels  East
=====================  ========  ========  ========
Correlator             2,083     207       7
Estimator              603       113       246
Ingest and search      338       402       98
Configuration, ring    440       71        0
Buffers                0         458       37
Through bus            10        109       137
Drain and Farrow       63        102       2,423
Other                  125       81        48
All                    3,662     1,544     2,997
=====================  ========  ========  ========

Release 1.3 stood at 53% of the west rows and 43% of the east rows
outside the band. In the compact core, a centred band of 1.3's width
(84.24 um) leaves 48.4 um on each side, which the west's cells would
fill to 71% and the east's to 58%. The band is therefore placed east
of the middle, so that both sides stand at the same density, and the
channels are sized from what leaves them:

- each column's 278 signal pins leave its pin edge on M4, one pin
  every 0.288 um, and turn to M5 for at most a few um before M6 takes
  those that cross the macros, so the channel's tracks are not the
  bound;
- the channels hold the read multiplexers and capture registers of
  the buffers and the SRAM inputs' hold cells, 1,544 um2 in release
  1.3 at 62% of its 9.36 um channels.

The trial (section 15.6) decides the channel and the band's place.
With 7.5 um channels the columns and their halos span 78.9 um, and
the floorplan widens the band to its least width of 80 um
(``MACRO_BAND_MIN``). The through-bus blockages span the whole band,
so the floorplan check measures the band by them where they are wider
than the columns.
The through-bus bands keep section 9's share: half of the M4 and M6
tracks, 7.3 um north and south of the columns, over the band's width.

15.4 Power grid
---------------

The grid is that of section 9 on the new outline: M1 and M2 rails, M5
and M6 straps at 5.4 um, M7 straps at 10.8 um and the M8 and M9 mesh
of 1.6 um straps at 10.8 um, with the supply pins on M9. The SRAMs'
M4 supply bars meet the M5 straps that cross them. The static drop at
5 mW for each SRAM, with the supplies ideal at the M9 pins, was
0.88% on VSS and 0.81% on VDD in sign-off's drop check of the chosen floorplan (whole
sign-off run 49), against the limit of 3% on each rail and release
1.3's 0.83%.

15.5 Clock tree
---------------

The SRAM clock pins stay at release 1.3's level in the tree, six
levels above the registers with a feed buffer and their own buffer,
unless the trial shows both the SRAM read data and the SRAM inputs
better at FF by slack and by hold cells. In 1.3 the read data reach a
multiplexer ahead of each capture register and need no hold cells,
while the SRAM inputs hold +28.2 ps with the SRAM clocks 64 ps ahead,
so a later SRAM clock would move hold repair onto the inputs. The
clock gates are those of section 12.1. The register skew target is
release 1.3's tree target of 25 ps; release 1.3 reached 15.6 ps at SS.

15.6 Floorplan trial
--------------------

Two floorplans from one synthesis were taken through placement, the
tree, global and detailed routing and the ECO stage, and compared by
timing class, global-route overflow, wire use beside the SRAM pin
edges and in the through-bus bands, and hold cells (run record
"Compact Outline", section 3). Both have 7.5 um channels and the band
centred at 0.527 of the core (x 56.6 to 136.6 um), which leaves 55.5
um of rows west of the band and 45.5 um east of it.

=====================  =========================  ===========================
Floorplan              Result                     Reason
=====================  =========================  ===========================
A, 1.3's columns,      routes clean, 572 hold     best setup at global route
pins and channels      cells                      (+25.5 ps before repair) and
east                                              least overflow, but 405 hold
                                                  cells after the tree
B, columns turned,     chosen: routes clean, 385  fewest hold cells, 257 after
pins and channels      hold cells                 the tree; setup met with the
west                                              recovery's margin
=====================  =========================  ===========================

In the chosen floorplan each column is placed unmirrored (R0), so its
pins face west, towards the ingest that writes the SRAMs, and the
channel west of each column holds its pin registers, read
multiplexers and capture registers. The read data cross their own
column eastward on M6 towards the drain.

15.7 Build
----------

``VARIANT=compact`` on a make target selects the compact outline: its
settings in ``flow/variant_compact.mk``, its sign-off configuration
``signoff/zonda_bsy_compact.toml`` with the 1,062.5 MHz design file
``design.json``, its build folder ``build/compact`` and its views in
``views/compact``. Constraints, modes and clocks are those of the
1,062.5 MHz grade. The synthesized netlist is the 1,062.5 MHz one,
since the RTL, the constraints and the synthesis script are the same;
the compact reads it from ``build/synth``.
