..
   ==============================================================
   reset_crossings.rst
   Reset crossing fixes of release 1.8 and their layouts
   ==============================================================

=================================
Zonda-BSY Reset Crossing Fixes
=================================

1. Faults
=========

Two faults of the 1.3 function lay where the end or the start of one
domain's reset meets a transfer that the other domain has under way.
Both change the RTL of every layout, so the four layouts were laid out
again from one set of sources, at REVISION 0x18 (commit 32daee6).

- **Status snapshot under a ``clk`` reset.** A ``clk`` reset cleared
  ``u_config.sts_req_q`` and the acknowledge synchronizer, so
  ``sts_load`` rose at edge ``A + 2`` and the snapshot was loaded at
  ``A + 3``, while ``u_ring.u_sts_req_sync`` could still deliver the
  request from before the reset. The ring could then capture bits while
  they changed, a value the ``clk`` domain never held. The ``clk`` half
  of the status handshake is now reset with the ring domain, through a
  synchronizer of the ring's reset (``u_config.u_ring_rst_sync``), and
  runs on through a ``clk`` reset. The snapshot loads only as the
  request rises, once the ring has dropped the acknowledge of the last
  one, and never while the ring domain is in reset. The configuration
  handshake was read for the same hazard in both directions: the
  committed set is taken at the first sight of the request and a ring
  reset changes it only with the request, one ring cycle or more after
  the request rose, so it needed no change.
- **Run cut by a ring reset.** In reset, ``byte_pos_q`` took the
  trailing state while ``ring_in_valid`` was high, but the output
  register forwarded every valid byte from edge ``B + 2``. The rest of a
  run that was still high at edge ``B + 1`` therefore left as a run of
  its own, which the next node took as a frame. A flag ``drop_q`` now
  takes ``ring_in_valid`` at every reset edge and holds the output low
  until ``ring_in_valid`` has been low.

The new crossing has a ``clk`` period of ``set_max_delay`` in the common
constraints and stands in the sign-off configurations' synchroniser
list. The model's reload bounds follow the handshake that runs on
through the reset (commit 9a269b5, interface specification, section
4.2): the window opens 21.3 to 97.6 ``clk`` cycles after edge ``A + 3``
(24.0 to 110.0 at 0.833 ns) whatever the reset's length, and the reload
arrives at the latest 132.3 cycles after edge ``A + 2`` (146.0), against
65.5 and 114.0 cycles after ``B + 2`` for long and short resets before.

2. Benches
==========

