.. ============================================================================
.. interface.rst : ports, registers and access outcomes
.. ============================================================================

========================
Tonalite-DNU Interface
========================

1 Ports
=======

The top's ports are listed in the following table. N is ``dnu_pkg::RESOLVERS``
(8), so ``pix_data`` is 480 bits wide.

=================  =====  =========  ============  ===============================
Port               Dir    Width      Clock         Function
=================  =====  =========  ============  ===============================
``clk_core``       in     1                        core clock, 1.5 GHz
``clk_reg``        in     1                        register clock, 100 MHz; a
                                                   period longer than 14.4 ns is
                                                   not supported
``clk_scan_a``     in     1                        shift phase a, rising at 0
``clk_scan_b``     in     1                        shift phase b, rising at 1.667 ns
``clk_scan_c``     in     1                        shift phase c, rising at 3.333 ns
``rst_core_n``     in     1          async         core reset, active low
``rst_reg_n``      in     1          async         register reset, active low
``rec_valid``      in     1          clk_core      beat valid
``rec_ready``      out    1          clk_core      beat taken at this edge
``rec_data``       in     128        clk_core      two records, bits 63:0 first
``pix_valid``      out    1          clk_core      output word valid
``pix_data``       out    60N        clk_core      six lanes of N doses
``pix_credit``     in     1          clk_core      one credit returned
``reg_req``        in     1          clk_reg       register request
``reg_we``         in     1          clk_reg       1 for a write
``reg_addr``       in     16         clk_reg       byte address
``reg_wdata``      in     32         clk_reg       write data
``reg_ack``        out    1          clk_reg       request done
``reg_rdata``      out    32         clk_reg       read data, valid with ack
``test_mode``      in     1          static        0 in operation, 1 in test
``scan_en``        in     1          static        1 shifts; 0 while test_mode is 0
``scan_in``        in     64         phase clock   chain inputs
``scan_out``       out    64         phase clock   chain outputs
=================  =====  =========  ============  ===============================

2 Record Input
==============

A beat is taken at a rising edge of ``clk_core`` where ``rec_valid`` and
``rec_ready`` are both high. ``rec_data`` and ``rec_valid`` must then be held
until that edge, and ``rec_valid`` may not fall before it. The record format and
the stream rules are in the specification (Tonalite-DNU Specification, sections 2
and 4).

``rec_ready`` is low while the core is in reset, until the core has taken its
first configuration copy after a core reset, while ``CTRL.ENABLE`` is 0, and
while the skid buffer behind the input register holds a beat. That happens when
the steering needs more than one cycle for a beat or waits for a partition's
input queue. A beat offered while ``rec_ready`` is low is not taken, and its
records are not seen.

``rec_ready`` is a register, so it falls at the third rising edge of
``clk_core`` after ``rst_core_n`` falls, or the fourth where ``rst_core_n``
falls within the setup window of an edge. A beat at that edge is not taken even
though ``rec_ready`` is still high, and beats taken at the edges before it are
lost with the rest of the record path (section 5).

3 Pixel Output
==============

``pix_valid`` marks a cycle in which ``pix_data`` holds one output word. Lane k,
bits 10N(k+1)-1 to 10Nk, is band k, and pixel i of a lane is at bits 10i+9 to 10i
of it. Words of a step leave in order, LINE_WORDS of them per step, and steps
leave in the order in which they complete. ``pix_valid`` is held low in shift
(``test_mode`` and ``scan_en`` both 1), because the chains then load the
output registers with scan data.

Every dose on ``pix_data`` has passed the dose ceiling (section 4.4), so it
never exceeds the working dose limit.

``pix_data`` holds the last word while ``pix_valid`` is low, except during a
core reset, where it can change up to the fifth rising edge of ``clk_core``
after ``rst_core_n`` falls, or the sixth where ``rst_core_n`` falls within the
setup window of an edge. It has no reset, and is unknown in a four-state
simulation until the first word.

``pix_valid`` is a register that resets from the core reset synchronizer, so it
is low from the third rising edge of ``clk_core`` after ``rst_core_n`` falls, or
the fourth where ``rst_core_n`` falls within the setup window of an edge, as
``rec_ready`` is (section 2). The words sent before that edge belong to the old
stream, and the blanker drops them with its buffer (section 7).

