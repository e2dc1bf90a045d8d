.. ============================================================================
.. top_recovery.rst : top SLVT share, hold pads and timer agreement
.. ============================================================================

====================================================
R25 Top SLVT share, hold pads and timer agreement
====================================================

The top of R21, signed off in R22, met every timing check with little room
and stood near two of its own limits: 24.6% SLVT cells (4,113 of 16,711)
against 25%, and hold pads at 6.95% of its cell area (2,537 pads, 163.4 of
2,351.6 um2) against 7%. The aim of R25 was an SLVT share of 22% or less and
hold pads of 6% or less, with hold met in every mode at SS and FF and setup
met in every mode. R25 reran the top from its balance pass (``9_balance``)
on the routed database of R21 at eight threads, in a build folder of its
own. The partition and the top stages up to detailed routing were not run
again.

1 Analysis of R21's layout
==========================

1.1 SLVT cells
--------------

The SLVT cells of R21's final database are counted by role in the
following table. The stage that made each cell SLVT is the first stage
whose database holds it with its final cell.

=============================  ======  ======  =================================================
Role                           Cells   SLVT    Made SLVT by
=============================  ======  ======  =================================================
Repair buffers                 5,670   1,279   repair at global route (1,126), at the tree
                                               stage (63) and at placement (51); the last
                                               ECO pass's pad drivers (39)
Hold pads                      2,537   933     the repair pass, BUFx2 in SLVT wherever an
                                               endpoint had under 150 ps of setup room
Synthesized logic              4,726   659     setup repair's threshold swaps at global route
                                               (311), at the tree stage (144) and at placement
                                               (127); synthesis (76)
Tap balance chains             574     574     the tree stage (520) and the balance pass (54),
                                               whose delay cell is BUFx16f in SLVT
Clock tree buffers             395     395     the tree stage, whose buffer list is SLVT
Registers                      2,676   235     setup repair's swaps at global route (126), at
                                               the tree stage (61) and at placement (26); the
                                               repair pass at narrow windows (22)
Clock gates and mux copies     44      38      the tree stage's resizing
Tap buffers, trunk repeaters   89      0       LVT by the settings
=============================  ======  ======  =================================================

About half of the SLVT cells were left by setup repair before routing, on
paths that had setup to spare once routed and extracted.

1.2 Hold pads
-------------

Each hold pad was traced forward to the register pin or port that it
delays, and that endpoint's hold path was read in one-corner sessions of
every mode and corner. The following table groups the pads by the cause of
the endpoint's worst hold path. The latency figure is the capture clock's
late arrival less the launch clock's early arrival and less the common-path
credit, at the scene that binds.

=========================  =========  =====  =========  ========================================
Cause                      Endpoints  Pads   Area um2   Latency difference at the binding scene
=========================  =========  =====  =========  ========================================
Port budgets               165        1,305  89.71      median 63 ps (capture at FF); the input
                                                        budget counts from a reference register
                                                        with no common path
Partition pins             301        770    45.46      about 53 ps (func at FF), 20.6 ps of
                                                        credit; 768 pads at the lane outputs
Scan links (shift)         199        370    21.99      median 33 ps (shift at FF)
Top register skew          83         90     6.02       median 29 ps (func at FF)
No hold check in any mode  1          2      0.17       none
=========================  =========  =====  =========  ========================================

At a lane output the partition's register launches at its pin's early
arrival plus the view's shortest insertion (about 419 ps at FF) and the
lane register captures late (about 493 ps), while the two clock paths
share only the trunk. Each had a balance chain of its own from the trunk
(1 to 10 cells for the partitions and 6 to 16 for the south mux copies
after the balance pass), so
the derates fell on both chains. The register port's pads stand in a
window that the reference register's missing common path fixes at about
110 ps of data delay at SS, and no clock change moves that window.

1.3 Flow timer against one-corner timing
----------------------------------------

