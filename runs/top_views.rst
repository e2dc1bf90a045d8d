.. ============================================================================
.. top_views.rst : partition views in every mode, flat timing against them
.. ============================================================================

==============================================================
R11 Partition views in every mode and flat timing against them
==============================================================

The partition's timing views were written from its func constraints only, so at
the top in shift its 60 scan_in and scan_out ports were cut or left
unconstrained, and flat timing across both levels disagreed with the top's
timing by views by up to 180 ps on the same paths. The partition's layout of R7
was kept. The top was rebuilt twice from synthesis to its final database on the
outline of R6, at 4 threads: once with the new views and the narrowed scan false
path, and once more after the phase clocks were held low in func and capture.
The figures after the fixes are from that second layout. Structure, constrained
and slack of sign-off were run on it, together with the flat timing and the
top's extracted timing of the flow.

Causes
======

Four faults made the views and the flat netlist disagree or left paths
untimed.

1. The views held clk_core arcs only. A view with the mode pins left free and
   all three clocks defined carries the scan clocks' arcs too, but its late
   clk_core arcs came out 2 ps slower than the func view's, because the clock
   muxes then pass both clocks. Each corner now gets a func view and a shift
   view, each in a session of its own, and ``flow/join_views.py`` joins them into
   one cell, since sign-off reads one view a corner in every mode. The func
   view also serves capture, because inside the partition ``test_mode`` only
   selects the clock muxes together with ``scan_en``, which is 0 in both.
2. The func and capture false path to the scan inputs outside the register
   units took the clk_reg to clk_core bound off 11 chain links from
   register-domain flops into the core reset synchronizers. It now starts at
   clk_core alone, so those links keep the crossing's set_max_delay.
3. The top's extracted timing read each corner's parasitics with
   ``read_spef -corner``, which reached only the two scenes of
   ``define_corners``. Every mode scene was timed without wires: the hold of
   ``u_status.drop_increment[0]`` to ``u_status.drop_count[0]`` read -161.1 ps
   in func at SS, and +18.1 ps with its parasitics. The parasitics are now read by
   name and given to each mode's scenes, ahead of the constraints.
4. Flat timing loaded both corners in one session, read the constraints before
   the parasitics, and let the partitions' registers into the mean clock
   arrival that the port budgets count from. Its port paths therefore had
   another reference register than the top by its views: ``reg_ack`` hold in
   shift at FF read -74.4 ps with both corners loaded, -14.6 ps with one, and
   +88.2 ps by views. Flat timing now runs one mode and corner a session, after
   a session of the top by its views that names the reference register of each
   clock and writes the worst slack through every partition pin. Flat timing
   takes that register and compares the pin slacks with its own.

With the new views the constrained check found the partitions' scan clock pins
without a clock in func and capture, and ``clk_scan_a`` to ``clk_scan_c``
without an input delay. The phase clocks are now held low outside shift by case
analysis, as ``clk_core`` is in shift.

Results
=======

