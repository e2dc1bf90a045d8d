.. ============================================================================
.. plan.rst : specification of the dose normalizer block
.. ============================================================================

===========================
Tonalite-DNU Specification
===========================

1 Design
========

Tonalite-DNU is the overlap-aware dose normalizer of a multi-beam mask writer's
rasterizer. It turns a stream of shape records, after proximity correction, into
pixel doses for one beam-array quadrant. The ASIC holds four of these blocks.

Six identical band partitions (``dnu_band``, instances ``u_band0`` to ``u_band5``
from west to east) each own the scan lines whose number modulo 6 equals the
instance index. The top (``tonalite_dnu``) steers records to the partitions,
tracks line steps, aligns the six pixel streams into one output word, caps every
dose at a programmable limit and holds the register port. The block is built in
ASAP7 for a core clock of 1.5 GHz at the SS corner (0.63 V, 100 C).

A line step is one line of each band (lines 6s to 6s+5). A partition builds the
interval table of step s+1 in one buffer pair while it sweeps step s out of the
other. All six partitions sweep the same step, and word w of every band leaves in
the same output word.

The sizing parameter ``dnu_pkg::RESOLVERS`` (N) sets the pixels per word of one
partition. It is 8, so a word is 8 pixels, an output word carries 48 pixels, and
the block delivers 72 Gpixel/s at 1.5 GHz.

2 Formats
=========

2.1 Positions
-------------

Positions are given in units of 1/16 pixel, a 12-bit pixel index above a 4-bit
fraction. An end position is exclusive. The line length is L = 16 N LINE_WORDS
units, where LINE_WORDS is a register value from 1 to 4096 / N. At the largest
length L is 65536 units, one more than a 16-bit end can give, so the last 1/16 of
the last pixel of a full-length line cannot be covered.

2.2 Record
----------

A record is 64 bits. Its fields, from bit 0, are listed in the following table.

=========  =======  ===============================================
Field      Bits     Meaning
=========  =======  ===============================================
line       15:0     scan line, 0 to 65531
x0         31:16    start position
x1         47:32    end position, exclusive
dose       57:48    dose, 0 to 1023
prio       61:58    priority, 15 highest
mode       62       1 for weighted, 0 for max
last       63       last record of its line
=========  =======  ===============================================

A record is clipped to the line, so an end beyond L is taken as L. A record with
x1 <= x0 after clipping carries no shape. Such a record still ends its line when
``last`` is set. A record with no shape and ``last`` clear is an empty slot, and
is ignored everywhere.

2.3 Stack entry and row
-----------------------

A stack entry is 16 bits: ``dose`` in bits 9:0, ``prio`` in bits 13:10, ``mode``
in bit 14, and bit 15 zero. A row holds eight entries, slot s in bits 16s+15:16s,
in one 128-bit word of a stack memory.

2.4 Interval
------------

An interval entry is 32 bits: ``start`` in bits 15:0, ``row`` in bits 23:16 and
``slot_mask`` in bits 31:24. Word j of an interval memory holds interval 2j in
bits 31:0 and interval 2j+1 in bits 63:32. An interval ends where the next one
starts, and the last interval of a line ends at L. No interval has zero length,
and the first one starts at 0. The shapes active over an interval are the entries
of its row whose mask bits are set.

3 Function
==========

3.1 Pixel rule
--------------

For pixel p, a shape s covers c_s(p), the length of the overlap of [x0, x1) with
[16p, 16p+16), from 0 to 16. Among the shapes with c_s(p) > 0, those of the
highest priority form the top set T. The pixel takes its dose by the following
rule.

* A pixel that no shape covers is 0.
* The pixel is in weighted mode only if every shape of T has ``mode`` set.
* In max mode the pixel takes the highest dose in T.
* In weighted mode it takes floor((2S + C) / (2C)), where S is the sum of
  dose times c_s(p) and C the sum of c_s(p) over T. That is the mean rounded
  half up.

Overlapping shapes keep their own doses, so a shape is never cut by another. At
most eight shapes overlap at any position (section 4.3), so C is at most 128.

3.2 Dose ceiling
----------------

Every dose that leaves the block is the lower of the dose of section 3.1 and the
working dose limit, a value from 0 to 1023 that the core loads from the
``DOSE_LIMIT`` register with the rest of its working configuration (section 7).
The ceiling applies in max mode and in weighted mode alike, to the rounded dose
of the pixel and not to the doses of its shapes. A dose equal to the limit is
not lowered. The reset value 1023 (0x3FF) leaves every dose as resolved, and a
limit of 0 makes every dose 0. A word that leaves with at least one of its 48
doses lowered sets the sticky status bit ``DOSE_CLAMPED``. The register, its
loads and the effect of each reset are given in the interface description
(Tonalite-DNU Interface, section 4.4).

3.3 Reference model
-------------------

The reference model (``model/dnu_model.py``) computes the output words, the error
counters and the clamp flag of each word from a beat stream, the configuration and
the dose limit. It applies the rules of sections 3 and 4 and nothing of the
implementation. The testbench has its own scoreboard, written from this
specification.

4 Record Stream
===============

4.1 Beats
---------

