..
   ==============================================================
   verification.rst
   Reference model, test cases and testbench
   ==============================================================

======================
Zonda-BSY Verification
======================

1. Reference model
==================

The reference model (``model/``) is bit-exact and cycle-exact at the
block's ports. It takes a case's pin stimulus and ring operations, and
writes every output beat with the cycle in which it leaves. The case
generator writes the stimulus and expected outputs of each case into
``tests/cases/``, and every file there is generated.

The bench runs the same case files at both speed grades, with ``clk`` at
0.941 ns and at 0.833 ns. The generator therefore runs the model at
both periods and refuses a case in which a commit's outcome, a STATUS
read, the start of a commit at its cycle field or a ``slot_start`` near
the reload after a ``clk`` reset is open at either period, or in which
the beats, register reads, counts or commit outcomes of the two differ.
The files are written from the 0.941 ns run. All fourteen cases passed
this check without a change to their stimulus. With the reload bounds
of release 1.8, the smallest margin is that of the commit refused in
the 64-cycle ``clk`` reset of the clk_reset case, 7.0 ``clk`` cycles
after the latest opening of the reload's PENDING at 0.833 ns and 13.9
at 0.941 ns, as ``python3 model/zbsy_model.py --windows`` lists it
(with ``--grade 1200`` for 0.833 ns). A unit test of the model builds a
STATUS read that is decided at 0.941 ns and open at 0.833 ns, and the
generator refuses it.

2. Case files
=============

Each case is a folder ``tests/cases/NAME/`` with the files below. Cycle
``i`` is the ``i``-th ``clk`` period of the run, counted from 0. All files
are read with ``$readmemh``.

==============  ==============================================================
File            Content
==============  ==============================================================
``stim.hex``    One line per cycle, 68 bits (17 hex digits): bit 67
                ``rst_n``, bit 66 zero, bit 65 ``slot_start``, bit 64
                ``smp_tvalid``, bits 63 to 0 ``smp_tdata``. Line ``i`` stands
                on the pins during cycle ``i``. After the last line the
                bench holds ``rst_n`` high and the other inputs at 0.
``ring.hex``    One ring operation per line, 64 bits: bits 63 to 32 the
                cycle at or after which it starts, bits 31 to 24 the
                operation, 23 to 16 the address, 15 to 8 the data, 7 to 0
                the expected value. Operations run in order, each after the
                previous has finished. The list ends with operation 0.
