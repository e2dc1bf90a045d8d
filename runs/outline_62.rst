.. ============================================================================
.. outline_62.rst : partition outline for 62% utilization
.. ============================================================================

=============================================
R17 Partition outline for 62% utilization
=============================================

R14 read 64.3% utilization in the partition against the specification's 62%.
The outline had been derived from a placement-time count, and the first-word
change added cells after it. The outline was derived again from sign-off's own
count, and two heights were built through the top's ECO, at eight threads, with
the ECO's tap balance and SLVT port pads (R15). Slacks are in ps from the layout
tool's timer and rest on the typical-only SRAM views.

1 Derivation
============

The partition's width plus a channel must stay 155.648 um, 16 pitches of the
top's M7 straps, and its height must put an M6 track one pitch inside the north
edge. The top's die-area goal (142,500 um2 at most) and its 22 um of strips
then bound the height at 126.77 um. Channels of 6 um and 4 um left too little
height for 62%, so the channels went to 2 um, where the partitions' 1 um halos
leave no rows, and the partition to 153.648 um.

Sign-off's placement check on a trial at 153.648 x 126.112 um read the
following.

=================================  ===========
Figure                             Value
=================================  ===========
Core area (um2)                    19,070
Cell area (um2)                    7,567
Free area, memories and halos out  12,153
Utilization                        62.3%
=================================  ===========

The free area is 63.7% of the core, so 62.0% needs 12,205 um2 free and 465 rows,
a height of 126.752 um (top 957.888 x 148.752 um, 142,487 um2).

2 Results
=========

Both heights routed with no global-route overflow and no router violation at
the top. The top's ECO figures are given in the following table (after the
ECO's own extraction, except the 126.112 um column, which comes from the finish
stage's extraction).

===============================  ==================  ==================
Figure                           126.112 um (62.3%)  126.752 um (62.0%)
===============================  ==================  ==================
Taps' mean at SS before / after  619.6 / 641.7       633.5 / 669.0
Capture hold at FF before ECO    -73.2               -123.7
Func setup at SS after ECO       +8.6                -69.7 (23 ends)
Capture setup at SS after ECO    +2.1                -69.7 (44 ends)
Capture hold at FF after ECO     -8.2                +5.4
Shift hold at FF after ECO       0.0                 +1.6
===============================  ==================  ==================

At 126.752 um the record input's port paths (``rec_data`` to
``u_record_input.input_beat``) missed setup at SS by up to 77.2 ps. Before the
ECO their hold at FF was short by up to 40 ps in func and 35 ps in capture,
because their registers sit behind the input clock gate and its two buffers,
later than the reference register at the mean. The tap balance moved their tap
two cells later still. The ECO then put 1,036 pads on the 129 record input
endpoints (769 at 126.112 um), four HB1xp67 and four BUFx2 each on the worst,
and after legalisation in the crowded north strip the HB1xp67 cells read 43 to
62 ps each at SS. The outline stays at 126.112 um, 0.3 points over the target,
and the miss stays listed as utilization-band.