Records enter on a 128-bit valid/ready stream on ``clk_core``. A beat holds two
records, the one in bits 63:0 first. A partition takes one record a cycle, so two
records of one band in a beat take two cycles there, and ``rec_ready`` then falls
for a cycle. Two records a beat are carried at full rate only when they belong to
different bands.

4.2 Lines and steps
-------------------

A record of line n belongs to band n mod 6 and step n div 6. Valid line numbers
run from 0 to 65531 (10922 steps of six lines, a stripe), and line 65531 is
followed by line 0 without a reset. Steps compare on a ring of 10922. With
d = (new step - current step) mod 10922, the record belongs to the current step
for d = 0, to a later step for 1 <= d <= 5460 and to an earlier step otherwise.
The first record after a core reset sets the current step.

Records of one line arrive in non-decreasing x0, and all records of step s arrive
before any record of step s+1. The six lines of a step are expected interleaved,
so that they end within a few beats of each other, because all six lanes leave in
one output word.

The steering handles every record that is not an empty slot as the following
table gives. A record dropped whole takes its ``last`` flag with it.

======================================  ==========================================
Record                                  Outcome
======================================  ==========================================
line 65532 to 65535                     dropped whole, step drop counted
earlier step                            dropped whole, step drop counted
current step, its line already ended    dropped whole, step drop counted
current step, line still open           sent to its band
later step                              every open line of the current step is
                                        closed, each counted; the step completes;
                                        the record opens the new current step
======================================  ==========================================

A line is closed by a closing record, a record with no shape and ``last`` set,
which the steering sends to the band. When all six lines of the current step have
ended, the step is complete (once, so a later record after that closes nothing), and ``step_go`` pulses to all six partitions with the
completing record, at equal pipeline depth. A bad stream thus never hangs the
block. Skipped steps produce no output.

4.3 Acceptance of shapes
------------------------

Each partition applies three rules, in this order, to every record of a line that
carries a shape. A dropped shape leaves the interval table as it was, and the
record's ``last`` flag is honoured whether its shape was dropped or not.

1. Order. A shape whose x0 is below the x0 of the line's last accepted shape is
   dropped and counted as an order drop.
2. Capacity. A shape that would be the 256th accepted in its line is dropped and
   counted as a capacity drop.
3. Overlap. A shape that starts where eight accepted shapes are still active
   (their clipped ends above its x0) is dropped and counted as an overlap drop.

A shape adds at most two intervals and one row, so 255 shapes give at most
511 intervals and 256 rows. The interval table (512) and the stack rows (256)
therefore never overflow, and only the excess shape is lost.

5 Units and Pipeline
====================

5.1 Partition
-------------

The partition holds the units in the following table.

=======================  ========================  =====================================
Unit                     Module                    Job
=======================  ========================  =====================================
Input queue              ``dnu_in_fifo``           16 records, returns a credit a pop
Interval builder         ``dnu_interval_builder``  inserts one record a cycle into the
                                                   build buffer
Sweep unit               ``dnu_sweep``             reads intervals and rows of the swept
                                                   buffer, presents them to the resolvers
Pixel resolvers (N)      ``dnu_resolver``          reduce nine entries with coverage to
                                                   one pixel's dose
Output queue             ``dnu_out_fifo``          16 words until the top pops them
Interval memories (2)    ``dnu_sram_256x64``       interval tables, ping-pong by step
Stack memories (2)       ``dnu_sram_256x128``      stack rows, ping-pong by step
=======================  ========================  =====================================

5.2 Interval builder
--------------------

The builder keeps the open interval, the eight active slots sorted by end, the
current row, its index and the mask of slots used by any interval of the current
row, all in flops. Each cycle it takes one record. The split decision compares x0
and x1 with every active end at once, retires each end at or before x0, closes the
open interval at x0, picks a slot and inserts x1 into the sorted ends, all in one
cycle, so that back-to-back records of one line never stall.

The slot is the lowest free slot that no interval of the current row has used. If
every free slot has been used in the current row, the lowest free slot is taken,
and a new row opens as a copy of the current row with that slot replaced.
Otherwise the entry is written into the current row in place. Either way the
current row is written to the stack memory once per accepted shape.

The intervals that a record closes are the one ending at each retired end, in
ascending order, and the one ending at x0. With ``last`` the line is then flushed:
every remaining end retires, and the open interval closes at L. Up to eleven
intervals can close in one record with ``last``, the interval ending at x0, nine
ends and the final one. The split decision puts them, as one
descriptor, into a queue, and an expander writes one aligned pair of intervals a
cycle, leaving out zero-length ones. The builder stalls only when the queue is
full.

The builder also passes every accepted shape that starts in word 0 to the
resolvers (section 5.4). As it takes the record it registers the shape's head
and tail pixels, those that hold its start and its last unit, with their
covers. A cycle later it registers their weights, the cover times
(2 ``dose`` + 1), which sum to 2S + C. Every other pixel between them is
covered whole.

5.3 Sweep unit
--------------

The sweep reads one interval word (two intervals) and at most one row a cycle,
ahead of use, and holds the current and the next row. The first interval of a line
always uses row 0, so row 0 is read together with interval word 0.

