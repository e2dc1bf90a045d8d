.. ============================================================================
.. integration.rst : notes for placing the block in the ASIC
.. ============================================================================

===============================
Tonalite-DNU Integration Notes
===============================

1 Design
========

Tonalite-DNU is the dose normalizer of one beam-array quadrant, so the ASIC
holds four of these blocks, one a quadrant. Each block is a hardened top
(``tonalite_dnu``) with six band partitions (``dnu_band``) in a row. Its
function, clocks and floorplan are given in the specification (Tonalite-DNU
Specification), and what is seen at its ports and registers in the interface
description (Tonalite-DNU Interface).

The partition's layout is that of run R24, unchanged in release 1.4. The top's
is release 1.4's, built anew from one RTL by the layout flow on the floorplan,
outline, pins and partitions of release 1.2, with six copies of the partition
of R24. R39 rebuilt both levels with ``make signoff`` from a clean clone, and
its sign-off gave SIGNOFF PASS at both levels. The project's own checks and
flat timing of both levels pass, and the pending list is empty. Every figure
below was measured in R39, unless it names another run, and section 14 gives
the run of each group of figures. Section 12 gives what releases 1.3 and 1.4
change.

2 Outline and Layers
====================

The die is 957.888 x 148.112 um. Its long edges face the fracture decoder
(north) and the blanker serializer (south), and the clock, register and scan
pins stand on the west edge. Only this orientation (R0) was built and checked.

The block uses every metal layer over its whole outline. Signals run up to
M7, the partitions own M1 to M6, and M8 and M9 carry only the supply, with M9
straps as the supply pins. No wire of the chip may therefore cross the block,
and its signal pins are reached at the die edges.

3 Ports
=======

The pins of the routed top are listed in the following table by edge and
layer, counted from the PINS section of its DEF (R39). Every signal pin is a
0.024 x 0.084 um shape on the edge, and positions are pin centres. The record,
west and scan pins stand 0.48 um apart, and each pixel lane follows the
``out_data`` pins of its partition.

======  =====  =================================================  =====  ============================
Edge    Layer  Ports                                              Pins   Position (um)
======  =====  =================================================  =====  ============================
north   M5     ``rec_valid``, ``rec_ready``, ``rec_data``         130    x 447.756 to 509.676
south   M5     ``pix_data``, lane k below ``u_band``\ k           480    x 30.876 to 950.268
south   M5     ``pix_valid``, ``pix_credit``                      2      x 489.948 and 490.428
west    M4     ``clk_core``, ``clk_scan_a`` to ``clk_scan_c``,    11     y 140.124 down to 135.324
               ``rst_core_n``, ``test_mode``, ``scan_en``,
               ``clk_reg``, ``rst_reg_n``, ``reg_req``,
               ``reg_we``
west    M4     ``reg_addr``, ``reg_wdata``, ``reg_ack``,          81     y 134.844 down to 96.444
               ``reg_rdata``
west    M4     ``scan_in[63:0]``                                  64     y 2.988 up to 33.228
west    M4     ``scan_out[63:0]``                                 64     y 33.708 up to 63.948
die     M9     ``VDD``, ``VSS``                                   2      153 and 152 straps (section 9)
======  =====  =================================================  =====  ============================

Each pixel lane stands under the ``out_data`` pins of its partition. The lanes'
spans are given in the following table.

====  ====================  ========================
Lane  ``pix_data`` bits     x (um)
====  ====================  ========================
0     79:0                  30.876 to 172.044
1     159:80                186.492 to 327.708
2     239:160               342.156 to 483.324
3     319:240               497.820 to 638.988
4     399:320               653.436 to 794.652
5     479:400               809.100 to 950.268
====  ====================  ========================

4 Clocks
========