The ECO passes define one scene for each mode and corner, read the
constraints of each, and read the routed parasitics after that. The port
budgets' reference register is picked from the clock arrivals when the
constraints are read, and at that point the scenes had no wires. The
following table gives the experiment on the repair pass's database of R21
(``9_repair.odb`` with its own extraction), in which only the order of
reading differs.

=====================================  ============  ==========================  ==========
Session                                Mean at SS    Capture reference register  Capture
                                       (ps)                                      setup (ps)
=====================================  ============  ==========================  ==========
Flow, parasitics after constraints     434.9         band_step_go[2]             -2.85
One corner, parasitics first           662.4         g_lane[5].record[25]        -26.55
Flow, reference forced as above        434.9         g_lane[5].record[25]        -26.55
Flow, parasitics before constraints    662.4         g_lane[5].record[25]        -26.55
=====================================  ============  ==========================  ==========

The last row reads the parasitics once the scenes exist and before the
constraints.
With extracted wires ``band_step_go[2]`` arrives 22 ps before the mean at
SS, so the flow counted every input budget from an early edge and read
input setup 24 ps better than one-corner timing. With the last order the multi-corner session gave the same slack as the one-corner
sessions on every endpoint at SS (0.00 ps apart over 7,633 to 12,724
endpoints a scene) and on all but three at FF (up to 9.5 ps, on paths
with 51 ps of slack or more). The other candidates were ruled out by
the same runs: the scenes, the derates and the single read of the
parasitics give equal slacks once the reference is equal, and no clock of
the constraints is generated.

Two further differences separate the flow from sign-off, measured on R21's
layout with the layout tool in one-corner sessions against sign-off's
``sta.tsv``:

* Extraction. With sign-off's own SPEF the layout tool's slacks agree with
  sign-off's within 1 ps on register paths (median 0.0). The flow's own
  extraction reads setup 2 to 5 ps worse and hold 1 to 3 ps better at the
  median, and up to 11 ps better on hold at the 95th percentile. The worst
  shift hold at FF (lane 0 outputs) read 6.9 ps in the flow and 0.4 ps at
  sign-off. A trial with the kit's via resistances before extraction did
  not close the gap, so its cause stays open.
* Output budgets. On an output port the layout tool times the reference
  register as a capture clock (early arrival for setup, late for hold, with
  common-path credit), while sign-off's timer takes its late arrival for
  setup and its early arrival for hold without credit. Every output port
  reads 40 to 73 ps worse in the flow, on setup and hold alike
  (``pix_data[397]``: setup 116.3 ps against 189.5 ps at SS).

At FF many registers lie within a fraction of a picosecond of the mean, so
the reference register can differ between the flow and sign-off. That
changed ``reg_ack``'s output hold at FF from +45.7 ps (sign-off's
reference) to -2.6 ps (the flow's reference, with sign-off's SPEF).

1.4 Endpoint slacks against sign-off
------------------------------------

``flow/compare_slacks.py`` reads the flow's one-corner endpoint slacks
(``flow/endpoint_slacks.tcl``) and sign-off's ``sta.tsv`` of
each mode and corner, prints the worst 20 endpoints of each side with both
slacks, and fails on a file that is missing, unfinished or unparsed (seen
on a missing run folder and on a line without a slack). ``make
top-slack-compare`` runs both on the current layout against
``build/signoff/tonalite_dnu``. The medians of the flow's slack less
sign-off's on R21's layout are given in the following table (ps).

=======  ======  ======  ===========  ==========  =========  ========  ========  =========
Mode     Corner  Side    Sign-off     Flow        Register   Input     Output    Partition
                         worst        worst       paths      ports     ports     pins
