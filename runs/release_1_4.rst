..
   ==============================================================
   release_1_4.rst
   Grades, layout and sign-off runs of release 1.4
   ==============================================================

=====================================
Zonda-BSY Release 1.4 Runs
=====================================

1. Grades
=========

Release 1.4 builds two grades from the RTL of release 1.3. The
1,062.5 MHz grade is release 1.3 itself. The 1,200 MHz grade runs
``clk`` at 833 ps with its own limits, constraints, layout and views
(specification, section 13). ``GRADE=1200`` selects the grade on every
make target, and its settings stand in ``flow/grade_1200.mk``.

The functional constraints were split into one file of clock and port
budgets per grade over a shared body (commit c5b1533). After that
change, and again after the loop leaves of commit 0c548c6, the
1,062.5 MHz grade's flow rebuilt the tree stage with the same DEF as
before and left the later stages unchanged, so its final DEF stayed
that of run 33 (SHA-256 4eea9337...). The release run rebuilds it from
a clean checkout (section 5).

2. Layout runs of the 1,200 MHz grade
=====================================

Both layouts were made by ``make final GRADE=1200``. Their flow figures
are listed below, with setup at SS and hold at FF over both modes on
the flow's own extraction.

====  =========  ========  ======  =====  =================================================
Run   Commit     Setup SS  Hold    SLVT   Change
====  =========  ========  ======  =====  =================================================
37    c5b1533    +30.1     +8.8    9.2%   the 1.3 flow with the grade's constraints
38    0c548c6    +30.0     +8.4    7.6%   each accumulator loop on one leaf buffer
====  =========  ========  ======  =====  =================================================

Run 37 is the analysis layout of ``runs/speed_1200.rst``. Run 38 was
first made in a scratch build folder from the working tree, and then
again from commit 0c548c6 in ``build/1200``. Both gave the same final
DEF (SHA-256 c4c3f47c...). Synthesis at 833 ps gave 47,853 cells, and
the final layout holds 52,334 cells without fill, 587 of them spares
(1.12%).

3. Own checks of the 1,200 MHz grade
====================================

``make own-checks GRADE=1200`` ran on run 38's layout. The first call
stopped at the routed proof, where the clone fold refused the copy
``u_drain.u_gate.u_icg_clone_9``. Repair at 833 ps had copied the
inverter that drives the drain gate's enable, so that copy took its
enable from a second inverter on the same net. The fold now traces an
enable through buffers and inverters with their parity (commit
9d35ec7), and a copy on another net or of the other parity still stops
it, as two altered netlists showed. The second call passed:

- the routed netlist is EQUIVALENT to the RTL with the copies folded;
- scan shift passes through all sixteen chains, and fails on chain 7
  cut;
- the through bus takes two cycles on every bit of the routed netlist
  at 833 ps, and bit 100 bypassed fails;
- the floorplan check passes on the final layout, with 587 spares in
  58 groups within 19.6 um of every point, and the revision ties at
  0x13;
- the gating report passes for all 50 gates, the worst enable at
  +86.1 ps setup at SS and +84.8 ps hold at FF;
- two abutted instances timed from the grade's views at 833 ps keep
  +330.8 ps of through-bus setup at SS and +82.5 ps of hold at FF with
  no neighbor skew, and the check passes over the skew window of the
  grade's notes (82 ps late to 330 ps early);
- the layout check and its faults, the views, the pins against
  release 1.0 (687 of 687), the two-instance fault, the CORDIC mask
  mutant proof and the port comparison with the 1.2 function (fifteen
  runs at 833 ps, no difference) pass.

The hold cells by class (``make hold-report``) and the register skew
(``make clock-report``) against release 1.3's are listed below.
The cause of the 83 more port-input cells was not traced.

=========================  =========  ==========
Figure                     1.3        1,200 MHz
=========================  =========  ==========
Hold cells                 363        462
on port inputs             164        247
on functional paths        125        163
on scan links              67         52
on no worst path           7          0
Register skew, ``clk``,    15.6 ps    20.4 ps
SS
=========================  =========  ==========

``make lef-compare GRADE=1200`` found no difference between the
grade's LEF and release 1.3's: the same size, the same 687 pins with
their shapes, and the same 15 obstruction shapes.

4. Older releases
=================

The lock now holds the grade's limits file, which the checkouts of
v1.0 to v1.3 lack. The README's steps were run as a new user would, on
a clone of main without tags:

::

  git clone -q --no-tags /work/main v13_lock
  cd v13_lock
  git tag -a v1.3 8b44d0b -m 'Release 1.3'
  git checkout -q v1.3
  signoff lock
  fail files: 1 of 6 locked files are missing or changed: signoff/zonda_bsy_1200.limits.toml
  LOCK FAIL
  git show origin/main:signoff/zonda_bsy_1200.limits.toml > signoff/zonda_bsy_1200.limits.toml
  git status --short
  ?? signoff/zonda_bsy_1200.limits.toml
  signoff lock
  pass files: 0 of 6 locked files are missing or changed
  LOCK PASS

The checkouts of 55be6ff, 1d48670 and b0888ed miss the same one file
and no other. The copy changes none of those releases' inputs, since
no configuration of theirs reads it. Their whole rebuilds were not run
again for release 1.4.

5. Whole sign-off of the 1,200 MHz grade
========================================

Run 39 ran ``signoff run signoff/zonda_bsy_1200.toml --record`` on run
38's layout and the committed views of commit 5216b25, and passed in 45
minutes:

::

  PASS  rebuilt      10 of 10 items passed, 6 s
  PASS  bench        16 of 16 items passed, 750 s
  PASS  slack        36 of 36 items passed, 657 s
  PASS  power        4 of 4 items passed, 1110 s
  PASS  coverage     5 of 5 items passed, 1393 s
  PASS  mutants      2 of 2 items passed, 1966 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       16 of 16 items passed, 586 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS zonda_bsy_1200: 30 passed; not applicable: frozen, antenna, levels, record

Its figures: setup +30.1 ps at SS and hold +8.4 ps at FF in both
modes, 2.401 Gbaud, logic power 13.86 mW against the goal of 15.0 mW
(68.25 mW with the SRAMs' 54.40 mW), IR drop 0.94%, clock skew 18.9 ps,
port skew 6.8 ps, 52,417 placed cells, 392,366 um of wire, coverage
100% of lines and branches, and 29 of 30 and 20 of 20 mutants caught.
The bench ran every case at 833 ps under the names of release 1.3, so
the sixteen faults each failed the run that they name.

6. CI
=====

``.ci/run`` passed in a fresh clone of v1.4 (commit 7ed5dd6) with an
empty ``HOME`` in 14 min 58 s, against an aim of 20 minutes, with the
release call of run 40 running on the same machine. It now also runs
the buffer unit case and the 1,200 MHz grade's lock, design and bench
at 833 ps, synthesis, placement and early sign-off, against 9 min 19 s
for v1.3.

A first CI run, on commit 5216b25, also held the grade's placed proof.
That proof ran for over 10 minutes without a verdict, beside the whole
sign-off run 39 and the grade's power runs, and the CI run was stopped
there. The same proof gave EQUIVALENT in about a minute in the working
tree. CI now leaves it out, and the grade's routed proof runs in its
own checks.

CI's 1,200 MHz part inherited the 1,062.5 MHz netlist and constraints
from the first make, so in both runs it placed that netlist, and the
second never synthesized the grade. The proof is back in CI since that
was mended (Release 1.4 Findings, section 1).