``expect.hex``  One line per output beat, 84 bits (21 hex digits): bits 82
                to 51 the cycle in which the beat stands on ``sym_*``, bit
                50 zero, bit 49 ``sym_tlast``, bits 48 to 41 ``sym_tuser``,
                bits 40 to 0 ``{1'b0, sym_tdata}``. A line of all ones ends
                the list.
``info.hex``    Line 0: the number of cycles to run. Line 1: the number of
                lines of ``expect.hex`` before its end line. Line 2: the
                number of symbols of the sustained workload figure (0 if
                none). Lines 3 to 6 are present only in a case that repeats
                a block: the block's first line in ``stim.hex``, its length
                in lines, the number of times it runs, and the first cycle
                of the beats that repeat with it.
==============  ==============================================================

A case may run one block of stimulus lines many times in a row, and
``stim.hex`` then holds the block once. Cycle ``i`` of the run after the
last repeat takes line ``i - (N - 1) P`` of the file, where ``P`` is the
block length and ``N`` the number of runs. The beats that fall in one
block length from the cycle of line 6 repeat with each run of the block,
every ``P`` cycles, and ``expect.hex`` holds them once. Beats before that
window are stored as they are, and those after it are stored ``(N - 1) P``
cycles earlier. Ring operations give the cycles of the run. The
generator writes such a case only when the model's beats of the whole
run are exactly the stored ones unfolded, and the bench unfolds both
files the same way.

The ring operations are listed below.

====  ===========  =============================================================
Code  Name         Action
====  ===========  =============================================================
0x00  END          No further operations.
0x01  WRITE        Send frame (HOP 0, address, data) and check that it returns
                   with HOP 0xFF.
0x02  READ         Send frame (HOP 0, 0x80 or address, 0) and check that DATA
                   returns equal to the expected value.
0x03  WAIT_IDLE    Read STATUS until PENDING is 0 (at most 64 reads).
0x04  RING_RESET   Hold ``ring_rst_n`` low for ``data`` ``ring_clk`` cycles.
0x05  WAIT         Wait ``data`` times 16 ``ring_clk`` cycles.
0x06  FORWARD      Send frame (HOP the expected value, address, data) and check
                   that it returns with HOP less one and CMD and DATA unchanged.
                   The address byte is sent whole as CMD.
====  ===========  =============================================================

A commit is a WRITE of CTRL with bit 1 set. The generator places a
commit at least 300 cycles before the next ``slot_start`` that it is
meant to reach, and no ``slot_start`` within 300 cycles after it, so the
cycle in which it arrives in the ``clk`` domain never changes the
outcome. After a ``clk`` reset the generator leaves 1,000 cycles without
``slot_start`` for the reload.

3. Cases
========

The cases are written by the case generator from fixed seeds. Each
burst is QPSK at two samples per symbol and holds the unique word,
random data and the unique word again. It is shaped by a raised-cosine
pulse (roll-off 0.35, truncated to eight symbols each side) of about 50
LSB per component and has its own fractional timing, symbol-rate offset,
carrier offset and phase. The samples carry noise of 1.5 LSB r.m.s.
and are rounded and saturated to 8 bits, and samples outside bursts are
noise alone. Unless a case states otherwise, the threshold is 0x0C00,
the window starts at 0 with a length of 64, and each burst lies at
offset 0 of its slot.

Every case begins with a ``clk`` reset, programs the whole working set
and commits it, and ends with a wait and reads of both bytes of
DET_COUNT, MISS_COUNT and DROP_COUNT, the ``LAST_*`` registers and
STATUS. Every burst that the model drains is decoded back to its
transmitted symbols without a symbol error. The generator refuses a
burst whose carrier lies beyond the range of the interface
specification, section 2. Only the model's own test of the wrap beyond
that range builds one. The generator also checks
that each commit starts in the cycle its operation gives, even with
ring operations twice as slow as nominal, and that no ``slot_start``
follows within 300 cycles.

The cases and what each covers are listed below.

==============  =================================================================
Case            Covers
==============  =================================================================
workload        Ten back-to-back 512-cycle slots with L = 1,024 at offset 0,
                fractional timing within 0.45 sample of either sign,
                symbol-rate offsets up to 350 ppm of either sign and carrier
                offsets up to 3 x 10^-4 turn per symbol. The drains run back
                to back, two symbols in every cycle. Info line 2 is 10,240.
short_slots     26 back-to-back 48-cycle slots with L = 96, the no-drop limit
                of section 2.4 of the specification with no cycle to spare.
                Rate offsets reach 2,000 ppm and carrier offsets 3 x 10^-3
                turn per symbol. Every symbol is checked.
overrun         Four 300-word slots with L = 1,024, each burst dropped because
                its postamble lies beyond the after-edge word. Then three
                slots A, B and C, where C is cut after 30 words by a
                ``slot_start`` at A + 1,054 that finds no idle buffer. Further
                ``slot_start`` pulses at A + 1,069 (dropped), A + 1,070 (opens
                C's buffer, idle from its after-edge word plus 16), A + 1,071
                (dropped, and the one-word fill it ends is missed) and
                A + 1,072 (opens A's buffer, idle from t0 + B). Three normal
                slots follow.
clk_reset       L = 256 with a new unique word. A ``clk`` reset in a fill,
                one between ``t_last`` and the hand-off, and one 40 beats into
                a drain. After each, ``slot_start`` with ``smp_tvalid`` in the
                last cycle of the reset and in the first accepted cycle (edge
                B + 2), both ignored because ENABLE is 0 until the reload.
                After the first reset the inputs stay idle, so the first burst,
                whose first taps reach samples -2 and -1, reads the word
                accepted at edge B + 2 as its before-edge word. Traffic after
                each reload runs with the committed L and unique word. The
                third reset lasts 400 cycles, and during it the set is
                committed again, L = 512 is written and a second commit
                follows at once. PENDING stays 1 until the reset ends, so the
                second commit is ignored and the reload brings back L = 256.
ring_reset      L = 512, window 4 to 51, threshold 0x0B00 and a new unique
                word, bursts at offset 4 of 258-word slots. A ring reset during
                a drain and another during a fill, the second after a length
                was written but not committed. The working set and STATUS read
                back their defaults, and all 16 bursts are drained with the
                active set kept. A write of LEN with HOP 1 must leave LEN at
                its default, and a read with HOP 3 must return its DATA
                unchanged.
commits         Commits of a new L and unique word arriving in a fill (L from
                512 to 256), in a wait queued behind a longer drain (256 to
                384) and in a drain (384 to 512). Each takes effect from the
                first slot opened after it, and the slot open at the time keeps
                the old set. A commit followed at once by writes of the whole
                unique word, without WAIT_IDLE. The next bursts use the
                committed word, and the written word reads back from the
                working set.
edges           L = 96 in 56-word slots (LAST = 227). A burst at offset 34
                whose postamble ends in the after-edge word (drained), one at
                offset 36 whose last tap lies on sample 228 (dropped at the tap
                check), one at offset 40, a word too late (dropped), a slot
                without a burst (missed), a 30-word slot cut by ``slot_start``
                (dropped) and a 60-word slot closed after its burst (drained).
                Then two short bursts in long slots, each handed off at
                ``a_e + 2`` with ``t0 = a_e + 5``. The first (L = 96) lies at
                offset 2 of a 300-word slot and is followed by a normal slot
                and an empty 512-word slot (missed). After a commit of
                L = 256 the second lies at offset 3 of a 512-word slot, a
                commit of L = 96 arrives in that fill, and the next slot's
                burst queues 37 cycles behind the 128-beat drain. L = 1,024
                is then committed while a 56-word slot pauses for 1,500
                cycles before its last six words. A burst of that length
                fills the next 512-word slot, which pauses for 1,100 cycles
                after its first word, and L = 96 is committed during the
                pause. Two 48-word slots follow with carrier offsets of +6
                and -6 x 10^-4 turn per symbol, and the ``slot_start`` that
                ends the second finds no idle buffer. Both short bursts wait
                behind the 512-beat drain, and the second is handed off
                before the first starts, so each must keep its own phase
                step.
rate_offsets    L = 1,024 at 420 and 380 ppm and L = 256 at 1,800 and
                1,500 ppm, each of both signs. The bursts lie at offset 1, so
                the position crosses a whole sample within the burst and the
                window moves by 0 or 2 words in one beat.
window          L = 96 with the largest window (WS 0, WL 128) and the bursts
                at its start. A commit of WL = 129 with a new unique word is
                refused (STATUS 0x02), and the next bursts are found with the
                old word. A valid commit (WS 32, WL 96, the new word) clears
                REFUSED, and its bursts lie at offset 32. Then L = 256 with
                WS 0 and WL = 300, and bursts at offsets 120, 200 and 250 of
                200-word slots, which a window of 44 would miss. The first
                three parts each end with an empty 512-word slot (missed).
corners         Traffic for coverage, given in section 5: saturation of the
                rate status, the Farrow and the derotator, the refinement's
                corners, read-only and unmapped registers, ring runs of 1 to
                8 bytes and a run cut by a ring reset. REVISION is read
                before and after a write to it (section 3.3).
carrier_range   L = 1,024 with carrier offsets at 0.99 and 0.97 of the stated
                range (0.954 and 0.935 MHz at 2.125 Gbaud) of both signs and
                one random within it, then L = 96 at 0.99, 0.97 and 0.5 of
                its range (up to 14.8 MHz) of both signs. Every symbol is
                checked.
saturate_drop   DROP_COUNT to 65,532 by a ``slot_start`` in every cycle, then
                to 65,535 by a step of 3 in one cycle and past it by a second
                (section 3.2).
saturate_miss   MISS_COUNT to 65,532 by missed one-word fills, then to 65,535
                and past it.
saturate_det    DET_COUNT to 65,534 by 48-word slots that are all drained, then
                to 65,535 and past it. All 3,145,728 beats are checked.
cordic_ties     300 bursts of L = 96 in 48-word slots at 10 LSB per component
                (threshold 0x0060), among them bursts whose phase a tie of the
                arctangent's rounding decides (section 3.5). Every symbol is
                checked.
==============  =================================================================

A burst whose hand-off waits for its fill is never dropped at the tap
check, because its postamble ends at least four samples before ``LAST``
and its last tap lies at most one sample beyond the postamble. The tap
drop of such a buffer is therefore checked only by the model's
self-checks, which force it.

The three saturation cases are described in section 3.2 and cordic_ties
in section 3.5. The figures of
the generated cases are given below. Beats are the expected output beats
of the whole run, and the counters are the values read at the end.

==============  =========  =========  =========  ==========  ==========
Case            Cycles     Beats      DET_COUNT  MISS_COUNT  DROP_COUNT
==============  =========  =========  =========  ==========  ==========
workload        13,144     5,120      10         0           0
short_slots     8,973      1,248      26         0           0
overrun         11,832     2,560      5          1           8
clk_reset       13,275     936        3          0           0
ring_reset      14,129     4,096      16         0           0
commits         18,841     2,816      14         0           0
edges           15,923     1,168      13         2           4
rate_offsets    11,701     2,560      8          0           0
window          15,813     864        13         3           0
corners         19,063     432        9          1           0
carrier_range   11,989     2,848      11         0           0
saturate_drop   90,933     0          0          14,045      65,535
saturate_miss   382,506    0          0          65,535      21,846
saturate_det    3,157,033  3,145,728  65,535     2           0
cordic_ties     22,125     14,400     300        0           0
==============  =========  =========  =========  ==========  ==========

The self-checks of the model run every case again from its
``stim.hex`` and ``ring.hex`` and compare the result with its
``expect.hex`` and expected reads. A case that repeats a block is
unfolded by the generator's own reading of the files first, because the
model's command reads ``stim.hex`` line by line.

3.1 Commit timing and status snapshot
-------------------------------------

The cases place commits far from every ``slot_start``, so a unit
testbench (``tests/unit/commit``) covers the cycles around each load of
the active set and of the status snapshot. It connects the ring node,
the configuration unit, both reset synchronizers and the sample ingest
as the top level does, and releases each buffer in the cycle after its
fill closes, so that a fill opens in every cycle with ``slot_start``.
The counters and last estimates that feed the snapshot step in every
``clk`` cycle, so every load of the snapshot changes it. The bench runs
the scenarios below in order.

================  ============================================================
Scenario          Stimulus
================  ============================================================
Commits           Sixteen commits, L mostly alternating between 96 and 1,024,
                  at varying phases of ``ring_clk``, with ``slot_start`` in
                  every cycle from well before the request arrives to well
                  after the load. Three ``clk`` resets of five cycles fall
                  among them, with ``slot_start`` in every cycle before and
                  after the release.
Swept resets      ``clk`` resets of 1, 5 and 80 cycles, the first low edge 1
                  to N cycles after a rise of the status request, where N is
                  the longest of four measured status loops (64 cycles at
                  0.941 ns, 72 at 0.833 ns). The sweep runs three times, and
                  each reset shifts ``ring_clk`` by its own fraction of a
                  ``clk`` cycle, so that for each length the ring edges fall
                  in all ten tenths of a ``clk`` cycle. That makes 576 resets
                  at 0.941 ns and 648 at 0.833 ns.
Ring resets       Eight ``ring_clk`` resets of 1 to 3 cycles, their first low
                  edges spread over one status loop, followed by a commit and
                  a ``clk`` reset.
================  ============================================================

It checks the following.

- At every edge out of reset, the active ``RD`` is that of the active
  ``L``, and the active set is one committed set.
- At every fill opening, the latched ``L`` and ``RD`` belong together,
  ``L`` is that of the set before or after the commit, and the latched
  set equals the active set.
- During and after a ``clk`` reset, no fill opens before the reload, and
  the first fill after it latches the committed set.
- Every commit loads the active set, and STATUS shows it taken once
  PENDING clears.
- At every ``clk`` edge from the ring's power-up reset on, the snapshot
  (``u_config.snapshot_q``) changes only if the status request
  (``sts_req_q``) and both stages of the ring's synchronizer of it
  (``u_ring.u_sts_req_sync``) were 0 at the edge before, so that the
  ring domain never captures a snapshot while it changes.

``make unit-commit`` runs it, and ``make unit-commit-fault`` runs it on
a copy of the configuration unit that loads the set at the first sight
of the request and ``RD`` only when the divider is done. Both run at the
grade's ``clk`` period (``+period_ns``), 0.941 ns or, with
``GRADE=1200``, 0.833 ns, in CI and in the own checks. The checks that
each run passed on the RTL and bench of commit 841bd83 are given below,
with those that the copy failed, from commit 841bd83 and, for the
reload row and the totals, from the commit that added that row. Each
run takes about 2.3 s.

=====================================  ========  ========  ==================
Check                                  0.941 ns  0.833 ns  Copy, failed at
                                                           0.941 and 0.833 ns
=====================================  ========  ========  ==================
Active ``RD`` of active ``L``          152,496   192,056   11,940 and 13,380
Active set is one committed set        152,496   192,056   none
Latched ``RD`` of latched ``L``        95,709    122,740   11,940 and 13,380
Latched ``L`` before or after commit   95,709    122,740   none
Latched set equals active set          95,709    122,740   none
No fill before the reload              16,564    18,633    11,600 and 13,040
First fill after the reload            580       652       none
Commits loaded and taken               606       678       none
Snapshot steady in a request           2,647     2,921     none
Reload within its bounds               576       648       none
All checks                             613,092   775,864   35,480 and 39,800
=====================================  ========  ========  ==================

In both runs 127 fills opened within three cycles of the 21 loads of
the active set, every one that could. The snapshot row counts every
change of the snapshot. A copy of the bench without the unit's new port
was run once on the configuration unit of release 1.7 (commit 9a84de9),
whose ``clk`` reset clears the status request. It ended with BENCH FAIL
and 3,052 failed checks at 0.941 ns, the first at cycle 3,222, where
the snapshot changed with the request at 0 and the ring's stages at 0
and 1. There 133, 131 and 125 of the 192 swept resets of 1, 5 and 80
cycles changed the snapshot during a request. At 0.833 ns it failed
3,572 checks, the first at cycle 7,802 with both stages at 1. That copy
is not part of the repository, and no target repeats the run.

Each reload of a swept reset must arrive no earlier than the model's
earliest arrival after edge ``B + 2`` and no later than its latest
after edge ``A + 2`` or after edge ``B + 2`` (interface specification,
section 4.2). ``make unit-commit`` takes the bounds of the grade from
the model (``--reload-plusargs``), and a run without them fails every
reload. With the latest arrival set to 120.0 cycles after ``A + 2`` in
place of 132.3, the bench failed 56 of the 576 reloads, the first 123
cycles after ``A + 2``. The bench also displays the length of each
PENDING window without checking it. The reload latencies of the swept
resets are listed below, in ``clk`` cycles.

=========  ===============  ===============  ===============  ===============
Reset      0.941 ns, after  0.941 ns, at     0.833 ns, after  0.833 ns, at
           ``B + 2``        most after       ``B + 2``        most after
                            ``A + 2``                         ``A + 2``
=========  ===============  ===============  ===============  ===============
1 cycle    63 to 125        126              68 to 139        140
5 cycles   59 to 121        126              64 to 136        141
80 cycles  22 to 46         126              22 to 60         140
=========  ===============  ===============  ===============  ===============

All of them lie within the model's bounds (interface specification,
section 4.2). PENDING of a commit lasted 9 ``ring_clk`` cycles at 0.941
ns and 8 at 0.833 ns, as the interface gives. That of a reload lasted 9
to 12 and 8 to 11 cycles, the longer ones where the window opened
inside the reset and the request waited for its end.

The bench does not cover the following:

* Metastability. The simulator resolves each synchronizer the same way
  every time, so the snapshot check cannot explore an early or late
  resolution of the ring's reset in ``u_config.u_ring_rst_sync``
  against the acknowledge in ``u_config.u_sts_ack_sync``.
* Loads that leave the snapshot unchanged. The check sees changes, not
  loads, and relies on the stepping status inputs to make every load a
  change. No other bench checks the snapshot.
* The reload bounds of the other clk resets. Only the swept resets are
  held to them.

3.2 Counter saturation
----------------------

DET_COUNT, MISS_COUNT and DROP_COUNT hold at 65,535 (specification,
section 2.3). Each of the three saturation cases takes one counter to
just below that value in a repeated block and reads both of its bytes,
then reads it again at 65,535, after further events, and in the reads
that end every case. The expected values come from the model, whose
counters saturate. Each read starts more than 400 cycles after the last
counter event and at least 700 cycles before the next, so the status
snapshot has settled. The samples are zero, so the outcome of a fill follows from
its length alone. With threshold 0 and L = 96, a fill of 1 to 15 words
is missed, one of 16 to 46 words is late, one of 47 words fails the tap
check and one of 48 words or more is drained. With the default
threshold every fill is missed.

In saturate_drop a ``slot_start`` stands in each of 79,560 cycles (a
block of 17 lines run 4,680 times). Each buffer takes one word, is
missed and is idle again 16 cycles after its after-edge word, so 14 of
every 17 slots find no idle buffer. Fifteen more pulses bring the count
to 65,532. Then come a 47-word slot, a 31-word slot, a 15-word slot and
a ``slot_start``. The first fails the tap check and the second is late,
and both are dropped in the cycle in which the last ``slot_start`` finds
no idle buffer. DROP_COUNT therefore steps by 3, the most it can take in
one cycle, from 65,532 to 65,535. A run with a temporary probe on the
counter showed that step within one cycle. The same sequence again adds
3 at the ceiling.

In saturate_miss four ``slot_start`` pulses come every 17 cycles, the
period in which the three buffers come back, so each period gives three
missed one-word fills and one dropped slot. The block runs 21,844 times
to 65,532 misses, and two more groups of four take the count to 65,535
and past it.

In saturate_det every slot holds 48 words, the no-drop limit of the
specification, section 2.4, so one burst passes to the drain every 48
cycles and the count cannot rise faster. The block holds 128 slots, so
that the slot numbers repeat with it, and runs 511 times. After 126
more slots DET_COUNT reads 65,534, and one and two slots later 65,535.
Each closing ``slot_start`` leaves a one-word fill, which the next slot
closes as a miss.

The figures of the three runs are given below. Events are those of the
case's own counter over the whole run, and reads are the 16-bit values
read below the ceiling, at it and after further events. Times are
processor seconds on the RTL of commit 31b777a in a Verilator build with
the options of the sign-off bench check, and for saturate_drop in that
check itself on commit 3e8bfeb.

=============  =======  ==========  ==================  ============  =======
Case           Events   Cycles      Reads               Bench         Time
=============  =======  ==========  ==================  ============  =======
saturate_drop  65,538   90,933      0xFFFC, 0xFFFF,     design.json   0.59 s
                                    0xFFFF
saturate_miss  65,538   382,506     0xFFFC, 0xFFFF,     extra         2.0 s
                                    0xFFFF
saturate_det   65,536   3,157,033   0xFFFE, 0xFFFF,     extra         21.5 s
                                    0xFFFF
=============  =======  ==========  ==================  ============  =======

The bench of ``design.json`` may hold twelve runs in sign-off, and
saturate_drop is the twelfth. The other two cases run in sign-off as an
extra bench of the same testbench, which counts for coverage and mutants
but is not simulated on the netlists and does not count at a release.
saturate_det cannot be shortened, because it needs 65,536 drains of 48
cycles each. ``make saturation`` runs all three cases in the simulator.
In the gate-level sign-off check saturate_drop runs on both netlists
from four starts each, like every run of the bench, and its 90,933
cycles are about 60% more than the 153,683 cycles of the eleven other
cases together. Its gate-level run time has not been measured.

``make saturation-fault`` builds the bench on a copy of the front end
whose counters wrap (``return sum[15:0];``) and passes only when all
three cases fail on a counter read past 65,535. Its result with the
cases of commit 31b777a is given below.

=============  ==============================================================
Case           Result on the copy
=============  ==============================================================
saturate_drop  0x0002 read after the second step of 3 and at the end, fail
saturate_miss  0x0002 read after the second group of four and at the end,
               fail
saturate_det   0x0000 read after the last slot and at the end, fail
=============  ==============================================================

The eleven other cases pass on the copy, in a build with the sign-off
options. Before these cases, no run reached the saturation of the
counters.

3.3 Revision register
---------------------

REVISION (0x7F) reads 0x18 and ignores writes (interface specification,
section 3.3). The model holds that value, so the expected reads in the
case files come from the specification and not from the RTL. The
corners case reads REVISION after its last slot, writes 0xE7 to it
(every bit of 0x18 inverted), reads it again and then reads WSTART,
which holds 4 in that part of the case. Both reads of REVISION must
return 0x18 and WSTART must still read 0x04. A later write of 0x3C to
0x7F among the unmapped addresses is followed by a third read of 0x18.
These operations add 1,000 cycles to the case, which ran in 0.17 s in
the sign-off bench check.

``make revision-fault`` builds the bench on a copy of ``zbsy_revision``
in which bit 2 is wired to its TIEHI cell and the TIELO output is left
open, so the register reads 0x1C. The target passes only when the
corners case then fails on a read of 0x7F that returns 0x1C where 0x18
is expected, so a run that fails in another way is no catch. The copy
with the read multiplexer's term at 0x7E was made by hand, because
neither draw of the mutant check fell in the REVISION logic. The runs
are listed below, with the commit of each.

=================================  =======  ==================================
Build                              Commit   Corners case
=================================  =======  ==================================
RTL                                4250107  all three reads of 0x7F return
                                            0x18, and the case passes
Bit 2 on its TIEHI (0x1C)          841bd83  all three reads of 0x7F return
                                            0x1C, fail as required
Multiplexer term at 0x7E           cc8e7d5  all three reads of 0x7F return
                                            0x00, fail
=================================  =======  ==================================

The sign-off checks design, bench, coverage and mutants were run on
commit 4250107, with the locked case bench of release 1.8, and their
results are given below.

=========  ===================================================================
Check      Result
=========  ===================================================================
design     pass, 12 bench runs
bench      12 of 12 runs pass, 2.1254 Gbaud
coverage   lines 100% (1,461 of 1,461), branches 100% (688 of 688), with the
           two exclusions of section 5
mutants    all modules 29 of 30 caught (1 proved equivalent), control logic
           20 of 20 caught (2 proved equivalent), the survivor being the
           CORDIC mask of section 4
=========  ===================================================================

The multiplexer term at 0x7F adds one line and one branch point, and
the corners case reaches both. ``zbsy_revision`` holds only cell
instances, and the coverage check counted no point in it, so it needs
no exclusion.

3.4 Ring node
-------------

The ring node has a unit bench of its own (``tests/unit/ring``). It
drives ``ring_in_*`` directly and answers the node's requests with a
responder on the ``clk`` side. It checks forwarding to other nodes,
writes and reads of the register map, short runs, refused and accepted
commits, the status handshake, reloads, and ring resets in the middle
of a frame and during a request. ``make unit-ring`` builds and runs it,
in the function part of CI.

The bench also cuts runs by ring resets, 1,188 runs in all, with the
parameters below.

=============  ================================================================
Parameter      Values
=============  ================================================================
Run length     4 to 12 bytes
Ring reset     1 to 3 cycles low
Alignment      every position of edge ``A``, from the one whose edge ``B + 1``
               samples the first byte to the one where ``A`` samples the
               last
Bytes          three rotations of 00 00 01, so that a node framing the rest of
               the run from any byte writes CTRL with ENABLE 1 in one of
               them, and 05 followed by zeros
=============  ================================================================

A model of the next node frames ``ring_out`` as that node would, taking
the first three bytes of each run of ``ring_out_valid`` after a low
cycle as a frame. For each cut run the bench requires the following.

- Every byte sampled up to edge ``A + 1`` leaves as usual.
- Nothing leaves from edge ``A + 2`` until the run has ended.
- The next node takes no frame from the cut run, other than its first
  three bytes where all three left before the reset.
- A read of CTRL at the earliest edge it may start, after the low cycle
  that ends the run and not before ``B + 2``, returns 0x00 and reaches
  the next node as a frame.

On the RTL of commit 841bd83, ``make unit-ring`` printed the lines
below. Six checks belong to each cut run, 7,128 in all, and the rest
are the node's other checks. The bench builds in about 65 s and runs in
0.3 s.

.. code-block:: text

   ring: 1188 cut runs, 0 of their checks failed
   ring: 8632 passed, 0 failed

With the ring node of release 1.7 (commit 9a84de9) in its place, the
bench passed 7,875 checks and failed 1,297. In one failure a 12-byte
run of the last pattern had its first byte sampled at edge ``B + 1`` of
a one-cycle reset, the node forwarded the rest, and the next node took
HOP 00, CMD 00 and DATA 00 from edge ``B + 2`` as a frame, a write of
CTRL. That run was made once, and no target repeats it.

The bench does not cover the following:

* Bytes at edges ``A`` and ``A + 1`` that are dropped. The bench
  requires them to leave, which the interface specification, section
  4.1, allows but does not require.
* Action on a cut run other than through CTRL. A node that acted on
  one is seen only by the read of CTRL, which the patterns write with
  ENABLE 1.

3.5 Arctangent rounding ties
----------------------------

The arctangent rounds ``rnd(v, s)`` to nearest with ties away from zero
(specification, section 5.2). A tie of ``rnd(Y, i)`` moves ``X`` by one
LSB, which reaches the phase only when it turns the sign of ``Y`` in a
later micro-rotation. ``model/tie_census.py`` counts the CORDIC inputs
whose phase changes when the ties of one operand and sign round toward
zero instead, with random phases drawn at a magnitude within 10% of a
given value. Its figures at commit c0b64f8 are listed below.

===================================  ========  =====  =====  =====
Inputs                               Count     Y < 0  Y > 0  X > 0
===================================  ========  =====  =====  =====
Random phases, ``|c|`` near 3,000    100,000   94     99     1,774
Random phases, ``|c|`` near 620      100,000   424    404    8,356
The twelve locked runs               271       0      0      5
Unit bench vectors                   20,000    235    90     2,886
cordic_ties case                     598       7      7      80
===================================  ========  =====  =====  =====

The locked runs' bursts give correlations near ``|c| = 3,000``, and
none of their 271 distinct CORDIC inputs meets a deciding tie of ``Y``.
So a copy of the RTL in which the round bit takes a negative value's
bits below its round bit as never zero
(``tests/unit/front_arith/faults/tie_negative.patch``, ties of a
negative ``Y`` then round toward zero) passed the twelve locked runs
and the three saturation cases, each run on the copy. ``X`` is never
negative in the iteration state. A copy whose ties of positive values
(``X`` and ``Y``) round toward zero fails five locked runs.

Two checks see the ties of ``Y``, and CI runs both:

* ``make unit-arith`` runs the divider and arctangent unit bench
  (``tests/unit/front_arith``, not locked) on its 20,000 vectors against
  the model. It prints how many vectors the ties of ``Y`` decide, by
  sign, and fails when either count is 0.
* The cordic_ties case holds 300 bursts of L = 96 in 48-word slots at
  10 LSB per component with a threshold of 0x0060, so its correlations
  lie near ``|c| = 620``. The generator takes the first seed from 4300
  whose case holds at least three bursts whose symbols change for each
  sign of ``Y`` whose ties round toward zero. Seed 4302 gives 5 bursts
  (7 beats) for ``Y < 0`` and 3 bursts (4 beats) for ``Y > 0``. A model
  test (``RoundingTies``) checks that either change alters beats of the
  committed case and nothing else. ``make cordic-ties`` runs the case
  on the RTL, and CI runs it at both periods and on the derivative.

``make tie-fault`` applies the patch to a copy of the RTL and passes
only when the unit bench reports phase mismatches and the cordic_ties
case ends in BENCH FAIL by mismatched beats. A crash or a time-out is
no catch. In the CI run of commit c0b64f8 the unit bench failed the
235 vectors of ``Y < 0`` on the copy, and the case failed the 7 beats
that the model predicts, the first at beat 831 (data ``f77d9f8021``
where ``f77d9f8020`` is expected).

Sign-off runs the case in its extra bench, which counts for coverage
and mutants but not at a release, and holds the patch as a fault whose
``make cordic-ties`` must print BENCH FAIL. Whole sign-off runs 80 to
83 at commit c0b64f8 passed on all four levels with the fault caught
and the coverage and mutant counts of runs 72 to 75 (run record
"Zonda-BSY Arctangent Rounding Ties"). No netlist run holds the
case: sign-off's gate-level runs take the locked runs alone. The
routed netlists are proved equal to the RTL by the equivalence checks.

4. Mutants
==========

The sign-off mutant check changes one bit of the RTL at a time (an
operator, condition, constant or register bit, inverted or stuck, or a
lost reset) and runs every case against each mutant. A mutant is
caught when a run fails or hangs, and every run must pass without one.
A mutant that a proof shows to change no output is replaced by a new
draw, and so is one that changes only a RAM's idle pins, reads that no
output uses or scan mode. Control logic means state machines, counters,
enables, resets and one-bit outputs. The bars are given below.

=============  =======  ==============
Draw           Mutants  Bar
=============  =======  ==============
All modules    30       26 caught
Control logic  20       14 caught
=============  =======  ==============

The result below is from the sign-off mutant check with its default
seed, run on the RTL, testbench and cases of commit 76790c4, and again
with the carrier_range case added (sign-off function checks of run 12
in the run table), with the same counts. A further 20 mutants of the
first draw were set aside and redrawn. The mutant check on commit
3e8bfeb, with the saturation cases and the extra bench, gave the same
counts in 7 minutes. No mutant was caught first by a saturation case,
and the survivor ran through all fourteen runs.

=============  ======  ==========  =========  ========
Draw           Caught  Equivalent  Set aside  Survived
=============  ======  ==========  =========  ========
All modules    29/30   1           1          1
Control logic  20/20   1           0          0
=============  ======  ==========  =========  ========

The mutants that survived the previous run are listed below with the
case that now catches each. The first four were also applied to a copy
of the RTL, where their own case fails and the other eight pass.

==========================  ====================================  ============
Signal                      Change                                Caught by
==========================  ====================================  ============
``u_ring.comm_wlen_q[8]``   inverted in the committed set         window
``u_ring.pending_q``        stuck at 0 in the commit accept       clk_reset
``u_drain.dphi_q``          load condition inverted               edges
``u_ring.target_q``         stuck at 1                            ring_reset
``u_cordic.x[13]``          stuck at 1 in the round-bit mask      proved equal
==========================  ====================================  ============

The window case commits WL = 300 and places its bursts at offsets 120
to 250, so a wrong bit 8 shortens the window to 44 and every burst is
missed. In the clk_reset case both commits arrive during a 400-cycle
``clk`` reset, which keeps PENDING at 1, so a node that accepted the
second would reload L = 512 and drop the bursts of L = 256 that follow.
In the edges case the second of the two short bursts behind the
512-beat drain is handed off while the first still waits, and a drain
that took its phase step from the newest hand-off would derotate the
first with the second's step. The
ring_reset case sends a write with HOP 1 and a read with HOP 3, which a
node that took every frame as its own would act on.

The mutant of ``x[13]`` is proved equivalent by the equivalence check
(``make mutant-proof``). The target writes a copy of the CORDIC module
in which bit 13 of ``x`` is stuck at 1 in the mask of ``rnd(x, i)``
alone, synthesizes the copy by itself and proves it equal to the RTL
module. Both designs start from one cycle of ``rst``, and their
registers are not paired. The proof took 7 min 18 s on four cores.
Without the reset the check gave no answer, because the copy may then
start in the iteration state with ``i`` at 15, where the mask includes
bit 13. After the reset ``i`` runs from 0 to 13 in the iteration state,
and the highest bit of the mask is bit 11. ``x`` is never negative in
that state either, so the bits below its round bit are never read.
``make mutant-proof-fault`` runs the same proof on bit 0 stuck at 1 in
the mask of ``rnd(y, i)``. The check found a difference at ``phase[1]``
in 10.5 s, and the target passes only on such a difference. Both
targets are part of ``make signoff``. The mutant is the only survivor
of the mutant check at commit 38d17d5 (29 of 30 and 20 of 20 caught).

5. Coverage
===========

Line and branch coverage of the RTL is measured over all bench runs
together, and each must reach 90%. A module's instances count as one.
The corners case was written for the points that the first nine cases
leave unreached. It runs with L = 96 and the default window and
threshold unless stated, and its parts are listed below.

==============================  ==============================================
Part                            Reaches
==============================  ==============================================
Rate offsets of 6,500 ppm of    delta at the postamble saturated, dT beyond
both signs                      16 bits, LAST_RATE saturated both ways
Four one-sample spikes in the   second Horner sum of the Farrow saturated
data of a burst at phase 0      both ways, derotator output saturated both
                                ways
Threshold 0, bursts at sample   peak third of the three compared, a
offsets 2 and 3 and at 2.6      denominator that is not positive, delta
                                saturated at +0.5, an empty slot drained
Window start 4, burst peak at   delta saturated at -0.5
sample 3.4
Register map corners            writes to STATUS, DET_COUNT, LAST_SLOT and
                                unmapped addresses ignored, unmapped
                                addresses read 0
Runs of 1, 2, 6 and 8 bytes     short runs without effect, bytes after the
                                third forwarded unchanged, a write in a long
                                run taken once
Run cut by a ring reset         no byte forwarded, ``ring_out_valid`` 0
                                until the run has ended and no frame taken
                                by the next node (interface 4.3)
==============================  ==============================================

The spikes give the symbols whose taps they reach the signs that they
produce, so every burst of the case decodes except the one at offset 3,
which is drained a sample early and is not judged. The model passes
over runs, so the case gives each ring operation after them its own
start cycle.

The two ring operations added for the case are listed below. Their
expected-value field packs the run length in bits 7 to 4 and HOP in
bits 3 to 0.

====  ===========  =============================================================
Code  Name         Action
====  ===========  =============================================================
0x07  RUN          Send a run of 1 to 8 bytes: HOP, the address byte as CMD,
                   DATA, then DATA + 1 onwards. Each byte must return one ring
                   cycle later, HOP less one and the others unchanged, and the
                   next node's frame of ``ring_out`` must be the first three
                   bytes as returned, or none for a run shorter than three
                   bytes. A run
                   of three bytes or more may not read this node.
0x08  RESET_RUN    Hold ``ring_rst_n`` low for 4 ``ring_clk`` cycles and start a
                   run of 1 to 8 bytes with HOP 0 as it rises, so that bytes 0
                   and 1 are sampled at edges ``B`` and ``B + 1``. No byte may
                   return, ``ring_out_valid`` must stay 0 until the run has
                   ended, and the next node may take no frame.
====  ===========  =============================================================

The bench frames ``ring_out`` as the next node would: it takes the
first three bytes of each run of ``ring_out_valid`` that follows a low
cycle, and each RUN and RESET_RUN checks the frames that it caused. The
RESET_RUN holds the rule of interface 4.3, under which a run still high
at edge ``B + 1`` is neither acted on nor forwarded. The ring unit bench
(section 3.4) checks the same rule at every alignment and with ring
resets of 1 to 3 cycles, where the case bench cuts a run at one
alignment only.

The figures below were measured before and after the corners case, with
the exclusions that follow, and with the carrier_range case added (run
12 of the run table). The last row is from the sign-off checks lock,
design, bench and coverage on commit 3e8bfeb, where the saturation
cases replace the exclusion of the counters' saturation, whose two
branch points now count and are reached.

===============================  ======================  ====================
Runs                             Lines                   Branches
===============================  ======================  ====================
Nine cases                       99.5% (1,430 of 1,437)  97.1% (663 of 683)
Ten cases                        99.9% (1,436 of 1,437)  99.6% (680 of 683)
Ten cases, three exclusions      100% (1,434 of 1,434)   100% (678 of 678)
Eleven cases, three exclusions   100% (1,434 of 1,434)   100% (678 of 678)
Twelve cases, extra bench, two   100% (1,434 of 1,434)   100% (680 of 680)
exclusions
===============================  ======================  ====================

The bench of ``design.json`` alone also reaches 100% of both in that
run, since saturate_drop takes the saturating branch that the three
counters share.

The points that no input of a run can reach are excluded for the
reasons below.

=================  =========================  ===================================
Module             Point                      Reason
=================  =========================  ===================================
zbsy_ring          request held for a high    A request would have to start
                   acknowledge                while the acknowledge of one that
                                              a ring reset withdrew is still
                                              high. At the rated clocks that
                                              acknowledge falls within a few
                                              ``clk`` cycles, long before a
                                              commit frame or reload can start.
zbsy_sine_rom      default table entry        The index is a step of 0 to 255
                                              or 256 less such a step, so it
                                              never exceeds 256.
=================  =========================  ===================================

With the corners case the ten runs take 0.8 s of simulation together,
and the mutant bars hold: 29 of 30 caught over all modules and 20 of 20
in control logic, the survivor being the CORDIC mask of section 4. The
twelve runs of the bench took 1.9 s together in the sign-off bench check
on commit 3e8bfeb, against 1.2 s for the eleven before it on commit
38d17d5, and the extra bench adds 23.5 s in coverage and mutants.

6. Scan shift
=============

The scan chains are checked on the netlist written from the layout's
DEF, placed or routed, with the kit's behavioural cell models. The kit
models only its RVT cells, so each LVT and SLVT cell gets a wrapper
around its RVT twin, written only where Liberty gives both the same
pins and the same functions. The clock gate and the SRAM use their own
simulation models. All flops start from random values.

The chains are traced through the netlist from each ``scan_in`` pin,
following SI through any buffers or inverters to the next flop, until
``scan_out``. Every SDFH flop must lie on exactly one chain, and the
lengths must agree with the placement report. Each flop stores SI and
drives QN, so each link inverts. The spare flops ride the chains like
the others. The chains of the final netlist of release 1.1 (own checks
of run 26) are listed below. No link holds an inverter, so a chain
inverts when its length is odd.

===============================  ==========  =====  ================
Chains                           Clock       Flops  ``scan_out``
===============================  ==========  =====  ================
0, 1, 3, 5, 6, 8, 10, 11, 13     clk         644    true
2, 4, 7, 9, 12, 14               clk         645    inverted
15                               ring_clk    388    true
===============================  ==========  =====  ================

The bench holds ``scan_en`` at 1 and both resets inactive, and clocks
``clk`` and ``ring_clk`` together at 100 MHz. It shifts a random bit
into each chain on every edge for twice the longest chain plus 64
edges (1,346), while the functional inputs change at random. After a
chain of length ``n`` has filled, ``scan_out`` must show the bit shifted
in ``n - 1`` edges earlier, inverted where the chain inverts, on every
edge. Every chain must carry more checked bits than it holds, of both
values.

A copy of the netlist with one SI tied low must fail on that chain
alone. ``make scan-shift`` writes the netlist, traces the chains and
runs both. ``GATE_DEF`` and ``GATE_DIR`` select the routed layout, and
``SCAN_CUT`` the chain and flop to cut. The results on the placed
netlist are given below.

==========================  =============================================
Netlist                     Result
==========================  =============================================
Placed                      16 chains, 706 to 967 bits checked each, no
                            mismatch, pass
SI of flop 300 of chain 7   356 of 706 bits wrong on chain 7, no other
tied low                    chain wrong, fail as required
Final, release 1.1 (run     16 chains, 710 to 967 bits checked each, no
26)                         mismatch, pass; chain 7 cut fails on chain 7
                            alone, as required
==========================  =============================================

7. Gate-level through bus
=========================

The through bus is checked on the same netlist and cell models at the
rated ``clk`` period of 0.941 ns. The bench drives a random word on
``thru_in_tdata`` and ``thru_in_tvalid`` in every cycle, and from cycle 2
on requires all 257 bits of ``thru_out_*`` to equal the word of exactly
two cycles earlier. A ``clk`` reset of 40 cycles and a ``ring_clk`` reset
fall within the run, which the bus must pass through. ``scan_en`` is 0,
and the other inputs, ``scan_in`` included, change at random. Every bit
must carry both values.

A copy of the netlist in which the second-stage flop of one bit takes
the first stage's input must fail on that bit alone. ``make gate-thru`` runs the intact
netlist and ``make gate-thru-fault`` the altered copy, with ``GATE_DEF``
and ``GATE_DIR`` as in section 6 and ``THRU_BYPASS`` selecting the bit.
``make signoff`` runs both on the routed netlist. The altered copy of
the routed netlist first crashed the simulator at start (a segmentation
fault before the first cycle), and was then run once with Verilator in
its place. Built again later with the same simulator version, on the
layout of commit fed9ebc, it ran in 75 s and failed as required. The
cause of the first crash was not found. The results are given below.

==========================  =============================================
Netlist                     Result
==========================  =============================================
Placed                      2,998 cycles of 257 bits checked, no
                            mismatch, pass
Bit 100 bypassing its       1,478 cycles wrong, bit 100 alone, fail as
first stage                 required
Routed (final layout)       2,998 cycles of 257 bits checked, no
                            mismatch, pass
Routed, bit 100 bypassing   1,478 cycles wrong, bit 100 alone, fail as
                            required (first build: simulator crash at
                            start; Verilator in its place: 1,483 cycles
                            wrong, bit 100 alone)
==========================  =============================================

8. Equivalence of the routed netlist
====================================

The sign-off run compares the final netlist with the RTL by proof, and
leaves the compare points that its proof does not close to random
cycles: 1,106 of 30,730 in run 18 and 1,115 of 30,791 in run 26, the
products of the derotators. The
own target ``make equivalence-route`` proves the final routed netlist
equal to the RTL with the equivalence check instead, as ``make
equivalence-place`` does for the placed netlist. The netlist is written
from the final DEF with its clock trees, hold cells, port buffers, taps
and fill. ``scan_en`` is held at 0 and ``scan_out`` is taken off both the
netlist and the reference. The stages of the synthesis run guide the
proof. Since synthesis keeps ``zbsy_revision`` as a black box, the
layout netlist gets the box back in place of its tie pairs and the
reference boxes it too, so the proof compares REVISION at the box's
pins. The tie values are covered by the floorplan check of section 9
and by sign-off's gate-level runs, whose corners case reads REVISION. Only exit 0 passes, and an undecided proof (exit 2) fails the
target. ``make signoff`` runs it as the first of the own checks.

The results are listed below. The fault copy turns one NAND2 of the
routed netlist into an AND2, and ``make equivalence-route-fault``
passes only when the check then finds no proof.

============================================  ==================================
Netlist                                       Result
============================================  ==================================
Routed, hold-repair start (commit 38d17d5)    complete proof, exit 0, about
                                              a minute
Same netlist, one NAND2 made an AND2          not equivalent, exit 1, as
                                              required
Routed, final layout (commit 4ef92c6)         complete proof, exit 0, in
                                              the own checks of run 18
Routed, release 1.1 (commit bfe0ea4)          complete proof, exit 0, in
                                              the own checks of run 26
============================================  ==================================

The proof holds in the functional mode only (``scan_en`` at 0), with the
registers not paired one to one, and leaves glitches on clocks and
resets unchecked. The shift mode is covered by the scan shift check of
section 6.

9. ECO provision
================

The spare cells and the revision tie pairs (specification, section 11)
are checked by two rules of the floorplan check, on the placed layout in
``make place`` and on the final layout in ``make
check-floorplan-final``:

- ``revision``: each of the eight bits has both cells of its pair, the
  bit's net leaves from exactly one of them and from no other driver,
  the cells of a pair stand within 3 um of each other, and the value
  equals the one that ``rtl/zbsy_revision.sv`` wires.
- ``spares``: every group has its full mix, one tie cell and one
  ``clk`` flop, every spare gate input is on the group's tie net and no
  output drives a load, every spare flop has a clock net, and no point of
  a standard-cell row lies farther than 20 um from a group's center,
  measured along the axes.
- ``names``: no net has the name of a cell, which sign-off's netlist
  reader refuses.

``make check-floorplan-faults`` writes a copy of the placed DEF with bit
0 driven by a cell of bit 1's pair and a copy without group 0, and the
check must fail each on its rule. A copy of the release 1.1 layout with
bit 3 moved to its TIEHI failed the revision rule with value 0x19
against 0x11; that copy was made by hand and is not part of the target.
``make check-pins`` compares the pins of the rebuilt LEF with those of
release 1.0 (commit 55be6ff), and ``make check-pins-fault`` moves one
pin by a track and must fail. The compact outline's pins are held to
the rules of each edge (specification, section 15.2), and its fault
copy moves the east pin ``sym_tdata[0]`` by a track, which must be the
one pin reported.

The results on the layout of release 1.1 (run 26) are listed below.

============================  ================================================
Check                         Result
============================  ================================================
``revision``, final layout    8 pairs, value 0x11 as the RTL, cells of a
                              pair at most 0.59 um apart, pass
``spares``, final layout      58 groups, 588 cells, farthest point 19.6 um,
                              pass
``names``, final layout       no net named as a cell, pass; the layout
                              of run 24 had 61 and failed
Fault copies                  both caught
Pins against release 1.0      687 pins, none moved, added or missing, pass
============================  ================================================

10. Release 1.2
===============

Release 1.2 changes the REFUSED rule and the REVISION value as a
metal-only ECO on the 1.1 layout. Sections 1 to 9 describe the bench
and checks of release 1.1, whose sources stay unchanged. The RTL, model,
case and unit-bench changes of 1.2 are the patch ``eco/release_1_2.patch``,
which ``make eco-source`` applies without offset or fuzz to a copy of
``rtl/``, ``model/``, ``tb/``, ``tests/``, ``sim/`` and ``design.json`` in
``build/eco/src/``. The regenerated case files are carried in the patch.
The ECO configuration ``signoff/zonda_bsy_eco.toml`` runs the bench of
that copy through its own design file ``eco/design.json``.

10.1 Model
----------

The model applies the 1.2 rule (a commit written while PENDING is 1
sets REFUSED and leaves the sets alone, the working ENABLE takes the
write) and reads REVISION as 0x12. It bounds every ring edge of the
bench for any phase of ``ring_clk`` at the bench's ``clk`` period, and
holds each PENDING window of a commit, of the reload after a ``clk``
reset and of power-up with its earliest and latest opening and
closing. A commit's PENDING opens at the edge that takes its DATA byte,
42.5 to 53.1 ``clk`` cycles after the operation's cycle field, and
closes exactly 9 ``ring_clk`` cycles later at every phase. The reload's
bounds are those of the interface specification, section 4.2. The
generator refuses a commit or a STATUS read that falls between the
earliest and the latest bound, where the handshake's latency leaves
the outcome open, and checks each commit's outcome (taken, refused
while pending, refused as invalid).

These bounds found an open step in the 1.1 clk_reset case. In its
400-cycle reset the set was committed again just after the reset
began, but a status handshake in flight when the reset begins can
carry the reload flag and open PENDING inside the reset, which the RTL
did at 19 of 100 ring phases, the bench's own among them. In release
1.2 that commit is written just before the reset, where it is certainly
taken and the reset holds its PENDING. The bounds were compared with
the RTL on a copy of the bench with the ring phase as an argument: the
three changed cases at 100 phases and the other nine at 40 all passed,
and every PENDING rise and fall seen lay within the model's bounds.
That copy and its script are not part of the repository.

The model's own tests (``make eco-model-test``) grew to 55. The new ones
cover a commit refused while pending, REFUSED cleared by a taken commit,
set by an invalid set and cleared by a ring reset, CTRL's ENABLE after
a refused commit, REVISION 0x12, the window bounds, and generation
refused for a commit or STATUS read in an open interval, the 1.1 form
of the clk_reset step among them.

10.2 Cases
----------

Sign-off's bench takes twelve runs, so the new steps went into three
existing cases. Every other case is unchanged byte for byte. The steps
and their margins to the bounds of section 10.1 are listed below, in
``clk`` cycles.

==========  ==================================================================
Case        Steps of release 1.2
==========  ==================================================================
commits     A commit written 4 ``ring_clk`` cycles after a taken commit
            (field 14,481), 42.5 cycles after its PENDING opened and 53.1
            before it closes, is refused: STATUS reads 0x03 and CTRL reads
            0x00, the ENABLE of the refused write. After WAIT_IDLE a taken
            commit reads STATUS 0x01, with margins of 31.9 and 63.8 cycles.
clk_reset   A 64-cycle ``clk`` reset with a commit at edge ``B + 8``, 16.6
            cycles after the reload's latest opening (13.9 with the bounds
            of release 1.8, section 1) and 16.0 before its earliest
            closing, is refused (STATUS 0x02 after WAIT_IDLE), and
            a commit after the window is taken (0x01). In the 400-cycle
            reset the first commit is written before the reset and the
            second, of L = 512, is now refused (STATUS 0x02, and LEN's
            high byte reads 0x02 from the working set) where 1.1 read
            0x00. The last STATUS read is 0x02.