The block holds a credit count. It is loaded with ``CREDIT_INIT``, which is also
its limit, whenever the core loads its working configuration (Tonalite-DNU
Specification, section 7), that is after a core reset and while ``ENABLE`` is 0
with the block idle and every credit home. Each word sent uses a credit,
and no word is sent without one. Each cycle with ``pix_credit`` high returns one
credit. A credit and a word in the same cycle both apply. A credit that would
raise the count above the limit is ignored and sets ``STATUS.CREDIT_ERROR``.
The block judges a credit at the port, so a credit is taken only while a word
sent in its cycle or before has not yet been returned. A credit that comes
while a word that has taken its credit is still on its way to ``pix_data`` is
therefore ignored too. Between a core reset and the first load the limit is 0,
so every credit in that time is ignored and sets the bit. Counted from a core
reset, the words seen with ``pix_valid`` less the credits returned never exceed
the limit.

``CREDIT_COUNT`` reads the count (section 4.2). A word's credit leaves the count
at the fourth rising edge of ``clk_core`` before the edge that loads the word
onto ``pix_data``. A returned credit that is taken enters it at the second edge
after the edge that samples ``pix_credit``.

4 Register Port
===============

4.1 Protocol
------------

A request is ``reg_req`` high at a rising edge of ``clk_reg``, with ``reg_we``,
``reg_addr`` and ``reg_wdata`` valid with it. The master holds all four until it
sees ``reg_ack``, and then drops the request or presents the next one. The port
registers the request at the edge that takes it and decodes it at the next edge,
where a write changes its register and a read loads ``reg_rdata``. ``reg_ack`` is
high for exactly the cycle after the decode edge, and ``reg_rdata`` holds the read
value in that cycle and 0 in every other cycle.

The cycles of one access are given in the following table, for a request taken
at edge n.

=========  ===============================================================
Edge       Port
=========  ===============================================================
n          takes the request: ``reg_req`` high, no request in the decode
           stage and ``reg_ack`` low
n + 1      decodes it, then raises ``reg_ack`` (with ``reg_rdata`` for a
           read)
n + 2      ``reg_ack`` seen by the master, then low. The request pins are
           ignored at this edge.
n + 3      earliest edge that takes the next request
=========  ===============================================================

An access therefore takes three register cycles, and a master that presents a
request right after an edge sees its ack at the third edge after that. A request
held after its ack is taken as a new request at edge n + 3, so a request held
high throughout is taken every third cycle, and exactly once for each ack. The
port uses the values of ``reg_we``, ``reg_addr`` and ``reg_wdata`` at edge n
only. A request that has been taken is decoded and acknowledged even if
``reg_req`` falls or the other pins change after edge n.

``reg_ack`` stays low while the register domain is in reset. A request in the
decode stage when the reset arrives is dropped without an ack. A request held
through the reset is taken at the first edge after it, and acknowledged as above.
That edge is the third rising edge of ``clk_reg`` after ``rst_reg_n`` rises,
because the synchronizer takes two, or the fourth where ``rst_reg_n`` rises within
the setup window of an edge.

4.2 Registers
-------------

The registers are 32 bits wide at byte addresses. An address not in the following
table reads 0 and ignores writes, and so does a write to a read-only register.

=======  ================  ======  ==============  ====================================
Offset   Name              Access  Reset           Contents
=======  ================  ======  ==============  ====================================
0x00     ``ID``            RO      0x444E0802      block identifier, N in bits 15:8,
                                                   revision 2 in bits 7:0
0x04     ``CTRL``          RW      0               bit 0 ENABLE, record intake on
0x08     ``LINE_WORDS``    RW      4096 / N        bits 9:0, words per line; a write
                                                   stores bits 15:0 limited to 1 and
                                                   4096 / N
0x0C     ``CREDIT_INIT``   RW      16              bits 7:0, credits and their limit;
                                                   a write whose bits 7:0 are 0
                                                   stores 1
0x10     ``STATUS``        R/W1C   0               sticky bits below; bits 8 and 9
                                                   read only
