..
   ==============================================================
   findings_1_4.rst
   Three findings on release 1.4, traced and closed
   ==============================================================

==============================
Zonda-BSY Release 1.4 Findings
==============================

Release 1.4 builds the burst synchronizer in two grades from one RTL:
``clk`` at 941 ps (1,062.5 MHz) and at 833 ps (1,200 MHz, ``GRADE=1200``,
built into ``build/1200``). Three points of the 1,200 MHz grade were
left open at the release and are traced here. Every run below used four
threads or fewer.

1. Placed proof of the 1,200 MHz grade in CI
============================================

1.1 Cause
---------

CI runs ``make ci``, whose recipe starts the 1,200 MHz grade as a second
make (``$(MAKE) GRADE=1200 ...``). That make inherits every variable
the first one exports. The flow set the netlist, the functional
constraints and the layout folders with ``?=`` and exported them
(``NETLIST``, ``SDC_FILE``, ``PNR_DIR``, ``PLACED_DB``), so in the
second make they kept the 1,062.5 MHz values. The 1,200 MHz floorplan
of CI therefore read the 1,062.5 MHz netlist and placed it under the
941 ps constraints. The placed proof then synthesized the 1,200 MHz
grade and compared that layout with the RTL under the stages of the
1,200 MHz synthesis, which do not describe it. The first CI run of the
grade shows it in its floorplan log, which read
``build/synth/zonda_bsy.v`` and ``constraints/zonda_bsy_func.sdc``
before the proof was stopped (excerpt in ``tools/log/findings_1_4.txt``).

The empty ``HOME`` and the environment did not matter, and every proof
ran on four threads. The same commands run as one make from a fresh clone with
``env -i`` and an empty ``HOME`` proved the layout as fast as the
working tree. The release's CI, which left the proof out, placed the
same 1,062.5 MHz netlist under the same constraints as its 1,200 MHz
layout and never synthesized the grade, so its 1,200 MHz placement and
early sign-off did not check the grade.

1.2 Measurements
----------------

Each run but the last started from an empty build folder, and the last
reused the synthesis of the one before. The commands are given below
(the environment of the last three was ``env -i`` with ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PDK``, ``PYTHON_EXE``, ``CI=true`` and an
empty ``HOME``). The second make of the last two was started as the
``ci`` recipe starts it:

::

  make GRADE=1200 synth place equivalence-place
  make synth place
  make --eval 'ci-grade: ; $(MAKE) GRADE=1200 place equivalence-place' ci-grade

The times and the proof's figures from its report are listed below.
For the last two runs the whole run is the second make alone, and the
first (``make synth place``) took 52 s.

=====================================  ============  ===========  ========  ========  =======
Run                                    Netlist       Whole run    Proof     Proof     Peak
                                       placed                     wall      CPU       memory
=====================================  ============  ===========  ========  ========  =======
Working tree, one make                 1,200 MHz     1 min 28 s   37.4 s    87 s      1.4 GB
Fresh clone, CI environment, one make  1,200 MHz     1 min 38 s   38.8 s    93 s      1.4 GB
Fresh clone, second make as in CI      1,062.5 MHz   13 min 42 s  766.9 s   1,662 s   4.0 GB
Same, after the fix                    1,200 MHz     1 min 32 s   44.2 s    101 s     1.5 GB
=====================================  ============  ===========  ========  ========  =======

The slow proof ended with a verdict after 12 min 47 s, under the job's
budget of 3,600 s, so CI's stop at over 10 minutes came before it:

::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

1.3 Fix
-------

The flow now sets those four variables with ``:=``, so each grade's
make takes its own netlist, constraints and folders whatever it
inherits, and ``LOOP_LEAF_GROUPS``, which only the 1,200 MHz grade
sets, starts undefined in every make. The ``ci`` target runs the
grade's ``equivalence-place`` again, after its synthesis and placement.
After the fix the second make read ``build/1200/synth/zonda_bsy.v`` and
``constraints/zonda_bsy_1200_func.sdc``, and its placed DEF was byte for
byte that of the release build of the grade (SHA-256 c0899757...).