corners     REVISION reads 0x12 before and after the writes of 0xED and
            0x3C to 0x7F.
==========  ==================================================================

The commits case grew from 18,841 to 21,241 cycles and the clk_reset
case from 13,275 to 14,739.

The ring unit bench (``tests/unit/ring``) expects STATUS 0x03 for both
commits written while pending where 1.1 expected 0x01, and 0x02 once
PENDING clears where 1.1 expected 0x00. It also reads CTRL after the
refused commit and refuses a commit written during a reload, which a
taken commit then clears. Its 1,505 checks pass on the 1.2 ring node,
and the 1.1 node fails five of them. The commit and configuration unit
benches never write a commit while PENDING is 1 and need no change.

10.3 Checks of release 1.2
--------------------------

The checks of the patched copy and of the ECO layout, and their results
in run 29 and in ``make eco-own-checks`` on the same layout, are listed
below.

=================================  ===========================================
Check                              Result
=================================  ===========================================
Sign-off design, bench             14 items; 12 of 12 runs pass, 2.1254 Gbaud
Sign-off coverage                  lines 100% (1,435), branches 100% (681),
                                   with the two exclusions of section 5
Sign-off mutants                   all modules 29 of 30 caught, control
                                   logic 20 of 20; the survivor is the
                                   CORDIC mask of section 4. Neither draw
                                   fell in the new line of ``refused_q``
