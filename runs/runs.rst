..
   ==============================================================
   runs.rst
   Table of layout and sign-off runs
   ==============================================================

===================
Zonda-BSY Run Table
===================

Every run that decided something is listed below with the stage it
reached. Times are setup at the slow corner in functional mode. Hold is
not judged before the clock tree, and DRC not before routing.

====  =========  ===========  ========  ========  ======  ========  =====  ==========  =======================
Run   Commit     Stage        WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area (um2)  Record
====  =========  ===========  ========  ========  ======  ========  =====  ==========  =======================
1     86297d8    synthesis    -69.0     -7,676    n/a     n/a       n/a    11,063      ``synth_first.rst``
2     c344426    placement    +12.4     0         n/a     0         n/a    12,223      ``place.rst``
3     4c8283c    placement    +12.4     0         n/a     0         n/a    12,223      ``place.rst``, section 6
4     61d0565    clock tree   +29.8     0         +9.9    n/a       n/a    12,605      ``cts.rst``
5     61d0565    routing      +34.5     0         +8.3    0         0      12,727      ``route.rst``
6     61d0565    sign-off     +42.2     0         +8.5    0         n/a    12,727      ``route.rst``, section 4
7     15f1068    routing      +30.4     0         +8.5    0         0      12,717      ``route.rst``, section 6
8     15f1068    sign-off     +40.3     0         +6.1    0         n/a    12,717      ``route.rst``, section 6
9     d153664    sign-off     +40.3     0         +6.1    0         214    12,717      ``signoff_first.rst``
10    fed9ebc    routing      +29.7     0         +6.5    0         0      12,726      ``route.rst``
11    fed9ebc    sign-off     +37.3     0         +7.5    0         0      12,726      ``signoff_pass.rst``
12    b9ee15b    function     n/a       n/a       n/a     n/a       n/a    n/a         verification plan, 4, 5
13    b9ee15b    sign-off     +37.3     0         +7.5    0         0      12,726      ``signoff_clean.rst``
14    38d17d5    routing      +29.7     0         +6.5    0         0      12,726      ``hold_repair.rst``
15    77da221    routing      +27.5     0         +7.7    0         0      12,366      ``hold_repair.rst``
16    2de3fcf    sign-off     +38.2     0         +0.4    0         0      12,366      ``hold_repair.rst``
17    4ef92c6    routing      +30.6     0         +8.4    0         0      12,369      ``hold_repair.rst``
18    5ba4e4d    sign-off     +37.2     0         +5.9    0         0      12,369      ``hold_repair.rst``
19    55be6ff    release      +37.2     0         +5.9    0         0      12,369      ``signoff_release.rst``
20    59d3717    routing      +27.3     0         +8.4    0         0      12,494      ``release_1_1.rst``
21    8c119d3    routing      +24.1     0         +8.2    0         0      12,488      ``release_1_1.rst``
22    8c119d3    sign-off     +36.4     0         +8.5    0         n/a    12,488      ``release_1_1.rst``
23    c77d586    routing      +36.1     0         +8.5    0         0      12,488      ``release_1_1.rst``
24    b726497    sign-off     n/a       n/a       n/a     0         n/a    12,488      ``release_1_1.rst``
25    bfe0ea4    routing      +50.3     0         +8.2    0         0      12,450      ``release_1_1.rst``
26    bfe0ea4    sign-off     +54.6     0         +8.2    0         0      12,450      ``release_1_1.rst``
27    1d48670    release      +54.6     0         +8.2    0         0      12,450      ``signoff_release_1_1.rst``
28    e006107    ECO          +50.3     0         +8.2    0         0      12,450      ``release_1_2.rst``
29    b3791d1    sign-off     +54.6     0         +8.2    0         0      12,450      ``release_1_2.rst``
30    b0888ed    release      +54.6     0         +8.2    0         0      12,450      ``signoff_release_1_2.rst``
31    589f8fb    routing      +53.9     0         +8.2    0         0      n/a         ``release_1_3.rst``
32    95fa044    routing      +30.3     0         +8.6    0         0      n/a         ``release_1_3.rst``
33    d6e8a0d    routing      +30.2     0         +8.9    0         0      12,524      ``release_1_3.rst``
34    5ddc341    sign-off     +30.3     0         +9.2    0         0      12,524      ``release_1_3.rst``
35    229f407    release      n/a       n/a       n/a     0         n/a    12,524      ``release_1_3.rst``
36    8b44d0b    release      +30.3     0         +9.2    0         0      12,524      ``signoff_release_1_3.rst``
37    c5b1533    routing      +30.1     0         +8.8    0         0      12,606      ``speed_1200.rst``
38    0c548c6    routing      +30.0     0         +8.4    0         0      12,612      ``release_1_4.rst``
39    5216b25    sign-off     +30.1     0         +8.4    0         0      12,612      ``release_1_4.rst``
40    7ed5dd6    release      +30.1     0         +8.4    0         0      12,612      ``signoff_release_1_4.rst``
41    7ed5dd6    release      +30.3     0         +9.2    0         0      12,524      ``signoff_release_1_4.rst``
42    9384216    routing      +30.5     0         +8.5    0         0      12,660      ``derivative_w128.rst``
43    9384216    routing      +27.7     0         +10.3   0         1,815  12,558      ``derivative_w128.rst``
44    9384216    routing      +26.4     0         +10.2   0         0      12,589      ``derivative_w128.rst``
45    8c6756a    sign-off     +30.8     0         +8.2    0         0      12,660      ``release_1_5.rst``
46    b872a39    release      +30.8     0         +8.2    0         0      12,660      ``signoff_release_1_5.rst``
47    b6371ce    routing      +30.5     0         +8.5    0         0      12,465      ``compact_outline.rst``
48    b6371ce    routing      +30.0     0         +8.5    0         0      12,454      ``compact_outline.rst``
49    a467e35    sign-off     +30.5     0         +8.5    0         0      12,454      ``release_1_6.rst``
50    105f0f5    release      +30.5     0         +8.5    0         0      12,454      ``signoff_release_1_6.rst``
51    a7cf7f1    routing      +30.5     0         +8.2    0         0      12,642      ``respin_w128.rst``
52    526d591    routing      +30.0     0         +8.8    0         0      12,590      ``respin_w128.rst``
53    aa2717c    routing      +30.0     0         +8.8    0         0      12,590      ``respin_w128.rst``
54    aa2717c    routing      +30.1     0         +8.8    0         0      12,590      ``respin_w128.rst``
55    26ff8d8    routing      +30.0     0         +8.2    0         0      12,591      ``respin_w128.rst``
56    adf4c1f    routing      +30.1     0         +8.8    0         0      12,590      ``respin_w128.rst``
57    adf4c1f    sign-off     +30.3     0         +8.8    0         0      12,590      ``respin_w128.rst``
58    ec7fc42    release      +30.3     0         +8.8    0         0      12,590      ``release_1_7.rst``
59    32daee6    routing      +30.1     0         +8.3    0         0      12,556      ``reset_crossings.rst``
60    32daee6    routing      +30.4     0         +8.1    0         0      12,601      ``reset_crossings.rst``
61    32daee6    routing      +30.0     0         +9.1    0         0      12,631      ``reset_crossings.rst``
62    32daee6    routing      +30.2     0         +8.9    0         0      12,468      ``reset_crossings.rst``
63    357396a    routing      +30.0     0         +8.1    0         0      12,618      ``reset_crossings.rst``
64    357396a    routing      +30.0     0         +8.1    0         0      12,618      ``reset_crossings.rst``
65    92807d0    sign-off     +30.2     0         +8.3    0         0      12,556      ``reset_crossings.rst``
66    5638cef    sign-off     +30.5     0         +8.0    0         0      12,601      ``reset_crossings.rst``
67    5638cef    sign-off     +31.5     0         +8.4    0         0      12,468      ``reset_crossings.rst``
68    1637df2    sign-off     +30.2     0         +8.2    0         0      12,618      ``reset_crossings.rst``
69    866707e    routing      +30.2     0         n/a     0         0      n/a         ``release_1_8.rst``
70    866707e    routing      +30.0     0         +8.7    0         0      12,568      ``release_1_8.rst``
71    69756ec    routing      +30.3     0         +8.3    0         0      12,516      ``release_1_8.rst``
72    130f7ce    sign-off     +30.6     0         +8.4    0         0      12,516      ``release_1_8.rst``
73    130f7ce    sign-off     +30.5     0         +8.0    0         0      12,601      ``release_1_8.rst``
74    130f7ce    sign-off     +29.9     0         +9.0    0         0      12,568      ``release_1_8.rst``
75    130f7ce    sign-off     +31.5     0         +8.4    0         0      12,468      ``release_1_8.rst``
76    69efc00    release      +30.6     0         +8.4    0         0      12,516      ``release_1_8.rst``
77    69efc00    release      +30.5     0         +8.0    0         0      12,601      ``release_1_8.rst``
78    69efc00    release      +29.9     0         +9.0    0         0      12,568      ``release_1_8.rst``
79    69efc00    release      +31.5     0         +8.4    0         0      12,468      ``release_1_8.rst``
80    c0b64f8    sign-off     +30.6     0         +8.4    0         0      12,516      ``rounding_ties.rst``
81    c0b64f8    sign-off     +30.5     0         +8.0    0         0      12,601      ``rounding_ties.rst``
82    c0b64f8    sign-off     +29.9     0         +9.0    0         0      12,568      ``rounding_ties.rst``
83    c0b64f8    sign-off     +31.5     0         +8.4    0         0      12,468      ``rounding_ties.rst``
====  =========  ===========  ========  ========  ======  ========  =====  ==========  =======================