``clk_core`` and each shift phase feed a trunk that runs along the north strip
to the die's centre, and delay cells ahead of the taps bring every register to
one latency (Tonalite-DNU Specification, section 11). The balance pass of the
layout's ECO stage sets the number of delay cells at each tap from the
extracted latency at SS and FF, and in R39 it left the worst tap 16.8 ps from
the taps' mean (619.4 ps at SS, 430.7 ps at FF). ``clk_reg`` drives a short
tree of its own in the west region. The latency from each clock pin to the
registers is given in the following table, from the extracted clock reports of
R39 (``make top-clock-report``). A partition's registers are counted as the
arrival at its clock pin plus the insertion of its timing view (193.9 to
238.0 ps at SS, 129.8 to 152.9 ps at FF). The view holds that insertion for
``clk_core`` only, so the partition figures of the shift phases are estimates.

============================  =======  ==============  ==============  ==============  ==============
Clock                         Period   Top, SS (ps)    Partitions, SS  Top, FF (ps)    Partitions, FF
============================  =======  ==============  ==============  ==============  ==============
``clk_core``                  666.6    588.3 to 640.4  582.5 to 654.1  418.4 to 454.9  423.9 to 454.3
``clk_core``, register        666.6    609.5 to 615.7                  421.2 to 426.3
domain in capture
``clk_reg``                   10,000   210.8 to 216.9                  121.7 to 126.9
``clk_scan_a``                5,000    596.2 to 638.5  585.6 to 642.1  413.2 to 437.9  413.1 to 448.1
``clk_scan_b``                5,000    588.6 to 635.9  592.9 to 650.2  419.3 to 448.6  420.2 to 446.4
``clk_scan_c``                5,000    596.4 to 633.1  596.3 to 649.6  428.8 to 452.7  423.0 to 452.5
============================  =======  ==============  ==============  ==============  ==============

The port budgets of section 7 count from the mean clock arrival at the top's own
registers, so a chip-level clock tree should take each clock pin as a sink with
that mean as its insertion. The means and the spread of the port registers about
them (the port register skew), as the top's sign-off of R39 measured them, are
given in the following table. The skew limit is 5% of the period.

========  ==============  ============================  ==============================
Mode      Clock           Mean arrival, SS / TT / FF    Port register skew, SS / TT /
                          (ps)                          FF (ps), limit
========  ==============  ============================  ==============================
func      ``clk_core``    629.0 / 502.9 / 435.6         17.1 / 11.8 / 13.8, 33.3
func      ``clk_reg``     224.6 / 161.7 / 128.4         3.5 / 1.5 / 2.0, 500
capture   ``clk_core``    628.3 / 502.4 / 434.9         17.8 / 12.3 / 14.5, 33.3
shift     ``clk_scan_a``  633.0 / 501.9 / 432.1         10.4 / 9.0 / 10.7, 250
shift     ``clk_scan_b``  625.9 / 504.0 / 438.1         14.8 / 11.3 / 10.7, 250
shift     ``clk_scan_c``  643.4 / 522.6 / 456.0         4.4 / 3.7 / 2.9, 250
========  ==============  ============================  ==============================

Every skew is within its limit. The widest of ``clk_core`` is 17.8 ps at SS in
capture, at the aligner's ``pix_valid`` register, 15.6 ps inside the limit. In
shift the widest is 14.8 ps on ``clk_scan_b`` at SS, at a pixel output register
of lane 3. The earliest of the top's own registers at sign-off, the lower copy
of the working dose limit at 598.4 ps on ``clk_core`` at SS, are no port
registers, so no port budget counts from them.

5 Modes
=======

``test_mode`` and ``scan_en`` select the mode, and the constraints fix both pins
in each mode by case analysis. The clocks that run and those held low are
given in the following table.

=======  =============  ===========  =====================  ============  ================
Mode     ``test_mode``  ``scan_en``  ``clk_core``           ``clk_reg``   Shift phases
=======  =============  ===========  =====================  ============  ================
func     0              0            runs, 666.6 ps         runs, 10 ns   held low
capture  1              0            capture pulses at      not used      held low
                                     666.6 ps, also to
                                     the register domain
