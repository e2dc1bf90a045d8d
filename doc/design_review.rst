.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

=====================
Tonalite-DNU Review
=====================

1 Scope
=======

The plan was reviewed against the requirements alone, before design work. Each
finding below is a concrete case that failed on the plan as it then stood. The
plan was fixed, and the fix is part of the specification (Tonalite-DNU
Specification). A second review of the plan added the cases SR-1 to SR-6, which
were worked through the specification in the same way. The changes to the
architecture after RTL freeze were reviewed in the same way (section 5), and so
were the dose ceiling of release 1.3 (section 6) and the pixel link's mend of
release 1.4 (section 7).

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
       of run ``directed``.
   * - DR-2
     - The latency budget added to exactly 24 cycles and missed a second record of
       one band in the last beat, eight pending ends and a step round trip.
     - high
     - The steering sends ``step_go`` with the completing record, and an
       interval write queue retires ends. The band was to be decoded in the
       input stage, but the 40% input delay leaves no room for it, so the band
       and step decode has a register of its own (specification, section 6.2).
     - Latency cases of runs ``workload`` and ``directed``; ``FIGURE
       line_latency_cycles`` of run ``workload``.
   * - DR-3
     - Latency counted from each line's last record made a line that ends early
       wait for its whole step.
     - high
     - Lines of a step are interleaved, and latency counts from the beat that
       completes the step.
     - Run ``directed`` prints each line's latency.
   * - DR-4
     - A pop sent back across 715 um could not arrive in one cycle, and pipelined
       flags popped a stale word.
     - high
     - Word counters per lane in the aligner, raised by equal-depth word pulses and
       lowered by the aligner's own pops, with the output queue as lane buffer.
     - Run ``directed`` with one band of dense edges; aligner unit bench; routed
       setup timing of the aligner, met in R14 on the 953.9 um die and not yet
       repeated on the final outline.
   * - DR-5
     - A short step after a long one swapped the buffers during the long sweep.
     - high
     - A partition swaps only when its build is done, a ``step_go`` is pending and
       its own sweep has made its last read.
     - Run ``directed``, a 512-word step followed by a three-record step, and
       one step of five slow lines played twice with its last beat 24 and 200
       cycles after them, in which every word must leave at the same cycle
       from the completing beat; partition unit bench (``long_512_words``,
       then ``three_records``).
   * - DR-6
     - A dropped out-of-order record took its ``last`` flag with it, and the block
       hung.
     - high
     - A dropped shape keeps its ``last`` flag, and a record of a later step closes
       the open lines.
     - Run ``errors``; the DR-6 case of run ``directed``; model test
       ``test_out_of_order_record_with_last``.
   * - DR-7
     - A core reset alone restored the credit count while the blanker still held
       words.
     - high
     - Configuration lives in the register domain, the core takes a copy after its
       reset, and credits above the limit are ignored and flagged.
     - Runs ``resets`` and ``credits``; aligner unit bench.
   * - DR-8
     - A start and two ends closed three intervals in one cycle, and one interval
       ran on to the next start.
     - medium
     - A descriptor queue takes every close of a record, and the expander writes
       one interval pair a cycle.
     - Run ``directed`` (A [0,32), B [16,48), C [64,80)); builder unit bench
       (``three closes in one record``).
   * - DR-9
     - Two records of one line in each beat arrived at twice the rate one
       partition takes.
     - high
     - The intake is one record a cycle for each band, and two a beat only across
       bands.
     - Run ``directed``, a line packed two records a beat.
   * - DR-10
     - The north strip's tracks were 91% used at the cut over ``u_band2``.
     - medium
     - The partition's scan and status pins moved to its south edge.
     - Global route of the top; the track count of the specification, section
       11, measured in R9 with the 16 um north strip. Neither is yet repeated on
       the final outline.
   * - DR-11
     - With 10 um SRAM halos the partition left less area per cell than the flops
       need.
     - medium
     - SRAM halos are 2 um. The outline was derived from the first synthesis,
       and since R9 from the final cell area (specification, section 11).
     - Floorplan check at placement (``make pnr-check``). The derivation in the
       runs (R9) is that of the 149.648 x 125.152 um outline, and the final
       153.648 x 126.752 um outline has no run record yet.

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
     - Run ``directed`` (two slots changing); builder unit bench (``two slots
       change between neighbours``) and sweep unit bench.
   * - SR-2
     - Line numbers wrap at 65536, which is not a multiple of six, so bands 4 and
       5 of the last step never end and every later shape is dropped.
     - high
     - Lines run from 0 to 65531 and then start again at 0. Steps compare on a
       ring of 10922, the nearer half being later. Lines 65532 to 65535 are
       dropped.
     - Run ``directed``, line 65531 followed by line 0 (stripe wrap); model test
       ``test_line_65531_then_line_0``.
   * - SR-3
     - 256 separate shapes need 513 intervals, and the last one was lost during the
       end flush, when no record is left to drop.
     - high
     - A line accepts at most 255 shapes. That bounds the table at 511 intervals
       and 256 rows, so it cannot overflow, and only the excess shape is lost.
     - Run ``directed``, 256 separate shapes; builder unit bench (``256
       separate shapes``); model test ``test_capacity_255_and_256_shapes``.
   * - SR-4
     - A second ``step_go`` arriving before the first was used merged with it, and
       the partition then waited for a pulse that had already come.
     - high
     - Each partition counts pending ``step_go`` pulses and uses one per swap.
     - Run ``directed``, a long step, a blank step and another step (two
       ``step_go`` before the first swap).
   * - SR-5
     - The latency table left out the aligner's travel along the south strip and
       gave the flush four cycles, so the total was 26.
     - high
     - The word pulse leaves when the word enters the resolvers, so its round trip
       overlaps their fixed pipeline. The table listed the five-cycle flush.
       Since RR-1 the first word no longer waits for the flush.
     - ``FIGURE line_latency_cycles`` of run ``workload``; latency cases of run
       ``directed``.
   * - SR-6
     - A chain from the rest of a partition to its resolvers, through a lockup
       latch, loses a bit in bands 2 and 5, where the resolvers shift 3.333 ns
       after the rest.
     - high
     - Mixed chains run only from the resolver domain to the rest, whose edge
       follows by 1.667 ns in every band.
     - Scan stitching rule of the specification, section 10; the scan shift
       simulation (``make check-scan-band``, ``make check-scan-top``), last run
       on the layout of R14 and not yet repeated on the final outline.

