.. ============================================================================
.. dose_limit_eco.rst : dose limit ECO on release 1.2's routed top
.. ============================================================================

=================================================
R29 to R33 Dose limit ECO of release 1.3
=================================================

Release 1.3 adds the dose ceiling (``DOSE_LIMIT``, ``STATUS.DOSE_CLAMPED``,
revision 2) to release 1.2's routed top as a functional ECO. The start is the
top's final database of release 1.2 (commit 78f6d61), which this tree builds
with that commit's RTL, constraints and layout scripts. The partitions are not
touched. The RTL and bench change is ``eco/dose_limit.patch``, which the build
applies to a copy.

R29 is the series of ECO trials on the main build. R30 is the whole sign-off
of the final ECO layout on the main build. It passed every check but DRC and
LVS, which read a GDS of an earlier trial, since the main build had not redone
its finish stage after the last repair. R31 was ``make signoff`` from a clone
that pulled later commits while it ran, and it was stopped for R32. R32 is
``make signoff`` from a clean clone of commit 914949d with an empty build
folder, and ``signoff run --release`` at each level on its build. R33 is
``make signoff`` from a clean clone of the commit tagged ``v1.3`` (fc861e9),
and ``signoff run --release`` at each level on its build (section 3.8).

1 ECO Stages
============

The insertion stage (``eco/dose_limit.tcl``) reads the start database and finds
every object it needs by its name in the RTL. It adds 55 scan registers, named
as synthesis names them from the new RTL, and eight logic blocks (the register
side, the status bits, the load, the two working limit copies, the word's flag,
the flag's two status stages and the six lanes' ceilings), each synthesized
alone from ``eco/logic`` and made cell by cell. Each group of new registers gets
a clock leaf of its own, fed beside a leaf of the built tree. The new registers
join chain 3 (phase c, 28 registers) and chain 2 (phase b, 27 registers) ahead
of a register of their own phase, so no chain crosses a phase anywhere new. The
cells go to free sites with every start cell locked, the repair sizes and
buffers only what the ECO made, and the changed nets are routed incrementally.
A second stage (``eco/eco_repair.tcl``) sizes cells in place on the paths that
the new wires slowed, gives a few registers a clock delay, and takes back any
size that does not fit beside the cell.

2 Trials and Their Causes
=========================

The first trials failed for reasons that each changed the design of the ECO.
They are given in the order in which they were found.

* **One working limit at the centre** missed by up to 150 ps at the outer
  lanes, because the south strip's clock columns arrive up to 150 ps apart. The
  RTL now keeps two copies, one in the middle of each half of the lanes, the
  upper one following the lower one a cycle later.
* **The load decision** taken from the crossing's clock gate enable arrived too
  late in the cycle to travel. It is made again in the crossing from the
  registers that form it.