shift    1              1            held low               not used      run, 5 ns
=======  =============  ===========  =====================  ============  ================

The constraints hold the phase clocks low in func and capture and ``clk_core``
low in shift, because the partitions' timing views cannot show the partitions'
own clock multiplexers. The chip must hold these clocks low in the same modes.
``scan_en`` drives every
scan flop's select pin directly, so it must be 0 whenever ``test_mode`` is 0.
The clock multiplexers are AND-OR gates, so every clock must be stopped while
``test_mode`` or ``scan_en`` changes.

In shift the north strip runs on ``clk_scan_a``, the south strip on
``clk_scan_b``, and the west region with the register domain on ``clk_scan_c``.
Partition k shifts its resolvers on phase k mod 3 and the rest on phase
(k + 1) mod 3. Every clock gate opens in shift, because its test enable takes
``scan_en``.

6 Resets
========

Both resets are asynchronous and active low. Each is synchronized by two flops
in its own domain, and every flop resets synchronously, so the domain's clock
must run while its reset is low. At power-up and after test, ``rst_reg_n`` must
fall no later than ``rst_core_n`` rises. After that the resets may overlap in
any way. Their minimum lengths come from the synchronizer and the crossing
(Tonalite-DNU Specification, section 9), and are given with what each reset
does alone in the following table.

===============  ======================  ===============  ===============================================
Reset            Synchronized by         Minimum low      Alone
===============  ======================  ===============  ===============================================
``rst_core_n``   ``clk_core``            4 core cycles    Empties the partitions, the record path and the
                 (``clk_scan_c`` in      (2.67 ns)        pixel link and holds ``rec_ready`` and
                 shift)                                   ``pix_valid`` low from the third edge after the
                                                          pin falls. The credit count restarts from
                                                          ``CREDIT_INIT`` once the core has its
                                                          configuration copy, about 46 ns after the reset
                                                          ends (Tonalite-DNU Interface, section 4.3). The
                                                          register port goes on answering.
``rst_reg_n``    ``clk_reg``             4 register       Returns the registers to their reset values, so
                 (``clk_core`` in        cycles (40 ns)   ``ENABLE`` = 0 stops the intake at the next
                 capture,                                 transfer. Accepted steps leave under the
                 ``clk_scan_c`` in                        credits. The sticky bits, counters, ``BUSY``
                 shift)                                   and ``CREDIT_COUNT`` read 0 until the next
                                                          transfer, and ``CORE_READY`` reads 1. The
                                                          working dose limit keeps its value until the
                                                          next load (section 12).
===============  ======================  ===============  ===============================================

A core reset alone discards the words that the blanker still holds from the
count, so the blanker must clear this quadrant's buffer on the same reset.
Shifting leaves every register arbitrary, so both resets must follow a test
before operation. The constraints bound each reset pin to one core period up
to its synchronizer and check no hold there, so the chip may drive the pins
from any clock.

7 Port Budgets
==============

Each interface may spend the share of its clock's period given in the following
table outside the block, as input delay before the pin and as output delay after
it. The shares come from the specification's targets and, for the modes that the
targets leave open, from the sign-off configuration
(``signoff/tonalite_dnu.toml``). Each delay counts from the mean clock arrival
at the top's own registers (section 4).

=================  =======================  ======================  ======================  ======================
Interface          Ports                    func                    capture                 shift
=================  =======================  ======================  ======================  ======================
Record input       ``rec_valid``,           40% of ``clk_core``,    40% of ``clk_core``,    40% of ``clk_scan_a``,
                   ``rec_data``,            266.6 ps                266.6 ps                2,000 ps
                   ``rec_ready``
Pixel output       ``pix_valid``,           45% of ``clk_core``,    45% of ``clk_core``,    45% of ``clk_scan_b``,
                   ``pix_data``,            300.0 ps                300.0 ps                2,250 ps
                   ``pix_credit``
