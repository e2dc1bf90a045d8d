.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

=====================
Tonalite-DNU Review
=====================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a concrete case that failed on
the plan as it then stood. The plan was fixed, and the fix is part of the
specification (Tonalite-DNU Specification). A second review of the plan added the
cases SR-1 to SR-6, which were worked through the specification in the same way.

2 First review
==============

The first review found the cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With full stacks every record start opened a new row, and a word holding a
       row change took two cycles, so records 192 px long starting every 24 px gave
       36 px a cycle instead of 48.
     - high
     - The sweep presents a base row, one replacement entry and two intervals a
       cycle, and each resolver reduces nine entries.
     - Bench run ``workload`` (``FIGURE pixels_per_cycle``) and the 255-shape case
       of run ``review``.
   * - DR-2
     - The latency budget added to exactly 24 cycles and missed a second record of
       one band in the last beat, eight pending ends and a step round trip.
     - high
     - The steering sends ``step_go`` with the completing record, the band is
       decoded in the input stage, and an interval write queue retires ends.
     - Latency cases of run ``review``; ``FIGURE line_latency_cycles``.
   * - DR-3
     - Latency counted from each line's last record made a line that ends early
       wait for its whole step.
     - high
     - Lines of a step are interleaved, and latency counts from the beat that
       completes the step.
     - Run ``review`` prints each line's latency.
   * - DR-4
     - A pop sent back across 715 um could not arrive in one cycle, and pipelined
       flags popped a stale word.
     - high
     - Word counters per lane in the aligner, raised by equal-depth word pulses and
       lowered by the aligner's own pops, with the output queue as lane buffer.
     - Run ``review`` with one band of dense edges; placed timing of the aligner.
   * - DR-5
     - A short step after a long one swapped the buffers during the long sweep.
     - high
     - A partition swaps only when its build is done, a ``step_go`` is pending and
       its own sweep has made its last read.
     - Run ``review``, a 512-word step followed by a three-record step.
   * - DR-6
     - A dropped out-of-order record took its ``last`` flag with it, and the block
       hung.
     - high
     - A dropped shape keeps its ``last`` flag, and a record of a later step closes
       the open lines.
     - Run ``errors``.
   * - DR-7
     - A core reset alone restored the credit count while the blanker still held
       words.
     - high
     - Configuration lives in the register domain, the core takes a copy after its
       reset, and credits above the limit are ignored and flagged.
     - Run ``resets``.
   * - DR-8
     - A start and two ends closed three intervals in one cycle, and one interval
       ran on to the next start.
     - medium
     - A descriptor queue takes every close of a record, and the expander writes
       one interval pair a cycle.
     - Run ``review`` (A [0,32), B [16,48), C [64,80)); builder unit test.
   * - DR-9
     - Two records of one line in each beat arrived at twice the rate one
       partition takes.
     - high
     - The intake is one record a cycle for each band, and two a beat only across
       bands.
     - Run ``review``, a line packed two records a beat.
   * - DR-10
     - The north strip's tracks were 91% used at the cut over ``u_band2``.
     - medium
     - The partition's scan and status pins moved to its south edge.
     - Top global route; the floorplan's track count.
   * - DR-11
     - With 10 um SRAM halos the partition left less area per cell than the flops
       need.
     - medium
     - SRAM halos are 2 um, and the outline is derived from the first synthesis.
     - Floorplan check at placement; the derivation in runs/.

3 Second review
===============

The second review found the cases in the following table. Each was checked
against the specification and has its own directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Eight records [0,160) fill row 0, then C and D both start at 160. C opens
       row 1 and D is written in place, so neighbouring intervals differ in two
       slots, and one replacement entry cannot present both.
     - high
     - The second interval shares a cycle only when its row differs from the base
       row in at most one of its own slots. Otherwise it is presented in the next
       cycle on its own row.
     - Run ``review``; builder and sweep unit tests.
   * - SR-2
     - Line numbers wrap at 65536, which is not a multiple of six, so bands 4 and
       5 of the last step never end and every later shape is dropped.
     - high
     - Lines run from 0 to 65531 and then start again at 0. Steps compare on a
       ring of 10922, the nearer half being later. Lines 65532 to 65535 are
       dropped.
     - Run ``review``, line 65531 followed by line 0; model tests.
   * - SR-3
     - 256 separate shapes need 513 intervals, and the last one was lost during the
       end flush, when no record is left to drop.
     - high
     - A line accepts at most 255 shapes. That bounds the table at 511 intervals
       and 256 rows, so it cannot overflow, and only the excess shape is lost.
     - Run ``review``, 256 separate shapes; model tests.
   * - SR-4
     - A second ``step_go`` arriving before the first was used merged with it, and
       the partition then waited for a pulse that had already come.
     - high
     - Each partition counts pending ``step_go`` pulses and uses one per swap.
     - Run ``review``, a long step, a blank step and another step.
   * - SR-5
     - The latency table left out the aligner's travel along the south strip and
       gave the flush four cycles, so the total was 26.
     - high
     - The word pulse leaves when the word enters the resolvers, so its round trip
       overlaps their fixed pipeline. The table lists the five-cycle flush.
     - ``FIGURE line_latency_cycles`` of run ``workload`` and run ``review``.
   * - SR-6
     - A chain from the rest of a partition to its resolvers, through a lockup
       latch, loses a bit in bands 2 and 5, where the resolvers shift 3.333 ns
       after the rest.
     - high
     - Mixed chains run only from the resolver domain to the rest, whose edge
       follows by 1.667 ns in every band.
     - Scan stitching rule of the specification; the scan shift simulation.
