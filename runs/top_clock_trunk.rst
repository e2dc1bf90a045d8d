.. ============================================================================
.. top_clock_trunk.rst : top clock trunk estimate and port buffers
.. ============================================================================

=====================================
R6 Top clock trunk and port buffers
=====================================

The top was rebuilt from synthesis on the flow of R5 and on a partition rebuilt
from synthesis, then taken to GDS at 8 threads with ``make band-views top-views
top-timing TOP_SLACK_GATE=400``. Slacks are in ps. Every path through a memory
rests on the typical view, so all figures are estimates.

Starting point
==============

The rebuild of R5 balanced every tap at the cts stage to 801 to 809 ps with 425
delay cells. After extraction the top's registers in capture spread from 716 to
1,016 ps (mean 830 ps, late arrivals with the derates, ``make
check-clock-tree``) and the partitions' registers from 758 to 910 ps. The
register domain was the latest, and its ports failed hold in capture. Sign-off
of the R5 layout (``build/so_top_1``) failed port register skew by 104 ps in
func and 150 ps in capture at SS, three signal pins behind ``load_slew`` buffers
at 333 ps of slew against 320 ps, and 38 ports (``reg_addr[0]`` and others) that
met logic without a buffer.

Causes
======

The trunk, tap and delay cells are put in by ``insert_buffer``, whose nets are
signal nets. The placement estimate gave them the signal wire (32 ohm/um)
rather than the clock layer (M5, 19 ohm/um), and the router took them down to
M2 as signal nets. The ``clk_core`` trunk reached the east partition at 523 ps
in the estimate and at 415 ps once extracted. The east partition sets the
balance target, so every tap was brought to a latency about 110 ps too high,
and taps that reach it mostly through delay cells (the register domain and the
west region) ended late against taps that reach it mostly through the trunk.

Two proposed changes were checked against the layout before building them.
Feeding ``clk_core`` from the west pin to the middle of the north strip and
spreading both ways leaves the path from the pin to the east partition as long
as before, so it does not lower the latency. The input port paths are timed
from a reference register, and sign-off gives them no common path credit
(``clock reconvergence pessimism 0.0000`` on ``rec_data[40]`` to
``u_record_input.input_beat[40]``, whose clock paths share the north mux, six
trunk stages, the tap and two tree levels). A shared trunk therefore helps only
register to register paths, and each port loses about 10% of the latency to the
derates. M7 runs north to south in this kit, so an east to west trunk can only
use M4 or M6.

Fixes
=====

Each round of the balance now marks the nets of the trunk, tap and delay cells
as clock nets before it measures them. The estimate then takes the clock
layer's resistance, and the router keeps those nets on M4 to M7. At the east
end the estimate (410.9 ps) and extraction (403.6 ps) now agree within 2%. The
target fell to 681 to 687 ps with 339 delay cells.

Placement puts ``buffer_ports`` on every data port ahead of repair. The shift
clocks, which are data in func, lose those buffers again when their trunks are
built.

Results
=======

The following table gives the worst slack of each scene, setup then hold, from
the flow's own timer, for the rebuild of R5 and for R6.

=============  ================  ================  ================  ================
Scene          R5, global route  R6, global route  R5, extracted     R6, extracted
=============  ================  ================  ================  ================
func SS        -11.7, -28.2      -58.5, -67.6      -32.1, -275.3     -19.4, -163.2
func FF        +147.9, -28.2     +126.4, -45.5     +212.1, -124.3    +178.2, -72.5
capture SS     -108.4, -186.7    -179.6, -72.0     -43.7, -275.3     -146.5, -186.6
capture FF     +103.7, -58.2     -18.5, -48.3      +131.9, -124.3    +100.2, -80.6
shift SS       +620.8, -59.9     +585.8, -65.8     +628.7, -275.3    +604.3, -163.2
shift FF       +644.3, -29.8     +626.5, -45.5     +648.0, -124.3    +635.7, -72.5
=============  ================  ================  ================  ================

Sign-off extracts the layout afresh, and its figures are the ones that count.
The following table compares ``signoff run --only slack,clocks,electrical`` on
the R5 layout (``build/so_top_1``) and on R6 (``build/so_top2_1``).

==============================  ====================  ====================
Item                            R5                    R6
==============================  ====================  ====================
setup, func SS                  -179 (steering)       -30 (steering)
hold, func SS                   -97                   -81
setup, capture SS               -179 (steering)       -115
output setup, capture SS        -222                  -54
hold, capture SS                -236                  -85
hold, shift SS                  -92                   -73
port register skew, func SS     104 ps                43 ps
port register skew, capture SS  150 ps                44 ps
port register skew, capture FF  38 ps                 37 ps
slew over 320 ps                3 pins                none
ports without a buffer          38                    none
==============================  ====================  ====================

``make check-clock-tree`` on R6 gives the top's ``clk_core`` registers 671 to
793 ps (mean 735 ps) in func and capture, the partitions' registers 695 to
781 ps, and ``clk_reg`` 780 to 800 ps. Global route had no overflow, and
detailed route left no router violation and no antenna violation. Hold buffers
are 4,681 cells and 390.7 um2, 16.3% of the top's 2,402.9 um2 of cells
(15.5% in the rebuild of R5), against 7%.

Tighter balance, not kept
=========================

A second layout balanced every tap to the first round's target, rounded the
count of delay cells to the nearest cell with the mean gain per cell, and
legalized before each measurement, because new delay cells stand on their tap
until the placer spreads them. The taps spread from 670 to 700 ps at the cts
stage (671 to 708 ps in the first layout), and repair met hold in every scene
there. Sign-off (``build/so_top2_2``) then met hold in every mode and corner
(+2.6 ps in func at SS), with 4,985 hold buffers (16.6% of the cell area).
But setup in func at SS fell to -291 ps over 408 endpoints (global route gave
-87 ps before its repair and -248 ps after it, with hold met), 90 pins behind
``load_slew`` buffers reached up to 935 ps of slew, and port register skew
stayed at 44 and 46 ps. The cause of the setup loss in repair was not found.
The change was taken back, and the figures above are those of the first layout.

Still failing
=============

Hold at the ports is the largest miss. In func at SS the worst path is
``rec_data[40]`` into ``u_record_input.input_beat[40]`` at -81 ps, whose
capture register is 105 ps later than the reference register, 70 ps of that
from the derates on about 690 ps of latency. Repair fixes these paths with
buffers, which keeps the hold buffers at 16% of the cell area, and the same
buffers on ``reg_addr`` lengthen the register read path into
``u_reg_file.reg_rdata`` (-115 ps of setup in capture at SS). Only a lower
latency helps here. It is set by the trunk to the east partition (about 400 ps)
and the partition's own insertion (246 ps), so it needs a faster trunk on M6 or
a shorter partition tree. Port register skew is 43 to 44 ps at SS against
33 ps, because one delay cell is about 23 ps and the taps spread by about 37 ps
in the estimate. The steering's ``head_class`` paths still miss setup in func
(-30 ps).

Not run: the whole sign-off, DRC and LVS of the GDS, IR drop, the scan shift
simulation and flat timing on this netlist.