Register port      ``reg_*``                50% of ``clk_reg``,     50% of ``clk_core``,    50% of ``clk_scan_c``,
                                            5,000 ps                333.3 ps                2,500 ps
Scan data          ``scan_in``,             50% of ``clk_core``,    50% of ``clk_core``,    50% of the chain's
                   ``scan_out``             333.3 ps, not timed     333.3 ps, not timed     phase, 2,500 ps
Resets             ``rst_core_n``,          666.6 ps to the         666.6 ps                666.6 ps
                   ``rst_reg_n``            synchronizer
=================  =======================  ======================  ======================  ======================

Every minimum delay is 0, so the chip must hold an input until after the clock
edge at the port registers, and may take an output from that edge. The
constraints drive every input through a BUFx4_ASAP7_75t_R and load every
output with 10 fF. The scan ports are not timed in func and capture, where no
flop takes its scan input, and ``scan_out`` must not be sampled outside shift.
In shift the register port's inputs keep their budget but are not timed to the
register file, whose flops then take their scan inputs.

8 Scan Chains
=============

The block has 64 chains, ten in each partition and four of the top's own flops,
and 57,880 flops in all. Every flop is an SDFH cell, which has only an inverted
output, so every stage inverts. The ports of the chains are given in the
following table.

==============================  ===============================================
Ports                           Chain
==============================  ===============================================
``scan_in[10k+j]``,             chain j of ``u_band``\ k (k 0 to 5, j 0 to 9)
``scan_out[10k+j]``
``scan_in[60]`` to ``[63]``,    the top's chains 0 to 3
``scan_out[60]`` to ``[63]``
==============================  ===============================================

Each partition has 919 flops on every chain, 3,514 in its resolver domain and
5,676 in the rest. A chain may cross from the resolvers to the rest, and only
that way, through a lockup latch (DLLx1_ASAP7_75t_R) on the sender's clock. The
latch is transparent while that clock is low, so it holds the sender's bit for
half a period after its edge. The chains of a partition are given in the
following table.

=======  ==============================  ==================  ==================
Chain    Flops                           ``scan_in`` phase   ``scan_out`` phase
=======  ==============================  ==================  ==================
0 to 2   919 resolver                    resolver            resolver
3        757 resolver, lockup latch      resolver            rest
         ``scan_lockup_3``, 162 rest
4 to 9   919 rest                        rest                rest
=======  ==============================  ==================  ==================

The phases of each partition are given in the following table. In every cycle
phase a shifts first, then b, then c. A crossing from c to a therefore adds one
bit to chain 3 in partitions 2 and 5 (Tonalite-DNU Specification, section 10).

=========  ==============  ==========  ======================  ==============
Partition  Resolver phase  Rest phase  Scan port of chain 3    Shift cycles
                                                               of chain 3
=========  ==============  ==========  ======================  ==============
0          a               b           3                       919
1          b               c           13                      919
2          c               a           23                      920
3          a               b           33                      919
4          b               c           43                      919
5          c               a           53                      920
=========  ==============  ==========  ======================  ==============

The top's chains are given in the following table. A chain of an odd number of
flops gives its data back inverted at ``scan_out``, as every partition chain
does.

=====  =====  =========================================  ============  ============
Port   Flops  Phases in chain order                      Shift cycles  At scan_out
=====  =====  =========================================  ============  ============
60     685    a                                          685           inverted
61     685    a                                          685           inverted
62     685    278 on a, ``scan_lockup_62_ab``, 407 on b  685           inverted
63     685    197 on b, ``scan_lockup_63_bc``, 488 on c  685           inverted
=====  =====  =========================================  ============  ============

Phase a shifts 20,028 flops (34.6%), phase b 18,984 (32.8%) and phase c 18,868
(32.6%), against the specification's 36%. The partition's chains are equal, and
so are the top's. These chains were read from the stitch reports of R24 and
R39. The shift simulation of the routed netlists (``make check-scan-top``) ran
on the layouts of R39, and shifted a pattern through all 64 chains with no
error. No test patterns were generated, so the fault coverage is not
known.

