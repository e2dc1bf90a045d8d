.. ============================================================================
.. top_rebuild.rst : top rebuilt on the recovered partition
.. ============================================================================

=================================================
R27 Top rebuilt on the recovered partition
=================================================

R27 rebuilt the top on the main build at eight threads, with six copies of the
partition of R24 and the ECO passes of R25 (port references picked on routed
parasitics, lane output taps branched from the partition tap's chain, SLVT
cells taken back to LVT, pads ahead of output port drivers). The partition's
clock latency fell from 246 to 226 ps at SS in R24, so the top's tap balance
ran on new views. Sign-off ran on the layout for slack, electrical and clocks
(``--only``), and the project's checks, the views and flat timing of both levels
ran in full.

1 First layout and its miss
===========================

The first layout met every scene in the flow but one: hold at FF in shift, from
``reg_req`` to ``u_reg_file.request_valid``. Sign-off read it at -8.7 ps at FF
and -0.2 ps at TT. The following lines are from that run.

::

    fail hold/shift/FF: -0.008668 ns (at least 0), reg_req to u_reg_file.request_valid$_SDFF_PP0_/D
    clk_scan_c at the shift reference register (u_reg_crossing.reg_snapshot[12]):  3.7557 ns
    clk_scan_c at u_reg_file.request_valid:                                         3.8167 ns
    clock reconvergence pessimism:                                                  0.0000 ns

The register port's budget in shift counts from a reference register on
``clk_scan_c``, and the path shares 380 ps of clock trunk with that register
without common-path credit. The endpoint already held four hold pads, and
capture at SS left it 17.7 ps of setup, less than one more pad costs there. In
shift, however, scan_en is 1 and every scan flop takes its scan input, so the
register port's inputs reach only data pins that are not selected. The
constraints now leave the register file's data pins untimed from the register
port in shift, and keep the port's budgets. The scan shift simulation of every
chain with scan_en at 1 is the proof that the chain flops take their scan
inputs there. The timing model check times those arcs once more without the
false path, because the model writer keeps them.

2 Flat timing
=============

With the buffers at the scan input pins (R24), the views agreed with flat
timing within 3.9 ps in every mode and corner. Flat timing then read setup at
SS 14.6 ps short, from the lockup latch ``u_band2/scan_lockup_3`` to the next
chain flop's scan input, in func and capture. The latch opens on the falling
edge, which the top's trunk delays about 100 ps more than the rising one, and
the partition alone has an ideal clock edge at its pin. The path ends at a
scan input, which the top's constraints leave untimed in func and capture but
searched for at the top only. The search is now hierarchical. At the top, with
the partitions as views, it finds the same cells as before, so the layout did
not change. The results of ``make top-flat-timing`` are given in the following
table, in ps.

=========  ======  ===========  ==========  ===================================
Mode       Corner  Setup        Hold        Views against flat, largest
=========  ======  ===========  ==========  ===================================
func       SS      +0.1         +21.1       1.4 (``u_band2/in_record[29]``)
func       FF      +159.3       +6.1        1.3
capture    SS      +0.1         +6.1        1.4
capture    FF      +121.8       +3.8        1.3
shift      SS      +342.1       +15.5       3.9 (``u_band5/scan_out[0]``)
shift      FF      +629.6       +5.6        2.3
=========  ======  ===========  ==========  ===================================

3 Results
=========

The following table compares R27 with R21, the top of release 1.1, whose
sign-off was R22. Slacks are sign-off's.

==================================  ===================  ===================
Figure                              R21 (sign-off R22)   R27
==================================  ===================  ===================
Setup at SS, func / capture         +14.6 / +5.2 ps      +1.3 / +1.3 ps
Setup at SS, shift                  +589.8 ps            +495.7 ps
Hold at FF, func / capture / shift  +3.9 / +3.9 / +0.4   +4.2 / +3.9 / +2.5
Clock latency (clk_core, SS)        675 ps               656 ps
Port skew                           22.1 ps              28.5 ps
SLVT share (project check)          24.6%                9.3%
Hold pad area (project check)       6.95%                5.56%
Cells (project check count)         16,711               16,082
==================================  ===================  ===================

The worst setup path at SS runs inside the top, from ``u_aligner.word_count``
to ``u_aligner.credits``. The worst hold at FF in shift is the scan link from
``g_lane[4].u_lane_output`` into ``g_lane[3].u_lane_output``, and in func the
steering's record register into lane 0's record bus.

4 Agreement with sign-off
=========================

One-corner sessions on the flow's extraction (``make top-slack-compare``) were
set against sign-off's run for the 20 worst endpoints of each mode, corner and
check. The following table gives sign-off's worst slack and the range of the
flow's slack less sign-off's, in ps.

==========  ======  ==============  ==================  ==============  ==================
Mode        Corner  Setup, so       Setup, flow - so    Hold, so        Hold, flow - so
==========  ======  ==============  ==================  ==============  ==================
func        SS      +1.3            -13.8 to +12.0      +18.6           0.0 to +4.9
func        FF      +148.6          -1.6 to +10.7       +4.2            +0.5 to +6.8
capture     SS      +1.3            -11.6 to +15.0      +7.9            -1.8 to -0.8
capture     FF      +103.4          -5.3 to +18.4       +3.9            -0.8 to +6.8
shift       SS      +495.7          -165.3 to -1.4      +21.2           -0.7 to +2.4
shift       FF      +630.4          -15.0 to +10.2      +2.5            +0.9 to +5.0
==========  ======  ==============  ==================  ==============  ==================

The flow and sign-off agree far less at the top than in the partition. In
every scene they pick a different port reference register, because the flow's
extraction gives other arrivals than sign-off's own, and the layout tool
credits common clock path on port paths where sign-off's timer does not
(runs R25). The flow reads hold at FF up to 6.8 ps better than sign-off on the
worst endpoints, which is larger than the flow's 6 ps hold margin, so the top's
hold at FF is held by that margin alone.

5 Not done
==========

* Sign-off ran only the slack, electrical and clocks groups on the main build;
  the whole run is R28, from a clean clone.
* The cause of the extraction difference between the flow and sign-off was not
  found.
