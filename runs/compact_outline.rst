..
   ==============================================================
   compact_outline.rst
   Plan, floorplan trial and results of the compact outline
   ==============================================================

===============================
Compact Outline
===============================

1. Estimate
===========

The compact outline holds the 1,062.5 MHz block of release 1.3 in a
slot of at most 183.3 x 109.08 um (specification, section 15). The
widest core on the site grid is 181.062 x 106.920 um, for a die of
183.222 x 109.080 um (19,986 um2, 14.6% less than 23,390 um2).

Release 1.3's placed cells (8,203 um2 in run 33) stand 3,662 um2 west
of the SRAM band, 1,544 um2 in its channels and 2,997 um2 east of it,
at 53% of the west rows and 43% of the east rows. In the compact core,
with the band of 1.3 (84.24 um) centred, the west would stand at 71%
and the east at 58%.

The band is narrowed by cutting the channel east of each column from
9.36 to 7.63 um, which leaves 102.0 um of rows beside it. Sharing them
so that both sides stand at the same density, with the channels' excess
over 62% (about 310 um2) split between the sides, gives 55.9 um west
and 46.1 um east (band centre at 0.527 of the core), each side at
about 64%. The placer's target density goes from 0.62 to 0.72.

2. Predictions
==============

The predictions below were written when trial A's tree stage had
finished and before either trial's global route was read. At that
point A stood at +25.6 ps of setup at SS after the tree's repair
(1.3: +31.8 ps) with 386 hold cells inserted after the tree (1.3: 233).

==============================  =============================================
Figure                          Prediction and reason
==============================  =============================================
Setup at global route, A        Within 10 ps of 1.3's +22.2 ps: paths in the
                                west are denser but shorter
Setup at global route, B        About 10 ps below A, since the read data
                                cross their own column on M6 before the
                                drain, as site C of the 256x128 trial did
Overflow                        None at full track capacity in A. B's
                                channels face the denser west and may crowd
Wire                            About 15% below 1.3's 397,791 um
Hold cells after the tree       More than 1.3 in both, from the port inputs
                                and SRAM inputs on shorter wires
==============================  =============================================