9 Supply and Bumps
==================

The supply pins are the M9 straps, 2 um wide and 146.898 um long, one of each
net every 6.25 um. The VDD straps are centred at x = 4.75 + 6.25 n um for n from
0 to 152, and the VSS straps 3 um east of them for n from 0 to 151. The bumps
stand on a 50 um grid, and the grid script writes them with the layout
(``build/pnr/tonalite_dnu/power_sources.toml``). Their places are given in the
following table.

=================  ============================================================
Item               Value
=================  ============================================================
Centres            x = 25 + 50 i um (i 0 to 18), y = 25 + 50 j um (j 0 to 2)
Net                VDD where i + j is even (29 bumps), VSS elsewhere (28)
Pad                16 um, over three M9 straps of its net
Feed points        three on each of those straps, at the centre and 5.333 um
                   above and below it (261 for VDD, 252 for VSS)
=================  ============================================================

The IR analysis feeds the grid at those points only, so the chip's bumps must
stand there, or the analysis must be run again on the chip's own bump map.
The power is given in the following table with the run that measured it, at TT
with the activity of the bench's workloads. It rests on the SRAMs' abstract
figures of 3 mW for each 256x64 and 5 mW for each 256x128, and is an
estimate.

==========  ==============  ==================  ==================================
Workload    Block (mW)      Each partition      Note
                            (mW)
==========  ==============  ==================  ==================================
func        352.9 (R39)     56.1 (R39)          every stack full, weighted mode;
                                                the top's own cells 16.1 mW
shift       186.2 (R39)     30.2 (R39)          the top's own cells 5.19 mW and
                                                each partition at its shift power
==========  ==============  ==================  ==================================

The top's sign-off of the shift workload counts each partition at its func
power and reads 342.0 mW. The block's shift figure above adds the top's own
cells to six times the partition's shift power instead.

10 IR Drop
==========

The specification allows 3% of the supply at 1.25 times the power of either
workload. At the workload's own power that is 2.4%, shared as 0.9% in the
partition and 1.5% at the top (Tonalite-DNU Specification, section 12). Each
level's static analysis holds its supply ideal at its own boundary: the
partition at its M6 pins, and the top at the bump feed points, where it draws
each partition's current from the partition's pins. A cell in a partition
therefore sees the top's drop at the partition's pins plus the partition's own
drop. The drops at 0.7 V are given in the following table, all from R39. The
drop at the partitions' pins was read from the top's IR maps at the six
partition instances, and the sums combine the two levels.

====================================  =================  =================  =======
Drop                                  func, VDD / VSS    shift, VDD / VSS   Limit
====================================  =================  =================  =======
Partition, own                        0.49% / 0.53%      0.12% / 0.12%      0.9%
Top, own                              1.32% / 1.07%      0.45% / 0.38%      1.5%
Top, at the partitions' pins          0.39% / 0.33%      0.37% / 0.33%
Partition cells, pins plus own        0.87% / 0.85%      0.49% / 0.44%
Sum of the two levels' worst drops    1.81% / 1.60%      0.57% / 0.50%      2.4%
Sum at 1.25 times the power           2.26% / 2.00%      0.71% / 0.62%      3%
====================================  =================  =================  =======

In R39 the worst drop of the block was at a repeater of the ``clk_core`` trunk
at the die's centre in the north strip (9.2 mV on VDD, 7.5 mV on VSS), not in a
partition. The partition's own worst is 3.7 mV on VSS, at a leaf clock buffer
beside ``u_int_a``, and 3.4 mV on VDD, at a clock buffer of ``u_stk_b`` at its
north edge. The sum of the two levels' worst drops bounds the drop at every
cell, because a drop can add only at a partition's pins. The top's shift run
counts each partition at its func power, so its shift figures are high.