* **The clamp flag** from the compares to the aligner in one cycle and on to
  the west region in one more could not meet timing (the design review's DC-1).
  Each lane now registers its flag, and the status unit takes it through two
  stages, as the partitions' pulses come.
* **The working limit's paths** into the far lanes kept missing by 40 to 100 ps
  in one cycle. They are two-cycle paths in the ECO's constraints, with an
  assertion in the lane output as their evidence (specification, section 8.3).
* **The repair touched start cells.** Marks set through the database alone did
  not stop it, and it moved 81 start cells. The marks are now set in the timer,
  and every start cell is locked while the repair runs.
* **Cells crowded one spot** of the 6 um south strip, where the incremental
  route left an overflow of 43,037. Each lane's cells now move to the mean place
  of the pins on their small nets before legalisation, and the overflow fell to
  under 200.
* **The router left two shorts on M7** at a partition's pin edge. The ECO's
  signal wires now stay on M2 to M6.
* **New registers on built clock leaves** cost the aligner's credit count 30 ps
  of hold, and a leaf buffer placed beside its registers cost 9 ps of setup on
  the same path through the wire it added above. Each new leaf buffer now stands
  beside the leaf buffer that it copies, and a second buffer beside the
  registers drives them.
* **Coupling from the new wires** slowed the aligner's credit count and busy
  register by 12 ps, to -8.4 ps at sign-off. The second stage sizes cells on
  those paths where they stand and gives clock delays to registers with hold to
  spare, and sign-off reads every path met.
* **The insertion stage's own extraction** read some rerouted nets far too light
  (a lane's select net at 3 fF for 20). The second stage extracts the saved
  database anew.

The figures of the final layout are in section 3, and the stages' reports are
``build/pnr/tonalite_dnu_eco/1_insert.eco.rpt`` and ``final.eco.rpt``.

3 Results
=========

3.1 Before and After
--------------------

The figures of release 1.2 come from R28, and those of release 1.3 from R32
unless the row names another run. R30, R31, R32 and R33 built the same ECO
layout: their final DEFs are equal byte for byte. Power is at TT with the bench's
activity and the SRAMs' abstract figures, so it is an estimate. The top's own
power leaves the six partitions out, and the block's shift power counts each
partition at its shift power.

==================================  ======================  ======================
Figure                              Release 1.2 (R28)       Release 1.3 (R32)
==================================  ======================  ======================
Top cells placed                    16,082                  17,932
Top cell area                       2,278.6 um2             2,489.1 um2
Top registers (synthesis)           2,674                   2,729
Top's own power, func / shift       15.04 / 4.85 mW         15.47 / 5.33 mW
Block power, func / shift           351.8 / 185.9 mW        352.3 / 186.4 mW
Worst setup at SS, top              +1.3 ps                 +5.8 ps
Worst hold at FF, top               +2.5 ps (shift)         +2.6 ps (capture)
Worst setup and hold, partition     +15.5 / +5.8 ps         +15.5 / +5.8 ps
Port register skew, ``clk_core``    28.5 ps                 23.1 ps
SLVT share of the top               9.3%                    11.5%
Hold buffer area of the top         5.56%                   5.22%
Top IR drop, func / shift (VDD)     1.15% / 0.49%           1.15% / 0.49%
Step latency, throughput            18 cycles, 48 a cycle   18 cycles, 48 a cycle
==================================  ======================  ======================

The top's setup margin grew from +1.3 to +5.8 ps because the second stage
sized the aligner's credit path, the worst path of release 1.2, and gave its
credit registers a clock delay (section 2). The new worst path is the status
unit's drop count, which the ECO did not touch.

3.2 Frozen Figures
------------------

Sign-off's ``frozen`` check compared the ECO layout with release 1.2's final
DEF, with placement, pins, pin order and outline kept. It found 0 changes in
each, and gave the following figures.

==================  ======  =================================================
Figure              Value   What it counts
==================  ======  =================================================
cells_added         1,850   55 registers, the eight logic blocks, their clock
                            leaves, buffers and repair cells (1,826 from the
                            insertion stage), and 24 clock delay cells from the
                            second stage
cells_removed       0
cells_resized       26      start cells sized in place by the second stage
cells_moved         0       no start cell moved
nets_rerouted       3,369   nets whose wires changed
==================  ======  =================================================

No start cell had to move, so no cell is listed under the moved cells.

3.3 The New Logic
-----------------

``make eco-timing`` times every path that starts, ends or passes through a new
cell, on the final layout's extracted wires, in every mode at SS and FF, and
fails unless each keeps 10 ps of setup and meets hold. It was seen to fail with
a floor of 1,000 ps. In R32 it read the following lines, the worst of each scene:

::

    func_slow    max  33.7 ps at g_lane[0].u_lane_output.clamped/D       min 35.1 ps at u_reg_crossing.transfer_copy[32]/SI
    func_fast    max 319.5 ps at g_lane[5].u_lane_output.clamped/D       min 12.9 ps at u_reg_crossing.reg_snapshot[64]/SI
    capture_slow max  33.7 ps at g_lane[0].u_lane_output.clamped/D       min 35.1 ps at u_reg_crossing.transfer_copy[32]/SI
    capture_fast max 300.3 ps at u_reg_crossing.lower_dose_limit[7]/D    min 12.9 ps at u_reg_crossing.reg_snapshot[64]/SI
    shift_slow   max 1018.7 ps at g_lane[2].u_lane_output.clamped/D      min 35.1 ps at u_reg_crossing.transfer_copy[32]/SI
    shift_fast   max 1312.8 ps at g_lane[2].u_lane_output.clamped/D      min 12.8 ps at u_reg_crossing.reg_snapshot[64]/SI
    NEW LOGIC PASS: every path through the new logic has 10.0 ps of setup and 0.0 ps of hold

Sign-off's own endpoint tables (``timing/MODE/CORNER/sta.tsv`` of the top's
run) read the new logic with more margin than the project's check: at SS the
lane flags at +44.2 ps and the lane output registers behind the ceiling at
+55.3 ps, in func and capture alike.

3.4 Scan
--------

The 55 registers went into the top's chains 62 (27 on phase b) and 63 (28 on
phase c), each group ahead of a register of its own phase, so the two lockup
latches of release 1.2 are still the only phase crossings of the top's chains.
``make eco-checks`` read the following lines in R32:

