..
   ==============================================================
   interface.rst
   Zonda-BSY ports, ring frames and registers
   ==============================================================

===================
Zonda-BSY Interface
===================

1. Ports
========

The block's ports are listed below. Budgets count from the mean clock
arrival at the registers, and every port is registered inside the block.

=====================  =====  ===  =====  ========  ========================
Port                   Width  Dir  Edge   Clock     Budget (func)
=====================  =====  ===  =====  ========  ========================
clk                    1      in   north            941 ps period
rst_n                  1      in   north  async     synchronized in clk
smp_tdata              64     in   west   clk       input 420 ps
smp_tvalid             1      in   west   clk       input 420 ps
slot_start             1      in   north  clk       input 470 ps
thru_in_tdata          256    in   west   clk       input 470 ps
thru_in_tvalid         1      in   west   clk       input 470 ps
thru_out_tdata         256    out  east   clk       output 470 ps
thru_out_tvalid        1      out  east   clk       output 470 ps
sym_tdata              40     out  east   clk       output 375 ps
sym_tvalid             1      out  east   clk       output 375 ps
sym_tlast              1      out  east   clk       output 375 ps
sym_tuser              8      out  east   clk       output 375 ps
ring_clk               1      in   north            10 ns period
ring_rst_n             1      in   north  async     synchronized in ring_clk
ring_in_data           8      in   north  ring_clk  input 4 ns
ring_in_valid          1      in   north  ring_clk  input 4 ns
ring_out_data          8      out  north  ring_clk  output 4 ns
ring_out_valid         1      out  north  ring_clk  output 4 ns
scan_en                1      in   north            shift mode, 4 ns
scan_in                16     in   north            shift mode, 4 ns
scan_out               16     out  north            shift mode, 4 ns
=====================  =====  ===  =====  ========  ========================

The budgets and the ``clk`` period above are those of the 1,062.5 MHz
grade. The 1,200 MHz grade is the same design with a ``clk`` period of
0.833 ns, and ``ring_clk`` stays at 10 ns in both. Its port budgets keep
the same share of the period: 372 ps on ``smp_*``, 416 ps on the
through bus in and out and on the other ``clk`` ports, and 332 ps on
``sym_*`` (specification, section 13). The 256x128 derivative has the
ports, budgets, clocks and cycle behaviour of the 1,062.5 MHz grade
(specification, section 14), so everything in this document holds for
it unchanged.

Sample ``k`` of a ``smp_tdata`` word (``k = 0`` oldest) holds I in bits
``16k + 7`` to ``16k`` and Q in bits ``16k + 15`` to ``16k + 8``, two's
complement. ``sym_tdata`` is described in the specification, section
6.5. Neither stream has backpressure. ``scan_en`` must be 0 in
functional operation.

2. Streams
==========

``smp_tvalid`` qualifies each input word. ``slot_start`` is a one-cycle
pulse with ``smp_tvalid`` high on the first word of a slot, and is
ignored without it. ``sym_tvalid`` is high on each output beat, and
``sym_tlast`` and ``sym_tuser`` are valid with it and 0 otherwise.
``sym_tdata`` is 0 when ``sym_tvalid`` is 0.

``thru_out_tdata`` and ``thru_out_tvalid`` equal ``thru_in_tdata`` and
``thru_in_tvalid`` exactly two ``clk`` cycles earlier, on every bit. The
through bus has no reset and no clock gate, and keeps flowing through a
reset of either domain. Its value in the first two cycles after power-up
is unknown.

The carrier of each burst may lie at most ``0.45 / D`` turn a symbol
from the nominal frequency, with ``D = L - 32``. The table below gives
the range for some burst lengths at the nominal 2.125 Gbaud.

=====  ===  ===============  ======================
L      D    Turn per symbol  Offset, plus or minus
=====  ===  ===============  ======================
96     64   7.03e-3          14.9 MHz
128    96   4.69e-3          9.96 MHz
256    224  2.01e-3          4.27 MHz
512    480  9.38e-4          1.99 MHz
1,024  992  4.54e-4          0.964 MHz
=====  ===  ===============  ======================

The estimator measures the carrier from the phase advance between the
two unique words, which is known only modulo one turn (specification,
section 5.4). The range keeps 0.05 turn of the half-turn limit for the
error of the two phase measurements. A burst beyond the range is
derotated with a phase step that is wrong by one turn over ``D``
symbols, so most of its symbols are wrong. This cannot be detected from
the two unique words, and the burst is tagged like any other, so the
carrier must be held within the range ahead of the block.

3. Configuration ring
=====================

3.1 Frames
----------

Each node registers the ring once: a byte on ``ring_in_*`` leaves on
``ring_out_*`` one ``ring_clk`` cycle later. A frame is three
consecutive bytes with ``ring_in_valid`` high, and frames are separated
by at least one cycle with ``ring_in_valid`` low.

