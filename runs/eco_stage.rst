.. ============================================================================
.. eco_stage.rst : timing ECO stage on the routed database
.. ============================================================================

=========================================
R10 Timing ECO on the routed database
=========================================

Both levels now end their layout with a timing ECO (``flow/eco.tcl``). Detailed
route writes ``8_route.odb``, the finish script writes its netlist and
parasitics (``8_route.v``, ``8_route_CORNER.spef``), and the ECO reads them and
writes ``final.odb`` and ``final.def`` with a report, ``final.eco.rpt``. The
finish, views, GDS and sign-off files keep their names. The ECO times the three
modes at SS and FF, repairs slew, capacitance, setup and hold only where they
fail (with the margins of ``flow/settings.tcl``), puts up to four delay cells
ahead of each hold endpoint that repair leaves while its setup slack allows,
legalises only new and resized cells, reroutes the nets whose pins changed, and
refills. It then extracts the new wires and fails with an ``ECO FAIL`` line while
any timing or limit violation is left. The top may write its database with
violations left (``TOP_ECO_OPEN``, an ``ECO OPEN`` line), because its misses are
open in ``signoff/pending``.

The runs were made at one to three threads on the partition and the top of the
floorplan branch's RTL and scripts. Slacks are in ps from the layout tool's
timer. Every path through a memory rests on the typical view, so all figures
are estimates.

1 Causes and fixes
==================

Parasitics read with ``read_spef -corner`` after the scenes are defined reach
none of the six scenes. The first ECO run timed the routed partition with empty
wires and saw hold at -32.5 ps (SS) where the stage's own extracted timing gives
+25.1 ps, and repair then added 1,205 hold buffers that nothing needed. Read by
name for each scene, the parasitics reached the reports but not the repair. One
plain ``read_spef`` reaches both, and serves every corner because the finish
script writes the same file for each. The ECO refuses corner files that differ.
The top's ``timing.tcl`` still reads its parasitics the first way: on the
floorplan branch's top it gave func setup -40.0 ps and hold -138.7 ps at SS,
where the ECO read -186.0 ps and -59.7 ps from the same files.

Hold repair also pads endpoints that meet hold narrowly. On a layout with no
violation it added 884 buffers, so each repair now runs only where its own check
fails, and a clean layout leaves the ECO with no change.

Locking every placed cell through the repairs kept setup repair from sizing
any of them (351 resizes fell to none), and the tightened partition below then
failed with ``ECO FAIL: ... violations 176 before, 176 after``. Repair now works
on free cells. Every cell it kept goes back to its place and is locked there,
and a resized cell goes back too, so that legalisation moves only new and
resized cells. A change of threshold voltage keeps every pin shape, so its
nets keep their wires.

2 Results
=========

On the committed constraints the partition has no violation, and the ECO changes
nothing (``ECO CLEAN: added 0, resized 0, removed 0 cells, 0 nets rerouted``).
Sign-off's routing, drc, lvs and slack pieces pass on that result, with setup
+29.1 ps and hold +8.0 ps against the ECO's own +27.0 ps and +8.5 ps.

To see the ECO repair, the partition's constraints were tightened in a copy
outside the repository (core period 625.0 ps for 666.6 ps, hold uncertainty
16 ps for 8 ps). The following table gives the worst slack of each scene before
(routed parasitics) and after the ECO (extracted).

=============  ============  ============  ============  ============
Scene          Setup before  Setup after   Hold before   Hold after
=============  ============  ============  ============  ============
func SS        -14.6         +1.4          +17.1         +24.7
func FF        +171.3        +171.3        +0.5          +5.9
shift SS       +1068.3       +1068.0       +17.1         +24.7
shift FF       +1188.0       +1187.9       +0.5          +5.9
=============  ============  ============  ============  ============

Capture equals func. The 176 failing endpoints (88 in each of func and capture
at SS) fell to none with 1,483 new hold buffers and 351 resized cells (247 of
them a change of threshold voltage). 3,250 nets were rerouted, 21 of them clock
nets at registers whose new size has other pin shapes, with no router or
antenna violation. Before threshold changes kept their wires, the same run
rerouted 4,162 nets (47 clock nets) and ended at +0.5 ps and +5.8 ps.

Sign-off's routing, drc, lvs and slack pieces pass on the partition as made
(``make band-views``, committed constraints) and on the earlier tightened result
with the tightened copy, in which sign-off reads setup +4.3 ps and hold +4.7 ps.
The following lines are from the latter run.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 90 s
   PASS  slack        54 of 54 items passed, 540 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  drc          3 of 3 items passed, 826 s
   figures: wire_length_um=2.9534e+05 period_ns=0.625 setup_slack_ns=0.004274 hold_slack_ns=0.004724

On the top the ECO repairs what the data paths allow and leaves the rest open.
The following table gives the worst slack and the failing endpoints.

=============  ================  ================  ============  ============
Scene          Setup             Hold              Ends before   Ends after
=============  ================  ================  ============  ============
func SS        -186.0 to -93.9   -59.7 to -57.2    679           667
func FF        +142.7 to +142.9  -32.1 to -30.5    22            18
capture SS     -186.0 to -110.6  -103.0 to -99.6   764           755
capture FF     +65.6 to +68.0    -14.3 to -12.4    13            7
shift SS       +592.4 to +592.4  -32.2 to -29.0    12            9
shift FF       +629.9 to +629.9  -5.1 to +4.3      5             0
=============  ================  ================  ============  ============

It added 1,576 cells (1,572 hold buffers and four delay cells ahead of
``u_reg_file.reg_ack``), resized 131 and rerouted 2,878 nets, with no router or
antenna violation, and the log ends with
``ECO OPEN: ... violations 1495 before, 1456 after``. The 48 hold endpoints
left are all registers of ``u_reg_file``, and none has the 20 ps of setup slack
that a delay cell needs (28 miss setup as well), for example:

.. code-block:: text

   hold endpoint u_reg_file.cfg_credit_init[7]$_DFFE_PP_/D: hold -101.5 ps, setup 8.5 ps leaves no room
   hold endpoint u_reg_file.reg_rdata[0]$_SDFF_PP0_/D: hold -67.3 ps, setup -40.2 ps leaves no room

These paths miss setup and hold together, as the register read path of the
pending list does, so no data-path ECO closes them. The 1,572 hold buffers
mostly pad endpoints inside the hold margin, and add to the top's hold buffer
share, which is already over its limit.

3 Not run
=========

The top's ECO was run by hand on the top that make had built before the ECO was
wired in, and no sign-off piece was run on it. The top's ``timing.tcl`` was left
as it is. The final tightened result (3,250 rerouted nets) was not yet through
sign-off when this record was written.