The layout proofs also fail at once when the layout's floorplan log
names another netlist than the grade's synthesized one. On the layout
of the slow run above the placed proof stopped in 18 s, most of it
spent synthesizing again, since the make rules of the check are an
input of synthesis (the netlist came out the same):

::

  build/1200/place/2_place.def: its floorplan did not read build/1200/synth/zonda_bsy.v, whose stages guide the proof

``.ci/run`` then passed once in a fresh clone of commit 579d3fe with an
empty ``HOME``, in 13 min 35 s. Its 1,200 MHz part synthesized the
grade, placed ``build/1200/synth/zonda_bsy.v``, passed the commit timing
bench and its fault at 833 ps, and proved the placed layout in 28.2 s
(the proof's verdict line is in ``tools/log/findings_1_4.txt``):

::

  make GRADE=1200 signoff-function unit-commit unit-commit-fault place equivalence-place early-place
  clk period 0.833 ns
  commit bench: 44692 passed, 0 failed
  unit-commit-fault: split load caught
  SIGNOFF PARTIAL zonda_bsy_1200 (not signed off): 4 passed; not applicable: lock; ...

2. Hold cells of the 1,200 MHz grade
====================================

2.1 By class and port group
---------------------------

The hold report (``make hold-report``) was run again on copies of both
grades' final databases and extractions (``6_eco.odb``, ``6_eco.spef``)
in a separate build folder. Its class lines match the release's reports
line for line. Its hold cells by class are listed below.

====================  ==========  ===========  ==========  ===========
Class                 1,062.5     1,062.5      1,200 MHz   1,200 MHz
                      MHz ends    MHz cells    ends        cells
====================  ==========  ===========  ==========  ===========
Scan, one leaf        0           0            0           0
Scan, two leaves      0           0            3           3
Scan, across a gate   64          67           49          49
SRAM input            0           0            0           0
Port input            180         164          250         247
Port output           0           0            0           0
Functional            320         125          358         163
On no worst path                  7                        0
All                   564         363          660         462
====================  ==========  ===========  ==========  ===========

The report now ends with the port inputs by port group. The 83 more
port-input cells are all on the through bus, and the sample inputs
need 16 fewer.

==========  ==========  ===========  ==========  ===========
Group       1,062.5     1,062.5      1,200 MHz   1,200 MHz
            MHz ends    MHz cells    ends        cells
==========  ==========  ===========  ==========  ===========
smp_*       66          110          64          94
thru_in_*   26          26           100         123
ring_*      71          1            67          1
others      17          27           19          29
==========  ==========  ===========  ==========  ===========

2.2 Cause
---------

The constraints are not the cause. Both grades give every ``clk`` input
a ``-min`` input delay of 0 from the register nearest the mean clock
arrival, and their budgets differ only in ``-max`` (372 or 420 ps for
``smp_*``, 416 or 470 ps for the other ``clk`` inputs), which hold does
not read. Nor is the clock tree. A timing path was traced from every
input port at FF in both modes on the same copies. The capture clock of
the first ``thru_in_*`` registers lies on average 12.6 ps after the
reference register at 833 ps, against 15.5 ps at 941 ps (14.0 against
16.9 ps for ``smp_*``), so the 1,200 MHz grade's inputs need less
delay, not more. The loop leaves of the grade carry only the two
accumulators, where no input port's worst hold path ends.

The cause is where the placer put the first stage of the through bus,
``u_thru.stage1_q``. Each bit runs from its west pin through two
registers to its east pin, and the wire length of such a chain is the
same wherever the first register stands between the pins, so placement
is free to choose. At 941 ps every first-stage register stands 89 um or
more from the west edge. The long input wire got a pair of inverters
from repair, which give the path about 65 ps of its own delay at FF, so
only 26 hold cells sit on the through bus's inputs. At 833 ps the placer
put 67 first-stage registers within 60 um of the west edge. Their input
wire is short and carries no inverters, so hold repair pads it, with 80
cells on those 67 bits. The placed DEFs already show it, before the
clock tree and its loop leaves.

The first-stage registers of the data bits and the hold cells on their
input paths are listed below, by distance from the west edge.

=====================  ==========  ===========  ==========  ===========
First register         1,062.5     1,062.5      1,200 MHz   1,200 MHz
from the west edge     MHz bits    MHz cells    bits        cells
=====================  ==========  ===========  ==========  ===========
below 60 um            0           0            67          80
60 to 100 um           19          18           44          40
100 um or more         237         8            145         3
=====================  ==========  ===========  ==========  ===========

The path of bit 100 shows both cases at FF. At 941 ps:

::

  thru_in_tdata[100] (in)  ->  rebuffer304 (INVx2)  ->  rebuffer305 (INVx1_R)  ->  u_thru.stage1_q[100] at x 115.4 um
  slack 29.48 ps (MET), no hold cell

At 833 ps:

::

  thru_in_tdata[100] (in)  ->  hold6193 (HB3xp67)  ->  hold6194 (HB2xp67)  ->  u_thru.stage1_q[100] at x 34.6 um
  slack 12.90 ps (MET), 44.2 ps of hold cells

The 1,200 MHz grade's flow was not changed. Pinning the first stage
near the east end of the bus would likely remove most of these cells,
but no layout was built to confirm it.

3. Commit timing bench at 833 ps
================================

The commit timing testbench now reads the ``clk`` period from
``+period_ns``, which make sets from the grade (``PERIOD_NS``), and
keeps 0.941 ns when none is given. ``make GRADE=1200 unit-commit
unit-commit-fault`` runs it at 833 ps into ``build/1200/unit/commit``,
and the own checks of each grade and the 1,200 MHz part of CI run both
targets. The testbench also prints how long each PENDING window lasts.
At 941 ps its log is unchanged but for those new lines. The fault copy
fails at both periods:

::

  ERROR: tests/unit/commit/tb_commit.sv:293: cycle 1439 buffer 0 latched pair L 96 RD 16913, the RD of L 96 is 262144
  commit bench: 42897 passed, 820 failed
  unit-commit-fault: split load caught

Its figures at both periods are listed below beside the model's. The
bench counts the reload from edge ``B``, the last edge after which its
reset still reads 1, so its figures less 2 are given, in ``clk`` cycles
after edge ``B + 2``. The model's figures for a long reset are those of
the interface (Zonda-BSY Interface, sections 3.2 and 4.2). Its figures
for the bench's resets of five ``clk`` cycles come from the model's
``RingEdges`` with that reset length.

====================================  ============  ============  ============  ============
Figure                                Model,        Bench,        Model,        Bench,
                                      0.941 ns      0.941 ns      0.833 ns      0.833 ns
====================================  ============  ============  ============  ============
PENDING after a commit, ``ring_clk``  9             9 (16 of 16)  8             8 (16 of 16)
PENDING of a reload, ``ring_clk``     9             9 (4 of 4)    8             8 (4 of 4)
Request to active set, ``clk``        22            22            22            22
Reload arrival, five-cycle reset      22.0 to       44 to 55      22.0 to       41 to 89
                                      114.0                       125.0
Reload arrival, reset of 30 ns or     22.0 to 65.5  not run       22.0 to 71.0  not run
more
Checks passed                                       40,506                      44,692
Fault copy, checks failed                           820                         820
====================================  ============  ============  ============  ============

Every figure the bench measures lies within the model's. The latest
reload at 833 ps (89 cycles) lies past the interface's 71.0, which
holds only for a reset of 30 ns or more, while the bench's resets last
about 4.2 ns. The long-reset bounds therefore still rest on the model
alone at both periods.

4. Open
=======

- The through bus's first stage is placed where the placer chooses, so
  another netlist or setting can move the port-input hold cells again.
- The commit testbench does not run a ``clk`` reset of 30 ns or more.
