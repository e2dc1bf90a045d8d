.. ============================================================================
.. pad_trim.rst : SRAM edge vias, per-corner references and pad trim
.. ============================================================================

==================================================================
R20 to R22 SRAM edge vias, per-corner port references and pad trim
==================================================================

R19 left the top with three misses at sign-off: capture setup at the register
port (-37.1 ps at SS), 13 hold endpoints at FF (-2.0 to -3.8 ps) and 28 M4.S.2
markers inside the partition copies. R20 to R22 ran on the main build at eight
threads, with the partition and the top rebuilt from the stages that changed.

1 Causes
========

The M4.S.2 markers stood where an M5 strap of the partition crosses the west
edge of ``u_int_a``. The SRAM grid's M4 to M5 via there put its M4 enclosure
(x 68.533 to 68.579 um) 37 nm from the signal wires that end at the SRAM's pins
on the same track (x 68.496 um), against 40 nm. Every via on that strap had the
same geometry; the partition's own DRC samples 42 of 208 windows and the top's
288 of 1,440, which is why only some copies were flagged.

The register port's budget counts from the register nearest the clock's mean
arrival, and sign-off picks it in one session a corner. The layout flow loaded
both corners in one timing mode, so one register served both, and the flow read
capture setup at +6.6 ps where sign-off read -37.1 ps. With sign-off's
parasitics of R19, the layout tool read -36.4 ps of setup at SS on the worst
endpoint (``u_reg_file.request_address[11]``), and an FF session of the timer
alone read +29.7 ps of hold there, behind nine hold pads of 18 ps at SS and
9 ps at FF each.

2 Fixes
=======

* The partition's grid script removes the M4 to M5 vias within 0.2 um of an
  SRAM's side edge (110 vias). Each rail keeps its vias to the other straps.
  The rest of the partition's layout came out byte for byte as in R19.
* Each mode and corner of the top is a timing mode of its own in the flow, and
  the constraints take the reference register of that scene alone
  (``scene_port_reference``).
* The tap balance, which moves the core clock's mean by about 20 ps, runs in an
  ECO pass of its own (``9_balance``), so that the repair pass (``9_repair``)
  reads the constraints on the balanced tree.
* A last ECO pass (``final``) works from one-corner sessions of each mode
  (``pad_slacks.tcl``), which list every padded register with its slacks and the
  delay of each pad. For a register short of 5 ps of setup at SS it moves the
  cell that drives the pads to SLVT (12 to 19 ps gained at SS for 4 to 6 ps of
  hold at FF), then takes out pads while hold keeps 4 ps at each corner. A
  register without pads under 9 ps of hold at FF takes one pad where setup has
  room, RVT where it has 40 ps, because the SLVT share stands at its limit.

3 Results
=========

The slacks of the top at sign-off are given in the following table (ps). R20
ran with the first two fixes and the balance pass, and was stopped after its
timing checks. R21 added the pad trim, and was stopped once its slack check
had failed only on the pending row that it made obsolete. R22 is the whole run
on the same layout.

===========================  ============  ============  ============
Top slack                    R19           R20           R21
===========================  ============  ============  ============
Setup, func, SS              met           +7.4          +14.6
Setup, capture, SS           -37.1         -28.0         +5.2
Hold, func, FF               -2.0          -0.0          +3.9
Hold, capture, FF            -2.0          -0.0          +3.9
Hold, shift, FF              -3.8          -0.0          +0.4
===========================  ============  ============  ============

R22 gave SIGNOFF PASS for the top, 29 checks passed, on R21's layout: setup
+5.2 ps (capture at SS, ``reg_we`` to ``u_reg_file.request_write``), hold
+0.4 ps (shift at FF, ``u_band0`` to ``g_lane[0].u_lane_output.pix_lane[34]``), port register skew
17.5 ps on ``clk_core`` and 22.1 ps on the phase clocks, DRC with 0 violations
beyond the stock classes, IR drop 1.27% (func) and 0.46% (shift), power 349.6
and 338.4 mW. The partition gave SIGNOFF PASS in R20 (28 checks). The lines of
the reports read:

::

    SIGNOFF PASS dnu_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2801 s
    SIGNOFF PASS tonalite_dnu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of both levels on R21's layout (``make top-flat-timing``) met setup
and hold in every mode and corner (worst setup +6.7 ps, capture at SS; worst
hold +3.0 ps, capture at FF). Its check that the partition's views agree with
the flat netlist failed in shift at SS, where 20 scan input paths differ by up
to 8.2 ps (``u_band2/scan_in[9]``, setup, with 588 ps of slack), as in R19.

The last pass took out 27 pads, moved 39 pad drivers to SLVT and added 69 pads
(``final.log``). The SLVT share of the top is 24.6% (4,113 of 16,711 cells), under
the 25% limit, where all-SLVT added pads had reached 25.0%. The partition's
sign-off in R20 gave SIGNOFF PASS with the figures of R19 (setup +19.3 ps, hold
+6.4 ps), and its DRC passed.

The flow's own multi-corner session still reads different slacks from sign-off
after each pass (capture at SS -2.9 ps in its log where the one-corner session
read -26.6 ps on R20's layout). Only the one-corner sessions drive the last
pass, and sign-off judges the result.

4 Not Checked
=============

The pad trim's estimates for an SLVT swap (12 ps at SS, 6 ps at FF) are fixed
figures from four endpoints of R20, not measured for each cell. The last pass
was tried on the layout of R20 in a scratch folder and then built by make from
the same inputs, which gave the same DEF.