The specification shares the whole 3% between the two levels, and the top's
analysis holds the bumps ideal, so no share is left for the drop above the
bumps. With the figures above, the block leaves 0.74% of the supply at 1.25
times its functional power, the binding workload. A chip whose supply budget
counts the package and the bumps against the same 3% may spend up to that much
above the block while these figures stand. Every figure here is an estimate,
because the power rests on the SRAMs' abstract figures and typical-only views
and on activity from a simulation without cell delays.

11 Views
========

11.1 Partition
--------------

The top is built and signed off with the partition's views, not its netlist.
The views and their use at the top are given in the following table.

===============================  =====================================  ======================================
View                             Content                                Use at the top
===============================  =====================================  ======================================
``dnu_band.lef``                 153.648 x 126.112 um outline, 190      floorplan (six instances, each lane's
                                 signal pins on M6, supply pins on M6   pins placed under its ``out_data``),
                                 in pieces one M7 pitch long, M1 to     placement, routing and the grid's M6
                                 M6 blocked over the outline            to M7 vias
``dnu_band_slow.lib``,           one cell a corner, the func view       clock tree balance against the
``dnu_band_typical.lib``,        joined with the shift view; the        insertion, timing repair, and the
``dnu_band_fast.lib``            ``clk_core`` arcs also serve capture   top's sign-off timing
``final.gds``                    the partition's layout, with empty     merged into the top's GDS
                                 SRAM cells
``final.v`` and its parasitics   routed netlist and SPEF by corner      flat timing of both levels, scan shift
                                                                        simulation of the top
sign-off report                  verdict (PASS in R39), power at each   the top's sign-off requires its
                                 workload                               PASS, and counts each partition at
                                                                        its power
===============================  =====================================  ======================================

Each view is written in a session of one corner and mode, and without the
inputs' driving cell. Each scan input's buffer stands at its pin, so that the
pin carries one cell's load and the wire to the chain lies inside the view's
arcs. Flat timing of R39 agreed with the top by views within 1.3 ps on every
partition pin in func and capture, and within 3.8 ps in shift, against the
check's 5 ps.

11.2 Top
--------

The chip receives the top's GDS with the six partitions merged, its routed
netlist, its parasitics at SS, TT and FF, the constraints of the three modes
(``constraints/tonalite_dnu.sdc``, which takes its mode from ``SIGNOFF_MODE``)
and the bump list of section 9. The SRAM cells in the GDS are empty, because
the kit's SRAMs have no layout, so the chip must merge real SRAMs of the same
abstract. ``make views`` also writes the top's abstract (LEF), nine timing
models and one SDC file a mode, each from the final layout.

Each mode has a timing model of its own at each corner, because the clocks
that time the ports differ between the modes. The model to be read in each
mode is given in the following table, where CORNER is ``slow``, ``typical`` or
``fast``. Every model holds one cell, ``tonalite_dnu``, in the library of the
file's name.

=========  ======================================  =================================  ==============================
Mode       Model (``build/views/tonalite_dnu/``)   Clocks with arcs                   Register port timed by
=========  ======================================  =================================  ==============================
func       ``tonalite_dnu_func_CORNER.lib``        ``clk_core``, ``clk_reg``          ``clk_reg``
capture    ``tonalite_dnu_capture_CORNER.lib``     ``clk_core``                       ``clk_core``
shift      ``tonalite_dnu_shift_CORNER.lib``       ``clk_scan_a`` to ``clk_scan_c``   ``clk_scan_c``
=========  ======================================  =================================  ==============================

A model must not be read in another mode. In capture the register port runs
on ``clk_core``, which reaches the register file about 400 ps later than
``clk_reg`` does at SS (section 4), so the func model is far off there. At SS
the hold constraint of ``reg_addr[0]`` spans 42.6 to 127.1 ps over the slew
table of the func model and 461.2 to 563.0 ps over that of the capture model
(R39).

