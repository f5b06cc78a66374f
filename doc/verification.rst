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
                expected beats. Line 2: the number of symbols of the
                sustained workload figure (0 if none).
==============  ==============================================================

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
====  ===========  =============================================================

A commit is a WRITE of CTRL with bit 1 set. The generator places a
commit at least 300 cycles before the next ``slot_start`` that it is
meant to reach, and no ``slot_start`` within 300 cycles after it, so the
cycle in which it arrives in the ``clk`` domain never changes the
outcome. After a ``clk`` reset the generator leaves 1,000 cycles without
``slot_start`` for the reload.
