.. ============================================================================
.. first_placement.rst : first placement of both levels
.. ============================================================================

==========================
R2 First placement
==========================

The partition and then the top were floorplanned, given their power grids,
swapped to scan flops and placed with ``make pnr-place``, from the netlists of
R1. Timing was read at SS in func mode with ideal clocks and placement wire
estimates, with 5% derates and 20 ps of setup uncertainty.

Partition
=========

Timing-driven global placement left the partition at -98.9 ps. The worst paths
ran through the resolvers' divider adders and the top-set and weight logic, and
every path pays the scan flop's 70 to 89 ps clock-to-output and 25 to 42 ps
setup. A setup repair pass after placement took it from -66.7 ps to +14.9 ps with
a TNS of 0. Hold at ideal clocks is -7.9 ps, which the clock tree stage repairs.
Utilization is 57.9% of the 11,988 um2 of free core area, so the 10% margin is
intact. SLVT is 20.6% of cells after repair, under the 25% limit.

A region for each resolver, above its own output pins, was tried. It lost 4 ps
and overflowed 29% of the die in the congestion estimate, peaking at 154%,
because the south half under the memories holds about 3,200 um2 at 62% while the
resolvers and the output queue need about 3,900. The resolvers therefore stand
free in the south half, as the picture shows.

Top
===

The top misses by 9.8 ps (TNS -52.9 ps) on a record input path. Synthesis had
moved about 330 ps of band decode in front of the input register, which leaves a
60% path behind a 40% input delay. This is a synthesis effect, not a layout one,
and it is the next fix. A fence for the crossing and the reset pipeline in the
west region cost -115 to -121 ps, so those cells stand free and only the register
file is kept in the west region.

The following table gives the figures.

=================  ===========  ===========
Figure             dnu_band     top
=================  ===========  ===========
WNS                +14.93 ps    -9.77 ps
TNS                0            -52.87 ps
Hold WNS, ideal    -7.86 ps     -8.81 ps
Utilization        57.9%        n/a
Cells              43,839       9,580
Taps               3,092        7,502
Worst congestion   117%         125%
Placement time     10 s         10 s
=================  ===========  ===========

Not run in R2: global and detailed routing, the clock tree, scan stitching and
IR drop.