The models are written without the inputs' driving cell and without clock
uncertainty. Their setup and hold constraints include the block's 5% OCV
derate, and their clock-to-output arcs do not, so the chip must apply a
derate of 0.95 early and 1.05 late to the models' delay arcs and none to their
constraints. Each output pin carries the block's own load on its net as its
capacitance, which the chip's timing adds to the load that it sees. The models
also carry the following arcs that the block's constraints do not time:

* ``scan_out`` against ``clk_core`` in func and capture, where the constraints
  cut it by a false path, because the model writer drops exceptions that end
  at a pin.
* A plain setup constraint of ``rst_core_n`` and ``rst_reg_n`` against their
  clocks, in place of the one-period bound on the reset wire.
* The register port's inputs against ``clk_scan_c`` in shift, where the
  constraints leave the register file's data pins untimed from them, because
  every scan flop takes its scan input then.

``make views`` compares each model with a session of the routed netlist and its
parasitics in the model's own mode and corner, at 10 fF on every output. On
the layout of R39 every setup and hold constraint agreed within 0.01 ps and
every clock-to-output arc within 2.19 ps, against a limit of 3 ps, with no arc
missing or extra.
Arcs through the partitions rest on the partitions' views, and arcs through
the memories on their typical-only views, so these are estimates.

12 Changes since Release 1.2
============================

Release 1.3 caps every dose on ``pix_data`` at a programmable limit
(Tonalite-DNU Specification, section 3.2). It adds no port, and the partitions
are unchanged. The register, the status bit and the
identifier that it changes are given in the following table. They are described
in full in the interface description (Tonalite-DNU Interface, sections 4.2 and
4.4).

=========================  ===========  ======  ============  ======================================
Item                       Offset, bit  Access  Reset         Use
=========================  ===========  ======  ============  ======================================
``DOSE_LIMIT``             0x24, 9:0    RW      0x3FF         dose ceiling, 0x3FF leaves every dose
                                                              as resolved
``STATUS.DOSE_CLAMPED``    0x10, 6      R/W1C   0             sticky, set by a word sent with at
                                                              least one dose lowered
``ID``                     0x00         RO      0x444E0802    revision 2 in bits 7:0 and N = 8 in
                                                              bits 15:8, where release 1.2 reads
                                                              0x444E0801
=========================  ===========  ======  ============  ======================================

Software can tell the two releases apart by ``ID``. Revision 1 reads 0 at
offset 0x24 and ignores writes there.

The chip's software must write ``DOSE_LIMIT`` while ``CTRL.ENABLE`` is 0, with
``LINE_WORDS`` and ``CREDIT_INIT``, and then set ``ENABLE``. With the block
idle, the transfer that first carries ``ENABLE`` = 1 loads the values written
before it. A write while ``ENABLE`` is 1 reads back at once, but it takes
effect only at the next load, which comes after ``ENABLE`` goes to 0 and the
block is idle with every credit home. A read of ``DOSE_LIMIT`` therefore shows
the register's own value, and no register shows the limit in use.

After a register reset alone, ``DOSE_LIMIT`` reads 0x3FF, but the working limit
stays at its old value until the next load, and words keep leaving under it
until then. With ``ENABLE`` now 0, that load comes once the block is idle with
every credit home, and it takes the value that ``DOSE_LIMIT`` then holds.
Software that wants a limit other than 0x3FF must write ``DOSE_LIMIT`` again,
and should set ``ENABLE`` only after the block is idle, because a transfer that
carries ``ENABLE`` = 1 while the block is still busy loads nothing. The load
then waits until ``ENABLE`` is cleared again with the block idle. A core reset
alone keeps ``DOSE_LIMIT`` as written, and the first transfer after it loads
that value before any word leaves. The outcome of each case is given in the
interface description (Tonalite-DNU Interface, section 5).

Release 1.4 mends the pixel link and adds no port, register or field. The
blanker sees two changes (Tonalite-DNU Interface, section 3):

* ``pix_valid`` is low from the third ``clk_core`` edge after ``rst_core_n``
  falls, so no word of the old stream follows a core reset of the minimum
  length once the pin has risen.