=====  =========  ===========================================================
Byte   Name       Content
=====  =========  ===========================================================
0      HOP        hop count: the frame is for this node when HOP is 0
1      CMD        bit 7: 1 read, 0 write; bits 6 to 0: register address
2      DATA       write data, or read data as returned
=====  =========  ===========================================================

Every node forwards HOP less one (modulo 256), so the eight instances
need no strapping and a frame addressed to the first node carries HOP
0. The addressed node writes DATA into the register, or replaces DATA
with the register's value on a read, and forwards the frame. A read
returns the register as it stands before the ``ring_clk`` edge that
samples its DATA byte. Other
nodes forward CMD and DATA unchanged. Bytes after the third in one run
of ``ring_in_valid`` are forwarded unchanged. A run shorter than three
bytes is forwarded and has no effect.

3.2 Register sets
-----------------

The ring domain holds a working set, written by frames, and a committed
set, written only by a commit. The ``clk`` domain holds the active set,
which the datapath uses, and latches parts of it per buffer when a fill
opens. A set arrives at the first ``clk`` edge whose sampled
``slot_start`` uses it, and every arrival in this document has that
sense.

A commit (CTRL bit 1 written with 1) is accepted when no commit is
pending and the working set is valid: ``L`` even and from 96 to 1,024,
``WL`` at least 1, and ``WS + WL <= 2 (L - 32)`` (a window that reaches
the earliest postamble is refused). An accepted commit copies the
working set, with ENABLE as written in the same CTRL byte, into the
committed set, clears REFUSED and sets PENDING. A
commit is refused when the working set is invalid or when PENDING is 1.
A refused commit sets REFUSED and leaves PENDING, the committed set and
the active set unchanged. Like every CTRL write, it also sets the
working ENABLE to the written bit 0. REFUSED therefore reads 1 exactly
when the last commit written was not taken, and a ring reset clears it.

Release 1.1 ignored a commit written while PENDING was 1 and left
REFUSED as it was, so a commit lost in the reload window of section 4.2
left no trace. Its working ENABLE still took the write.

The committed set crosses to ``clk`` by a four-phase request and
acknowledge, each through a two-stage synchronizer, with the request
idle at 0. The ``clk`` domain computes ``RD`` from the committed ``L``
(section 5.3 of the specification), then copies the committed set and
``RD`` into the active set in one cycle, and acknowledges. PENDING
clears when the acknowledge has returned to 0, a fixed number of
``ring_clk`` cycles after the edge that took the commit. A reload
(section 4.2) uses the same handshake with the unchanged committed set
and also holds PENDING, and a commit and a reload in the same cycle make
one request. Status crosses from ``clk`` to the ring domain by a second
four-phase handshake that repeats continuously, each time carrying a
snapshot of the counters and last estimates. The snapshot is loaded
only as its request rises, once the ring domain has dropped the
acknowledge of the last one. The ``clk`` half of this handshake is reset
with the ring domain, through a synchronizer of the ring's reset, and
runs on through a ``clk`` reset, so the ring domain never captures a
snapshot while it changes.

The time PENDING stays 1 depends on the ``clk`` period, because the
``clk`` half of the handshake is rounded up to whole ``ring_clk``
cycles. A STATUS read whose DATA byte is sampled 1 to 9 ``ring_clk``
edges after the commit's DATA byte reads PENDING 1 (1 to 8 in the
1,200 MHz grade). A commit taken while the ``clk`` domain is in reset
is the exception. Its request waits for edge ``B + 2``, and PENDING
stays 1 through the reset and clears after the load that follows it.
The bound below holds where the request stands before edge ``B + 2``,
and a later request keeps the usual length.

The figures are listed below for each grade and hold at every phase of
``ring_clk``. The model computes them and the reload bounds of section
4.2 for any period (``handshake_figures`` in ``model/zbsy_model.py``,
printed by its option ``--figures``).

================================  ==================  ==================
Figure                            1,062.5 MHz         1,200 MHz
================================  ==================  ==================
``clk`` period                    0.941 ns            0.833 ns
PENDING after the commit's edge   9 ``ring_clk``      8 ``ring_clk``
Commit arrives after that edge    32.6 to 33.6        34.0 to 35.0
                                  ``clk`` cycles      ``clk`` cycles
PENDING of a commit taken in a    until 75.1 to 85.8  until 82.0 to 94.0
``clk`` reset                     after ``B + 2``     after ``B + 2``
================================  ==================  ==================

The commit testbench of the verification plan measures PENDING at each
period for commits and reloads.

3.3 Register map
----------------

The registers are listed below. Multi-byte fields are little endian.
Addresses not listed read 0 and ignore writes, and writes to read-only
registers are ignored.

