.. ============================================================================
.. top_clock_rework.rst : partition outline at 62%, top clock and strips
.. ============================================================================

==================================================
R9 Partition outline, top strips and top clock
==================================================

Both levels were rebuilt from the frozen RTL of R8 on a partition outline
derived from the final cell area, and the top's clock was rebuilt around the
causes that R8 left open. Figures are from the flow's extracted timing (which
agreed with sign-off's slack to about 1 ps where both were read), the flow's
clock report (``make top-clock-report``) and sign-off's ``clocks`` and ``slack``
pieces.

Outline and strips
==================

The partition read 67.1% at sign-off on 143.5 x 123.6 um. 62% of its final
cell area needs 12,973 um2 free of the memories and halos, and the new outline of
149.648 x 125.152 um gives 12,962 um2 (54.0% at placement). The first top on it
overflowed global routing at the centre of its 10 um north strip, where 318
nets cross and about 400 horizontal tracks remain after the layer adjustments
(4,889 gcell edges over the adjusted capacity). A 16 um north strip and a 6 um
south strip left six such edges, and the partition was made wider and lower to
keep the top at 6.5:1 (953.9 x 147.2 um).

Causes found
============

- The flow's own extracted timing of the top read its parasitics with
  ``read_spef -corner``, which reached none of the mode scenes. Trunk segments
  then read 18 ps against 60 ps, and its hold figures were wrong. The files are
  now named in each scene.
- The strip muxes stood in the west region, so the strips' registers parted
  from the partitions' clock at the clock pin and the derates of the whole
  latency fell on every path between them.
- The delay cells that balance the taps (BUFx2, RVT) lose more of their delay
  from SS to FF than the wire-heavy trunk does. With the trunk fed from the
  west edge the west taps ran 70 ps early at FF while balanced within 13 ps at
  SS.
- The register domain's balance sat behind its muxes, so clk_reg reached its
  registers at 780 to 800 ps in func.
- Hold repair before routing worked on estimates that placed the taps up to 60
  ps from where extraction found them, and padded paths that met hold once
  extracted (19.9% of the top's cell area in hold buffers).

Fixes
=====

- The north, south and west muxes are copied at each partition column onto taps
  of the core and shift trunks, the record input and the steering take one copy
  at the die's centre, and clock gates move to their registers' column.
- Trunks are fed from the die's centre, with BUFx16f repeaters 200 um apart on
  M6 and M7 at twice the width and spacing, and the balance cells are BUFx16f in
  SLVT.
- The register domain's delay is ahead of its two muxes, so clk_reg in func sees
  only its own tree.
- The partition's tree is built from SLVT buffers with a skew limit of 30 ps.
- The top's hold is repaired only after routing, by the ECO of R10, which pads
  each failing endpoint with HB1xp67 cells (BUFx2 in SLVT where the setup room
  is short).

Results
=======

The following table compares R8 with the last build of this work.

=================================  ======================  ======================
Figure                             R8                      R9
=================================  ======================  ======================
Partition tree, SS (its view)      207 to 259 ps           178 to 226 ps
Partition registers at the top     about 690 ps (SS)       591 to 666 ps (SS),
                                                           414 to 480 ps (FF)
Top registers on clk_core          about 690 ps (SS)       551 to 619 ps (SS)
clk_reg registers in func          780 to 800 ps           207 ps (SS)
Port register skew                 63 ps SS, 38 ps FF      35.3 ps FF, 20 of 612
                                   (402 over)              over (build at
                                                           6034bf5)
Top hold buffers                   16.3% of cell area      4.83% (1,803 cells)
Top setup, func SS                 -20.2 ps                +10.6 ps
Top hold, func                     -56.3 ps SS             +24.1 SS, +0.9 FF
=================================  ======================  ======================

Capture mode still misses at the register port: setup -9.8 ps at SS on four
endpoints, and hold -10.3 ps at FF on 27 request registers whose window leaves
no room for a delay cell. Port register skew at FF is just over its limit at
the west lane outputs, which now stand farthest from the trunk's centre. The
whole sign-off of this layout is recorded separately.