* A returned credit is taken only while a word sent in its cycle or before
  has not yet been returned. A credit above the limit is now ignored and sets
  ``STATUS.CREDIT_ERROR`` also while a word is on its way to ``pix_data``.

The chip must also keep two rules that release 1.4 states: at power-up and
after test ``rst_reg_n`` falls no later than ``rst_core_n`` rises, and
``clk_reg`` has no period longer than 14.4 ns (Tonalite-DNU Specification,
sections 8.1 and 9). ``ID`` is unchanged.

13 Known Misses and Restrictions
================================

The pending list of the sign-off is empty. The top's least slacks at sign-off
of release 1.4's layout (R39) are given in the following table.

=======  =========  ========  ============  ========================================================
Check    Mode       Corner    Slack (ps)    Path
=======  =========  ========  ============  ========================================================
setup    func       SS        +1.5          the aligner's word count to its credit count
setup    capture    SS        +1.5          the aligner's word count to its credit count
setup    shift      SS        +583.2        ``rst_core_n`` to the first stage of its synchronizer
hold     func       FF        +4.6          steering to the record bus of lane 0
hold     capture    FF        +4.6          steering to the record bus of lane 0
hold     shift      FF        +2.5          the scan link from the steering to the record bus of
                                            lane 4
=======  =========  ========  ============  ========================================================

The two-cycle paths from the working limit to the lane output registers rest
on the condition that the limit changes only at a load, which an assertion in
each lane output watches (section 12). In capture, at-speed patterns must not
load a lane in the cycle after a limit copy changes, or must mask those lane
registers (Tonalite-DNU Review, DC-6).

The partition's sign-off passed with setup +15.5 ps at SS and hold +5.8 ps at
FF.

The chip must also keep the following restrictions:

* ``scan_en`` is 0 whenever ``test_mode`` is 0, and every clock stops while
  either changes.
* The phase clocks are held low outside shift, and ``clk_core`` in shift.
* ``scan_out`` is not sampled outside shift.
* The blanker clears this quadrant's buffer on ``rst_core_n``.
* Both resets follow every test before operation.
* At power-up and after test, ``rst_reg_n`` falls no later than ``rst_core_n``
  rises. After that the resets may overlap in any way.
* ``clk_reg`` has no period longer than 14.4 ns.
* Nothing of the chip is routed over the block, and its bumps stand as in
  section 9.
* ``DOSE_LIMIT`` is written only while ``CTRL.ENABLE`` is 0 (section 12).

14 What Was Measured
====================

The figures come from the following runs, all on the outline of 153.648 x
126.112 um partitions and a 957.888 x 148.112 um die.

* R24, the partition's layout and its whole sign-off on the main build: its
  stitch report, recovery figures and the comparison of the flow's timing with
  sign-off's (``make band-slack-compare``).
* R39, ``make signoff`` from a clean clone of commit 4ee991e. It repeated R38,
  whose layouts equal R24's and the main build's R36b byte for byte, with equal
  sign-off figures and layout pictures: the routed top's DEF (pins and supply
  straps), its bump list, its stitch report and tap balance, both levels'
  verdicts, slack, port register skew and mean arrivals, power and IR of both
  workloads with the IR maps, DRC and LVS, the project's checks and flat timing
  of both levels, and afterwards on its build the hand-off views with the nine
  timing models and their comparison (``make views``) and the extracted clock
  reports (``make top-clock-report``).

The following were not measured: test patterns and their fault coverage,
timing with the chip's real drivers, loads and clock tree, the drop above the
bumps, dynamic drop and current density (the kit gives no current limits),
leakage at SS, any orientation but R0, and the SRAMs' layouts.
Sign-off's DRC ran on sampled windows (288 of 1,440 at the top and 42 of 208 in
the partition), and its LVS traces the metal to the cells' pins without
extracting devices and does not look inside the partitions at the top. Timing
on every SRAM path rests on the SRAMs' typical-only views, with doubled
derates.