=========  ==========  ======  =========  ===================================
Address    Name        Access  Reset      Content
=========  ==========  ======  =========  ===================================
0x00       CTRL        RW      0x00       bit 0 ENABLE; bit 1 COMMIT (write 1
                                          to commit, reads 0)
0x01       STATUS      RO      0x00       bit 0 PENDING; bit 1 REFUSED
0x02-0x03  LEN         RW      0x0400     burst length ``L``, bits 10 to 0
0x04-0x05  WSTART      RW      0x0000     window start ``WS``, bits 10 to 0
0x06-0x07  WLEN        RW      0x0040     window length ``WL``, bits 11 to 0
0x08-0x09  THRESH      RW      0x0800     threshold ``THR``
0x0A-0x11  UW          RW      see below  unique word, bits 63 to 0
0x20-0x21  DET_COUNT   RO      0x0000     bursts passed to the drain
0x22-0x23  MISS_COUNT  RO      0x0000     buffers with no preamble
0x24-0x25  DROP_COUNT  RO      0x0000     slots and bursts dropped
0x26-0x27  LAST_DELTA  RO      0x0000     ``delta_p`` of the last burst,
                                          sign-extended
0x28-0x29  LAST_RATE   RO      0x0000     ``dT`` of the last burst,
                                          saturated to 16 bits
0x2A-0x2B  LAST_FREQ   RO      0x0000     ``dphi`` of the last burst,
                                          saturated to 16 bits
0x2C-0x2D  LAST_PHASE  RO      0x0000     ``phi_p`` of the last burst
0x2E       LAST_SLOT   RO      0x00       slot number of the last burst
0x7F       REVISION    RO      0x18       release, bits 7 to 4 major and
                                          bits 3 to 0 minor
=========  ==========  ======  =========  ===================================

The unique word resets to ``0xE3A51B6C4D2798F0``. Bits of the register
fields above their stated width read 0 and are ignored on write.
CTRL, LEN, WSTART, WLEN, THRESH and UW read the working set. The
preamble search takes the first position at or above THR
(specification, section 4.3), so THR must lie above the side lobes of
the unique word's autocorrelation and above the noise. A lower THR
finds a burst early, and the burst is then delivered wrong with its
usual tags.

The ``LAST_*`` registers describe the last burst whose drain started.
The status registers (0x20 to 0x2E) show the ``clk`` domain's values as
they stood at most 9 ``ring_clk`` cycles before the edge that samples
the read's DATA byte, in both grades (section 3.2 gives the model that
computes it). Each byte is read in its own frame, so the two bytes of a
16-bit field can come from different snapshots. While a field changes,
a read across a step of its upper byte (DROP_COUNT passing a multiple of
256, for example) can show a value that the field never held. The
three event counters clear with the ``clk`` domain's reset and stop at
0xFFFF.
DROP_COUNT can count up to three drops in one cycle, and a step that
would pass 0xFFFF ends there.

REVISION reads the release of the function, and ignores writes. It
changes only when the function at the ports changes: 0x11 in release
1.1, 0x12 in release 1.2, 0x13 in releases 1.3 to 1.7 and 0x18 from
release 1.8 on. Releases 1.4 to 1.7 added layouts (the 1,200 MHz grade,
the 256x128 derivative and its respin, the compact outline) with the
function of release 1.3. Release 1.8 changes the reset behaviour of
sections 4.2 and 4.3 in every layout. REVISION has no reset and no
register: each bit is wired to one of a pair of tie cells, so a later
release can change the value by an edit of the metal layers alone
(specification, section 11.1).

4. Resets
=========

4.1 Latencies
-------------

Each reset pin is synchronized by two stages in its domain and reaches
the registers as a synchronous reset. Let edge ``A`` be the first rising
edge of the domain's clock that samples the pin low, and edge ``B`` the
first that samples it high again.

=======================================  =====================================
Event                                    Cycle
=======================================  =====================================
registers take their reset values        at edge ``A + 2``
outputs at reset values                  after edge ``A + 2``
reset in effect                          edges ``A + 2`` to ``B + 1``
first transfer accepted                  edge ``B + 2``
=======================================  =====================================

A transfer at edges ``A`` and ``A + 1`` may be accepted but its effect is
cleared at ``A + 2``.

``sym_*`` is an AXI4-Stream reset by ``rst_n`` as synchronized in the
block (edges ``A + 2`` to ``B + 1``), and beats still leave after edges
``A`` and ``A + 1``. A consumer must therefore not take ``rst_n`` itself
as its ARESETn.

4.2 ``clk`` reset alone
-----------------------

