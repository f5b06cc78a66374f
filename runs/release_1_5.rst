..
   ==============================================================
   release_1_5.rst
   Derivative, own checks, sign-off and CI of release 1.5
   ==============================================================

=====================================
Zonda-BSY Release 1.5 Runs
=====================================

1. Layouts
==========

Release 1.5 builds three layouts from one set of sources. The
1,062.5 MHz grade is release 1.3's layout (run 33) and the 1,200 MHz
grade is release 1.4's (run 38), both rebuilt unchanged. The 256x128
derivative (``VARIANT=w128``) is the 1,062.5 MHz block with one
fakeram_256x128 for each sample buffer (specification, section 14). Its
floorplan trial, timing, hold cells, power and layout figures are
given in the run record "256x128 Derivative Floorplan and Timing". Its
layout is run 42, made from the sources of commit 9384216 and rebuilt
byte for byte from main (final DEF SHA-256 ``d26f6716...``).

Every change to a shared flow, constraint or tools file was checked
against the released layouts. With those changes, synthesis, the
floorplan, placement, the tree, routing and the final DEF of the
1,062.5 MHz grade came out byte for byte as before (final DEF
``4eea9337...``, run 33's), and so did the 1,200 MHz grade's final DEF
(``c4c3f47c...``, run 38's). The 1,062.5 MHz grade's GDS differed
from the release build's only in its 108 date fields.

2. Own checks of the derivative
===============================

``make own-checks VARIANT=w128`` ran on run 42's layout. Its results
are listed below.

================================  ================================================
Check                             Result
================================  ================================================
Routed netlist against the RTL    EQUIVALENT
Scan shift                        16 chains (15 of 662 or 663 flops, 1 of 386),
                                  no mismatch; a cut chain fails
Through bus in the netlist        2,998 cycles, 257 bits, no mismatch; a bit
                                  that skips its first stage fails
Floorplan on the final layout     every rule passes: 3 fakeram_256x128 in 3
                                  columns, pins east, channels 9.36 um
Spare cells                       586 in 58 groups, farthest point 19.6 um
Revision ties                     8 pairs, 0x13
Hold cells                        661 (section 3.2 of the derivative's record)
Register skew at SS               19.3 ps
Clock-gate enables                53 gates, worst +77.6 ps (hold at FF)
Layout targets                    SLVT 4.5% of cells, utilization 55.8%, die
                                  1.97:1, pins and layers as planned; each
                                  fault caught
Pins against release 1.0          687 of 687 the same; a moved pin is caught
Two abutted instances             abutment met in every session; the fault
                                  copy fails hold at ``thru_in``
CORDIC mask mutants               each proof as expected
Commit timing bench, 941 ps       passes; its fault is caught
Ports against the 1.3 RTL         15 runs, no differing cycle (172 s); a late
                                  read gate differs from clk cycle 3676
LEF against release 1.3           no difference in footprint, pins and
                                  obstructions
Buffer bench                      clean run passes; 8 faults and the access
                                  check's bad input caught
================================  ================================================

The first call stopped at ``compare-1-2``, which read the derivative's
buffer from the 1.2 sources. A variant's own checks now run the
comparison with the 1.3 RTL in its place, and that part was run on its
own afterwards.

3. Whole sign-off of the derivative
===================================

Run 45 is ``signoff run signoff/zonda_bsy_w128.toml --record`` on run
42's layout, at commit 8c6756a. It passed every check with nothing open
and wrote 15 figures to ``runs/signoff.csv``:

::

  PASS  slack        36 of 36 items passed, 807 s
  PASS  bench        16 of 16 items passed, 1460 s
  PASS  ir           2 of 2 items passed, 2128 s
          drop/VDD 0.63743 % (at most 3), drop/VSS 0.67986 % (at most 3)
  PASS  mutants      2 of 2 items passed, 2252 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       18 of 18 items passed, 490 s
  SIGNOFF PASS zonda_bsy_w128: 30 passed; not applicable: frozen, antenna, levels, record

The run took 45 min 53 s. Its main figures are setup +30.8 ps at SS,
hold +8.2 ps at FF, 2.1254 Gbaud, logic power 11.96 mW (goal at most
13.0), SRAM power 39.00 mW, 52,707 cells placed and 390,312 um of wire.
The faults check caught the fourteen faults of the shared files and
the four of the derivative's buffer, each in its named run. The
surviving mutant is the CORDIC mask bit of 1.3 (29 of 30 caught).

4. CI
=====

CI runs the function checks beside one chain for each of the three
levels, each in its own build folder (``make ci``). A run on a fresh
clone of commit 4c019fb with an empty HOME passed in 7 min 15 s, while
the derivative's whole sign-off ran beside it. Each part's time, from
``build/ci/times.txt``:

===============  ==========  ==========  ==========
Part             1,062.5     1,200       256x128
===============  ==========  ==========  ==========
Lock and bench   29 s        29 s        30 s
Synthesis        17 s        17 s        17 s
Placement        39 s        37 s        38 s
Placed proof     49 s        51 s        49 s
Early sign-off   295 s       280 s       299 s
===============  ==========  ==========  ==========

The function checks (model, four-state check, commit timing, faults of
the saturation and revision logic, clock-gate faults, front and buffer
benches, floorplan faults) took 433 s beside the chains, and the whole
run 434 s. The 1,200 MHz part also runs the commit timing bench and
its fault at 833 ps.

5. Findings on release 1.4
==========================

H1 to H3 were traced in the run record "Zonda-BSY Release 1.4
Findings". In short, CI's 1,200 MHz make had inherited the 1,062.5 MHz
make's netlist and layout names, so its placed proof compared the wrong
layout: the flow now sets those names outright and the proof is back in
CI. The 1,200 MHz grade's extra hold cells are on the through bus's
first stage, which the placer put near the west pins. The commit timing
bench runs at the grade's period.

6. Older releases
=================

The lock now holds the derivative's limits file, which the checkouts
of releases 1.0 to 1.4 lack (1.0 to 1.3 lack the 1,200 MHz grade's as
well). On fresh clones of v1.4 (7ed5dd6) and v1.3 (8b44d0b),
``signoff lock`` failed before the README's copy step:

::

  fail files: 1 of 7 locked files are missing or changed: signoff/zonda_bsy_w128.limits.toml
  fail files: 2 of 7 locked files are missing or changed: signoff/zonda_bsy_1200.limits.toml, signoff/zonda_bsy_w128.limits.toml

and passed after it (``LOCK PASS``) in both. Their whole rebuilds were
not run again for 1.5.