::

    chain 62    695 flops  1 lockup latches    695 bits  inverting  phases a b
    chain 63    697 flops  1 lockup latches    697 bits  inverting  phases b c
    CHECK scan_trace tonalite_dnu/abc 64 chains 57869 of 57869 flops 0 faults PASS
    CHECK scan_balance tonalite_dnu 4 chains 668 to 697 flops 4.3% limit 5% PASS
    CHECK scan_phase_share tonalite_dnu a 34.6% b 32.8% c 32.6% worst 34.6% limit 36% PASS
    CHECK scan_shift tonalite_dnu/abc 64 chains 20273 bits checked 0 errors limit 0 PASS

3.5 The Partitions
------------------

The partition is built by the rules and scripts of release 1.2, unchanged. Its
LEF and its three Liberty views in R32 are equal byte for byte to R28's, and so
are its final DEF and netlist. Its GDS differs from R28's in the timestamps
that the GDS writer puts in each library and structure header, and nowhere
else. ``eco/compare_gds.py`` read the following line, and fails on a copy with
one byte changed:

::

    GDS COMPARE PASS: 8709998 records, 220 dated headers with 1320 date bytes apart, 0 other records apart

The partition's whole sign-off was repeated on it in R32 and gave
SIGNOFF PASS with the figures of release 1.2.

3.6 Layout
----------

The following picture (``eco/picture.py``, which ``make`` runs on the final
layout) marks the added cells over release 1.2's cells in grey: logic and
buffers red, registers blue. Most of them stand in the 6 um south strip under
the partitions, beside the lane output registers that they feed, and the
register side stands in the west region.

.. image:: ../doc/images/tonalite_dnu_eco.png
   :width: 100%
   :alt: top layout with the ECO's added cells marked

3.7 Sign-off Excerpts
---------------------

The verdicts of R32 and the lines of the top's run that judge the ECO are
given in the following block, with sign-off's frozen figures and worst slacks
(in ns) from its report.

::

    SIGNOFF PASS dnu_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tonalite_dnu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       4 of 4 items passed, 130 s
        placement 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
        cells_added 1850, cells_removed 0, cells_resized 26, cells_moved 0, nets_rerouted 3369
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  rtl          7 of 7 items passed, 526 s
    PASS  slack        54 of 54 items passed, 485 s
        setup/func/SS     0.005806 ns, u_status.drop_increment[2]/QN to u_status.drop_count[10]/D
        hold/capture/FF   0.002593 ns, reg_wdata[3] to u_reg_file.request_data[3]/D
        hold/shift/FF     0.002629 ns, g_lane[5].u_lane_output.pix_lane[2]/QN to g_lane[4].u_lane_output.pix_lane[77]/SI
    PASS  mutants      2 of 2 items passed, 1680 s
        survivor 102 (control): dnu_interval_builder.sv:105: 'take && first_record' stuck at 1
    PASS  drc          3 of 3 items passed, 2566 s
        the deck ran on 288 of the die's 1440 windows
    PASS  ir           2 of 2 items passed, 906 s
        drop/VDD 1.1496 % (at most 1.5), 8.05 mV at clk_core_tap7_u_west_clock_mux_u_mux_column7_4529_delay4959

``signoff run --release`` then ran at each level on R32's build, one after the
other, each with its own output folder, and passed the record check against
``runs/signoff.csv``:

::

    SIGNOFF PASS dnu_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tonalite_dnu_eco: 31 passed; not applicable: antenna, rebuilt, faults

3.8 R33, the Tagged Commit from a Clean Clone
---------------------------------------------

