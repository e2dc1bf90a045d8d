.. ============================================================================
.. partition_recovery.rst : partition area recovery and scan input buffers
.. ============================================================================

===============================================================
R24 Partition area recovery and scan input buffers at the pins
===============================================================

The partition of R20 passed sign-off at 62.3% utilization against the 62% of
the specification (section 11), on the kept outline of 153.648 x 126.112 um.
Flat timing of both levels also found the partition's shift view 8.2 ps off the
flat netlist on scan inputs. R24 rebuilt the partition on the main build at
eight threads with two changes: a recovery stage after the ECO, and the scan
input buffers placed at their pins. Sign-off ran whole on the result (R24) and
again for the shift workload's power.

1 Where the cells went
======================

Synthesis gives 44,113 cells and R20 placed 48,816. The cells of R20's final
database are counted by kind in the following table (fillers and memories
left out).

=======================  ======  ===========  ======================================
Kind                     Cells   Area (um2)   Added by
=======================  ======  ===========  ======================================
Clock tree buffers          510         92.7  the tree stage
Hold pads                 2,338        175.0  hold repair at the tree stage, global
                                              route and the ECO (BUFx2 and BUFx4)
Repair buffers            1,952        148.9  setup and slew repair
Tap cells                 3,208         93.5  the floorplan (counted by sign-off's
                                              utilization, not in the cell count)
Tie cells                    28          1.2  synthesis and repair
Registers                 9,316      3,424.8  synthesis, 727 of them upsized to x2
=======================  ======  ===========  ======================================

Of the 2,338 hold pads, 1,469 sat alone or in pairs on scan links from one
register's output to the next one's scan input, 404 ahead of memory inputs, and
the rest ahead of register data inputs and logic.

2 Changes
=========

* **Recovery stage.** The ECO's database is now ``9_eco``, and a last pass on
  its extracted wires (``RECOVER=1`` in ``flow/eco.tcl``) gives the final
  database. Each hold pad goes from BUFx2 to the HB1xp67 delay cell of its
  own threshold voltage, which is smaller (0.058 against 0.073 um2) and slower
  at every corner, wherever its path keeps 15 ps of setup at SS after the swap.
  Every other cell off the clock network then goes down one size at a time
  while every path through its pins keeps 15 ps of setup and the 6 ps hold
  margin. Slew repair and, where needed, setup and hold repair follow.
* **Cells that keep their size.** Cells on the partition's port paths keep
  their sizes, so that the timing views that the top was built on keep their
  arcs. The walk that finds them takes every arc, because the first trial on
  R20's layout downsized the scan enable's buffer tree, which case analysis
  holds constant in every mode. The flow's timer gives such nets no slew, and
  sign-off then read 4,433 pins over the 320 ps slew limit at SS (worst
  899 ps on ``rebuffer245/A``). With the walk over every arc, 10,709 cells
  keep their sizes, and sign-off reads no slew over the limit.
* **Scan input buffers.** The stitch placed each scan input's buffer beside
  its chain's first register, up to 110 um from the pin. The net between
  carried up to 19.4 fF of wire (``scan_in[9]``), which a Liberty input pin
  can give only as one lumped load. Flat timing drives the wire through its
  real resistance, and the views' scan input checks came out up to 8.2 ps
  off in shift at SS. The buffer now stands at its pin
  (``flow/dnu_band/scan_stitch.tcl``), and the wire lies inside the view's
  arcs.

The recovery pass on R24's ECO database swapped 1,405 pads, downsized 2,724
of 3,204 cells that have a smaller size, resized 185 cells and added 27
buffers for slew, and took the cell area from 7,530.8 to 7,452.2 um2. The
flow read setup at SS +22.3 ps before the pass and +10.8 ps after it, and
hold at FF +6.9 ps before and after.

3 Results
=========

The following table gives sign-off's figures of R20 and R24. Power is that of
the functional and the shift workload at TT, with the SRAMs' fixed 16 mW, so
it is an estimate. The clock network's power is part of the internal power.

