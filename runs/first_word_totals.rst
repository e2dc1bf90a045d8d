.. ============================================================================
.. first_word_totals.rst : first word from the resolvers' shape totals
.. ============================================================================

================================================
R12 First word from the resolvers' shape totals
================================================

The bench's ``first_word`` run gave a line 128 intervals in word 0, most of them
off row 0, decided by the last write of the flush. The sweep's copies serve at
most nine intervals on row 0, so that word went through the sweep pipe and the
step took 155 cycles against 24.

The pixel rule merges shapes in any order, so each resolver now totals word 0
of its pixel shape by shape as the builder accepts them, and the sweep presents
word 0 as one preloaded bundle once the line is closed and its step complete
(specification, sections 5.2 to 5.5). The copies of the interval words and of
row 0 are gone. The first word then takes a + 12 cycles whatever its intervals
and rows.

Latency
=======

The following table gives the latency cases of the top-level testbench before
and after, from Verilator runs of ``workload``, ``directed`` and ``first_word``
on the commit the work started from and on this one.

==========================================  ======  =====
Case                                        Before  After
==========================================  ======  =====
Two records of one band in the last beat    18      17
Eight pending ends                          23      16
One-record lines                            22      18
Empty lines                                 21      18
Interleaved lines                           17      17
128 intervals in word 0 (``first_word``)    155     16
==========================================  ======  =====

``signoff run --only rtl,bench`` on the top passed every run of the bench (17
of 17 items, ``bench_first_word_latency_cycles`` 16,
``bench_line_latency_cycles`` 18), and ``--only rtl,bench,coverage`` on the
partition passed all three checks. The unit benches pass, with new checks of
the builder's word 0 shapes, of the resolvers' totals against the pixel rule and
of the sweep's preloaded word.

Layout
======

Both commits were synthesized and taken to global route with 4 threads. The
results do not change with the thread count (a second pair of runs at 2 threads
gave the same figures). The following table gives the figures from the stage
logs.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
Synthesized cells                   42,219           44,117
Flops                               9,034            9,190
Placement, setup WNS (SS)           +15.3 ps         +18.2 ps
Placement, hold WNS (SS)            +23.7 ps         +18.4 ps
Global route, setup WNS (SS)        +21.9 ps         +17.1 ps
Global route, hold WNS (SS)         +25.2 ps         +23.5 ps
Global route, setup WNS (FF)        +185.5 ps        +176.3 ps
Global route, hold WNS (FF)         +8.3 ps          +8.3 ps
TNS                                 0                0
Instances at global route           49,771           51,630
Design area at global route         11,679 um2, 67%  11,897 um2, 68%
Hold buffers                        2.23%            2.38%
==================================  ===============  ===============

The worst setup path at global route is a resolver path that the change does
not touch (``top_b1`` to ``weight_b2``), and before it was a divider path. The
totals add about 210 cells to each resolver and 480 to the builder, and the
sweep loses about 600 with the copies.

Open
====

Setup at global route is 4.8 ps and hold at SS 1.7 ps below the figures before
the change, so the partition's placed timing is worse on those two figures,
while its placement setup and both FF figures are the same or better. The
utilization rises by about one point, which adds to the partition's open
utilization item.

Detailed routing of the partition gave no router or antenna violation. The
partition's mutants check passed, with three control survivors on lines that
the change does not touch (the builder's ``first_record``, the sweep's row 0
read and a stack memory's write enable). The scan shift check (9,190 flops in
chains of 919) and the four-state reset check passed at both levels. The
partition's rtl check rests 513 compare points on random cycles, as it does
on the commit the work started from. A whole sign-off, the gate-level runs and
the top's flat timing were not run. The change to the sweep and resolvers has
not had the design review that the requirements ask for architecture
changes.