Each cycle it presents one word window of 16N units with up to two intervals, A on
the base row and B on the base row with one replacement entry. B shares the cycle
only if its row differs from the base row in at most one of B's own slots.
Otherwise B is presented in the next cycle on its own row. Neighbouring intervals
can differ in two or more slots, for example after several shapes start at one
position, so this check is needed.

The sweep raises ``last_read`` when it has read everything of its step. The
partition then swaps the buffers, and the sweep reads the next step while it still
presents the last words of the previous one, so the swap costs no cycle.

For latency, word 0 of a line does not wait for the pipe. When the previous step
has been presented in full, the line in the build buffer is closed (its last
record taken) and its step is complete, the sweep presents word 0 as one
preloaded bundle. That bundle covers the whole word for one cycle with no
entries and tells the resolvers to take their word 0 totals (section 5.4), so
the first word takes one cycle whatever the number of its intervals and rows.
The resolvers read the totals three cycles after the bundle, and the builder
clears them in the cycle after the swap, so the swap waits until that read.
After the swap the pipe presents word 0 again, and that presentation is dropped.

5.4 Pixel resolver
------------------

Each resolver computes the coverage of its own pixel by A and B, and from it the
coverage of each of the nine entries. It forms the top set, S, C, the highest dose
and the mode over the top set, and merges them into its pixel accumulator over the
cycles of one word. A higher priority replaces the accumulator, and an equal one
adds to it. At the word's last cycle it divides by a reciprocal of C from a table,
followed by a correction step, which gives exactly the rounding of section 3.1.

Each resolver also keeps word 0 totals of its pixel for the line in the build
buffer, in the accumulator's form (top priority, mode, 2S + C, C and the highest
dose). The pixel rule gives the same result in any order of merging shapes, so
every accepted shape of word 0 is merged into the totals by the same rule as it
arrives, two cycles after its split decision. The totals are cleared when the
builder starts a line. A preloaded bundle takes the totals in place of the
accumulator at the merge stage, and the word then goes on to the division.

5.5 Swap rule
-------------

A partition swaps its buffers when its builder has written the whole line, a
``step_go`` is pending, and its sweep has made the last read of the previous step.
The first swap after reset needs no previous sweep. Pending ``step_go`` pulses are
counted, one used per swap, because a short step can complete while the previous
one is still waiting. A pending pulse while the sweep is idle also lets the sweep
present word 0 of the closed line in the build buffer from the resolvers' totals
(section 5.3), ahead of the swap. The swap then waits three cycles, until the
resolvers have read the totals.

5.6 Top
-------

The top holds the units in the following table.

=======================  =====================================================
Unit                     Job
=======================  =====================================================
Record input             input register with a two-entry skid buffer
Steering                 band and step decode, closes, step completion,
                         credits for each partition's input queue
Record bus               two registered stages from the centre of the north
                         strip to every partition, at equal depth
Aligner                  word counter per lane, credit count, one pop for all
                         six lanes, the OR of the lanes' clamp flags
Lane outputs             the dose ceiling, an output register and a clamp flag
                         register below each partition
Register file            register port on ``clk_reg``, a request register at
                         the pins and the decode one cycle later
Crossing                 four-phase request and acknowledge between the register
                         and core domains, the working configuration, with the
                         two copies of the working dose limit placed in the
                         south strip
Reset                    synchronizers and an equal-depth reset pipeline
=======================  =====================================================

Each partition sends a word pulse six cycles before its word can be popped. The
pulses reach the aligner through two stages, the aligner pops all six lanes when
every lane counter and the credit count are above zero, and the pop returns
through two stages. The pop therefore never reaches a partition before its word.
Whether the count is above zero is held in a register of its own beside the pop,
formed a cycle ahead from the count's low range, the pop and the credit taken,
because the count stands apart from the pop, by its load and status wires.

A pop takes its credit from the count four edges before the word is loaded onto
``pix_data``, so the count alone cannot tell whether a returned credit is above
the limit. The aligner therefore also counts the words on the port that have
not come back, from ``pix_valid`` through two stages like those of
``pix_credit``, and takes a credit only while that count or the word of the
credit's own cycle is above zero. ``pix_valid`` resets straight from the core
reset synchronizer, two edges ahead of the pop stages behind it, so that it is
low before a core reset of the minimum length ends and no word of the old
stream follows the pin's rise.

The dose ceiling sits at the top, between each partition's ``out_data`` and its
lane output register, and the partitions have no part in it. Each lane compares
its N doses with the working limit of its half of the lanes and loads the lower
of each pair. Beside its output register each lane also registers a clamp flag
(``clamped``) at the edge that loads the word, so the flag is in step with the
word on ``pix_data``. The flag is set only when the lane's own copy of its pop
loads a word and at least one of that word's doses lies above the limit. A word
that waits on ``out_data`` for its pop is therefore never flagged, however high
its doses. The flag resets with its lane. The aligner registers the OR of the
six flags (``word_clamped``) one edge later, and the status unit takes that
through two register stages (``clamp_stage`` and ``clamp_arrive``) into its
event register and then into the sticky bit ``DOSE_CLAMPED``. The ceiling adds
no cycle to the word, so the latency budget of section 6.2 stands.