4 Review of the revised specification
=====================================

The specification, with the fixes above, was reviewed again in the same way. The
following table gives the cases that failed on it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The latency bound assumed one sweep cycle for a lane's first word. Shapes
       [16,32), [48,64) and [80,96) give that word seven intervals and four
       cycles, so the step takes 25 cycles or more.
     - high
     - The resolvers total a lane's first word from its shapes as the builder
       accepts them, and the sweep presents it as one preloaded bundle once the
       line is closed and its step complete. The word then takes one cycle,
       whatever its intervals and rows, and the bound holds for every first
       word (specification, section 6.2).
     - Latency cases of the bench (eight pending ends, 128 intervals in the
       first word in run ``first_word``); sweep and partition unit benches.
   * - RR-2
     - Seven shapes over the whole line and short shapes every four pixels open a
       new row for every interval, so each word needs two row reads and the lane
       runs at half rate.
     - medium
     - The throughput rule states at most one new row a word on average. The
       sustained workload opens one row every three words.
     - Bench run ``workload``.
   * - RR-3
     - A lockup latch clocked by phase c holds its bit until 5.833 ns, so the
       phase a flop after it takes the bit of the cycle before and the chain is one
       bit longer.
     - medium
     - The specification states the extra bit for mixed chains in bands 2 and 5,
       and the top's chains cross only from a to b and from b to c.
     - Scan shift simulation (``make check-scan-band`` with the phases of bands
       0 and 2, ``make check-scan-top``), last run on the layout of R14 and not
       yet repeated on the final outline.
   * - RR-4
     - A record with ``last`` can close eleven intervals (ten shapes' ends and
       the open interval), which takes six pair writes, not five.
     - high
     - The candidate queue holds every close of a record, and the budget gave
       the flush six cycles. Since RR-1 the first word no longer waits for the
       flush.
     - Builder unit bench, worst flush measured (``longest flush, one
       record``, pop to done at most 7 cycles); ``FIGURE line_latency_cycles``
       of run ``workload``.
   * - RR-5
     - After both resets the core took ``CREDIT_INIT`` = 16 at its first transfer,
       before software could write its own value, so a blanker with eight buffers
       was overrun.
     - high
     - The core's working configuration loads after a core reset and then only
       while ``ENABLE`` is 0, the block is idle and every credit is home.
     - Register unit bench; bench runs ``resets`` and ``credits``.
   * - RR-6
     - A register reset alone during a step set the core's ``LINE_WORDS`` to its
       reset value, so three lanes of the step took another length and the lanes
       stayed misaligned.
     - medium
     - The working configuration rule of RR-5 keeps the length for every step in
       flight.
     - Register unit bench; bench run ``resets``.
   * - RR-7
     - A transfer already in flight when ``STATUS`` was cleared brought the old
       bit back for a few cycles.
     - medium
     - The register side masks a cleared bit until a transfer that carried the
       clear has returned.
     - Register unit bench.
   * - RR-8
     - A short core reset during a transfer let the core answer the held request
       with a new snapshot while the register side was taking the old one.
     - medium
     - After its reset the core answers a held request only after 64 core cycles,
       more than two register periods and the synchronizer.
     - Register unit bench, a core reset in every cycle of a transfer; bench run
       ``resets``, a core reset swept over a crossing transfer.
   * - RR-9
     - A gated register whose enable is low in reset never sees its reset.
     - medium
     - Every clock gate of a register with a reset value is opened by the reset.
     - Four-state simulation after reset (``make check-reset``).
   * - RR-10
     - A record of a later step after the step had completed would complete it a
       second time.
     - low
     - A step completes once. A later record after that closes nothing.
     - Steering unit bench; model tests.
   * - RR-11
     - ``CREDIT_INIT`` of 0 never sends a word, and a ``LINE_WORDS`` write of
       0x400 was ambiguous.
     - low
     - ``CREDIT_INIT`` of 0 is stored as 1. ``LINE_WORDS`` stores the 16-bit value
       limited to 1 and 4096 / N.
     - Register unit bench.