=======  ======  ======  ===========  ==========  =========  ========  ========  =========
func     SS      setup   14.6         7.2         -4.9       -1.8      -66.6     -1.0
func     SS      hold    25.1         26.0        +3.1       +3.6      -64.2     +2.7
func     FF      setup   142.8        153.4       -1.9       -0.0      -42.6     -0.6
func     FF      hold    3.9          6.0         +1.4       +1.5      -41.7     +0.9
capture  SS      setup   5.2          6.7         -5.4       -0.1      -66.3     -1.0
capture  SS      hold    6.0          6.1         +2.9       +4.1      -63.2     +2.7
capture  FF      setup   123.2        120.6       -2.2       -2.8      -46.9     -0.6
capture  FF      hold    3.9          3.0         +1.3       -1.4      -45.5     +0.9
shift    SS      setup   589.8        588.0       -2.2       -1.7      -65.7     -3.3
shift    SS      hold    17.2         17.6        +1.9       +3.6      -59.5     +3.5
shift    FF      setup   629.3        628.9       -0.8       -0.8      -45.0     -0.5
shift    FF      hold    0.4          3.1         +0.8       +1.2      -39.7     +1.4
=======  ======  ======  ===========  ==========  =========  ========  ========  =========

The worst setup endpoints of func at SS by sign-off's slack are the following (ps).

====  ============================================================  =========  =========  =======
Rank  Endpoint                                                       Sign-off       Flow      Gap
====  ============================================================  =========  =========  =======
1     u_record_input.input_beat[48]$_DFF_P_/D                            14.6        7.2     -7.4
2     u_steering.credit[2][3]$_DFF_P_/D                                  15.1        8.4     -6.6
3     u_aligner.credit_stage$_DFF_P_/D                                   16.8       28.1    +11.3
4     u_record_input.input_beat[58]$_DFF_P_/D                            18.0        8.8     -9.2
5     u_record_input.input_beat[56]$_DFF_P_/D                            19.0       10.4     -8.5
6     u_steering.credit[1][4]$_DFF_P_/D                                  19.1       13.0     -6.1
7     u_steering.credit[3][4]$_DFF_P_/D                                  21.1       14.1     -7.0
8     u_steering.credit[3][3]$_DFF_P_/D                                  21.3       15.1     -6.2
9     u_record_input.input_beat[74]$_DFF_P_/D                            21.3       15.1     -6.2
10    u_record_input.input_beat[39]$_DFF_P_/D                            21.6       16.8     -4.7
11    u_record_input.input_beat[62]$_DFF_P_/D                            22.2       14.1     -8.2
12    u_record_input.input_beat[35]$_DFF_P_/D                            22.6       19.8     -2.8
13    u_steering.head_class[2]$_DFF_P_/D                                 22.7       17.3     -5.4
14    u_steering.credit[0][4]$_DFF_P_/D                                  22.8       17.2     -5.6
15    u_steering.head_class[0]$_DFF_P_/D                                 23.0       16.5     -6.5
16    u_record_input.input_beat[68]$_DFF_P_/D                            23.8       19.8     -4.0
17    u_record_input.input_beat[69]$_DFF_P_/D                            25.1       14.6    -10.5
18    u_steering.head_band[6]$_DFF_P_/D                                  25.5       15.8     -9.7
19    u_steering.head_band[10]$_DFF_P_/D                                 25.6       16.0     -9.6
20    u_steering.head_band[8]$_DFF_P_/D                                  25.8       16.3     -9.5
====  ============================================================  =========  =========  =======

The worst hold endpoints of func at FF by sign-off's slack are the following (ps).