The flag's stages are given in the following table, for a word loaded onto
``pix_data`` at edge E.

==================================  ===========
Register                            Set at edge
==================================  ===========
Lane flag ``clamped``               E
Aligner's ``word_clamped``          E + 1
Status unit's ``clamp_stage``       E + 2
Status unit's ``clamp_arrive``      E + 3
Event ``events[6]``                 E + 4
Sticky bit ``DOSE_CLAMPED``         E + 5
==================================  ===========

The sticky bit is therefore set at the fifth edge after the word's load edge
(Tonalite-DNU Interface, section 4.4).

The working limit is held in two registers of ten bits, both on the south
strip's clock, each in the middle of its half of the lanes. The lower copy
(``lower_dose_limit``) serves lanes 0 to 2 and stands below ``u_band1``. It
loads at the same edge and with the same load decision as the other working
registers (section 7), from the register side's copy, and resets with lane 1's
stage of the core reset (``rst_south_n[1]``). The upper copy
(``upper_dose_limit``) serves lanes 3 to 5 and stands below ``u_band4``. It is
a plain register stage that takes the lower copy's value at every edge, so it
follows a load one cycle later, and it resets with lane 4's stage
(``rst_south_n[4]``). The lanes' stages of the core reset tree end in the same
cycle, so both copies leave reset together at 0x3FF. No word can see the one-cycle lag
between them, because a load comes only with the block idle or after a core
reset, before any word can leave.

The compare and select lie on the path from the partition's ``out_data`` pins to
the lane output register and the lane's flag register, inside the 40% of the core
period (about 267 ps) that the partition's output budget leaves to the top. Each
flag is registered beside its lane because a flag taken from the compares could
not also cross up to about 470 um of the south strip to the aligner in that
cycle. From the lane's flag register to the aligner it has a whole cycle, and
the word's flag passes two register stages on the 455 um from the aligner to
the status unit in the west region, as the steering's events do from the north
strip. Each copy of the working limit reaches the far ends of its outer lanes,
about 230 um away, and drives the compares of three lanes. Those paths are
timed over two cycles, for the reason given in section 8.3. The transfer copy's
ten limit bits and the load decision run from the crossing in the west region
to the lower copy, about 235 um. The transfer copy's path is a crossing path,
bounded to one core period (section 8.1). The load decision is formed in the
crossing from core-clock registers and crosses that distance in one cycle. The
upper copy takes the lower copy's ten bits across three partition pitches,
about 470 um, in one cycle with no logic between. These are the paths that the
ceiling adds at the top.

6 Performance
=============

6.1 Throughput
--------------

A partition finishes one word a cycle while every word meets at most two
compatible intervals, the line opens on average at most one stack row a word,
its builder keeps ahead of the sweep and credits are returned. The output then carries 6N = 48 pixels a cycle. A word that meets more
intervals takes one more cycle for each further group, and the sweep reads one
row a cycle, so a line that opens a new row for every interval of a word runs at
half rate. The sustained workload of
the testbench, with every stack full in weighted mode, measures the figure.

6.2 Latency
-----------

Latency counts from the clock edge that takes the beat completing a step to the
first cycle of that step's first output word, with the other buffer free and
credits available. It must be at most 24 cycles. Each lane presents its first word
as a preloaded bundle (section 5.3) in the cycle after the later of two events:
the split decision of the line's last record, and the partition's count of the
completed step. The bundle is one cycle for every first word, because the
resolvers have merged its shapes while the line was built. The totals of the last
shape are complete at the end of the cycle that follows the bundle's selection,
three cycles before the resolvers read them. The following table gives the
budget when the band's last record is in the completing beat.

===============================================  =======
Stage                                            Cycles
===============================================  =======
Input register                                   1
Band and step decode                             1
Steering, first record bus stage                 1
Second record bus stage                          1
Partition input register                         1
Split decision of the last record                1
Preloaded bundle into the present register       1
Fan-out register                                 1
Resolvers                                        6
Output queue                                     1
Lane output register                             1
Total                                            16
===============================================  =======

In general, let a be the cycles from the completing beat to the arrival of the
band's last record at the partition (4 in the table, 5 for a second record of the
band in the last beat). The latency is then a + 12 cycles for every first word,
whatever its number of intervals or rows. The ``step_go`` pulse reaches the
partition with the completing record at equal depth, so a line that closed
earlier gives the same figure, counted from that pulse. The bound of 24 cycles
therefore holds for a up to 12.

Word 0 spans 16N = 128 units and no interval is shorter than one unit, so word 0
holds at most 128 intervals. A line reaches that with 127 shapes, well within
the 255 that it accepts, at most eight deep and on 120 of the 256 rows. Seven
shapes start at 0 and end at seven of the positions 121 to 128, a one-unit shape
starts at each position from 0 to 118, and the last record starts at 120 and
ends at the eighth. The last record then closes eleven intervals in six writes,
and the last of them holds the first interval beyond word 0. Every interval of
word 0 but the first is off row 0. This case still takes a + 12 cycles.

