.. ============================================================================
.. top_ir.rst : top power grid and static IR drop
.. ============================================================================

=======================================
R13 Top power grid and static IR drop
=======================================

The top's static IR drop of R8 (5.39% on VDD, 5.29% on VSS, against 1.5%) was
traced along the grid on the new floorplan (partitions of 147.6 x 126.88 um, top
of 941.6 x 144.9 um, M7 straps every 9.6 um). Both levels were built to their
views, and sign-off's power and IR checks were run alone (``--only power,ir``)
for each level and workload. The partition power that the top's analysis adds
to each instance came from the partition's own power run of the same workload,
given as ``power.macro_mw`` in a local copy of the top's configuration, because
a partial run of the partition is not taken as its own run. Grid variants were
first measured on the routed top, with the supply wires and pins removed and
the grid script run again with changed settings.

1 Cause
=======

Sign-off's analysis of the top holds no partition grid. Each partition is one
terminal whose current, 80.4 mA a rail at the functional workload (56.3 mW), is
drawn from the middle of each of its 24 supply pin shapes, which are full-width
M6 straps. All of a partition's current therefore entered the top's grid at the
partition's centre line, 23.6 um from the nearest VDD bump, and the top's
worst points were those terminals (u_band1 on VDD, u_band2 on VSS).

The drop at the worst terminal was rebuilt from sign-off's segment currents
(``ir/VDD.current.csv``) with the kit's sheet resistances, and followed along
the path that carried most current. The rebuilt terminal voltages agree with
sign-off's within 1.6 mV. The following table gives each share at u_band1 on
VDD, functional workload.

.. list-table::
   :header-rows: 1

   * - Step
     - R8 grid
     - 2 um M8 and M9 every 6.25 um
   * - Partition M6 pin, centre to the nearest M7 strap (2.2 um)
     - 8.5 mV (24%)
     - 7.2 mV (37%)
   * - V6, six cuts a crossing
     - 2.9 mV (8%)
     - 2.9 mV (15%)
   * - M7 and V7
     - 0.2 mV
     - 0.3 mV
   * - M8 sideways to a strap under a bump (25 um, then 20 um)
     - 23.1 mV (66%)
     - 8.5 mV (44%)
   * - V8 and M9 to the feed point
     - 0.4 mV
     - 0.4 mV
   * - Terminal, rebuilt and sign-off
     - 35.2 and 36.7 mV
     - 19.4 and 18.8 mV

The largest share was M8. Each 16 um bump pad covered a single 1.6 um M9 strap
of its net, and the other three straps of that net within a bump pitch were fed
only through 1.6 um M8 straps every 12.5 um, a sheet of 0.4 ohm/square covered
to 13%.

2 Fixes
=======

M8 and M9 straps are now 2 um wide, the layers' maximum, and 6.25 um apart, so
that each rail covers 32% of both layers and each pad feeds three straps of its
net. The top's drop fell from 5.25% to 2.69% with the partitions still drawn at
their centres.

The partition's M6 pin, its V6 and the M8 near the centre then made most of
the rest, and come from drawing the partition's whole current at one line. The
partition's cells draw their current along the whole of each strap, through M5
straps every 2.7 um, and its own analysis judges the drop from its pins inward.
Its supply pins are therefore now given as pieces one M7 pitch long, each
centred on the top's strap of its net, and the top's analysis takes the load
where its vias take it. The M6 drop along a piece, about 0.35 mV at most, is
left to neither level's analysis. A strap pair centred on the partition's
middle line was also measured (2.09%) and not taken, because it serves only
the lumped terminal.

3 Results
=========

The following table gives the worst drop of each run, each from sign-off's ir
check at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level and grid
     - Workload
     - VDD
     - VSS
   * - Top, R8 grid
     - func
     - 36.7 mV, 5.25% (u_band1)
     - 36.7 mV, 5.24% (u_band2)
   * - Top, M8 and M9 widened (variant)
     - func
     - 18.8 mV, 2.69%
     - 16.9 mV, 2.42%
   * - Top, widened and pins in pieces (variant)
     - func
     - 5.16 mV, 0.74%
     - 6.56 mV, 0.94%
   * - Top, final layout
     - func
     - 4.80 mV, 0.69% (north strip)
     - 6.34 mV, 0.91% (north strip)
   * - Top, final layout
     - shift
     - 1.84 mV, 0.26%
     - 2.43 mV, 0.35%
   * - Partition, final layout
     - func
     - 2.63 mV, 0.38%
     - 2.46 mV, 0.35%
   * - Partition, final layout
     - shift
     - 0.76 mV, 0.11%
     - 0.76 mV, 0.11%

On the final layout the partitions' terminals read 2.1 to 2.6 mV at the
functional workload, and the worst points are clock buffers of the top's north
strip, whose own drop was already 5.8 mV on VDD and 6.7 mV on VSS with the
partitions' power left out. The top's power was 349.5 mW at the functional
workload, 56.3 mW in each partition, and 183.2 mW at shift, 29.8 mW in each
partition. R8 gave 343 mW at shift, which matches the partitions at their
functional power; that run was not repeated.

The path analysis was not repeated on the final layout, because its terminals
are now spread over the pin pieces. The pictures ``doc/images/ir_*.png`` are drawn by ``make ir-maps`` from these
runs. Every power figure rests on the typical-only SRAM views and the fixed
SRAM powers, so the drops are estimates.

4 Not checked
=============

The top's DRC (``--only drc``) on the final grid was started but had finished
112 of its 285 windows when this record was written, so it is not judged here.
The rule classes in those windows are the cell and via classes that the routed
blocks show everywhere (V2 to V7 AUX.2, M4.S.5, LIG.S.4-5 and others), with no
class on M8, M9 or V8. The partition's DRC on its new pins had finished 6 of
39 windows and is not judged either. Timing was not run on this layout. The V6 arrays keep their
six cuts a crossing, which R8's DRC passed.

