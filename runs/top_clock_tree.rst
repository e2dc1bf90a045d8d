.. ============================================================================
.. top_clock_tree.rst : top scan stitch, clock trees and global route
.. ============================================================================

==========================================
R3 Top scan, clock trees and global route
==========================================

The top was taken from its placement through scan stitching, the clock trees and
global route with the flow's stages ``5_stitch``, ``6_cts`` and ``7_route``, on
the placed partition's views, at 4 threads.

Scan
====

Four chains of 645, 646, 645 and 646 flops were stitched by location. Chains 60
and 61 stay on phase a, chain 62 crosses from a to b and chain 63 from b to c,
each through one lockup latch. Over all 54,836 flops of the block, with the six
partitions' phase assignment, the phase edges carry 34.77%, 32.80% and 32.44%.

Clock trees and timing
======================

The stock tree builder placed the top's flops at 633 to 685 ps of insertion
delay, and the partition clock pins at about 360 ps, because the placed
partition's view has ideal clocks. That is 380 ps of skew between the top and its
partitions. Hold repair inserted 3,494 buffers and stopped at its limit. The
following table gives the figures after repair.

=========================  =========  =========
Figure                     SS         FF
=========================  =========  =========
Setup WNS                  -283.8 ps  -94.5 ps
Hold WNS                   -104.9 ps  -64.9 ps
=========================  =========  =========

Hold buffers are 15.0% of cell area (``make check-hold``), against 7%. Port
registers lie about 50 ps off the mean clock arrival, against 30 ps.

The worst setup paths were in the RTL, not the layout. The synchronized core
reset reached about 2,500 top flops across 880 um in one cycle (-150 to -284 ps),
and the partitions' status pulses and the step counter's increment crossed the
die in one cycle (-217 and -170 ps). The aligner's credit and word counts and the
steering's next step base missed by about 100 ps. A region for the south strip's
registers made it worse (-284 ps), and one with the status stage as well gave
-758 ps, so both were taken out again.

Global route finished with no overflow, signals on M2 to M7. Detailed routing was
not started, because the flow starts it only with timing nearly met.

Fix that followed
=================

The RTL now gives the top a reset tree of registers, one stage per region at
equal depth, and two register stages on every status path. The flow has not been
run again on that RTL. The clock trunk along the north strip, balanced against the
routed partition's insertion delay, is the next step of the flow.