0x14     ``DROP_COUNT``    RO      0               bits 15:0, records and shapes
                                                   dropped, saturating
0x18     ``CLOSE_COUNT``   RO      0               bits 15:0, lines closed by a later
                                                   step, saturating
0x1C     ``STEP_COUNT``    RO      0               bits 15:0, steps issued, wrapping
0x20     ``CREDIT_COUNT``  RO      0               bits 8:0, credits held now
0x24     ``DOSE_LIMIT``    RW      0x3FF           bits 9:0, dose ceiling; a write
                                                   stores bits 9:0 as they are
=======  ================  ======  ==============  ====================================

Bits outside the fields read 0, and a write stores only the field. A read of
``CTRL``, ``LINE_WORDS``, ``CREDIT_INIT`` or ``DOSE_LIMIT`` returns the
register's own value at once, whether or not the core has taken it.
``DROP_COUNT`` counts each record that the steering drops and each shape that a
partition drops, ``CLOSE_COUNT`` each line that a record of a later step closes,
and ``STEP_COUNT`` each ``step_go``, whether its step completed or was closed.

Revision 1 of the block reads 0x444E0801 in ``ID`` and has neither
``DOSE_LIMIT`` nor ``DOSE_CLAMPED``. Its offset 0x24 reads 0 and ignores writes,
and its ``STATUS`` bit 6 reads 0.

The bits of ``STATUS`` are given in the following table. A sticky bit is set by
its event in the core and cleared by writing 1 to it.

=====  ==================  ================================================
Bit    Name                Set by
=====  ==================  ================================================
0      ``CREDIT_ERROR``    a credit above the limit
1      ``ORDER_DROP``      a shape dropped for its order
2      ``OVERLAP_DROP``    a shape dropped as the ninth overlap
3      ``CAPACITY_DROP``   a shape dropped as the 256th of its line
4      ``STEP_DROP``       a record dropped by the steering
5      ``LINE_CLOSED``     a line closed by a record of a later step
6      ``DOSE_CLAMPED``    a word sent with at least one dose lowered by
                           the dose ceiling (section 4.4)
8      ``CORE_READY``      read only: the core is out of reset and has its
                           configuration copy, about 60 ns after
                           ``rst_core_n`` rises
9      ``BUSY``            read only: a record or word is in flight, a
                           partition builds or sweeps a line, or a step
                           has begun and not all six of its lines have
                           ended
=====  ==================  ================================================

Bit 7 and bits 31 to 10 read 0.

4.3 Crossing
------------

The configuration registers live in the register domain. The crossing carries
them to the core in a continuous four-phase loop and brings back a snapshot of
the core's sticky bits, counters and state. A read of a core value returns the
snapshot of the last completed loop. Each direction passes a two-flop
synchronizer twice in a loop, so at the nominal clocks a loop takes six register
cycles (60 ns). The core
takes the configuration copy and its snapshot at one edge, two or three core
cycles after the loop starts, and the register side reads that snapshot from
the third register edge of the loop. A write therefore reaches the core at most
one loop and three core cycles after its ack, and a read returns core values
that are three to nine register cycles old. In capture both sides run on
``clk_core``: a loop takes 12 core cycles, and a read returns core values 4 to
15 core cycles old.

The register side copies ``CTRL``, ``LINE_WORDS``, ``CREDIT_INIT``,
``DOSE_LIMIT`` and the pending ``STATUS`` clears at the register edge at which
it starts a transfer, its copy edge, and the core takes only that copy. A write
decoded at the copy edge changes its register but not the copy, so it goes to
the core with the next transfer.

After a core reset the core takes no transfer for 64 core cycles (Tonalite-DNU
Specification, section 9). With the reset synchronizer and pipeline, the first
transfer comes about 46 ns after ``rst_core_n`` rises, and ``CORE_READY`` reads 1
two register edges later.

4.4 Dose Ceiling
----------------

Every dose on ``pix_data`` is the lower of the pixel's resolved dose and the
working dose limit, in max mode and in weighted mode alike. The ceiling acts on
the resolved dose, after the weighted mean has been rounded, and never on the
doses of the shapes. A dose equal to the limit stays as it is and does not
count as lowered. The reset value 0x3FF therefore leaves every dose as resolved,
and a limit of 0 makes every dose 0.