Area is the cell, tap and SRAM area. The synthesis figures are the
synthesis tool's own timing with fan-out wires and no repair. Run 3
repeats run 2 with the supply pins of the scan output buffers connected,
which the placed-design check had found open.

Hold is the worst hold slack at the fast corner (FF) over both modes.
Run 4 is timed on placement estimates, run 5 on the flow's own
extraction of the final layout, and run 6 is the sign-off run of the
slack, electrical and clock checks on the final files. Runs 7 and 8
repeat them from the RTL after its clean-up. Run 9 is the first whole
sign-off run, on the grid with the supply pins on M9 alone, and its DRC
count is that of the two rules it failed. Run 10 is the layout with M7
straps in the grid, and run 11 the whole sign-off run on it, which
passed. Run 12 is the sign-off function checks (lock, design, bench,
coverage and mutants) with the carrier_range case added. The RTL and
the flow are those of run 11, so it has no layout of its own. Run 13 is
``make signoff`` in one call from a clean checkout, which rebuilt the
layout of run 11 exactly and passed. Run 14 is the rebuild of run 13's
layout on another machine, the start of the hold repair, and run 15
the layout with hold repair at its causes. Run 16 is the whole sign-off
run on it, which passed with 0.4 ps of hold on an input. Run 17 is the
layout with the port budgets read after the wires and the ECO hold
margin of 8 ps, and run 18 the whole sign-off run on it, in the working
tree at commit 5ba4e4d, which passed and wrote ``signoff.csv``. Run 19
is the release: ``make signoff`` with the release bars, in one call from
a clean checkout of commit 55be6ff (tag v1.0), which rebuilt the layout
of run 18 exactly and passed. Runs 20 to 26 build release 1.1 with the
REVISION register and the spare cells: run 20 is the first full layout
with spares, run 21 adds the SRAM feed buffers, and run 22 is the
sign-off run of the slack, electrical and clock checks on it. Run 23
reads the ECO stage on sign-off's extraction. Run 24, the whole
sign-off run on it, stopped in sign-off's netlist reader on nets named
as cells. Run 25 is the layout on the pins of release 1.0, and run 26
the whole sign-off run on it with ``--record``, which passed every
check but ``rebuilt`` before the views were committed again. Run 27 is
the release of 1.1: ``make signoff`` with the release bars in one call
from a clean checkout of commit 1d48670 (tag v1.1), which rebuilt the
layout of run 26 exactly and passed. Run 28 is the metal-only ECO of
release 1.2 on that layout (``make eco-layout``), and run 29 the whole
sign-off run of the ECO configuration on it with ``--record``, which
passed. Run 30 is the release of 1.2: ``make signoff`` with the release
bars in one call from a clean checkout of commit b0888ed (tag v1.2),
which rebuilt the layouts of runs 27 and 29 exactly and passed both
sign-off runs. Runs 31 to 34 build release 1.3, a new layout of the 1.2
function with clock gates and a threshold recovery: run 31 is the gated
RTL on the 1.2 flow, run 32 adds the gate copies and the recovery, and
run 33 makes the ``scan_en`` tree's drivers stronger after run 32's
quick sign-off failed its slew limit. Run 34 is the whole sign-off run
on run 33's layout with ``--record``, which passed. Run 35, the first
release call from a clean checkout of commit 229f407, rebuilt the
layout and stopped in the own checks, before sign-off: the gate-level
file list made a fill cell instantiate itself and left a tap cell
without a model, after the list was changed to wrap RVT cells for the
power runs. Run 36 is the release of 1.3: ``make signoff`` with the
release bars in one call from a clean checkout of commit 8b44d0b (tag
v1.3), which rebuilt the layout of run 33 exactly and passed. The area
of runs 31 and 32 was not kept, since their build folders were reused. The DRC
count of the routing and ECO runs is the router's own. Runs 37 to 39
build the 1,200 MHz grade, timed at 833 ps (``GRADE=1200``): run 37 is
the 1.3 flow with the grade's constraints, the analysis layout of
``speed_1200.rst``, run 38 adds a leaf buffer of its own for each
accumulator loop, and run 39 is the grade's whole sign-off run on run
38's layout with ``--record``, which passed. Runs 40 and 41 are the
release of 1.4, one after the other in one clean checkout of commit
7ed5dd6 (tag v1.4): run 40 is ``make signoff GRADE=1200`` with the
release bars, which rebuilt the layout of run 38 exactly and passed,
and run 41 ``make signoff`` with the release bars, which rebuilt the
layout of run 33 exactly and passed. Runs 42 to 45 build the 256x128 derivative
(``VARIANT=w128``): runs 42 to 44 are the floorplan trial of its sites
A, B and C, with the variant files of sites B and C committed after the
runs (commit 1755e8f), and run 42, site A, is carried on to the ECO stage
and the GDS. Run 43 ends in the router with 1,815 violations, and its
figures are those of the flow's report after routing. Run 45 is the
whole sign-off run on run 42's layout with ``--record``, which passed. Run
46 is the release of 1.5: ``make signoff VARIANT=w128`` with the
release bars in one clean checkout of commit b872a39 (tag v1.5), which
rebuilt the layout of run 42 exactly and passed; ``make final`` and
``make GRADE=1200 final`` in the same checkout rebuilt the layouts of
runs 33 and 38 exactly. Runs 47 to 49 build the compact outline
(``VARIANT=compact``): runs 47 and 48 are the floorplan trial of its
columns with pins east (trial A, ``flow/variant_compact_a.mk``) and
with pins west (trial B, ``flow/variant_compact.mk``), both from the
1,062.5 MHz synthesis and both rebuilt from commit b6371ce's variant
files, which were committed after the trial's first runs with the same
figures. Run 48, trial B, is the chosen layout. Run 49 is the whole
sign-off run on run 48's layout with ``--record``, at commit a467e35.
Run 50 is the release of 1.6: ``make signoff VARIANT=compact`` with the
release bars in one clean checkout of commit 105f0f5 (tag v1.6), which
rebuilt the layout of run 48 exactly and passed; ``make final``, ``make
GRADE=1200 final`` and ``make VARIANT=w128 final`` in the same checkout
rebuilt the layouts of runs 33, 38 and 42 exactly. Runs 51 to 56 lay
out the 256x128 derivative again for release 1.7, all from its one
synthesis: run 51 is the respin's trial A (site A with buffers 0 and 2
fed one level lower, ``flow/variant_w128ra.mk``), run 52 trial C,
site C with every SRAM one level lower (``flow/variant_w128rc.mk``),
run 53 site C with the late-leaf rule (``flow/variant_w128rt.mk``,
byte for byte run 52), run 54 site C with recovery batches down to 25
cells (``flow/variant_w128rv.mk``) and run 55 run 54 with shared feeds
for two gates (``flow/variant_w128rg.mk``). Run 56 is the chosen
layout, ``make final VARIANT=w128`` with run 54's settings in the
derivative's variant file, byte for byte run 54. Run 51's first build
matched no SRAM with its feed patterns and is not counted. Run 57 is
the whole sign-off run on run 56's layout with ``--record``, at commit
adf4c1f, which passed. Run 58 is the release of 1.7: ``make signoff
VARIANT=w128`` with the release bars in one clean checkout of commit
ec7fc42 (tag v1.7), which rebuilt the layout of run 56 exactly and
passed; ``make final``, ``make GRADE=1200 final`` and ``make
VARIANT=compact final`` in the same checkout rebuilt the layouts of
runs 33, 38 and 48 exactly.
Runs 59 to 68 lay out and sign off the four layouts of release 1.8
from its new RTL: run 59 the 1,062.5 MHz grade, run 60 the 1,200 MHz
grade, run 61 the 256x128 derivative with its SRAM clocks one level
lower as in release 1.7, and run 62 the compact outline. Run 63 is the
derivative's trial at the default level (``flow/variant_w128l6.mk``,
from run 61's synthesis), and run 64, ``make final VARIANT=w128`` with
that setting in the derivative's variant file, is run 63 byte for byte.
Runs 65 to 68 are the whole sign-off runs with ``--record`` on runs 59,
60, 62 and 64. Each holds open the four items of the locked case bench
and its pending list, and run 68 also fails the derivative's goal on
logic power, so it reads SIGNOFF FAIL and the others SIGNOFF OPEN.
Runs 69 to 71 are the clock tree trials of release 1.8, each from the
synthesis and placement of its level: run 69 the derivative with leaf
clusters of up to 30 registers within 100 um
(``flow/variant_w128c30.mk``), run 70 the derivative with clusters of up
to 40 (``flow/variant_w128c40.mk``) and run 71 the 1,062.5 MHz grade
with clusters of up to 40 (``flow/variant_1062c40.mk``). Run 69 was
dropped for its hold cells, and its worst hold and area were not kept.
Runs 72 to 75 are the whole sign-off runs with ``--record`` at commit
130f7ce, each of which laid its layout out first from an empty build
folder: run 72 the 1,062.5 MHz grade (run 71 byte for byte), run 73
the 1,200 MHz grade (run 60), run 74 the derivative (run 70) and run 75
the compact outline (run 62). All four read SIGNOFF PASS.
Runs 76 to 79 are the release of 1.8: ``make signoff`` with the
release bars for each of the four layouts in one clean clone of commit
69efc00 (tag v1.8), which rebuilt the layouts of runs 72 to 75 exactly
and passed. Runs 80 to 83 are whole sign-off runs of the four layouts at
commit c0b64f8, whose configurations add the cordic_ties case and the
arctangent tie fault. Each rebuilt the layout of runs 72 to 75 exactly
from an empty build folder and passed.