The following table gives the latency cases of the top-level testbench, from a
Verilator run of runs ``workload``, ``directed`` and ``first_word``. In the
one-record and empty cases the steering still works through the step's earlier
beats, so a is 6.

==========================================  ===  =======
Case                                        a    Cycles
==========================================  ===  =======
Two records of one band in the last beat    5    17
Eight pending ends                          4    16
One-record lines                            6    18
Empty lines                                 6    18
128 intervals in word 0 (``first_word``)    4    16
==========================================  ===  =======

The band and step decode has a register of its own, because the line's residue
modulo 6 and the step compare do not fit behind the 40% input delay of the record
pins. The word pulse leaves as the word enters the resolvers, so the six cycles of
its round trip to the aligner overlap the resolver pipeline and add nothing.

7 Registers
===========

The register map, the port protocol and the outcome of every access that can meet
another are in the interface description (Tonalite-DNU Interface). The
configuration lives in the register domain, and the crossing carries a copy to the
core in a continuous loop. The core works from its own working copy of
``LINE_WORDS``, ``CREDIT_INIT`` and ``DOSE_LIMIT``. It loads that copy at the
first transfer after a core reset, and afterwards only while ``ENABLE`` is 0, the
block is idle and every credit is home, so that no step and no word in flight
ever sees a change. The load decision takes the core's own ``ENABLE`` as it
stands when the transfer arrives, from before that transfer, and not the value
that the transfer carries. The core takes the new ``ENABLE`` at the same edge. A
transfer that carries ``DOSE_LIMIT`` with the first ``ENABLE`` = 1 therefore
loads it, with the ``LINE_WORDS`` and ``CREDIT_INIT`` written before it, while
the block is idle. The lower copy of the working dose limit (section 5.6) takes
the same load at the same edge as the rest, and the upper copy follows it one
edge later.
The block counts as idle after 16 quiet cycles in a row, because the partitions'
build and sweep flags arrive a few cycles late and are both low for a moment
between a line's last write and its swap.
Error events and clamped words are recorded in the core, and the register domain
reads their last snapshot. ``STATUS`` holds the sticky bits 0 to 6, from
``CREDIT_ERROR`` to ``DOSE_CLAMPED``, and ``ID`` reads revision 2.

8 Clocks and Modes
==================

8.1 Clocks
----------

The clocks are listed in the following table. The SDC clock names are the port
names.

==============  ==========  ========================================================
Clock           Period      Use
==============  ==========  ========================================================
``clk_core``    666.6 ps    every functional flop but the register domain; capture
``clk_reg``     10 ns       register file and its side of the crossing
``clk_scan_a``  5 ns        shift, rising edge at 0
``clk_scan_b``  5 ns        shift, rising edge at 1.667 ns
``clk_scan_c``  5 ns        shift, rising edge at 3.333 ns
==============  ==========  ========================================================

``clk_reg`` is asynchronous to ``clk_core``. Every path between them runs through
the crossing, and is bounded to one core period. ``clk_reg`` runs at 100 MHz. A
period longer than 14.4 ns is not supported, because the core's wait after a
core reset and the reset order at power-up cover no longer register period
(section 9). The partition has ``clk_core``,
``clk_scan_res`` and ``clk_scan_ctl``.

8.2 Modes
---------

The modes are given in the following table.

===========  =============  ===========  ==============================================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  ==============================================
func         0              0            ``clk_core`` and ``clk_reg``
capture      1              0            every flop on ``clk_core``, the register
                                         domain included
shift        1              1            every flop on its phase clock
===========  =============  ===========  ==============================================

Clock multiplexers (``dnu_clock_mux``) select the phase clock only in shift.
The phase clocks are held low outside shift, and ``clk_core`` in shift.
Every scan flop takes ``scan_en`` on its select pin, so ``scan_en`` must be 0
whenever ``test_mode`` is 0. Clocks are stopped while ``scan_en`` changes. Clock gates (``dnu_clock_gate``, the
kit's integrated clock gate) take ``scan_en`` on their test enable.

8.3 Timing Exceptions
---------------------

The top's constraints hold the exceptions in the following table, each with its
reason. The partition's constraints hold none.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - between ``clk_reg`` and ``clk_core`` (func)
     - at most one core period, no hold check
     - The clocks are asynchronous, and every such path passes the crossing,
       whose receiver samples a held or synchronized value.
   * - from ``rst_core_n`` and ``rst_reg_n``
     - at most one core period, no hold check
     - Each pin reaches only the first flop of its synchronizer, which takes a
       reset edge in any cycle.
   * - from ``scan_in`` and to ``scan_out`` (func and capture)
     - not timed
     - With ``scan_en`` at 0 no flop takes its scan input, and the tester reads
       ``scan_out`` only in shift.
   * - from ``clk_core`` to the scan inputs of the flops outside the register
       domain (func and capture)
     - not timed
     - With ``scan_en`` at 0 every scan input is deselected.
   * - from the register port's inputs to the data pins of the register
       domain's flops (shift)
     - not timed
     - Every scan flop takes its scan input in shift.
   * - from the working dose limit through the compares and selects to the
       lane output registers and the lanes' flag registers
     - setup over two cycles, hold as on a one-cycle path
     - The limit changes only at a load, as given below.

The working dose limit changes only at a load. A load comes at the first
transfer after a core reset, before any word can leave, or at a transfer that
arrives while the block has been idle with every credit home for 16 cycles
(section 7). No word therefore loads into a lane within two cycles of a change,
and that holds for the upper copy too, which changes one edge after the lower
one. The paths from each copy through the compares and selects of its three
lanes into their output registers and flag registers are timed as two-cycle
paths. Their setup check takes the second edge after the launch, and their hold
check stays at the edge that a one-cycle path checks. This gives the limit's
bits time to reach the far ends of the outer lanes and fan out to 3N compares.
An assertion in the lane output checks in every bench run that the limit has
not changed at the edge before any edge at which the lane loads a word, which
is what the two-cycle timing needs. The paths from ``out_data`` through the
compares stay one-cycle paths within the partition's output budget (section
5.6).