====  ============================================================  =========  =========  =======
Rank  Endpoint                                                       Sign-off       Flow      Gap
====  ============================================================  =========  =========  =======
1     u_record_bus.g_lane[5].record[20]$_DFF_P_/D                         3.9       10.0     +6.1
2     u_record_bus.g_lane[5].record[14]$_DFF_P_/D                         5.6       10.0     +4.4
3     u_reg_crossing.core_snapshot[35]$_DFF_P_/SI                         5.7        6.0     +0.4
4     u_record_bus.g_lane[5].record[4]$_DFF_P_/D                          5.7        9.2     +3.5
5     u_status.closes_stage[1]$_DFF_P_/D                                  5.7       12.7     +7.0
6     u_record_bus.g_lane[4].record[1]$_DFF_P_/D                          5.9       10.3     +4.4
7     g_lane[2].u_lane_output.pix_lane[71]$_DFF_P_/D                      6.2        6.3     +0.1
8     g_lane[2].u_lane_output.pix_lane[5]$_DFF_P_/D                       6.3        6.2     -0.0
9     g_lane[2].u_lane_output.pix_lane[67]$_DFF_P_/D                      6.3        6.1     -0.2
10    g_lane[2].u_lane_output.pix_lane[13]$_DFF_P_/D                      6.3        6.3     +0.0
11    u_record_bus.g_lane[5].record[8]$_DFF_P_/D                          6.5       11.3     +4.9
12    u_record_bus.g_lane[5].record[6]$_DFF_P_/D                          6.7       11.0     +4.3
13    u_record_bus.g_lane[3].record[44]$_DFF_P_/D                         6.8        9.2     +2.3
14    g_lane[2].u_lane_output.pix_lane[78]$_DFF_P_/D                      7.0        7.2     +0.2
15    g_lane[2].u_lane_output.pix_lane[2]$_DFF_P_/D                       7.0        7.0     +0.0
16    g_lane[2].u_lane_output.pix_lane[69]$_DFF_P_/D                      7.1        7.4     +0.3
17    u_record_bus.g_lane[4].record[9]$_DFF_P_/D                          7.1       10.4     +3.3
18    g_lane[2].u_lane_output.pix_lane[26]$_DFF_P_/D                      7.1        7.3     +0.1
19    u_record_bus.g_lane[3].record[19]$_DFF_P_/D                         7.2       10.0     +2.8
20    g_lane[2].u_lane_output.pix_lane[62]$_DFF_P_/D                      7.2        7.3     +0.1
====  ============================================================  =========  =========  =======

The worst setup endpoints of capture at SS by sign-off's slack are the following (ps).

====  ============================================================  =========  =========  =======
Rank  Endpoint                                                       Sign-off       Flow      Gap
====  ============================================================  =========  =========  =======
1     u_reg_file.request_write$_DFF_P_/D                                  5.2        6.7     +1.5
2     u_reg_file.request_address[10]$_DFF_P_/D                            5.6        7.2     +1.6
3     u_reg_file.request_valid$_SDFF_PP0_/D                               6.9        8.1     +1.1
4     u_reg_file.request_data[8]$_DFF_P_/D                                7.2        8.4     +1.2
5     u_reg_file.request_address[2]$_DFF_P_/D                             7.3        7.6     +0.3
6     u_reg_file.request_address[4]$_DFF_P_/D                             7.9        8.3     +0.4
7     u_reg_file.request_data[2]$_DFF_P_/D                               10.4       10.5     +0.1
8     u_reg_file.request_data[4]$_DFF_P_/D                               10.5       10.9     +0.4
9     u_reg_file.request_data[1]$_DFF_P_/D                               11.0       10.3     -0.7
10    u_reg_file.request_data[5]$_DFF_P_/D                               11.0       11.5     +0.5
11    u_reg_file.request_data[9]$_DFF_P_/D                               11.3       13.3     +2.0
12    u_reg_file.request_data[13]$_DFF_P_/D                              11.6       11.5     -0.1
13    u_reg_file.request_data[11]$_DFF_P_/D                              13.3       14.1     +0.9
14    u_reg_file.request_address[11]$_DFF_P_/D                           14.0       14.3     +0.3
15    u_reg_file.request_data[15]$_DFF_P_/D                              14.0       14.5     +0.6
16    u_reg_file.request_address[9]$_DFF_P_/D                            14.6       14.4     -0.2
17    u_record_input.input_beat[48]$_DFF_P_/D                            14.6        8.2     -6.4
18    u_reg_file.request_data[10]$_DFF_P_/D                              14.8       16.8     +2.1
19    u_steering.credit[2][3]$_DFF_P_/D                                  15.1        8.4     -6.6
20    u_reg_file.request_address[3]$_DFF_P_/D                            16.3       17.0     +0.7
====  ============================================================  =========  =========  =======