The review also raised two points that stay as they are. The partition's north
and south pins are on M6, on the top's M7 tracks, so the top's vertical M7 wires
drop onto them at the edge. Latency counts from the beat that completes the step,
because all six lanes leave in one word, and the specification (section 4.2)
expects the six lines of a step to end within a few beats of each other.

5 Changes after RTL freeze
==========================

The changes made to the architecture after RTL freeze were reviewed against the
requirements, the specification and the interface description alone. They are
the register port's request stage (Tonalite-DNU Interface, section 4.1), word 0
from the resolvers' totals (specification, sections 5.2 to 5.5 and 6.2), the
top's clock trunks, column copies of the strip muxes and the ECO's tap balance,
the register port's SLVT hold pads and register swap, and the outline with 2 um
channels (specification, section 11), both as first derived at 126.752 um and as
kept at 126.112 um (Tonalite-DNU Runs, R17). The following table gives the cases
that failed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - An endpoint without setup room for a pad is swapped to an SLVT register,
       which needs more hold time at FF. At 20 ps slews on both pins the kit's
       tables raise the hold time of SDFHx1 at FF by 2.7 ps for rising and
       5.6 ps for falling data in SLVT, and lower its setup time at SS by 15.4
       and 9.9 ps. ``request_valid``, at -8.2 ps of hold with under 19 ps of
       setup room (Tonalite-DNU Runs, R15), therefore goes to -10.9 ps or
       worse, and its setup room, under 34.4 ps, takes one 19 ps pad but never
       two. With the pad's 10 ps at FF the endpoint ends at -0.9 ps or worse
       (SDFHx4 at -2.3 ps or worse). No size and no slew from 10 to 40 ps in the
       tables brings it to the ECO's 6 ps hold margin.
     - medium
     - The ECO's last pass takes its slacks from one-corner timing of the
       final cells, so each swapped register is judged with its own times,
       and it trades pads against SLVT drivers within the window (Tonalite-DNU
       Runs, R21).
     - Sign-off R22: ``request_valid`` (SDFHx1 in SLVT) meets capture setup
       at SS by 6.9 ps and hold in every mode at FF.
   * - CR-2
     - The outline derivation keeps the free area at 63.7% of the core as the
       core grows, but the memories and halos are a fixed 6,917 um2 (19,070 um2
       of core in 463 rows at 126.112 um, less 12,153 um2 free). Each added row
       is free area whole, so the 465 rows of 126.752 um give 12,235 um2 free
       and 61.85% at 7,567 um2 of cells, not 62.0%. 62% needs 19,122 um2 of
       core, which 464 rows give (62.05%). The lowest height with 464 rows and
       an M6 track one pitch inside the north edge is 126.368 um (top 957.888 x
       148.368 um, 142,121 um2). The die-area goal bounds the height at
       126.764 um, not 126.77 um.
     - low
     - The derivation of section 11 and R17 should subtract the fixed keep-out.
       The 126.368 um outline, 0.256 um above the one kept, meets 62% and was
       not built.
     - Floorplan check at placement (``make pnr-check``), not yet run at
       126.368 um.
   * - CR-3
     - Section 11 made the partition pitch of 155.648 um 16 pitches of the
       top's M7 straps, which is 9.728 um, while section 12 gave the straps
       every 9.6 um. At 9.6 um the straps would lie 0, 2.048, 4.096, -3.456,
       -1.408 and 0.64 um off the centres of the supply pin pieces of
       ``u_band0`` to ``u_band5``, which is where the top's static analysis
       draws each partition's current.
     - low
     - Section 12 now gives 9.728 um (152 M7 tracks), as the grid is built.
     - None needed, since the grid is built at 9.728 um.
   * - CR-4
     - The pending list's utilization entry still gives R14's 64.3% and, for
       62%, 18,890 um2 of core, 152.672 x 125.856 um partitions with 4 um
       channels and a 962.0 x 147.9 um top. Section 11 and R17 give 62.3% at
       153.648 x 126.112 um with 2 um channels and a 957.888 x 148.112 um top.
     - low
     - The entry gives the kept outline and its 62.3% (R17, R19, R20).
     - The pending list.
   * - CR-5
     - The tap balance moves each tap toward the mean of the taps' sinks, while
       the port budgets time every port register against a reference register
       at the mean. The record input's 129 registers sit behind the input
       clock gate and its two buffers, later than the reference. At 126.752 um
       their hold at FF fell short by up to 40 ps before the ECO, the balance
       moved their tap two cells later still (21 ps at FF), the ECO put 1,036
       pads on them, and their setup at SS then missed by 77.2 ps
       (Tonalite-DNU Runs, R17). At 126.112 um the same endpoints took 769
       pads.
     - medium
     - Open. The record input's tap should take its target from its port
       registers, within 33 ps of the reference at SS and FF, rather than from
       the mean of its sinks.
     - R17, the 126.752 um layout. On the kept outline the sign-off of R22
       meets the port register skew and setup at the record input (func at SS
       +14.6 ps), so the fix was not made.

