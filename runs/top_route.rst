.. ============================================================================
.. top_route.rst : top clock trunks, modes and detailed route
.. ============================================================================

=========================================
R5 Top clock trunks, modes and routing
=========================================

The top was rebuilt from synthesis on the RTL with the reset tree and the staged
status paths, on the routed partition's views (R4), and taken through the new
stages ``cts``, ``global_route``, ``route``, ``finish`` and ``timing`` at 8
threads. Slacks are in ps and come from the layout tool's timer, with
placement estimates, global-route estimates or its own extraction as named.
Every path through a memory rests on the typical view, so all figures are
estimates.

Starting point
==============

On the flow of R3, global route gave -541.5 ps of setup and -118.9 ps of hold
at SS. The stock tree put the top's registers at 463 to 848 ps and the
partitions' clock pins at 282 to 481 ps (565 to 584 ps of skew), and hold repair
stopped at its limit after 3,544 buffers. The worst paths were scan ports timed
at the core period: ``scan_in[57]`` into ``u_band5`` and ``u_band5`` to
``scan_out[51]``, which cross the whole die.

Causes and fixes
================

The flow timed only func. It now reads the constraints of func, capture and
shift as six scenes (each mode at SS and FF), and repairs and reports in all of
them. In func and capture the scan ports and every path into a scan flop's SI
pin are false paths with their reason, because ``scan_en`` is 0 there and the
chains carry nothing. The shift port table now follows the partition's chain
table (chains 0 to 3 begin and 0 to 2 end in the resolver domain); the old one
put partition chain 4 on the wrong phase and gave -2,436 ps of flat shift setup.

The stock tree balanced gated against free branches only coarsely. Each clock
source now gets a trunk of BUFx12f repeaters every 70 um along the strip of its
loads, a tap buffer over each partition's clock pin column and one in the west
region, and leaf trees from the tree builder below the taps and the clock gates.
Delay cells ahead of each tap bring every tap to the latest one, which is the
east partition's pin plus the partition's insertion delay (224.7 to 279.1 ps in
its slow view, aimed at the middle, 251.9 ps). Four rounds put 439 delay cells
in; the taps ended at 795 to 866 ps at the cts stage. Repair buffered the long
trunk segments at global route and undid the balance, so trunk, tap and delay
cells are now kept from repair.

Two M7 shorts stayed after every router round, each where a partition pin's via
met a wire passing over the partition. A short-lived obstruction over each spot
moved the passing wire, and the router then reported none.

Results
=======

The following table gives the worst slack of each scene, setup then hold.

=============  ================  ================  ================
Scene          After the tree    Global route      Extracted
=============  ================  ================  ================
func SS        -169.7, -84.6     -232.1, -101.2    -87.8, -161.1
func FF        +75.6, -69.0      +98.8, -54.8      +182.7, -72.3
capture SS     -169.7, -139.5    -322.4, -205.4    -183.2, -274.8
capture FF     -14.4, -69.0      -0.1, -43.9       +74.6, -124.5
shift SS       +617.4, -60.2     +618.7, -135.3    +628.3, -175.7
shift FF       +642.6, -55.5     +642.7, -91.7     +647.8, -78.4
=============  ================  ================  ================

Flat timing of the final netlists with the partitions' own parasitics
(``make top-flat-timing``) is given in the following table.

=============  ==========  ==========  ==========  ==========
Mode           Setup SS    Hold SS     Setup FF    Hold FF
=============  ==========  ==========  ==========  ==========
func           -198.6      -98.6       +61.7       -43.1
capture        -354.0      -265.1      +15.6       -74.0
shift          +97.8       -240.2      +645.5      -66.2
=============  ==========  ==========  ==========  ==========

Global route had no overflow. Detailed route left no router violation and no
antenna violation. The top holds 21,112 cells without taps and fill, 12.0% of
them SLVT, and its standard cells cover 2,564 um2. Hold buffers are 7,027 cells
and 568.6 um2, 22.2% of that area, against 7%.

``make check-clock-tree`` on the extracted layout gives the top's ``clk_core``
registers a mean insertion of 831 ps; its figure of 450 ps skew counts the
partition pins (527 to 636 ps) as registers. The register domain is at 1,036 to
1,061 ps, and the shift phases spread by 82, 93 and 216 ps.

``signoff run --only slack,clocks,electrical,placement,routing``
(``build/so_top_1``, before the shift table was corrected) passed its placement
and routing items, and gave -179 ps of setup in func at SS (``skid_read`` to
``head_class[3]``), -97 ps of hold in func at SS and -236 ps in capture at SS
(``reg_wdata[0]`` to ``cfg_line_words[0]``), 104 ps of port register skew at SS
against 33, three slews of 333 ps against 320 ps, and 38 ports without a buffer.

Still failing
=============

The trunk takes about 0.6 ps an um, so the east partition sets a latency of
about 830 ps, and 5% derates on that much unshared clock path cost about 80 ps
of hold at every input port and between taps. Hold repair then reaches its
buffer limit. The steering's ``head_class`` and ``head_band`` logic is about
790 ps long at SS, longer than the period, across the 10 um north strip. The
register domain's tap was balanced through the capture mux but ends about
200 ps late in capture. Detailed route was run although global route missed the
slack gate (setup -322.4 ps, hold -205.4 ps), with ``TOP_SLACK_GATE=400``, to give
the layout, GDS and parasitics for the checks above. A rebuild from the
floorplan with ``make top-views top-timing TOP_SLACK_GATE=400`` gave the same
figures.

Not run: the whole sign-off, DRC and LVS of the GDS, IR drop, the scan shift
simulation on this netlist, and an ECO stage.
