.. ============================================================================
.. band_signoff.rst : partition sign-off on the new sweep
.. ============================================================================

=======================================
R7 Partition sign-off on the new sweep
=======================================

The sweep now presents word 0 of a step from copies of the builder's writes, a
pair of intervals a cycle, as soon as the interval words that decide it are
written (specification, section 6.2). The partition was resynthesized (42,215
cells, 9,034 flops) and taken again through every layout stage at 8 threads,
and the whole sign-off was run on it three times, each time after one fix.
The last run gave SIGNOFF PASS.

Runs and fixes
==============

The first whole run passed every check but IR drop. The drop reached 1.37% on
VDD and 0.97% on VSS at the functional workload, against the partition's share
of 0.9%, in spots under clusters of clock buffers, where the 0.018 um rails ran
5.4 um between M5 straps. Elsewhere the drop stayed near 0.3%.

::

    fail drop/VDD: 1.3723 % (at most 0.9), 9.61 mV at clkbuf_leaf_78__09435_ (82.728, 73.71)
    fail drop/VSS: 0.97414 % (at most 0.9), 6.82 mV at clkbuf_leaf_52__09435_ (83.16, 73.98)

The M5 straps now stand every 2.7 um. The second run then failed only the slew
check, on 20 pins of the ``scan_en`` buffer tree.

::

    fail slew/func/SS: 20 pins over; worst rebuffer2925/A 0.3389 ns (at most 0.32)

``scan_en`` is held constant in every mode, so the flow's design repair saw no
slew on its tree. The global-route stage now lifts the constant for that repair,
and the electrical check passed (19 of 19 items).

Results
=======

The following table gives the figures of the whole runs before and after the
two fixes, from sign-off's own extraction.

=============================  ===============  ===============
Figure                         First run        Last run
=============================  ===============  ===============
Setup, SS (every mode)         +20.5 ps         +29.1 ps
Hold, FF (every mode)          +7.2 ps          +8.0 ps
IR drop, functional workload   1.37% / 0.97%    0.42% / 0.41%
IR drop, shift workload        not run          0.12% / 0.13%
Power, functional / shift      56.2 mW / --     56.4 / 29.9 mW
Slew                           passed           passed
Cells placed                   46,639           46,671
Utilization (sign-off)         66.9%            67.1%
=============================  ===============  ===============

Coverage is 100% of lines and branches, mutants 100% and 90% (control), the
bench's worst step latency 23 cycles and its throughput 48 pixels a cycle.
Hold buffers are 2.23% of cell area and SLVT 16.5% of cells. Power and IR rest
on the abstract SRAM figures (3 and 5 mW), so they are estimates.

Utilization by sign-off's count (cell area over the core less memories and
halos) is above the specification's 62%, because the outline was derived from
the placement before the clock tree and repair. An outline that gives 62% at
the final cell area is in the README. It was not built here, because the top's
floorplan follows the partition's width.