The register port's request stage and word 0 from the resolvers' totals were
reviewed with no fault found.
The die of (6w + 36) x (h + 22), 957.888 x 148.112 um (141,877 um2), the strips'
tracks (40 a micrometre after the layer adjustments, so 640 and 240) and the pin
track one pitch inside the 126.112 um edge were recomputed and hold.

6 Release 1.3 dose ceiling
==========================

Release 1.3 caps every output dose at the working dose limit, loaded from
``DOSE_LIMIT``, and flags a word that it lowers in ``STATUS.DOSE_CLAMPED``
(specification, sections 3.2 and 5.6). The plan as changed for it was reviewed
against the requirements alone. The following table gives the cases that
failed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DC-1
     - The outer lanes' clamp flags ran from the partition's ``out_data``
       through the compare and then up to 470 um along the south strip to the
       aligner's register in the same cycle. The partition's output budget
       leaves the top 40% of the period (about 267 ps) from ``out_data`` to
       the lane register, and the compare takes part of it, while the word
       pulses need two stages for the same distance.
     - high
     - Each lane registers its flag beside its lane output register at the
       edge that loads the word, and the aligner registers the OR of the six
       flags one edge later. The status unit takes the flag through two more
       stages, so ``DOSE_CLAMPED`` is set at the fifth edge after the word
       (specification, section 5.6, and interface, section 4.4).
     - The top's sign-off timing (R39); the bench's ``DOSE_CLAMPED`` run.
   * - DC-2
     - The plan did not say which ``ENABLE`` decides a load. Taken from the
       transfer, the transfer that carries a new ``DOSE_LIMIT`` with the first
       ``ENABLE`` = 1 would not load it, and the block would run under the
       limit from before until ``ENABLE`` was next cleared with the block idle.
     - medium
     - The load decision takes the core's own ``ENABLE`` from before the
       transfer, as the crossing forms it, so that transfer loads the limit
       (specification, section 7).
     - The bench's run with a ``DOSE_LIMIT`` write in mid-traffic.
   * - DC-3
     - The plan had a lane report whether a dose of its word was lowered, but
       did not tie the report to the pop. A word held on ``out_data`` while the
       aligner waits for credits, with a dose above the limit, would set
       ``DOSE_CLAMPED`` with no word sent.
     - low
     - The flag is qualified by the lane's pop, so only a word loaded for the
       port sets it (specification, section 5.6, and interface, section 4.4).
     - The bench's ``DOSE_CLAMPED`` run.
   * - DC-4
     - The plan kept the working limit "beside the lanes", one register for six
       lanes spread over about 930 um, without saying where, and counted about
       a dozen new nets at any cut of the south strip. With the crossing in the
       west region the copy's ten bits, the load and the reset run east to the
       limit and its ten bits run west to the western lanes, so a western cut
       carries about 22 new nets.
     - low
     - The working limit is two copies on the south strip's clock, each in
       the middle of its half of the lanes: the lower one loaded at the same
       edge as the other working registers, the upper one a cycle later from
       the lower one. The plan counts the new nets at each cut of the south
       strip, at most 23 (specification, sections 5.6 and 11).
     - The top's placement and routing (R39).
   * - DC-5
     - Section 9 said that the sticky bits are cleared only by a core reset,
       while the interface clears them by writing 1 to ``STATUS``. A bench
       written from section 9 would expect ``DOSE_CLAMPED`` to stay set after
       that write.
     - low
     - Section 9 gives both clears, a write of 1 applied at the next transfer
       and a core reset, and keeps an event at the edge that applies a clear,
       so the bit reads 0 after that transfer and 1 after the next one.
     - The bench's ``DOSE_CLAMPED`` clear run.