9 Resets
========

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active-low pins. Each is
synchronized by two flops in its own domain, and every flop resets synchronously,
because the kit's scan flops have no reset pin. A domain is in reset from the
cycle in which its synchronized reset is asserted until the cycle in which it is
released. No port accepts a transfer while the logic behind it is in reset.

A core reset alone empties the partitions, the record path and the pixel link,
holds ``rec_ready`` and ``pix_valid`` low from the third edge after the pin falls, and restarts the credit count from ``CREDIT_INIT`` once
the core has its configuration copy. Both copies of the working dose limit are
0x3FF until that first load takes ``DOSE_LIMIT``, which the core reset leaves as
written, and no word leaves before then. The register domain goes on answering.
The blanker must clear this quadrant's buffer on the same reset, because words
that it still holds are no longer counted.

A register reset alone returns the registers to their reset values. The core takes
them at the next transfer, so ``ENABLE`` = 0 stops the record intake. Steps already
accepted finish with the line length they started with and leave under the
credits. The credit count and its limit are kept until the block is idle with
every credit home, and then load the reset value of ``CREDIT_INIT`` with the rest
of the working configuration. The working dose limit is kept and loaded in the
same way, so accepted steps leave under the limit that they started with, and
the words after the load under the reset value 0x3FF unless ``DOSE_LIMIT`` has
been written again.

The sticky bits are held in the core. They are cleared by writing 1 to them in
``STATUS``, which the core applies at the next transfer, and by a core reset. An
event at the edge that applies a clear is kept, so the bit is set again, and it
reads 0 after the transfer that carried the clear and 1 after the next one
(Tonalite-DNU Interface, section 5). The counters are cleared only by a core
reset. A register reset alone clears neither, and both read 0 until the next
transfer brings them.

After a core reset the core answers a request of the crossing that is still held
only after 64 core cycles. That is more than two register periods and the
synchronizer (2 x 10 ns + 2 x 0.67 ns = 21.3 ns = 32 core cycles, doubled), so the
register side can never take a snapshot that changes under its capture edge.
The 64 cycles cover two register periods and the synchronizer for a register
period of up to 31 core cycles (20.6 ns).

The minimum reset lengths follow from the synchronizer, which needs the pin low
over two rising edges, and from the crossing, whose levels each side clears in one
cycle of its own clock. Each pin must be held low for at least four cycles of its
own clock (2.67 ns for ``rst_core_n``, 40 ns for ``rst_reg_n``). At power-up and
after test, ``rst_reg_n`` must fall no later than ``rst_core_n`` rises. After that
the resets may overlap in any way. The order is needed because the register
side's request and its transfer copy hold arbitrary values until the register
reset, and the core takes a transfer whenever it sees the request after its own
wait. A transfer taken before the register reset could load an ``ENABLE``, a
``LINE_WORDS`` or a ``CREDIT_INIT`` that no write can produce, and a credit
limit of 0 holds the pixel link until the next core reset. With ``rst_reg_n``
falling as late as ``rst_core_n`` rises, the register side clears its request up
to three register periods later, and the core sees that within three core
cycles, while the core takes its first transfer 68 core cycles after the pin
rises. The order therefore holds for a register period of up to (68 - 3) / 3 =
21.7 core cycles (14.4 ns), the longest that the block supports.

10 Test
=======

Every flop is a scan flop (SDFH) on a chain, and clock gating is used throughout.
Each partition has ten chains and the top four, each with its own ``scan_in`` and
``scan_out`` pin, balanced within 5% at each level.

Each partition has two shift domains. Its resolvers shift on ``clk_scan_res`` and
the rest on ``clk_scan_ctl``. The top connects ``u_band``\ k's resolver domain to
phase k mod 3 and the rest to phase (k+1) mod 3, so each phase carries a third of
the partition flops, and the rest of every partition shifts 1.667 ns after its
resolvers. The top's own flops shift on phase a (north strip), b (south strip) and
c (register domain), which keeps every phase under 36% of all flops.