The following table gives the sign-off items of the top before the fixes (a
rebuild of the R8 flow at this branch's start) and after them. The first rebuild
with the new views failed clock/func and clock/capture on the 12 scan clock pins
of the partitions, which the case analysis on the phase clocks then cleared.

==================================  ====================================  ==========================
Item                                Before                                After
==================================  ====================================  ==========================
constrained, crossings/func         11 scan-input links without a bound   passed
constrained, endpoints/shift        60 scan_out ports unconstrained       passed
constrained, inputs                 60 scan_in ports cut in every mode    passed
constrained, whole check            23 of 26 items                        26 of 26 items
early constrained                   endpoints/shift and inputs failed     26 of 26 items
slack, hold/shift at SS             -28.6 ps (port path, 12 ends)         -7.7 ps (3 ends)
slack, hold/shift at FF             -8.2 ps (43 ends)                     -12.8 ps (50 ends)
==================================  ====================================  ==========================

The next table compares the top's timing by views with flat timing, on the
flow's own parasitics, with the worst slack of each mode and corner in ps.
Before the fixes the views came from the flow's extracted timing and flat
timing loaded both corners at once.

==================  ====================  ====================  ====================  ====================
Mode, corner        Before, by views      Before, flat          After, by views       After, flat
==================  ====================  ====================  ====================  ====================
func, SS            -40.0 / -138.7        -186.0 / -59.7        -32.1 / +3.6          -33.2 / +3.1
func, FF            +167.4 / -63.7        +118.1 / -45.9        +144.1 / -6.5         +140.9 / -6.5
capture, SS         -132.7 / -183.2       -186.0 / -92.5        -163.8 / -63.4        -162.7 / -62.3
capture, FF         +99.2 / -83.6         +49.4 / -7.3          +48.2 / -6.5          +51.8 / -6.5
shift, SS           +604.1 / -128.1       +58.6 / -4.2          +301.6 / -4.3         +304.5 / -4.3
shift, FF           +635.6 / -57.2        +629.9 / -74.4        +624.9 / -11.2        +624.9 / -11.2
==================  ====================  ====================  ====================  ====================

Each entry gives setup and then hold. Path by path the two now agree as
follows (after, same start and end points):

- Paths of the top alone, ports included, agree to 0.01 ps, for example
  ``pix_data[100]`` setup in func at SS (-33.20 ps), ``reg_rdata[0]`` setup in
  capture at SS (-162.73 ps), ``reg_ack`` hold in shift at FF (+52.48 ps) and
  ``u_steering.lane_record[235]`` SI hold in shift at FF (-11.24 ps).
- Paths through functional partition pins agree within 3.5 ps at SS and 1.7 ps
  at FF (``u_band2/stat_order_drop`` setup, ``u_band3/out_pop`` hold).
- Paths through scan pins agree within 5.5 ps at SS and 4.9 ps at FF. The views
  are pessimistic on setup and up to 4.2 ps optimistic on hold
  (``u_band2/scan_in[3]``), while the worst scan pin hold at the top is
  +23.5 ps at SS and +18.3 ps at FF.

What is left comes from the boundary nets. A view takes each of them as a
lumped load at its pin, where the flat netlist has the wire's resistance: the
top's driver of a partition clock pin is slowed by 3 ps at SS, and a scan output
that a small buffer drives over a long wire gains up to 5.5 ps of transition
delay. Nine scan pin paths in shift at SS exceed the 5 ps that flat timing
allows, all on the pessimistic side.

Flat timing was also run on sign-off's own extraction of both levels. The
partition pins then differ from the views by up to 10.9 ps at SS (12.8 ps at
scan pins), because the views are written from the flow's extraction of the
partition. The top's own worst paths agree with sign-off within 0.5 ps
(``u_aligner.credits[7]`` setup in func at SS: -13.4 ps flat, -13.0 ps at
sign-off; shift hold -7.7 ps at SS and -12.8 ps at FF in both). Port paths do
not: sign-off's output setup item gives
``pix_data[93]`` +69.9 ps, where flat timing on the same parasitics gives
-27.7 ps, because sign-off judges port budgets by its own rule against the mean
clock arrival. The reference register that the flow's session names differs
from sign-off's at SS (``u_steering.lane_record[325]`` against ``[321]``) but
moves that path by 0.02 ps only.

The top's own scan links of the crossing meet shift hold by views and flat
alike (``u_reg_crossing.acknowledge`` to ``core_snapshot[11]`` SI: +27.8 ps at
SS, +5.8 ps at FF). The R8 path from ``core_line_words[9]`` to
``core_snapshot[57]`` no longer exists, since the chains are stitched anew on
each layout.

Open
====

Shift hold at the top still misses on scan links between flops of the north
strip on different taps, with no logic between them
(``u_record_bus.g_lane[4].record[10]`` to ``u_steering.lane_record[235]`` SI,
54 ps of skew, -11.2 ps at FF). The flow repairs hold before detailed routing
only, and the top's clock trunk is being rebuilt, so these were left. The views
are written from the flow's extraction of the partition, not from sign-off's.
The partition's layout and constraints are those of R7. Its constrained and
slack checks passed before and after the fixes (setup +29.1 ps, shift hold
+25.0 ps at SS and +8.0 ps at FF), and its own paths in flat timing meet shift
hold by +25.1 ps at SS and +8.5 ps at FF. The whole sign-off of either level
was not run.