The worst hold endpoints of capture at FF by sign-off's slack are the following (ps).

====  ============================================================  =========  =========  =======
Rank  Endpoint                                                       Sign-off       Flow      Gap
====  ============================================================  =========  =========  =======
1     u_record_bus.g_lane[5].record[20]$_DFF_P_/D                         3.9       10.0     +6.1
2     u_reg_crossing.core_line_words[7]$_DFF_P_/D                         4.5        9.5     +5.0
3     u_reg_crossing.core_credit_init[3]$_DFF_P_/D                        5.1        9.0     +3.9
4     u_reg_crossing.reg_snapshot[0]$_DFF_P_/SI                           5.5        6.5     +1.0
5     u_record_bus.g_lane[5].record[14]$_DFF_P_/D                         5.6       10.0     +4.4
6     u_reg_crossing.core_snapshot[35]$_DFF_P_/SI                         5.7        6.0     +0.4
7     u_record_bus.g_lane[5].record[4]$_DFF_P_/D                          5.7        9.2     +3.5
8     u_status.closes_stage[1]$_DFF_P_/D                                  5.7       12.7     +7.0
9     u_record_bus.g_lane[4].record[1]$_DFF_P_/D                          5.9       10.3     +4.4
10    u_reg_file.request_data[0]$_DFF_P_/D                                6.0        5.3     -0.7
11    g_lane[2].u_lane_output.pix_lane[71]$_DFF_P_/D                      6.2        6.3     +0.1
12    g_lane[2].u_lane_output.pix_lane[5]$_DFF_P_/D                       6.3        6.2     -0.0
13    g_lane[2].u_lane_output.pix_lane[67]$_DFF_P_/D                      6.3        6.1     -0.2
14    g_lane[2].u_lane_output.pix_lane[13]$_DFF_P_/D                      6.3        6.3     +0.0
15    u_reg_crossing.core_credit_init[5]$_DFF_P_/D                        6.3        9.4     +3.1
16    u_record_bus.g_lane[5].record[8]$_DFF_P_/D                          6.5       11.3     +4.9
17    u_record_bus.g_lane[5].record[6]$_DFF_P_/D                          6.7       11.0     +4.3
18    u_record_bus.g_lane[3].record[44]$_DFF_P_/D                         6.8        9.2     +2.3
19    g_lane[2].u_lane_output.pix_lane[78]$_DFF_P_/D                      7.0        7.2     +0.2
20    g_lane[2].u_lane_output.pix_lane[2]$_DFF_P_/D                       7.0        7.0     +0.0
====  ============================================================  =========  =========  =======

The worst setup endpoints of shift at SS by sign-off's slack are the following (ps).

====  ============================================================  =========  =========  =======
Rank  Endpoint                                                       Sign-off       Flow      Gap
====  ============================================================  =========  =========  =======
1     u_reset_sync.u_register_sync.first_stage$_DFF_P_/D                589.8      588.0     -1.7
2     u_reset_sync.u_core_sync.first_stage$_DFF_P_/D                    590.4      589.5     -0.9
3     u_band5/scan_in[8]                                                733.6      674.7    -58.9
4     scan_out[58]                                                      764.6      635.7   -128.9
5     u_band5/scan_in[3]                                                819.6      762.8    -56.8
6     scan_out[54]                                                      820.1      697.2   -122.9
7     u_band5/scan_in[4]                                                825.3      711.1   -114.2
8     scan_out[49]                                                      838.9      742.4    -96.5
9     scan_out[53]                                                      851.7      756.1    -95.6
10    u_band5/scan_in[6]                                                870.6      791.4    -79.2
11    scan_out[52]                                                      890.3      766.9   -123.4
12    u_band5/scan_in[2]                                                899.2      864.5    -34.7
13    scan_out[48]                                                      902.1      789.0   -113.1
14    scan_out[56]                                                      909.9      780.0   -129.9
15    u_band5/scan_in[7]                                                912.6      871.2    -41.4
16    scan_out[50]                                                      934.2      790.2   -144.0
17    u_band5/scan_in[5]                                                940.2      864.5    -75.7
18    u_band5/scan_in[9]                                                955.3      908.4    -46.9
19    u_band5/scan_in[0]                                                981.5      955.7    -25.8
20    u_band4/scan_in[9]                                                983.0      921.4    -61.5
====  ============================================================  =========  =========  =======