A chain crosses phases only through a lockup latch (DLLx1) clocked by the sending
flop's clock. The latch holds the sender's bit for half a period after the
sender's edge. In every shift cycle phase a shifts first, then b, then c. A
crossing from a to b or from b to c therefore passes the sender's bit from before
its own shift, exactly one bit a stage. A crossing from c to a adds one bit to the
chain, because the receiver shifts before the sender in each cycle and the latch
then holds the bit of the cycle before. A crossing to a receiver that shifts
3.333 ns after the sender would lose a captured bit, as a chain from the rest of a
partition to its resolvers would in bands 2 and 5.

Mixed partition chains therefore run only from the resolver domain to the rest,
which shifts 1.667 ns later in every band. In bands 0, 1, 3 and 4 that is a
crossing from a to b or b to c. In bands 2 and 5 it is a crossing from c to a, and
each mixed chain there is one bit longer than its flop count, which the patterns
and the shift simulation allow for. The top's own chains cross only from a to b
and from b to c.

11 Floorplan
============

The die is 957.9 x 148.1 um (6.47:1), with its long edges facing the fracture
decoder (north) and the blanker serializer (south). From west to east it holds a
24 um west region (register file, crossing, reset synchronizers, clock and scan
entry), the six partitions with plain channels of 2 um, and a 2 um margin. A 16 um
north strip holds the record input, the steering and the record bus, and a 6 um
south strip the aligner at its centre, the lane outputs with their dose ceiling
below each partition, the copies of the working dose limit below ``u_band1`` and
``u_band4``, and the scan and status wires to the west.

In each partition the four memories stand along the north edge around the centre,
``u_stk_a`` with its pins facing east, then ``u_int_a`` above ``u_int_b``, then
``u_stk_b`` with its pins facing west, with a logic channel between them for the
builder, the sweep and the ping-pong multiplexers. The resolvers stand in a row
across the south half, each above its own ``out_data`` pins. Memory halos are
2 um. Standard-cell utilization is 62%, counted as cell area over the core area
less memories and halos.

The partition outline follows from the final cell area, counted as sign-off
counts it. The partition is 153.648 x 126.112 um, and holds 7,452 um2 of cells
at 61.7% of the core, with the memories and taps counted as sign-off counts
them (Tonalite-DNU Runs, R24).
Its pitch in the top, 155.648 um with a 2 um channel, is 16 pitches of the
top's M7 straps, and its height puts an M6 track one pitch inside the north edge
for the pins. With the 24 um west region, the 2 um margin and the 22 um of
strips, a partition of w x h gives a die of (6w + 36) x (h + 22), here 957.888 x
148.112 um (6.47:1). A channel of 2 um holds no rows, since the partitions keep
a 1 um halo, and the top's north-south wires run in the channels or cross the
partitions on M7.

The layout flow meets the target on this outline by recovering area on the
routed partition. After the ECO a last pass gives the setup slack left over
15 ps back as cell area: hold pads go to the smaller HB1xp67 delay cell, and
every cell off the clock network and the port paths goes down one size at a
time while its paths keep the margins. It took the cell area from 7,531 to
7,452 um2 (R24). Without it the partition read 62.3% (R20), and 62.0% by
outline alone would need 465 rows, a height of 126.752 um, the most that the
top's die-area goal (142,500 um2) allows, where the top's hold pads left the
record input's port paths 77 ps short of setup (R17). An earlier outline of
149.648 x 125.152 um, derived from a placement-time count, read 64.3% at
sign-off (R14).

The partitions own M1 to M6, so every long horizontal wire of the top runs in a
strip. The following table counts the nets that cross each strip at its busiest
cut in the placed top against the horizontal tracks that global routing leaves
(M2, M4 and M6 after the layer adjustments).

==============  ======  ======================  ================
Strip           Height  Nets at busiest cut     Tracks
==============  ======  ======================  ================
North           16 um   318 (centre)            about 640
South           6 um    120 (west)              about 240
==============  ======  ======================  ================

A 10 um north strip gave about 400 tracks, and global routing overflowed at its
centre. The counts are those of release 1.2.

The dose ceiling adds nets to the south strip. They are counted from the RTL in
the following table, with the crossing and the status unit in the west region,
the aligner at the centre and each copy of the working limit below the middle
lane of its half. The lane flags run to the aligner, and the word's flag runs
from the aligner to the west region.

============================  ========  ===============================================
Cut                           New nets  Nets that cross
============================  ========  ===============================================
edge of the west region       12        the transfer copy's ten limit bits and the load
                                        decision to the lower copy, the word's flag
lanes 0 and 1                 23        the same 12, the lower copy's ten bits to
                                        lane 0, lane 0's flag
lanes 1 and 2                 13        the lower copy's ten bits, the flags of lanes
                                        0 and 1, the word's flag
lane 2 and the aligner        14        the lower copy's ten bits, the flags of lanes
                                        0 to 2, the word's flag
the aligner and lane 3        13        the lower copy's ten bits, the flags of lanes
                                        3 to 5
lanes 3 and 4                 22        the lower copy's ten bits to the upper copy,
                                        the upper copy's ten bits to lane 3, the flags
                                        of lanes 4 and 5
lanes 4 and 5                 11        the upper copy's ten bits, lane 5's flag
============================  ========  ===============================================