Each new check was run against the RTL before the mend (commit
32daee6's parent) and after it. The figures are those of the runs made
at commit 841bd83.

==============================  =====================================  ==============================
Check                           Before the mend                        After
==============================  =====================================  ==============================
Snapshot steady in a request,   BENCH FAIL, 3,052 misses at 0.941 ns   612,516 checks passed,
commit bench, 576 and 648       and 3,572 at 0.833 ns (first: cycle    775,216 at 0.833 ns
``clk`` resets                  3222, stages 0 1)
Cut runs, ring bench, 1,188     1,297 checks failed (the next node     8,632 checks passed,
runs                            took HOP 00 CMD 00 DATA 00 from        ``make unit-ring``
                                edge ``B + 2``)
Corners case, case bench with   9 mismatches                           all twelve runs passed
``ring_out`` framed
==============================  =====================================  ==============================

The case bench is a locked file, so its changes were withdrawn
(commit 54a910b). Its RESET_RUN still holds the old rule, and on the
new RTL the corners case fails at that one operation with 8 mismatches:
bytes 2 to 5 of ring operation 53 come back with ``ring_out_valid`` 0,
and the monitor sees it 0 at ring cycles 1317 to 1320. The failure
stands in ``tb/pending``, and with it the gate-level runs of the case,
coverage and the mutant check, which need every run to pass and so
could not run. A scratch copy of commit 1cb44e5 with that operation
turned into a plain ring reset (never committed) passed the bench,
coverage (lines 100.0%, branches 99.9%) and the mutant check (29 of
30, control 20 of 20, the survivor being the CORDIC mask bit x[13] that
``make mutant-proof`` proves).

The port compare with the 1.2 function (``make compare-1-2``) now
leaves out the corners and clk_reset cases. Both differ by design: the
first reads REVISION and cuts a run, and in the second a STATUS poll
reads PENDING 0 against 1 at ring_clk cycle 591 (524 at 0.833 ns),
because the reload window closes at other times. The other eleven runs
and the idle run matched cycle for cycle at both grades. The
derivative's compare with the 1,062.5 MHz RTL keeps every run, and
counts the corners case when both designs end it with the same mismatch
lines and equal records cut where the bench stopped.

3. Layouts
==========

All four layouts were built by ``make final`` with four threads at
commit 32daee6. Each ECO stage ran twice in its fresh build folder, as
release 1.7 found (its content stamp first hashes a threshold table that
does not exist yet), and the figures are those of the second run, which
the views and every later step read.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      1,062.5     1,200 MHz   256x128,    256x128,    Compact
                            MHz         (run 60)    level 5     level 6     (run 62)
                            (run 59)                (run 61)    (run 64)
==========================  ==========  ==========  ==========  ==========  ==========
Setup at SS, flow           +30.1 ps    +30.4 ps    +30.0 ps    +30.0 ps    +30.2 ps
Hold at FF, flow            +8.3 ps     +8.1 ps     +9.1 ps     +8.1 ps     +8.9 ps
Hold cells                  591         448         422         267         321
Scan / SRAM / port /        72 / 0 /    52 / 0 /    82 / 123 /  67 / 0 /    31 / 0 /
functional                  402 / 117   293 / 103   121 / 96    122 / 78    218 / 72
SLVT cells                  1,908       3,422       1,710       1,838       1,606
                            (3.7%)      (6.6%)      (3.3%)      (3.5%)      (3.1%)
Cell area                   8,235 um2   8,280 um2   8,310 um2   8,297 um2   8,153 um2
Wire                        387,021 um  390,598 um  387,217 um  387,765 um  360,882 um
==========================  ==========  ==========  ==========  ==========  ==========

Against the layouts of release 1.7 (runs 33, 38, 56 and 48) the hold
cells went from 363 to 591 on the 1,062.5 MHz grade, from 462 to 448 on
the 1,200 MHz grade, from 228 to 267 on the derivative and from 385 to
321 on the compact outline, which now meets its target of 363. The 228
more of the 1,062.5 MHz grade are all port inputs, 257 on ``thru_in_*``
against 26 in run 33: the placer put the through bus's first stage near
its west pins, as it did on the 1,200 MHz grade in release 1.4 (run
record "Release 1.4 Findings", section 2.2). The grade has no target on
hold cells, and no attempt was made to move that stage.

The derivative's first layout (run 61), with its SRAM clocks one level
lower as in release 1.7, took 123 hold cells on the SRAM inputs.
``make sram-window`` on its tree gave the inputs 14.1, 15.0 and -1.9 ps
of hold at FF before repair, against 124 to 139 ps on the reads, so the
SRAM clocks belong one level higher. The trial at the default level
(run 63, ``flow/variant_w128l6.mk``, the same synthesis) took no cell
on the SRAM inputs, kept read hold at +34.9 ps at SS and +97.4 ps at
FF and input hold at +30.6 ps at FF, and has 267 hold cells. The
derivative's settings took it over (commit 357396a), and run 64 is run
63 byte for byte (final DEF ``36d1a833...``). Specification, section
14.7.5 records the choice.

4. Sign-off
===========

Each layout was signed off by ``signoff run signoff/NAME.toml --out
BUILD/signoff/NAME -j 4 --record``, the command that ``make signoff``
runs after the own checks, which had passed on the same layouts. Runs
65, 66 and 67 ran side by side, and run 68 began when the derivative's
own checks had ended. Runs 65 to 67 passed 26 checks and read SIGNOFF
OPEN on the bench, gatesim, coverage and mutants, the four rows of
``tb/pending`` that section 2 gives. The crossing check passed with the
new synchronizer in its list. Run 68 passed 25 and also failed the
derivative's goal on logic power, 11.96 mW against 11.90 mW, so it read
SIGNOFF FAIL. Release 1.7's layout met that goal with 11.54 mW. The
power analysis puts the clock network at 4.04 mW on the sustained
workload at TT against 3.5 mW then, 0.59 mW of it on a ninth tree level
of 76 buffers, and the cause was not traced further. The miss now
stands in ``tb/pending`` as a fifth row. A run of the checks that the
goals read (``--only lock,size,power,bench,goals``) then measured
11.959 mW again and marked that item open, while its die-area goal
found no figure, since the checks that measure it were left out, so
that run reads SIGNOFF FAIL too. No whole run was made with the fifth
row.

==========================  ============  ============  ============  ============
Figure                      Run 65        Run 66        Run 67        Run 68
                            1,062.5 MHz   1,200 MHz     Compact       256x128
==========================  ============  ============  ============  ============
Setup at SS                 +30.2 ps      +30.5 ps      +31.5 ps      +30.2 ps
Hold at FF                  +8.3 ps       +8.0 ps       +8.4 ps       +8.2 ps
Logic power, workload       12.14 mW      13.62 mW      11.42 mW      11.96 mW
Static drop, worst rail     0.83%         1.04%         0.81%         0.69%
Register skew at SS         16.7 ps       19.6 ps       16.1 ps       16.0 ps
Timing loop at SS           +67.9 ps      +36.9 ps      +83.4 ps      +32.1 ps
Phase loop at SS            +34.7 ps      +62.9 ps      +60.7 ps      +43.0 ps
Verdict                     OPEN          OPEN          OPEN          FAIL
Wall time                   53 min 42 s   56 min 14 s   53 min 10 s   54 min 9 s
==========================  ============  ============  ============  ============

The lines of run 65's summary read:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 789 s
   OPEN  coverage     1 of 2 items passed, 1340 s
   OPEN  bench        15 of 16 items passed, 1842 s
   OPEN  mutants      0 of 1 items passed, 1969 s
   OPEN  gatesim      22 of 24 items passed, 2129 s
   PASS  drc          3 of 3 items passed, 2577 s
           note: the deck ran on 49 of the die's 242 windows; --seed draws others
   SIGNOFF OPEN zonda_bsy (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record

5. Not done
===========

- No release run was made, and release 1.8 has no tag, since the
  release bars admit no open item.
- The 1,062.5 MHz grade's port-input hold cells were not reduced.
- The derivative's logic power was not brought back under its goal,
  and its clock network was not compared level by level with release
  1.7's, whose analysis tables are not kept.
- The scratch copy that passed coverage and the mutant check differs
  from the project in one line of the corners case's ring file, and
  was not committed.
- The commit bench holds the reloads of its 576 and 648 swept resets to
  the model's bounds (added after the sign-off runs, check f, 0
  failed), but not those of its other ``clk`` resets.

6. CI
=====

``.ci/run`` in a fresh clone of commit ad5f5e3, with an empty ``HOME``,
passed in 10 min 5 s (``all 603 s exit 0``), beside the last sign-off
checks of the derivative. Its function part, which now builds and runs
the ring node's bench, took 601 s, and each level's early sign-off
about 335 s.

After the reload bounds joined the commit bench, a fresh clone of
commit 876155d passed in 7 min 12 s (``all 431 s exit 0``), with the
machine otherwise idle.