The buffers return to idle, the correlator, estimator and drain are
cleared, the counters, the ``LAST_*`` registers and the slot number
clear, ``sym_tvalid`` is 0 after
edge ``A + 2``, and the active set returns to its defaults (ENABLE 0).
A burst being drained is abandoned and never resumed. After the reset
the ``clk`` domain sets a reload request in its status, and the ring
domain answers it with a commit of the unchanged committed set. Until
that commit arrives, ENABLE is 0 and every ``slot_start`` is ignored.
The through bus is not affected.

The reload holds PENDING like a commit, in a window that software does
not see. The window opens at the ``ring_clk`` edge that captures the
first status snapshot carrying the reload request, and it closes when
the acknowledge has returned to 0. The status handshake runs on through
the reset, and every snapshot loaded from edge ``A + 3`` on carries the
request. The first of them follows the handshake that was in flight when
the reset began, so the window opens at a time after edge ``A + 3`` that
does not depend on the reset's length. It can open inside the reset,
and the request then waits for edge ``B + 2``.

The bounds of each grade are listed below, in ``clk`` cycles, for every
phase of ``ring_clk`` and every length of reset. Where a bound names two
edges, the later of the two applies, and a short reset reaches the one
after edge ``A + 2``. The model computes them (``handshake_figures``,
section 3.2).

=============================  =====================  =====================
Bound                          1,062.5 MHz            1,200 MHz
=============================  =====================  =====================
Earliest opening               21.3 after ``A + 3``   24.0 after ``A + 3``
Latest opening                 97.6 after ``A + 3``   110.0 after ``A + 3``
Earliest closing               75.1 after ``B + 2``   82.0 after ``B + 2``
Latest closing                 194.3 after ``A + 2``  207.1 after ``A + 2``
                               or 85.8 after          or 94.0 after
                               ``B + 2``              ``B + 2``
Reload arrives, earliest       22.0 after ``B + 2``   22.0 after ``B + 2``
Reload arrives, latest         132.3 after ``A + 2``  146.0 after ``A + 2``
                               or 22.0 after          or 22.0 after
                               ``B + 2``              ``B + 2``
=============================  =====================  =====================

A commit written while PENDING is certainly 1, from the latest opening
to the earliest closing, is refused (section 3.2). One written after the
latest closing is taken, and one in between may be either.

4.3 ``ring_clk`` reset alone
----------------------------

The working and committed sets return to their defaults, PENDING and
REFUSED clear, the status registers clear, a frame in progress is
abandoned, and ``ring_out_valid`` is 0 after edge ``A + 2``. A run that
is still high at edge ``B + 1`` is neither acted on nor forwarded, so
``ring_out_valid`` stays 0 until the first run that begins after the
reset. The next node therefore sees only runs that this node framed.

The ``clk`` domain keeps its active set, because a withdrawn request
never starts a copy, and traffic continues unchanged. The ring's reset
also resets the ``clk`` half of the status handshake through two
``clk`` stages, and the status registers take a new snapshot at edge
``B + 4``.

5. Meeting requests
===================

The outcome of each pair of requests that can meet on one resource is
given below.

====================================  =========================================
Requests                              Outcome
====================================  =========================================
``slot_start`` during a fill          The fill ends, and the ``slot_start``
                                      word is both its after-edge word and
                                      word 0 of the next fill.
``slot_start`` with no idle buffer    The slot is dropped and counted. Its
                                      first word still becomes the after-edge
                                      word of a fill that it ends.
Commit while one is pending           Refused: REFUSED set, PENDING stays
                                      1, the committed and active sets
                                      unchanged, the working ENABLE takes
                                      the write. Release 1.1 ignored it and
                                      left REFUSED unchanged.
Commit in the reload window after a   Refused in the same way (section 4.2
``clk`` reset                         gives the window).
Write to a register while its commit  The working set takes the write. The
is pending                            committed and active sets keep the
                                      committed value.
Commit arriving while a fill is open  The active set changes. The open fill
or a buffer waits or drains           keeps the values latched when it
                                      opened, and the unique word changes at
                                      the next slot (specification, 4.2).
Commit arriving one edge after the    That slot's fill latches the active
one that samples a ``slot_start``     set as it was before the commit. A
                                      ``slot_start`` sampled at the arrival
                                      edge latches the new set (section
                                      3.2).
Reload after a ``clk`` reset during   The ``clk`` domain takes the committed
a commit                              set when it sees the request, whichever
                                      of the commit and the reload comes
                                      first. Both carry the same committed
                                      set, so the order is free.
Commit of an invalid window or        Refused, REFUSED set, the committed and
length                                active sets unchanged.
Ring reset during a commit            The request is withdrawn. If the
                                      ``clk`` domain had already taken the
                                      set it keeps it, otherwise it never
                                      sees the commit.
Two estimates ready together          Cannot happen, because every postamble
                                      ends in its own slot's after-edge word.
====================================  =========================================