Sign-off gatesim                   24 of 24 items, the twelve runs on the
                                   synthesized and the ECO netlists, the
                                   corners run reading REVISION 0x12
Sign-off equiv, rtl                ECO netlist equal to the resynthesized
                                   patched RTL; equal to the patched RTL,
                                   1,114 of 30,791 points on random cycles
``make eco-refused-fault``         the 1.1 rule fails the commits case at
                                   cycle 14,623: STATUS 01 where 03 is
                                   expected
``make eco-revision-fault``        bit 3 on its TIEHI fails the corners case
                                   with 0x1A at all three reads of 0x7F
``make eco-synth-equivalence``     patched netlist equal to the patched RTL
``make eco-equivalence``           routed ECO netlist equal to the patched
                                   RTL (scan_en at 0, revision box), guided
                                   by the stages of the patched synthesis
``make eco-equivalence-fault``     1.1 routed netlist against the patched
                                   RTL: no proof (exit 2), as required
``make eco-gate-commits``          commits case: 1.2 netlist passes, 1.1
                                   netlist fails at the STATUS read of
                                   cycle 14,623 (01 where 03 is expected)
Floorplan check, ECO layout        every rule passes; ``revision`` reads
                                   0x12 as the patched RTL; ``spares``
                                   counts 3 used (group 19) and 585 left
