.. ============================================================================
.. release.rst : release run from a clean clone
.. ============================================================================

=========================================================
R18, R19, R23, R28 and R33 Sign-off runs of releases
=========================================================

R18 ran ``make signoff`` on the main build after the outline of R17. The
partition failed one check, electrical: a slew of 329.3 ps at SS against 320 ps
on the select of ``u_clock_mux_res``, an INVx1 placed beside the select's driver
92 um from its mux. The select is constant in every mode, so the layout tool's
timer gave that net no slew and no repair. The run was stopped before the top,
and the ECO now places each clock mux's select inverter beside its mux (commit
387e42b).

R19 ran ``make signoff`` and then ``make views`` (which built and checked every
view, exit 0) from a clean clone of 387e42b
with an empty build folder at eight threads. CI (.ci/run, empty HOME) passed all
11 steps on the same commit in a clone of its own. The commits after 387e42b up
to the tag ``v1.0`` change only the README, the documents, the run records and
the pending list.

1 Results
=========

The verdicts of R19 are given in the following block.

::

    dnu_band:     SIGNOFF PASS, 28 passed
    tonalite_dnu: SIGNOFF FAIL, 26 passed; failed: drc, clocks; open: slack
    setup/capture/SS: -0.03705 ns, reg_addr[11] to u_reg_file.request_address[11]; 34 of 3332 endpoints
    hold/func/FF:     -0.002031 ns, u_steering.lane_record[334] to u_record_bus.g_lane[5].record[14]; 2 endpoints
    hold/shift/FF:    -0.003782 ns, u_record_bus.g_lane[0].record[11] to u_steering.lane_record[183]/SI; 11 endpoints
    rule/M4.S.2: 28 markers, (403.83, 129.13) and at the same place in each partition copy
    clocks pending/*: nothing fails under the pending row tonalite_dnu:clocks: remove the row

The main figures are given in the following table.

==============================  =====================  =====================
Figure                          dnu_band               tonalite_dnu
==============================  =====================  =====================
Setup slack, worst mode, SS     +19.3 ps               -37.1 ps (capture)
Hold slack, worst mode          +6.4 ps (FF)           -3.8 ps (shift, FF)
Clock latency (SS)              246 ps                 665 ps
Port register skew              12.2 ps                23.0 ps (17.5 clk_core)
Cells placed                    48,816                 16,693
Utilization (sign-off)          62.3%                  not judged
Die                             153.648 x 126.112 um   957.888 x 148.112 um
Power, func / shift             55.6 / 30.3 mW         349.5 / 338.5 mW
IR drop, func / shift           0.53% / 0.13%          1.27% / 0.46%
DRC, LVS                        clean                  28 M4.S.2, LVS clean
Mutants (all / control)         100% / 85%             90% / 95%
==============================  =====================  =====================

Power and IR rest on the SRAMs' abstract figures, so they are estimates. The
project's checks passed: scan shift through all 64 chains, reset check, SLVT
share 11.9% and 24.5%, hold buffer area 2.31% and 6.91%. Flat timing failed in
capture at SS (-35.0 ps, the register port) and in shift (hold -1.3 ps at FF,
views within 8.2 ps of flat on the partition's scan inputs).

2 Comparison with the README
============================

The README's figures were written from R19 itself, so they agree with it. They
differ from the layout tool's own figures where the README says so: the top's
ECO read capture setup +6.6 ps and shift hold -3.1 ps where sign-off read -37.1
and -3.8 ps. The partition's ECO gave different results on two builds of the same
inputs at eight threads (R18 before and after its rebuild: hold before the ECO
7.6 and 5.0 ps, 0 and 776 hold buffers), so a rebuild can differ in detail.
``signoff run --release`` was not run, because the top does not pass.

3 R23 Release 1.1 from a Clean Clone
====================================

R23 ran ``make signoff`` from a clean clone of commit 99fcf9a with an empty
build folder, at eight threads, while CI (.ci/run, empty HOME) ran on commit
08db52c, which differs from it only in the pending list's wording and the run
records, and passed all 11 steps. The clone's final DEF of each level was
identical, byte for byte, to the main build's of R20 and R21, so its figures
equal those of R20 and R22. Its verdicts are given in the following block.

::

    SIGNOFF PASS dnu_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tonalite_dnu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    CHECK scan_trace tonalite_dnu/abc 64 chains 57814 of 57814 flops 0 faults PASS

The main figures are given in the following table, each equal in R22 and in
the README.

==============================  =====================  =====================
Figure                          dnu_band               tonalite_dnu
==============================  =====================  =====================
Setup slack, worst mode, SS     +19.3 ps               +5.2 ps (capture)
Hold slack, worst mode          +6.4 ps (FF)           +0.4 ps (shift, FF)
Clock latency (SS)              246 ps                 675 ps
Port register skew              12.2 ps                22.1 ps (17.5 clk_core)
Cells placed                    48,816                 16,711
Utilization (sign-off)          62.3%                  not judged
Die                             153.648 x 126.112 um   957.888 x 148.112 um
Power, func / shift             55.6 / 30.3 mW         349.6 / 338.4 mW
IR drop, func / shift           0.53% / 0.13%          1.27% / 0.46%
DRC, LVS                        clean                  clean
Mutants (all / control)         100% / 85%             90% / 95%
==============================  =====================  =====================

Power and IR rest on the SRAMs' abstract figures, so they are estimates.
The project's checks passed (scan shift through all 64 chains, reset check,
SLVT share 11.9% and 24.6%, hold buffer area 2.31% and 6.95%, clock trees).
Flat timing met every slack and failed only its check that the partition's
views agree with flat timing in shift at SS (8.2 ps on ``u_band2/scan_in[9]``),
so ``make signoff`` exited with status 2. ``signoff run --release`` was not run, because its bars allow
nothing open and the pending list holds two rows (the partition's utilization
and the flat timing's view agreement).

4 R28 Release 1.2 from a Clean Clone
====================================

R28 ran ``make signoff`` from a clean clone of commit dec5796 with an empty
build folder, at eight threads, and exited 0 after 1 h 58 min. The clone's
final DEF of each level was identical, byte for byte, to the main build's of
R24 and R27. The commits after dec5796 change the sign-off record
(``runs/signoff.csv``, copied from the clone), the clock picture's script, the
README, the documents and the run records. The verdicts are given in the
following block.

::

    SIGNOFF PASS dnu_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tonalite_dnu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    CHECK scan_trace tonalite_dnu/abc 64 chains 57814 of 57814 flops 0 faults PASS
    FLAT TIMING PASS: func, capture and shift at slow and fast

The main figures are given in the following table.

==============================  =====================  =====================
Figure                          dnu_band               tonalite_dnu
==============================  =====================  =====================
Setup slack, worst mode, SS     +15.5 ps               +1.3 ps (func, capture)
Hold slack, worst mode          +5.8 ps (FF)           +2.5 ps (shift, FF)
Clock latency (SS)              226 ps                 656 ps
Port register skew              9.0 ps                 28.5 ps (clk_core)
Cells placed                    48,088                 16,082
Cell area                       7,452.2 um2            2,278.6 um2
Utilization (sign-off)          61.66%                 not judged
Power, func / shift             56.1 / 30.2 mW         351.8 / 341.7 mW
IR drop, func / shift           0.53% / 0.12%          1.15% / 0.49%
DRC, LVS                        clean                  clean
Mutants (all / control)         100% / 85%             90% / 95%
==============================  =====================  =====================

Power and IR rest on the SRAMs' abstract figures, so they are estimates, and
the top's shift figure counts each partition at its func power. The project's
checks passed: scan shift through all 64 chains with 0 errors, the reset
check, SLVT share 14.2% and 9.3%, hold buffer area 1.44% and 5.56%, and the
clock trees. Flat timing met every slack in every mode and corner, and the
views agreed with it within 3.9 ps. ``signoff run --release`` then ran at each
level on the clone's build, with its own output folder. Its verdicts are given
in the following block.

::

    SIGNOFF PASS dnu_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tonalite_dnu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs also passed the record check against ``runs/signoff.csv``.
CI (.ci/run, empty HOME) passed all 11 steps on commit 78f3659 in a clone of
its own, while the release runs shared the machine.

5 R33 Release 1.3 from a Clean Clone
====================================

Release 1.3 is an ECO on release 1.2's routed top, and its runs R29 to R33 are
recorded in runs/dose_limit_eco.rst. R33 ran ``make signoff`` from a clean
clone of the tagged commit fc861e9 with an empty build folder, at eight
threads, and exited 0 after 2 h 8 min, with both levels' final DEFs equal byte
for byte to R32's. ``signoff run --release`` then passed at both levels on its
build (section 3.8 of that record), and CI (.ci/run, empty HOME) passed on the
same commit in 4,391 s.