The review also worked these cases through the plan and found them sound. The
ceiling adds no cycle to the latency budget, each reset alone leaves the
working limit as the specification gives, no line leaves under two limits, a
limit of 0 and a dose equal to the limit give the stated doses and flags, and
the new field crosses within the crossing's bound of one core period. The ECO
layout and the bench's runs of release 1.3 had not been made when this table
was written, so its right-hand column names the runs that are to cover each
case.

6.1 Second Review
-----------------

The plan was changed after the table above: two copies of the working limit,
the flags' register stages, two-cycle paths from the limit into the lane
registers with an assertion as their evidence, and the build as an ECO in free
sites. It was reviewed again against the requirements alone. The following
table gives the cases that failed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DC-6
     - The two-cycle exception holds in capture too, where its reason does not:
       after a shift the two copies hold unrelated scanned values, the upper
       copy takes the lower one's at the first capture edge, and a lane that
       loads at the second edge sees a path exercised in one cycle.
     - medium
     - None in the design. The constraint's reason states the condition for
       at-speed patterns: no lane loads in the cycle after a copy changes, or
       those lane registers are masked. No pattern set is made here, so this
       stands as a condition on the test program.
     - Not covered; listed among the known misses.
   * - DC-7
     - The plan did not say that a lane's flag and the word's flag are 0 at
       every edge without a load. Held between pops, the flag of the last
       clamped word would set ``DOSE_CLAMPED`` again after every clear.
     - medium
     - Stated: each flag is the pop and the compare of that cycle, so it is 0
       at every edge that loads no word (specification, section 5.6).
     - The bench's ``limits`` run, which clears ``DOSE_CLAMPED`` after the last
       clamped word and checks it stays 0.
   * - DC-8
     - The plan did not say which copy the assertion watches. Watching the
       lower copy alone would miss the upper copy's lag.
     - low
     - The assertion sits in each lane output and watches the copy that the
       lane takes (specification, section 8.3).
     - Every bench run; ``make assertion-check`` shows the assertion
       failing on a copy of the RTL whose upper copy changes at every edge.
       A planted early load of the lower copy is caught by the bench's pixel
       checks, but not by the assertion, because no word loaded in the cycle
       after that change.
   * - DC-9
     - The plan gave the new registers no chain or shift phase, so balance and
       the phase crossings could not be checked from it.
     - low
     - The new registers are stitched with the rest of their strip, on that
       strip's phase, so no chain crosses a phase anywhere new
       (specification, section 10).
     - ``make check-scan-top``.