Scan shift, through bus            16 chains, no mismatch; 257 bits in two
                                   cycles, no mismatch
Pins against release 1.0           687 pins, none moved, added or missing
=================================  ===========================================

A mutant that restores the 1.1 rule was not drawn by either mutant
draw, so ``make eco-refused-fault`` stands for it, and CI runs it with
the ECO configuration's coverage and mutants. The own routed proof
boxes REVISION and cannot see 0x11 against 0x12. That value is held by
the floorplan check's revision rule and by the gate-level runs of the
corners case.

11. Clock-gate faults
=====================

Each clock gate of release 1.3 is checked by a fault that closes it in a
cycle in which the function needs it open. A fault is a patch in
``tests/faults/`` whose first two lines give the fault and the locked
bench run that must fail. ``make gating-faults`` applies each patch to a
copy of ``rtl/``, builds the locked bench on it and passes only when the
named run ends with ``BENCH FAIL``. The sign-off configuration plants the
same patches as its faults. The correlator's four stages share one
enable and are counted as one gate, with one fault at each end of their
word ranges that a run detects.

11.1 Faults
-----------

The faults, the runs that catch them and the first mismatch of each run
are listed below. All 16 are caught by ``make gating-faults``, which
takes 8 s, and the sign-off faults check run alone on commit 71ef16e
passed 16 of 16 items in 314 s.

================  ===================  ===============================  ============  ==============================
Fault             Gate                 Closed                           Run           First mismatch
================  ===================  ===============================  ============  ==============================
corr_search_end   stages 1 to 4        9 words before the search        edges         read of register 0x22 at
                                       range's end                                    cycle 12,582 returns 03,
                                                                                      expected 02
corr_post_start   stages 1 to 4        postamble range opens 2 words    workload      beat 1 at cycle 3,676, one
                                       late                                           data bit wrong