The copies reset with their lanes, so no reset net is added. Even if all 23 fell
on the busiest cut of release 1.2, that cut would carry 143 nets against about
240 tracks. The top routes with no violation (Tonalite-DNU Runs, R36).

The partition routes on M1 to M6 with supply straps on M5 and M6 and pins on M6.
The top's signals use up to M7, and M8 and M9 carry only supply.

Each of the four clock pins (``clk_core`` and the three shift phases) feeds a
trunk of BUFx16f repeaters, 200 um apart on M6 and M7 at twice the width and
spacing, that runs along the north strip to the die's centre and splits there
to east and west. A tap hangs on the trunk over each partition's clock pin
column, over the west region and at the centre. The north, south and west strip
muxes are copied at each column, each copy taking the core and shift clocks from
taps of its column, so that the strips' registers share the trunk with the
partition beside them. The record input and the steering take one copy at the
centre. The register domain's two muxes stay in the west region, with the core
and phase c clocks reaching them through taps ahead of the muxes, so that
``clk_reg`` in func drives only its own short tree.

Delay cells (BUFx16f in SLVT) ahead of each tap bring every tap to one latency,
set by the farthest taps at the two ends. The tree stage sets them from placement
estimates, and extraction finds the westernmost taps up to 45 ps later,
since their path runs to the centre and back (Tonalite-DNU Runs, R14). The ECO
therefore moves each tap's chain by whole cells from the extracted latency at SS
and FF, toward one target that it chooses so that the worst tap lies nearest to
the mean of the core clock's taps at both corners. Only chain cells between the
first and the tap change, so the trunk wires stay as routed. Hold at the top is
repaired only on the extracted layout, by the ECO.

Input and output ports are timed against a reference register at the mean clock
arrival, with no common path credit, so every port path loses about a tenth of
the latency to the 5% derates, and port registers must lie within 33 ps of the
mean at every corner. Every data port has its own buffer. At the register port
in capture this leaves a window of about 110 ps of data delay at SS between
setup at SS and hold at FF, so its hold pads are SLVT buffers, whose delay
changes less between the corners than a delay cell's, and a register there
that still lacks setup room for a pad is swapped to SLVT.

The reference register is picked at each corner on its own, as sign-off times
one corner a session, so the layout flow gives every mode and corner a timing
mode of its own, and reads the routed parasitics before the constraints, so
that each reference register is picked on extracted arrivals. The ECO runs in
three passes on the routed top. The first balances the clock taps, which moves
the mean arrival, and branches each lane output tap from its partition's tap
chain, so that the lane outputs and their partition share most of their clock
path. The second repairs against the reference registers of the balanced tree.
The third takes its slacks from one-corner sessions of each mode: where a
padded register misses setup at SS it moves the cell that drives the pads to
SLVT and takes out pads while hold keeps 4 ps at each corner, it pads
registers and output ports with under 9 ps of hold at FF where setup has room,
and it takes SLVT cells back to LVT wherever setup through them keeps 25 ps
(Tonalite-DNU Runs, R21, R25 and R27). In shift, every scan flop takes its
scan input, so the register port's inputs are not timed to the register
file's data pins there.

12 Power
========

Supply bumps stand on a 50 um grid over the outline, VDD and VSS alternating, and
the top's grid feeds from them on M9. Static IR drop must be within 3% of the
supply at 1.25 times the power of either peak workload. At the workload's own
power that is 3% / 1.25 = 2.4%, shared as 0.9% in the partition and 1.5% at the
top, because the drops of the two levels add. The peak workloads are functional,
with every stack full in weighted mode, and shift, with random data through all
chains. Each 256x64 memory counts 3 mW and each 256x128 memory 5 mW, an estimate
from the abstract model.

The partition's grid ends in M6 straps every 5.4 um, which are its supply pins.
The top crosses them with M7 straps every 9.728 um, and carries the bumps' current
on M8 and M9 straps 2 um wide and 6.25 um apart, so that each 16 um pad covers
three straps of its net. The top's static analysis holds no partition grid and
draws a partition's current from the middle of each of its pin shapes, so the
partition gives each strap as pins one M7 pitch long, centred on the top's straps
of its net (Tonalite-DNU Runs, R13).

13 Size
=======

The first synthesis and placement set the planned size, given in the following
table as placed cells with taps, before the clock trees and hold repair
(Tonalite-DNU Runs, R1 and R2). The early estimates were 48,000 cells a partition
and 28,000 at the top. ``RESOLVERS`` = 8 comes nearest the partition estimate, and
the top's own logic needs fewer cells than estimated, so its planned size is
corrected here.

==================  ===========  ======================
Level               Cells        Memories
==================  ===========  ======================
Partition           47,000       4 (4,213 um2)
Top, own logic      17,000       none
Block               299,000      24
==================  ===========  ======================

The dose ceiling, 48 ten-bit compares and selects with the two copies of the
working limit and the clamp flags, was estimated at about 1,500 to 2,000 cells of
the top's own logic. It adds no cell to the partition. With it the top holds
18,091 placed cells, repair and clock cells included, so the planned size of the
top's own logic is corrected to 18,000 (Tonalite-DNU Runs, R39).