The second review found the two-cycle safety sound in functional operation
(the first load after a core reset, the idle load, the ``ENABLE`` rule, each
reset alone and the upper copy's lag), and the flag pipeline's edge count. A
fifth case, a line still open when ``ENABLE`` falls after a register reset
alone, concerns release 1.2's idle rule and was left as it is.

7 Release 1.4 pixel link
========================

Two faults of the pixel link were found in release 1.3 and mended in the
aligner (specification, section 5.6). The mend and the document changes that
came with it were then reviewed against the requirements and the plan alone,
which found the last two cases. The following table gives all four.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PL-1
     - With words streaming, ``rst_core_n`` low for four cycles, the minimum,
       from just after edge F. ``pix_valid`` reset with the south strip's
       stage of the reset tree, two edges behind the synchronizer, so the word
       loaded at F + 4 was still on the port at F + 5, after the pin rose. A
       blanker that leaves reset with the pin took it as the first word of
       the next stream, and every later word landed one place late.
     - high
     - ``pix_valid`` resets from the synchronizer, so it is low from the third
       edge after the pin falls (interface, section 3).
     - The bench's ``link_reset`` run, which fails on release 1.3's RTL.
   * - PL-2
     - ``CREDIT_INIT`` 1, the blanker holding its one word. It returned the
       credit at edge R and one more at R + 1. The aligner judged a credit
       against its own count, which gives up a word's credit at the pop, four
       edges before the word reaches ``pix_data``. Both credits were taken,
       two words were sent under a limit of 1, and ``CREDIT_ERROR`` stayed 0.
     - high
     - A credit is judged at the port, against the words sent and not yet
       returned, counted from ``pix_valid`` through stages like the credit's
       own (interface, section 3).
     - The bench's ``extra_credits`` run, at limits 1 and 2 with the extra
       credit 1 to 7 edges after the last, which fails on release 1.3's RTL.
   * - PL-3
     - ``clk_reg`` at 20 ns, after shift, with the crossing's request high and
       a transfer copy that holds a credit limit of 0. ``rst_reg_n`` fell as
       ``rst_core_n`` rose, which the new reset order allowed. The core took
       its first transfer 68 core cycles after the rise, while the register
       side cleared its request up to three register periods after its reset,
       so the core loaded the arbitrary copy.
     - medium
     - The longest supported register period is 14.4 ns, over which the order
       holds (specification, sections 8.1 and 9). At the nominal 10 ns the
       request is cleared more than 20 core cycles ahead of the take.
     - Derivation only; no run.
   * - PL-4
     - The longest period that the core's wait covers was printed as the
       result of (42.7 ns - 1.3 ns) / 2, which is 20.7 ns, and the crossing's
       RTL comment gave the wait's bound as four register periods.
     - low
     - The bound is given as 31 core cycles (20.6 ns), and the comment as two
       register periods and two core cycles.
     - Derivation only.

The review also worked these cases and found them sound: a minimum core reset
at every phase of a word stream, with the pin falling inside an edge's setup
window too; a credit and a word in the same cycle at the limit; an extra credit
1 to 8 edges after a legal one at limits 1, 2 and 255; a credit during a load
of the working configuration; a register reset alone with words in flight and
the load that follows; a core reset during a credit burst; the ranges of both
credit counts; and the edges that the interface gives for ``pix_valid``,
``pix_data`` and ``CREDIT_COUNT``.