corr_post_end     stages 1 to 4        11 words before the postamble    edges         beat 48 at cycle 3,276, data
                                       range's end                                    wrong
line_shift_start  ``u_shift_gate``     shift starts 3 words late        workload      beat 12 at cycle 3,687, one
                                                                                      data bit wrong
ingest_open       ``u_open_gate``      when buffer 2 opens              edges         beat 96 missing at cycle 3,491
ingest_close      ``u_close_gate``     enable one cycle late            edges         beat 0 missing at cycle 3,211
ingest_limit      ``u_limit_gate``     at a ``slot_start`` with no      window        beat 0 at cycle 3,211, data
                                       fill open                                      wrong
drain_handoff     ``u_handoff_gate``   ``est_valid`` term dropped       workload      beat 0 at cycle 3,675, data
                  (drain)                                                             wrong
drain_beat        ``u_beat_gate``      ``sym_tvalid`` term dropped      workload      last beat held, unexpected
                                                                                      beat at cycle 8,795
buffer_read       ``u_read_gate``      enable one cycle late            edges         beat 48 at cycle 3,276, data
                                                                                      wrong
buffer_request    ``u_request_gate``   write term dropped               workload      beat 0 at cycle 3,675, data
                                                                                      000000a02b
est_job           ``u_job_gate``       on preamble captures             workload      beat 0 at cycle 3,675, data
                                                                                      wrong
est_results       ``u_est_gate``       preamble results miss            workload      beat 0 at cycle 3,675, data
                  registers            ``engine_finish``                              wrong
est_handoff       ``u_handoff_gate``   enable one cycle late            workload      beat 0 at cycle 3,675, data
                  (estimator)                                                         bd384bd384
config_commit     ``u_commit_gate``    in the cycle of ``cfg_load``     commits       beat 0 missing at cycle 3,419
config_status     ``u_status_gate``    enable one cycle late            ring_reset    STATUS read at cycle 4,357
                                                                                      returns 01, expected 00
================  ===================  ===============================  ============  ==============================

11.2 Margins of the word ranges
-------------------------------

The stage and sample-line ranges carry one word of margin at each end,
so a range one word shorter at an end is still exact and cannot fail.
The ends were moved a word at a time until a locked run failed. The
results are listed below, in words against the implemented bound.

=========================  ===============================  ===================================
Range end                  Last closing that passes         First closing caught
=========================  ===============================  ===================================
Search range, last word    8 words early                    9 words early, edges alone (still
                                                            edges alone at 13 words)
Postamble range, last      10 words early                   11 words early, edges alone;
word                                                        16 words adds ring_reset and window
Postamble range, first     1 word late (the margin-free     2 words late, eleven runs
word                       bound)
Sample line, first shift   2 words late                     3 words late, seven runs
=========================  ===============================  ===================================

The sample line carries two words of margin, not one. A position ended
by word ``j`` reads samples from word ``j - 16``, which enters the older
line with the shift at word ``j - 15``, so the shifts must start 15
words ahead of the first needed word, and the implementation starts
them 16 words ahead of the range with its margin.

11.3 Not caught
---------------

The locked runs do not detect the following closings.

- The search range and the postamble range closed early at their last
  word, by one word or by any number up to 8 and 10 words. No locked run
  holds a preamble whose search or capture reaches that far into its
  range, and the window run passes even at 13 words. The smallest
  caught closings are the faults of section 11.1.
- The request gate without its ``rd_en1`` term, and without its
  ``|rd_valid_q`` term, pass every locked run, and so does the read gate
  on bank 0's flag alone. Each term is needed at the buffer's ports, and
  the buffer unit bench catches all three (section 11.5). Without the
  ``|rd_valid_q`` term a read flag can stay at 1, so the read gate
  captures the bank output while its chip enable is low.
- The drain's hand-off gate without its ``launch_queued`` term passes
  ten runs and stops the commits and edges runs on the buffer's
  bank-sharing assertion before the bench's verdict, which is no catch.
  The estimator's job gate one cycle late and the engine registers on a
  gate without ``engine_start`` stop every run on the estimator's
  hand-off assertion. The faults of section 11.1 close these gates
  another way. The estimator's hand-off fault also stops the commits
  run on the bank-sharing assertion, and workload, which it names,
  fails by a mismatch.

11.4 Range ends in the front unit bench
---------------------------------------

The locked bench cannot see the stages close one needed word early at
a range's end, so the front unit bench (``tests/unit/front``, not
locked) has a case of its own, ``window_end``. Its bursts peak at the
last positions of the search window (``c - 1`` to ``c + 2`` with ``c =
WS + WL - 1``) in nine settings of ``L``, ``WS`` and ``WL`` from (96,
0, 11) to (1024, 0, 3), which cover every value of ``(WS + WL) mod
4``. ``make front-window-end``, which CI runs, passes only when the case
passes on the RTL and fails by a mismatch on each of the two patches
in ``tests/unit/front/faults/``: the search range and the postamble
range each ending one word before their margin-free bound. Ending at
the margin-free bound itself (``tests/unit/front/margins/``) passes,
since that word is margin. The first patch is caught by 8 of the 9
settings and the second by 7. The case never reads position ``c +
3``, which needs the peak two positions after a crossing at ``c``: the
correlation peak is too narrow for that.

11.5 Gate terms in the buffer unit bench
----------------------------------------

The three buffer faults of section 11.3 pass the locked runs, but each
removed term is needed at the buffer's ports. The ``gates`` case of the
buffer unit bench (``tests/unit/buffer``, not locked) compares both read
outputs in every cycle with a model of the buffer without its clock
gates. It fills both banks and reads both once, so that each output
holds a known word. It then reads one bank or both after an idle spell
of four cycles, with a gap of 0 to 4 cycles before a second read, reads
back words written after an idle spell, and ends with 4,000 cycles of
random traffic from sparse to dense. ``make buffer-gates`` passes only
when every case of the bench passes on the RTL and the ``gates`` case
fails by a mismatch on each patch in ``tests/unit/buffer/faults/``.

The bench uses the unit benches' SRAM model
(``tests/unit/sram/fakeram_256x64.sv``) in place of the released one.
While its chip enable is low it drives the complement of the last word
that it read, where the released model drives X. A capture in a cycle
without a read therefore gives a wrong word in every bit, which the
two-state simulator cannot hide as it hides X.

The sequence that each fault needs and its first mismatch, in cycles
after the release of reset, are listed below.

==================  =====================  ==========================  ==========================
Fault               Gate                   Sequence that needs the     First mismatch
                                           term
==================  =====================  ==========================  ==========================
request_rd_en1      ``u_request_gate``     a bank 1 read with no       cycle 564, bank 1 keeps
                    without ``rd_en1``     other request in its        its previous word
                                           cycle or the cycle before
                                           and no read two cycles
                                           before
request_read_flags  ``u_request_gate``     a read followed by two      cycle 521, bank 0 reads
                    without                cycles with no request      ``3f23fffffffd0000``, the
                    ``|rd_valid_q``                                    complement of
                                                                       ``c0dc00000002ffff``
read_bank0          ``u_read_gate`` on     a bank 1 read with no       cycle 545, bank 1 keeps
                    ``rd_valid_q[0]``      bank 0 read in the same     its previous word
                                           cycle
==================  =====================  ==========================  ==========================

Without the ``|rd_valid_q`` term the read flag stays set after its read,
so the read gate captures the bank output again in the next cycle,
while the chip enable is low. The output then holds the complement of
the word read. Every fault is caught by a reported word, none by an X
or an assertion. The faults fail 1,524, 4,012 and 3,036 of the case's
9,602 checks, and the four builds and runs took 41 s. The bench's
``basic`` case fails on each of the three faults as well, also by a
reported word.

11.6 Buffer unit bench of the 256x128 derivative
------------------------------------------------

The derivative's sample buffer (specification, section 14) has a unit
bench of its own (``tests/unit/buffer_w128``, not locked). It holds
three instances of ``rtl/w128/zbsy_buffer.sv`` with the read sequencer
and the window of release 1.3, and stands in for the ingest and the
drain control. The ingest part turns each accepted word into a write
request of the open buffer one cycle after its accept cycle, on write
address and data lines shared by the three buffers, and keeps the edge
words as the ingest does. The drain part launches hand-offs in slot
order when the drain is free or on its last beat, and its timing
accumulator adds ``2T`` in every cycle (specification, section 6.1).
The SRAM model is the unit benches' copy
(``tests/unit/sram/fakeram_256x128.sv``). While its chip enable is low
it drives the complement of the last word read, and a word never
written reads as a pattern of its address, so neither a capture without
a read nor a read of an unwritten pair can pass as X.

In every position cycle ``t`` the bench takes ``wb`` from the position
by the rounding of section 6.1 of the specification. In cycle ``t + 5``,
one stage before the taps (``R = 6``), it compares the window's word
registers (``u_window.window_q``, word ``wb + k`` in register ``k``,
four samples of 16 bits each) with the words of the slot as the bench
sent them. The expected words are listed below. They come
from the fill stream and not from a copy of the SRAM, so a read of the
wrong pair fails even where a memory at the same address would agree.

==============  ========================================================
Word            Expected value
==============  ========================================================
-1              ``edge_before`` of the buffer
0 to NW - 1     the word written by the fill
NW              ``edge_after`` of the buffer
above NW        zero, which the window gives a word with no source
==============  ========================================================

The bench also keeps the pair window of section 14.2 of the
specification for each buffer. From each cycle's requests it derives
the one SRAM access that the next cycle may hold (a write of pair
``w div 2``, a read of the missing pair, or none) and compares it with
the model's ``ce_in``, ``we_in`` and ``addr_in`` in every cycle. It
reports a write request and a read request of one buffer in one cycle,
a request that needs two pairs other than the priming read of an odd
``wb0``, an even word asked for from the older pair, and a
``drain_done`` outside the cycle of the last read. A second access of
one macro in one cycle therefore fails at the pins or at the requests.
With ``+handoff_at_open`` the bench hands each drain off as its fill
opens, and the access check must fail. That run has the simulator's
assertions off, because the buffer's own assertion would otherwise stop
it first.

The cases are listed below. A case passes only when every check
passes and the events it exists for have occurred.

=========  ==============================================  ================================
Case       Stimulus                                        Events counted
=========  ==============================================  ================================
fills      28 fills of 1 to 13, 31 to 33, 64, 100, 101,    15 odd and 13 even fills, two of
           255 to 257 and 510 to 512 words, ended by the   one word, two of two words and
           next ``slot_start``, by an after-edge word      one of 512. Words -1, NW and
           alone or at 512 words, two thirds of them with  beyond NW compared 28, 48 and 21
           pauses in the stream. Each drain starts at      times
           ``wb0 = -1`` and runs to the last beat that
           ``LAST`` allows
priming    67 fills of 40 words, drains of 1 to 6 beats    ``wb0 = -1`` 4 times, odd 31
           from ``wb0`` of -1 to 11 and 36 to 39 at each   times, even 32 times
           sample of the first word
rates      8 full fills drained at the slowest and         wb repeated 8 times at odd and 8
           fastest periods, ``2^23 - 2^16`` and ``2^23 +   at even wb, advanced by two 8
           2^16``                                          times at each
queued     6 rounds of three fills handed off together     12 priming reads in the cycle of
                                                           another buffer's last read
reopen     6 rounds of a drain, the next buffer's drain    6 first writes three cycles after
           queued behind it, and a new fill of the first   the buffer's last read, 12
           buffer opened in its first idle cycle           shared priming cycles
resets     ``clk`` resets in a fill, in a drain, and in a  2 resets in a fill, 2 in a drain
           fill while another buffer drains, each
           followed by fills that are drained