==================================  ==================  ==================
Figure                              R20                 R24
==================================  ==================  ==================
Cells placed                        48,816              48,088
Cell area                           7,567.1 um2         7,452.2 um2
Utilization                         62.26%              61.66%
Setup at SS (every mode)            +19.3 ps            +15.5 ps
Hold (FF)                           +6.4 ps             +5.8 ps
Clock latency, skew                 246 ps, 24.1 ps     226 ps, 18.6 ps
Port skew                           12.2 ps             9.0 ps
Func power, total                   55.57 mW            56.13 mW
Func internal, of it clock          31.27, 6.21 mW      31.79, 6.90 mW
Func switching                      7.67 mW             7.72 mW
Func leakage                        0.622 mW            0.627 mW
Func sequential, combinational      11.27, 5.17 mW      11.25, 5.06 mW
Shift power, total                  30.34 mW            30.18 mW
Shift internal, of it clock         8.63, 1.42 mW       8.57, 1.51 mW
Shift switching                     5.11 mW             5.00 mW
Shift leakage                       0.604 mW            0.608 mW
IR drop, func and shift             0.53%, 0.13%        0.53%, 0.12%
SLVT share (project check)          11.9%               14.2%
Hold buffer area (project check)    2.31%               1.44%
==================================  ==================  ==================

Utilization is within the specification. Power is not lower in the functional
workload. The combinational cells draw 0.11 mW less, but the clock network
draws 0.69 mW more. The buffers at the scan input pins moved the placement,
and the tree stage built a faster tree on it (255 BUFx12f against 170, latency
226 against 246 ps). The recovery pass leaves the clock network as the tree
stage built it. The SLVT share rose with the same new tree and its repairs
(6,819 SLVT cells against 5,809).

4 Agreement with sign-off
=========================

One-corner sessions of the layout tool on the flow's own extraction
(``make band-slack-compare``, ``flow/endpoint_slacks.tcl``) were set against
sign-off's R24 run, endpoint by endpoint. The following table gives, for the
20 worst endpoints of each mode, corner and check at sign-off, sign-off's worst
slack and the range of the flow's slack less sign-off's, in ps.

==========  ======  ===================  ===================  ===================  ===================
Mode        Corner  Setup, sign-off      Setup, flow - so     Hold, sign-off       Hold, flow - so
==========  ======  ===================  ===================  ===================  ===================
func        SS      +15.5                -7.4 to -1.6         +15.1                -0.5 to +0.9
func        FF      +161.3               -2.0 to +2.5         +5.8                 -0.5 to +1.7
capture     SS      +15.5                -7.4 to -1.6         +15.1                -0.5 to +0.9
capture     FF      +161.3               -2.0 to +2.5         +5.8                 -0.5 to +1.7
shift       SS      +1106.3              -16.0 to -2.6        +15.1                -0.5 to +0.9
shift       FF      +1207.1              -3.1 to +1.3         +5.8                 -0.5 to +1.7
==========  ======  ===================  ===================  ===================  ===================

Over all 18,999 endpoints the flow reads setup at SS 4.0 ps worse than sign-off
on average, and hold 0.7 to 1.8 ps better. On the worst endpoints the flow is
never optimistic in setup at SS and at most 1.7 ps optimistic in hold. The
flow and sign-off pick different port reference registers for ``clk_core``
(``resolver[0]`` against ``resolver[3]``), so port paths differ by more, up to
34.8 ps, which is one reason why the recovery leaves them alone.

5 Not done
==========

* The clock network was not recovered. Clock gate enables in the functional
  workload, the drive of the tree below each gate and registers clocked with
  unchanged data were not studied, so the 6.90 mW of the clock network and
  the 11.25 mW of the registers stand as the tree stage and the RTL give them.
* The recovery pass reads timing with both corners loaded. It was not driven
  from one-corner sessions, and the partition's port reference registers are
  still picked before the parasitics are read. Its port paths are left as they
  are for that reason too.