The worst hold endpoints of shift at FF by sign-off's slack are the following (ps).

====  ============================================================  =========  =========  =======
Rank  Endpoint                                                       Sign-off       Flow      Gap
====  ============================================================  =========  =========  =======
1     g_lane[0].u_lane_output.pix_lane[34]$_DFF_P_/D                      0.4        6.9     +6.5
2     g_lane[0].u_lane_output.pix_lane[46]$_DFF_P_/D                      0.4        7.0     +6.6
3     g_lane[0].u_lane_output.pix_lane[30]$_DFF_P_/D                      0.5        7.4     +6.9
4     g_lane[0].u_lane_output.pix_lane[24]$_DFF_P_/D                      0.8        7.7     +6.9
5     g_lane[0].u_lane_output.pix_lane[39]$_DFF_P_/D                      0.9        7.1     +6.3
6     g_lane[0].u_lane_output.pix_lane[45]$_DFF_P_/D                      1.4        8.0     +6.6
7     g_lane[0].u_lane_output.pix_lane[26]$_DFF_P_/D                      1.4        8.2     +6.8
8     g_lane[0].u_lane_output.pix_lane[14]$_DFF_P_/D                      1.5        7.8     +6.2
9     g_lane[0].u_lane_output.pix_lane[35]$_DFF_P_/D                      1.6        8.5     +6.9
10    g_lane[0].u_lane_output.pix_lane[71]$_DFF_P_/D                      1.6        8.2     +6.5
11    g_lane[0].u_lane_output.pix_lane[74]$_DFF_P_/D                      1.6        8.2     +6.6
12    g_lane[0].u_lane_output.pix_lane[32]$_DFF_P_/D                      1.7        8.5     +6.8
13    g_lane[0].u_lane_output.pix_lane[51]$_DFF_P_/D                      1.7        8.2     +6.4
14    g_lane[0].u_lane_output.pix_lane[4]$_DFF_P_/D                       1.8        8.6     +6.8
15    g_lane[0].u_lane_output.pix_lane[2]$_DFF_P_/D                       1.8        8.4     +6.6
16    g_lane[0].u_lane_output.pix_lane[5]$_DFF_P_/D                       1.9        8.5     +6.6
17    g_lane[0].u_lane_output.pix_lane[78]$_DFF_P_/D                      1.9        8.7     +6.8
18    g_lane[0].u_lane_output.pix_lane[79]$_DFF_P_/D                      2.2        9.3     +7.1
19    g_lane[0].u_lane_output.pix_lane[42]$_DFF_P_/D                      2.2        9.1     +6.9
20    g_lane[0].u_lane_output.pix_lane[28]$_DFF_P_/D                      2.2        9.0     +6.7
====  ============================================================  =========  =========  =======

2 Changes
=========

* The ECO passes read the routed parasitics once the scenes exist and
  before the constraints (``flow/eco.tcl``), so that each scene's reference
  register is picked on extracted arrivals.
* The balance pass hangs the clock tap of each south mux copy on the chain
  of the partition tap in its column, after as many cells as both chains
  hold, and removes as many of the copy's own cells
  (``top_shared_chain_muxes``). The copy keeps its count of cells, and the
  shared cells become common clock path of every partition to lane output
  path, in func and capture (``clk_core``) and in shift (``clk_scan_b``,
  columns 1, 2, 4 and 5). The common-path credit at FF rose from 20.1 to
  38.9 ps in column 3 and from 31.8 to 42.6 ps in column 0.