stream     60 random slots (1 to 512 words, ``wb0``,       25 odd and 35 even fills, 30 odd
           period, beats, hand-off delay of 0 to 40        and 28 even ``wb0``, 14 queued
           cycles, pauses and endings)                     drains
=========  ==============================================  ================================

``make buffer-w128``, which CI runs, passes only when every case passes
on the RTL, the early hand-off fails the access check, and each patch
in ``tests/unit/buffer_w128/faults/`` fails the case that it names by a
wrong window word. An access error alone, an assertion, a crash or a
time-out is no catch. The faults, the case that catches each and its
first mismatch, in cycles after the release of reset, are listed below.

==================  ================================  ========  ====================================
Fault               Change                            Case      First mismatch
==================  ================================  ========  ====================================
held_half           held word and odd word swap       fills     cycle 13, word 0 of buffer 1 reads
                    halves in the write data                    word 1
even_held_only      an even word is only held and     fills     cycle 11, word 0 of a one-word fill
                    written with its odd partner                reads the unwritten pattern
                                                                ``5a5a5a5a5a5a5a5a``
repeat_shift        the even word is never matched    rates     cycle 697, word 173 at a repeated
                    against the newest pair, so a               ``wb`` of 172 reads another odd
                    repeated even ``wb`` reads and              word
                    shifts
prime_upper_pair    with two pairs missing the upper  priming   cycle 379, word 1 at ``wb0 = 1``
                    one is read                                 wrong
held_gate_late      ``u_held_gate`` enable one cycle  fills     cycle 11, word 0 of buffer 0 wrong
                    late
write_gate_late     ``u_wr_gate`` enable one cycle    fills     cycle 41, word 5 of buffer 2, the
                    late                                        first after a pause, wrong
read_gate_late      ``u_read_gate`` enable one cycle  fills     cycle 11, word 0 reads
                    late                                        ``3028733dbfaaeba7``, the
                                                                complement of ``cfd78cc240551458``
request_read_flag   ``u_request_gate`` without        fills     cycle 11, word 0 reads
                    ``rd_valid_q``                              ``3028733dbfaaeba7``, the
                                                                complement of ``cfd78cc240551458``
==================  ================================  ========  ====================================

The mismatch counts of the named cases are listed below with their
access errors.

==================  =========  ===============  =============
Fault               Case       Mismatches       Access errors
==================  =========  ===============  =============
held_half           fills      8,184 of 8,322   0
even_held_only      fills      41 of 8,322      1,387
repeat_shift        rates      16 of 12,231     2,035
prime_upper_pair    priming    28 of 603        56
held_gate_late      fills      4,121 of 8,322   0
write_gate_late     fills      368 of 8,322     0
read_gate_late      fills      8,204 of 8,322   0
request_read_flag   fills      30 of 8,322      0
==================  =========  ===============  =============

Five faults leave every access as the specification gives it and are
seen only in the words. Some need a particular sequence.
``write_gate_late`` needs a pause in the stream before a write,
``request_read_flag`` a drain whose last position reads no pair, and
``repeat_shift`` a ``wb`` that stays at an even word, which only a
period below nominal gives. With the released SRAM model,
``read_gate_late`` and ``request_read_flag`` were caught only by words
read as 0, the X of the disabled macro in a two-state simulator.

The record run of ``make buffer-gates buffer-w128`` took 112 s and
printed the lines below for the derivative's bench. A run of
``make buffer-w128`` alone took 94 s, nearly all of it in the nine
builds, since every run takes under a second.

.. code-block:: text

   fills: 8322 checks, 0 mismatches
   fills access: 10905 cycles, 0 errors
   priming: 609 checks, 0 mismatches
   priming access: 8304 cycles, 0 errors
   rates: 12225 checks, 0 mismatches
   rates access: 13890 cycles, 0 errors
   queued: 3174 checks, 0 mismatches
   queued access: 6789 cycles, 0 errors
   reopen: 3279 checks, 0 mismatches
   reopen access: 5562 cycles, 0 errors
   resets: 1326 checks, 0 mismatches
   resets access: 3618 cycles, 0 errors
   stream: 11565 checks, 0 mismatches
   stream access: 34416 cycles, 0 errors
   clean: passes, as it must
   FAIL fills access cycle 9 buffer 2: write and read requested in one cycle
   early hand-off: caught by the access check
   FAIL fills cycle 11 buffer 0 wb -1 word 0: got 5a5a5a5a5a5a5a5a want cfd78cc240551458
   even_held_only: caught by fills
   FAIL fills cycle 11 buffer 0 wb -1 word 0: got 3eee9734a81897be want cfd78cc240551458
   held_gate_late: caught by fills
   FAIL fills cycle 13 buffer 1 wb -1 word 0: got 1c759a8993a2c163 want f96f5ca2e091bd9d
   held_half: caught by fills
   FAIL priming cycle 379 buffer 2 wb 1 word 1: got f66f358f3b74b993 want 915295aec61a685c
   prime_upper_pair: caught by priming
   FAIL fills cycle 11 buffer 0 wb -1 word 0: got 3028733dbfaaeba7 want cfd78cc240551458
   read_gate_late: caught by fills
   FAIL rates cycle 697 buffer 0 wb 172 word 173: got 432c49e8f7ddc3d6 want 6f84d34328cd2b6d
   repeat_shift: caught by rates
   FAIL fills cycle 11 buffer 0 wb -1 word 0: got 3028733dbfaaeba7 want cfd78cc240551458
   request_read_flag: caught by fills
   FAIL fills cycle 41 buffer 2 wb 3 word 5: got 1a720e4eaf2e51d9 want 9c2df2dea564b1d4
   write_gate_late: caught by fills
   buffer-w128: 0 wrong

The RTL passed every case, and neither the bench nor the buffer's
assertions found a fault in it. The bench does not cover the following:

* Shift mode. ``scan_en`` is held at 0.
* The clock gates of the read sequencer and the window, which run on
  the free clock in the bench.
* The ingest's choice of buffer and the estimator's hand-off times. The
  bench names the buffer of each fill and hands off at ``a_e + 2`` or
  later.
* Unknown values. The simulator runs in two states, so the bench's SRAM
  model and address pattern stand in for X.

Some drains are shorter than any burst that the chip hands off (1 to 6
beats, and fills of one and two words), which the buffer's
specification allows.

12. Equivalence with release 1.2
================================

Release 1.3 must equal the 1.2 function at every port in every cycle
after reset, with REVISION as a black box on both sides and
``scan_en`` held at 0. The reference is the RTL of commit 9552e17. Shift
mode is not compared.

The correlator cannot be proved register by register. Its stage
registers and older sample line keep the values of words that 1.3 does
not load, while 1.2 overwrites them, so their contents and
``corr_mag``, ``corr_a`` and ``corr_b`` differ in those words. Only the
peak search's window and the postamble captures read them, and that
rule cannot be stated at the correlator's ports. A proof of the rest
therefore boxes ``u_front.u_correlator`` on both sides, leaves
``word_need`` and ``word_shift`` open at the box and takes the box
outputs as equal. For the correlator gates only the locked bench runs
and the clock-gate faults of section 11 stand.

The checks are listed below.

==========================  ==================================================
Check                       Content
==========================  ==================================================
equivalence-1-2             Design without the correlator, gates taken as
                            enables, both resets held four ticks
equivalence-1-2-fault       The same with the commit gate of the
                            configuration unit lacking ``recip_done``, must
                            give no proof
equivalence-1-2-full        Synthesized netlist against the whole 1.2 design
==========================  ==================================================

No proof has been obtained. The boxed design ended without an answer
after 939 s of its 1200 s budget (no relation between the registers was
found), and the configuration unit alone ended the same way after about
190 s. Paired registers failed at once, also with the 1.3 RTL as its
own reference, so that failure is one of the check's set-up and not of
the release. The fault check and the whole-design check have not been
run. Until the boxed proof passes, the equivalence of release 1.3 with
1.2 rests on the locked bench runs.

12.1 Port traces against release 1.2
------------------------------------

Until a proof is obtained, the current RTL is compared with the 1.2
function by simulation. The locked testbench is run unchanged on the
1.2 RTL of commit 9552e17 and on the current RTL, and every
output port of ``zonda_bsy`` is recorded at every rising edge of its
clock. The records of the two designs must be equal line by line. A
recording module (``tests/compare/zbsy_port_record.sv``) is bound into
``zonda_bsy`` and compiled with the bench. It writes one line per edge
to the file named by ``+port_record=`` and an end line from its final
block, and it drives nothing, so the bench's verdict is not changed.
Each line holds the values that the ports had just before the edge.

The recorded ports are listed below.

=============  =================================================================
Clock          Ports
=============  =================================================================
``clk``        ``sym_tdata``, ``sym_tvalid``, ``sym_tlast``, ``sym_tuser``,
               ``thru_out_tdata``, ``thru_out_tvalid``, ``scan_out``
``ring_clk``   ``ring_out_data``, ``ring_out_valid``
=============  =================================================================

``make compare-1-2`` builds the bench and the idle bench for each design
as the case bench is built, runs four runs at a time, and compares the
records with ``tests/compare/compare_ports.py``, which reports the
first difference (clock, edge, port and both values) and the number of
differing edges. It passes only when every run of both designs ends
with BENCH PASS and every pair of records is whole, non-empty and
equal. A record without its end line, with a short line or with no
edges of a clock fails, as does a missing commit 9552e17.

The runs are those of the case bench other than corners and clk_reset,
the two saturation runs of sign-off's extra bench and the idle bench
with the workload's ring writes (``+idle_from_ns=3000
+idle_to_ns=5000``, period 0.941 ns). The target runs in the own checks
of the 1,062.5 MHz, 1,200 MHz and compact sign-offs. Its result in the
own checks of sign-off run 72, on the RTL of release 1.8, is given in
the following table.

=================  ============  ==============  ===================
Run                clk edges     ring_clk edges  Differing edges
=================  ============  ==============  ===================
workload                 13,144           1,237  0
short_slots               8,973             845  0
overrun                  11,832           1,114  0
ring_reset               14,129           1,330  0
commits                  21,241           1,999  0
edges                    15,923           1,499  0
rate_offsets             11,701           1,101  0
window                   15,813           1,488  0
carrier_range            11,989           1,128  0
saturate_drop            90,933           8,557  0
saturate_miss           382,506          35,994  0
saturate_det          3,157,033         297,077  0
idle                      5,313             500  0
Total                 3,760,530         353,869  0
=================  ============  ==============  ===================

All 26 runs ended with BENCH PASS and the check passed in 87 s. The
``saturate_det`` run sets the run time, and its records are about
290 MB each.

``make compare-1-2-fault`` runs the workload case on the 1.2 RTL and on
a copy of the current RTL with the ``drain_beat`` fault of section 11
applied, and passes only when the records differ. That bench run fails
and stops before the end line, so this target alone compares a cut test
record over its whole lines. It passed with 4,348 differing ``clk``
edges and none on ``ring_clk``, the first at edge 8,796 with
``sym_tdata`` 0000000000 in 1.2 and ccf43d1ccf in the copy. The bench
reports the same beat at cycle 8,795, since each line holds the values
before its edge.

The check does not cover the following:

* Shift mode. The bench holds ``scan_en`` at 0, so ``scan_out`` is
  compared in functional mode only.
* Unknown values. The simulator runs in two states, so an X that one
  design would drive and the other would not is not seen.
* Internal state. Registers that differ without reaching a port within
  a run, such as the correlator words that 1.3 does not load, are not
  compared.
* Stimulus outside the locked bench's runs. Equal records show that the
  designs agree on these runs, not on every input sequence.
* REVISION, ring runs cut by a ring reset and STATUS polls through the
  reload window. Release 1.8 changes all three, so the corners and
  clk_reset cases, the runs that reach them, are left out.