The working dose limit is the core's own copy of ``DOSE_LIMIT``. It belongs to
the working configuration with ``LINE_WORDS`` and ``CREDIT_INIT``, and is loaded
with them whenever the core loads its working configuration (Tonalite-DNU
Specification, section 7), that is at the first transfer after a core reset and
at a later transfer that arrives while the core's own ``ENABLE`` is 0 with the
block idle and every credit home. The ``ENABLE`` that decides is the one that
the core holds when the transfer arrives, so a transfer that carries
``DOSE_LIMIT`` with the first ``ENABLE`` = 1 loads it. A load takes the value
that its transfer carries (section 4.3). A write of ``DOSE_LIMIT`` while
``ENABLE`` is 1 reads back at once but changes no dose until the next load, so
no line ever leaves under two limits. Between a core reset and the first load
the working limit is 0x3FF, and no word leaves in that time. No register reads
the working limit.

The core holds the working limit in two copies, one for lanes 0 to 2 and one
for lanes 3 to 5. The first takes the load, and the second takes the first's
value one cycle later. A load comes only with the block idle or after a core
reset, before any word can leave, so no word can see that lag, and every dose of
a word is capped by the same limit (Tonalite-DNU Specification, section 5.6).

``STATUS.DOSE_CLAMPED`` is set by every word that leaves with ``pix_valid`` high
and at least one of its 6N doses lowered by the ceiling. Only words that leave
count, so a word that a partition holds while it waits to be sent never sets the
bit, whatever its doses. The bit is set at the fifth rising edge of ``clk_core``
after the edge that loads the word onto ``pix_data``, and it is cleared like the
other sticky bits.

Each reset acts on the register and on the working limit as the following table
gives.

================  ===================  ==========================================
Reset             ``DOSE_LIMIT``       Working limit
================  ===================  ==========================================
``rst_reg_n``     0x3FF                keeps its value until the first load from
alone                                  a transfer started after the reset, which
                                       takes the value that ``DOSE_LIMIT`` then
                                       holds. With ``ENABLE`` now 0 that load
                                       comes once the block is idle with every
                                       credit home.
``rst_core_n``    keeps its value      0x3FF from the reset until the first
alone                                  transfer after it, which loads
                                       ``DOSE_LIMIT`` before any word can leave
both              0x3FF                0x3FF, and the first transfer after the
                                       core reset loads ``DOSE_LIMIT``, which is
                                       0x3FF unless it has been written since
================  ===================  ==========================================

5 Accesses That Meet
====================

The outcome of requests that meet on one register or resource is given in the
following table.

=============================================  ============================================
Case                                           Outcome
=============================================  ============================================
W1C of a ``STATUS`` bit                        the bit reads 0 at once; the clear reaches
                                               the core at the next transfer
W1C and an event of that bit at the core edge  the event is kept; the bit reads 0 after
that applies the clear                         that transfer and 1 after the next one
W1C of ``DOSE_CLAMPED`` and a clamped word     the event is kept, as for every sticky bit.
loaded onto ``pix_data`` at the fifth          The bit reads 0 after that transfer and 1
``clk_core`` edge before the core edge that    after the next one. A clamped word loaded
applies the clear                              earlier is cleared with the bit, and one
                                               loaded later sets it again after the clear.
two W1C writes before one transfer             both clears apply at that transfer
write of ``LINE_WORDS``, ``CREDIT_INIT`` or    held in the register; the core takes it once
``DOSE_LIMIT`` while ``ENABLE`` is 1 or words  ``ENABLE`` is 0, the block is idle and every
are in flight                                  credit is home
``LINE_WORDS``, ``CREDIT_INIT`` or             the transfer that first carries ``ENABLE`` =
``DOSE_LIMIT`` written, then ``ENABLE`` set    1 loads the values written before it
to 1 while the block is idle
write of ``DOSE_LIMIT`` decoded at the copy    stored, and read back at once. The transfer
edge of a transfer from which the core loads   carries the value from before the write, and
its working configuration                      the load takes that value. The write goes to
                                               the core with the next transfer, and the next
                                               load takes it.
