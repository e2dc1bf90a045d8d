.. ============================================================================
.. band_route.rst : partition from placement to GDS
.. ============================================================================

====================================
R4 Partition routing and hand-off
====================================

The partition was taken from placement to GDS and its views with the stages
``scan_stitch``, ``cts``, ``global_route``, ``route`` and ``finish`` at 8
threads, then resynthesized from the current RTL (8,884 flops) and rebuilt
unchanged by the same scripts. The figures below are from that rebuild, with the
layout tool's own extraction. Every path through a memory rests on its typical
view, so those figures are estimates.

Causes and fixes
================

The router first found no access to 812 memory pins. The memories now stand on M4
tracks, 0.018 um below the north edge, and ``u_int_b`` stands 0.2 um below
``u_int_a``, which cleared an M4 spacing error between them. Vias on the pins'
edge track reached past the die (174 violations), so the pins moved one M6 track
inside it. ``in_valid``, ``out_pop`` and ``step_go`` reached logic without a
buffer at the port, so each non-clock input now gets a kept buffer. A memory clock
pin on a register leaf pushed 47 register clocks to 85 ps of slew at TT, against
60 ps, so each memory hangs one level higher through its own buffer.

Results
=======

The following table gives the timing with extracted parasitics.

==================  =========  =========  =========  =========
Mode                Setup SS   Hold SS    Setup FF   Hold FF
==================  =========  =========  =========  =========
func, capture       +14.4 ps   +22.0 ps   +193 ps    +7.6 ps
shift               +1030 ps   +24 ps     +1169 ps   +7.6 ps
==================  =========  =========  =========  =========

Scan has ten chains of 888 and 889 flops. Chains 0 to 2 hold resolver flops, 4
to 9 the rest, and chain 3 runs from the resolvers to the rest through one lockup
latch, because pure chains alone would differ by 18.7%. The clock tree has 291 to
301 ps of insertion delay and 10 ps of skew. Global route had no overflow, and
detailed route left no router violation. The partition holds 47,009 cells without
taps and fill, at 61.5% utilization, with hold buffers at 2.45% of cell area and
19.1% SLVT.

Not run: the whole sign-off, DRC and LVS of the GDS, IR drop, and the scan shift
simulation on this netlist. Setup is limited by the resolver's divider and
accumulator, with about 15 ps in hand.