13. The 1,200 MHz grade
=======================

The 1,200 MHz grade is the same RTL with ``clk`` at 833 ps, so every
function check of the 1,062.5 MHz grade is repeated at the grade's
period. Sign-off passes the period of the grade's design file
(``design_1200.json``) to every bench run, which keeps the run names
that the sixteen clock-gate faults name. The checks that run at 833 ps
are listed below.

==============================  ==============================================
Check                           Where
==============================  ==============================================
Twelve locked runs and the two  sign-off bench, gatesim, coverage and mutants
saturation runs                 of ``signoff/zonda_bsy_1200.toml``
Sixteen clock-gate faults       sign-off faults check of the same
cordic_ties and the arctangent  sign-off coverage and mutants (extra bench)
tie fault (section 3.5)         and faults check of the same; ``make
                                cordic-ties GRADE=1200``, in CI
Cases decided at both periods   the case generator (section 1), model tests
Through bus in two cycles       ``make gate-thru GRADE=1200`` on the routed
                                netlist, with ``+period_ns=0.833``
Scan shift through each chain   ``make scan-shift GRADE=1200``
Routed netlist against the RTL  ``make equivalence-route GRADE=1200``
Ports against the 1.2 function  ``make compare-1-2 GRADE=1200``
Lock, design and bench in CI    ``make signoff-function GRADE=1200``
Commit timing and its fault     ``make unit-commit unit-commit-fault
                                GRADE=1200``, in CI and the own checks
Placed netlist against the RTL  ``make equivalence-place GRADE=1200``, in CI
==============================  ==============================================

The cases are the same files for both grades. The generator writes them
from the 0.941 ns run and refuses a case whose outcome differs or is
open at 0.833 ns, so the expected outputs hold at both periods. The
commit timing bench runs at both periods (section 3.1), with ``clk``
resets of 1, 5 and 80 cycles. It displays the reload latencies without
checking them, so the interface's reload bounds rest on the model.

14. The 256x128 derivative
==========================

The derivative differs from the 1,062.5 MHz block in its sample buffer
alone (specification, section 14), and its ports must equal the
block's at every clock edge. So the locked bench runs unchanged on it,
its ports are compared with those of the 1,062.5 MHz RTL of the same
commit (the files that ``design.json`` names), and its buffer has a unit
bench and clock-gate faults of its own. The checks are listed below.

==============================  ==============================================
Check                           Where
==============================  ==============================================
Twelve locked runs and the two  sign-off bench, gatesim, coverage and mutants
saturation runs, 941 ps         of ``signoff/zonda_bsy_w128.toml``
Ports against the 1,062.5 MHz   ``make compare-1-3 VARIANT=w128``: every
RTL                             output at every ``clk`` and ``ring_clk``
                                edge of the fifteen runs, each ending
                                with BENCH PASS on both designs;
                                its fault case ``compare-1-3-fault``
                                expects a difference
Buffer, sequencer and window    ``make buffer-w128`` (section 11.6), in CI
Fourteen clock-gate faults of   sign-off faults check of the derivative
the shared files
Four clock-gate faults of its   the same, each failing a named run
own buffer
cordic_ties and the arctangent  sign-off coverage and mutants (extra bench)
tie fault (section 3.5)         and faults check of the derivative; ``make
                                cordic-ties VARIANT=w128``, in CI
Through bus in two cycles       ``make gate-thru VARIANT=w128`` on the routed
                                netlist
Scan shift through each chain   ``make scan-shift VARIANT=w128``
Routed netlist against the RTL  ``make equivalence-route VARIANT=w128``
Placed netlist against the RTL  ``make equivalence-place VARIANT=w128``, in CI
Lock, design and bench in CI    ``make signoff-function VARIANT=w128``
==============================  ==============================================

The derivative's own faults patch ``rtl/w128/zbsy_buffer.sv``: its read
gate opened one cycle late (caught by the edges run), its request gate
without the write term (workload), its held-word gate opened one cycle
late (workload) and its write gate opened one cycle late (edges). A
write gate that opens only for odd words was tried first and is no
fault: the odd half that an even word writes is rewritten by its
partner or never read, so every run passed, as the specification's
section 14.1 predicts. The two buffer faults of the 1,062.5 MHz block
patch ``rtl/zbsy_buffer.sv``, which the derivative does not read, so
its faults check runs eighteen clock-gate faults, not sixteen, beside
the arctangent tie fault of section 3.5.

The port comparison covers the locked bench's stimuli only, two-state,
in the functional mode. The two buffers are compared at their own ports
by the unit bench of section 14.1. Release 1.7's new layout of the
derivative passed every check of the list above, with ``make
gate-extra`` on its final netlist (run record "256x128 Derivative
Respin for Hold Cells and Leakage", section 9).

14.1 Port comparison of the two sample buffers
----------------------------------------------

The two sample buffers (specification, section 14) are compared at
their ports by a unit bench (``make buffer-compare``, in CI). Both
modules are named ``zbsy_buffer``, so the bench's script compiles the
derivative from a copy renamed ``zbsy_buffer_w128``. Three buffers of
each kind take the same inputs, each with the unit benches' SRAM model.
The bench generates fills, hand-offs and drains by the rules of the
specification (sections 3, 10 and 14.2), with random word counts,
pauses, first words, beat counts, hand-off delays and resets, and the
read addresses of ports without a read wander, as the read sequencer's
can.

Every output port is compared in every cycle after the first reset. A
word requested in cycle ``t`` must be equal on both buffers in cycle
``t + 3``, when the window takes it, and the 1,062.5 MHz buffer must
return the written word. The even word of a priming read at odd
``wb0`` is not compared, because the derivative reads only the lower
pair (specification, section 14.2). In other cycles the outputs may
differ, since the derivative holds a word for a shorter time. A second
run with steady addresses and another seed also requires each word to
stay on its port until the next request is answered. The bench makes
no write and read of one buffer in one cycle, which the derivative
asserts against (specification, section 14.3), and covers the nearest
cases instead.

An equivalence proof of the two modules with their SRAM models was
attempted: the derivative was synthesized with its model as registers
and checked from two ticks of ``rst`` with ``scan_en`` at 0. It ended
after 596 s with NOT-EQUIVALENT at ``rd_data0[12]`` in frame 12, on a
witness that requests a write and a read in one cycle and reads words
never written since the reset, both outside the protocol. The checker
holds inputs at constants only, so no proof under the protocol was
possible, and none is claimed. The bench is what stands.

The run of 1,000,000 stimulus cycles (seed 1) reached the cases below,
and it fails if any count is 0.

=============================================  ======================
Case                                           Count
=============================================  ======================
Fill, wait, drain of buffer 0                  843, 671, 737
Fill, wait, drain of buffer 1                  845, 663, 756
Fill, wait, drain of buffer 2                  851, 696, 751
Wait without drain                             243
Slot ended early, odd and even word count      840, 839
Slot of one word                               31
Fill of 512 words                              830
Longest burst, 512 beats reading word 511      82
Priming read at wb0 = -1, odd, even            258, 930, 1,076
Position repeated, advanced by two             29,427, 31,513
Read in the cycle after a write                477
Write in the cycle after a read                38
Write beside another buffer's read             275,893
Priming read in another drain's last cycle     588
Reset in a fill, in a drain                    30, 20
=============================================  ======================

Its comparisons are listed below.

==================================  ============  =====================
Cycles                              Port cycles   Differ
==================================  ============  =====================
Due (``t + 3``)                     801,044       0
Held until the next request         2,050,401     760,447, on
                                                  ``rd_data1`` only
Other                               3,148,777     911,596
==================================  ============  =====================

The held differences come from read addresses that move without a
read, which the derivative's odd-word select follows (specification,
section 14.2). In the run with steady addresses (seed 2), 0 of
2,045,102 held port cycles and 0 of 797,537 due words differed.

The target passes only when both clean runs pass and each patch in
``tests/unit/buffer_compare/faults/`` ends with a reported mismatch,
made without assertions, so that a build error, a crash or a time-out
is no catch. The faults are listed below, with each one's first
mismatch counted from the start of the run.

======================  ==========================  ===================  ==========
Fault                   Change                      First mismatch       Mismatches
======================  ==========================  ===================  ==========
``odd_select_early``    the odd output takes its    cycle 681, buffer    339,190
                        select one register early   0, word 9
``tags_kept_on_write``  a write leaves the pair     cycle 8,380, buffer  118
                        window's tags set           2, word 5
======================  ==========================  ===================  ==========

The record run of ``make buffer-compare`` took 40.5 s, nearly all of it
in the three builds.

15. The compact outline
=======================

The compact outline is the 1,062.5 MHz block's RTL, constraints and
synthesized netlist in another layout (specification, section 15).
Nothing that the function checks read changed: the RTL has not changed
since commit 589f8fb, before release 1.3. Coverage, mutants and the
RTL faults therefore stand as released, as the whole sign-off run 34
measured them on commit 5ddc341 (lines and branches 100%, mutants 29
of 30 over all modules and 20 of 20 in control logic, the sixteen
clock-gate faults each failing the run that it names). The compact's
own sign-off configuration runs them again on the same RTL, and its
whole sign-off run 49 gave lines 100% (1,456 of 1,456), branches 100% (685 of 685), mutants 29 of 30 and 20 of 20, the survivor being the CORDIC mask of section 4, and the sixteen faults each caught in its run.

The checks on the compact's own netlists and layout are listed below.

==============================  ==============================================
Check                           Where
==============================  ==============================================
Twelve locked runs, 941 ps, on  sign-off gatesim of
the synthesized and final       ``signoff/zonda_bsy_compact.toml``, from four
netlists                        start states each; sign-off bench on the RTL
The two extra runs              ``make gate-extra VARIANT=compact``, in the
(``saturate_miss``,             netlist bench of the scan checks; sign-off
``saturate_det``), 941 ps, on   runs them on the RTL only, since they take
the final netlist               0.38 and 3.16 million cycles. Its fault case
                                ``gate-extra-fault`` runs the first on a copy
                                whose through-bus bit 100 skips its first
                                stage, and must fail
Sixteen clock-gate faults       sign-off faults check of the same
cordic_ties and the arctangent  sign-off coverage and mutants (extra bench)
tie fault (section 3.5)         and faults check of the same
Placed netlist against the RTL  ``make equivalence-place VARIANT=compact``,
                                in CI
Final netlist against the RTL   ``make equivalence-route VARIANT=compact``,
                                clock-gate copies folded, and sign-off's
                                equivalence check
Scan shift through each chain   ``make scan-shift VARIANT=compact``
Through bus in two cycles       ``make gate-thru VARIANT=compact`` on the
                                routed netlist
Two abutted instances           ``make two-instances VARIANT=compact`` on the
                                compact views, through bus pin for pin, and
                                its fault case ``two-instances-fault``
Ports against the 1.2 function  ``make compare-1-2 VARIANT=compact`` and its
                                fault case
Pins and abstract               ``make check-pins VARIANT=compact`` with its
                                moved-pin fault, ``make lef-compare
                                VARIANT=compact``
Slot of the die                 ``make check-floorplan-slot-fault``: release
                                1.3's die built as the compact fails the
                                floorplan check, in CI
Lock, placement and early       CI, in ``build/compact``
sign-off
==============================  ==============================================

The results of the own checks are given in the run record "Compact
Outline", section 7, from ``make own-checks VARIANT=compact`` on the
layout of run 48, and those of ``make gate-extra`` and its fault case
on the same layout in ``runs/release_1_6.rst``, section 2. The two
extra runs are not part of the own checks, since the second takes
about an hour on the netlist.