``ENABLE`` cleared while a step is open        the intake stops at the next transfer; beats
                                               already taken are built, and the step
                                               completes only when its last records arrive
                                               after ``ENABLE`` is set again
``pix_credit`` and a word sent in one cycle    both apply
``pix_credit`` with no word sent and not yet   ignored; sets ``CREDIT_ERROR``
returned, also while a popped word is on its
way to ``pix_data``, or between a core reset
and the first load
two records of one band in one beat            taken in two cycles, lower slot first
register access during a core reset            served; core values are the last snapshot,
                                               ``CORE_READY`` reads 0
register access in the first cycle after a     served normally
reset
record beat during a core reset                not taken; at the first three ``clk_core``
                                               edges ``rec_ready`` can still be high
                                               (section 2)
core reset during a crossing transfer          the core takes a transfer only after the
                                               reset and its wait of 64 core cycles, with
                                               the copy made at that transfer's copy edge.
                                               No value is half taken.
configuration write during a core reset        stored, and read back at once. The first
                                               transfer after the reset carries it only if
                                               its copy edge came after the write, because
                                               a transfer started before or during the
                                               reset waits for the core. A write that it
                                               misses goes with the next transfer, which
                                               loads it while ``ENABLE`` is 0. With
                                               ``ENABLE`` at 1 it waits for the next load.
register reset during a crossing transfer      the core keeps its copy until the next
                                               transfer, which carries the reset values
both resets, overlapping in any way, once      each domain as after its own reset
``rst_reg_n`` has fallen no later than
``rst_core_n`` rose at power-up or after test
register reset alone, ``DOSE_LIMIT`` holding   ``DOSE_LIMIT`` reads 0x3FF from the first
a value V other than 0x3FF                     access after the reset. Words keep leaving
                                               under V until the first load from a
                                               transfer started after the reset, and every
                                               word after it leaves under 0x3FF unless
                                               ``DOSE_LIMIT`` is written again. A step still
                                               open when ``ENABLE`` falls keeps the block
                                               busy, so the load then waits until
                                               ``ENABLE`` is set again, the step completes
                                               and ``ENABLE`` is cleared once more.
core reset alone, ``DOSE_LIMIT`` holding a     ``DOSE_LIMIT`` reads V throughout. The first
value V other than 0x3FF                       transfer after the reset loads V, and every
                                               word after the reset leaves under V.
both resets, ``DOSE_LIMIT`` holding a value    ``DOSE_LIMIT`` reads 0x3FF after the register
V other than 0x3FF                             reset, and every word after the core reset
                                               leaves under 0x3FF unless ``DOSE_LIMIT`` is
                                               written again
=============================================  ============================================

6 Test Modes
============

The modes are selected at the ports as the following table gives.

===========  =============  ===========  =========================================
Mode         ``test_mode``  ``scan_en``  Ports
===========  =============  ===========  =========================================
func         0              0            as sections 2 to 5
capture      1              0            as sections 2 to 5, with the register
                                         port on ``clk_core``
shift        1              1            ``pix_valid`` low, every other output
                                         shows a flop of its chain
===========  =============  ===========  =========================================

``scan_en`` must be 0 whenever ``test_mode`` is 0, because it drives the select
pin of every scan flop directly. Shifting leaves every register arbitrary, so
both resets must be applied after test and before operation, with ``rst_reg_n``
falling no later than ``rst_core_n`` rises (Tonalite-DNU Specification,
section 9). The chains are
described in the integration notes (Tonalite-DNU Integration Notes, section 8).

7 Integration
=============

The blanker must clear this quadrant's buffer on ``rst_core_n``, because a core
reset empties the pixel link and restarts the credit count. Software writes
``LINE_WORDS``, ``CREDIT_INIT`` and ``DOSE_LIMIT`` before setting
``CTRL.ENABLE``, and changes them only after clearing it, because the core loads
them only while its own ``ENABLE`` is 0. Every clock must be stopped while
``test_mode`` or ``scan_en`` changes, because the clock multiplexers are plain
AND-OR gates.