R33 ran ``make signoff`` at eight threads from a clean clone of commit fc861e9,
the commit tagged ``v1.3``, with its tags deleted and an empty build folder. It
exited 0 after 2 h 8 min. The clone's final DEFs of the partition, of release
1.2's top and of the ECO's top are equal byte for byte to R32's, and the
figures that sign-off wrote to ``runs/signoff.csv`` are equal to the committed
ones (R32's). The partition's LEF and three Liberty views are equal byte for
byte to R28's, and ``eco/compare_gds.py`` read its GDS against R28's as in
section 3.5. Sign-off found no locked limits beside the clone, so its
``lock`` item reads not applicable in the two whole runs; the release runs
below compared them. The verdicts, the frozen figures from the top's report
and lines of the project's checks are given in the following block.

::

    SIGNOFF PASS dnu_band: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tonalite_dnu_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
        cells_added 1850, cells_removed 0, cells_resized 26, cells_moved 0, nets_rerouted 3369
    NEW LOGIC PASS: every path through the new logic has 10.0 ps of setup and 0.0 ps of hold
    CHECK scan_balance tonalite_dnu 4 chains 668 to 697 flops 4.3% limit 5% PASS
    CHECK scan_phase_share tonalite_dnu a 34.6% b 32.8% c 32.6% worst 34.6% limit 36% PASS
    CHECK scan_shift tonalite_dnu/abc 64 chains 20273 bits checked 0 errors limit 0 PASS
    flat func slow max slack 12.0 ps
    flat capture fast min slack 2.2 ps
    flat shift slow views: 2028 pin paths, largest difference flat - view 3.9 ps at u_band5/scan_out[0] max
    GDS COMPARE PASS: 8709998 records, 220 dated headers with 1320 date bytes apart, 0 other records apart

``signoff run --release`` then ran at each level on R33's build, one after the
other, each with its own output folder and with the locked limits in place,
and passed the lock and record checks. ``make views`` of the tagged commit
then checked the views on R33's build (exit 0): the top's nine models agree
with the routed netlist within 0.01 ps on every check arc and 2.21 ps on every
clock-to-output arc, against 3 ps.

::

    SIGNOFF PASS dnu_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tonalite_dnu_eco: 31 passed; not applicable: antenna, rebuilt, faults

4 Misses and Limits
===================

R32's ``make signoff`` exited 2. Both levels gave SIGNOFF PASS, and the
shift workload, the new-logic check and the project's checks passed, but flat
timing failed in func and capture at SS with -262.7 ps. Flat timing read
``constraints/tonalite_dnu.sdc`` by name, without the ECO's two-cycle paths
from the working limit, which every other session of the ECO reads from its
own constraints. With the ECO's constraints it still failed in capture at SS
with -30.7 ps, at ``reg_rdata[23]``, where sign-off reads +6.4 ps. The layout
tool times a port budget from the early arrival at the budget's reference
register, and OpenSTA, sign-off's timer, from the late one. In release 1.2 the
reference of capture stood on the register domain's own clock branch, where
clock reconvergence cancels the difference. With the ECO's registers and
clock delays, a record bus register on another branch is now the one nearest
the mean arrival. OpenSTA read the same netlists and parasitics at +12.0 ps. Flat
timing now reads the top's constraints from ``TOP_SDC`` and judges its slack
in OpenSTA, while the views' comparison stays in the layout tool, since in
OpenSTA one session of it had not ended after 35 minutes. On R32's build it then passed in
every mode and corner: worst setup +12.0 ps and worst hold +2.2 ps, views
within 3.9 ps.

Other misses and limits:

* Mutant 102, the interval builder's line length enable stuck at 1, survives
  the bench. ``make mutant-proof`` proves it equal to the design under the
  assumption that the configured line length changes only while no line is
  open, which is not proven formally.
* The assertion in the lane output is shown failing on a copy whose upper
  limit copy changes at every edge (``make eco-assertion-check``). An early
  load of the lower copy was caught by the bench's pixel checks but not by the
  assertion, because no word loaded in the cycle after that change.
* In capture the two-cycle paths depend on the test program (review record,
  DC-6).
* The insertion stage's own extraction read some rerouted nets too light, and
  the main build's finish stage was not redone after the last repair, so the
  main build's flow timing read a lane flag at -20.8 ps from the parasitics of
  an earlier layout. The finish stage's extraction equals the new-logic
  check's byte for byte on the same database.
* The GDS writer stamps the time, so no GDS is equal byte for byte to an
  earlier stream of the same layout.
* The ECO's make rules warn that they override the top's final rule for the
  ECO's folder, which is how the ECO's own stages take its place there.
