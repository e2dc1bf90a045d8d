.. ============================================================================
.. final_signoff.rst : whole sign-off of both levels on one commit
.. ============================================================================

=================================================
R14 Whole sign-off of both levels on one commit
=================================================

Both levels were rebuilt from synthesis on commit 91cdfa6 and its documentation
successors (the flow of R9 with the ECO of R10, the views of R11, the first-word
change of R12 and the grid of R13), and ``make signoff-band`` and then ``make
signoff-top`` ran each level's whole sign-off with ``--record``, followed by the
shift workload's power and IR. The project's own checks and the flat timing ran
on the same layout.

Results
=======

The partition gives SIGNOFF PASS with 28 checks. The top passes 26 checks, and
fails slack, clocks and gatesim. The top's run read the pending list as it stood
at its start, so the gate-level item, listed after it, shows as failed in the
record.

::

    dnu_band:     SIGNOFF PASS, 28 passed
    tonalite_dnu: SIGNOFF FAIL, 26 passed; failed: gatesim; open: slack, clocks
    setup/capture/SS: -0.001632 ns, reg_wdata[10] to u_reg_file.request_data[10]; 1 of 3332 endpoints
    hold/capture/FF:  -0.015139 ns, reg_req to u_reg_file.request_valid; 34 of 3330 endpoints
    hold/shift/FF:    -0.001306 ns, rec_data[91] to u_record_input.input_beat[91]; 3 of 5783 endpoints
    port_skew/func/FF/clk_core: 0.044281 ns (at most 0.03333), g_lane[0] lane outputs; 80 of 612 over
    gatesim synth/test=resets seed 3: interval builder of u_band4, line length outside 1 to MAX_LINE_WORDS

The following table gives the main figures of both runs.

==============================  =====================  =====================
Figure                          dnu_band               tonalite_dnu
==============================  =====================  =====================
Setup slack, worst mode, SS     +22.6 ps               -1.6 ps (capture)
Hold slack, worst mode          +3.8 ps (FF)           -15.1 ps (capture, FF)
Clock latency (SS)              228 ps                 625 ps
Port register skew              7.2 ps                 44.3 ps (FF)
Cells placed                    48,205                 15,396
Utilization (sign-off)          64.3%                  not judged
Die                             149.648 x 125.152 um   953.9 x 147.2 um
Power, func / shift             56.0 / 30.3 mW         351.1 / 340.8 mW
IR drop, func / shift           0.40% / 0.13%          1.16% / 0.46%
DRC, LVS                        clean                  clean
Mutants (all / control)         100% / 85%             90% / 95%
Bench latency, throughput       18 cycles, 48          18 cycles, 48
==============================  =====================  =====================

Power and IR rest on the abstract SRAM figures, and the top counts each
partition at its functional 56.0 mW in the shift run too, so those figures are
estimates. The top's worst drop lies at the balance cells of its centre taps.

Project checks
==============

The scan shift simulation passes through all 64 chains (57,814 flops, phase
edges 34.6%, 32.8% and 32.6%), the four-state reset check passes at both
levels, the clock tree check passes after it learnt that pins fed by a clock
port which the mode holds still are idle, SLVT is 14.0% and 20.2%, and hold
buffers are 1.79% and 3.48% of cell area. Flat timing meets func at SS and FF,
misses capture by -10.1 ps setup and -9.3 ps hold and shift by -1.4 ps hold, and
agrees with the top by views within 1.2 ps on every partition pin in func and
capture (4.4 ps in shift).

Not done
========

The register port's capture window and the three shift endpoints would need
another ECO round or a change of the capture constraints; neither was tried.
The gate-level seed was not traced. The outline for 62% at the final cell area
was computed but not built.