* The last ECO pass takes each SLVT cell outside the clock network to LVT,
  most slack first, where setup through it keeps 25 ps in every scene and a
  register keeps its hold margin (``top_vt_setup_margin``). LVT and SLVT
  cells share their layout, so no wire changes.
* The last pass also pads an output port ahead of the buffer that drives
  it when the port's one-corner hold at FF is under the 6 ps margin, for the
  flow's own flat timing (13 ports, ``reg_ack`` at -4.4 ps among them).

3 Results
=========

The figures of R21 and R25 are compared in the following table. R25's
slacks come from the flow's one-corner sessions of every mode and corner on
its final database and its own extraction (ps). Sign-off was not run on
R25's layout.

====================================  ==================  ==================
Figure                                R21                 R25
====================================  ==================  ==================
SLVT share (make check-slvt)          24.6% (4,113 of     9.1% (1,472 of
                                      16,711)             16,106)
Hold pads (make check-hold)           6.95% (2,537,       5.54% (1,987,
                                      163.4 um2)          127.3 um2)
Cell area                             2,351.6 um2         2,297.9 um2
Setup, func, SS                       7.2                 8.7
Setup, capture, SS                    6.7                 7.4
Setup, shift, SS                      588.0               587.4
Setup, func, FF                       153.4               154.4
Setup, capture, FF                    120.6               125.3
Setup, shift, FF                      628.9               628.8
Hold, func, SS                        26.0                26.4
Hold, capture, SS                     6.1                 6.2
Hold, shift, SS                       17.6                25.5
Hold, func, FF                        6.0                 4.3 (pix_data[365])
Hold, capture, FF                     3.0                 6.0
Hold, shift, FF                       3.1                 5.2
====================================  ==================  ==================

The steps were run in turn. The reference fix with the threshold recovery
(R25a) gave 9.5% SLVT and 6.27% of hold pads. The pads fell from 2,537 to 2,300,
by 241 at the port budgets, where the repair pass now padded against
sign-off's reference registers.
The shared chains (R25b) took the partition pins' pads from 770 to 480
(45.5 to 28.2 um2) and gave 5.50%. The port pads (R25, 13 pads) gave 5.54%.
The final pass's log reads:

::

    threshold voltage recovery: 2256 of 2525 SLVT cells to LVT
    ECO CLEAN: added 65, resized 2256, removed 0 cells, 132 nets rerouted; violations 1 before, 0 after; router 0, antenna 0

Flat timing of both levels (``make top-flat-timing``) met setup and hold in
every mode and corner (worst hold +4.3 ps, func at FF). Its check that the
partition's views agree with the flat netlist failed in shift at SS on the
same 20 scan input paths as in R19 and R21 (up to 8.2 ps). OpenROAD's timer,
which sign-off runs, read R25's database with the flow's extraction and the
clock gates' cells as sign-off reads them at setup +8.2 ps (capture, SS) and
hold +5.0 ps (shift, FF); that is no sign-off figure.

The stages took 43 s (``9_balance``), 365 s (``9_repair``), about 1 s each
(six ``pad_slacks`` sessions), 89 s (``final``) and 2 s (``9_finish``). The
build is ``build/pnr/tonalite_dnu`` of the worktree at commit e642308.

4 Not Checked
=============

Sign-off was not run on R25's layout. The flow's extraction reads hold up to
11 ps better than sign-off's on some endpoints, and R25's worst register hold
in the flow is +5.2 ps (shift, FF), so sign-off may read a few hold endpoints
at or under zero. The threshold recovery keeps 25 ps of setup through each
swapped cell for the partition's coming area recovery; the new partition
views have not been tried. The tree stage and global route still pick their
port references before any wire is known (``cts.tcl``, ``global_route.tcl``),
and the partition's own ECO reads its constraints before its parasitics;
neither was changed. The scan link and register port pads were not reduced.
