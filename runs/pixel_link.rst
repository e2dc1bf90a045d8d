.. ============================================================================
.. pixel_link.rst : release 1.4, the pixel link mend on a new top layout
.. ============================================================================

===============================================
R34 to R36 Pixel link mend on a new top layout
===============================================

Release 1.4 mends two faults of the pixel link (Tonalite-DNU Review, PL-1 and
PL-2). The aligner's ``pix_valid`` now resets from the core reset synchronizer,
and a returned credit is judged against the words sent on the port and not yet
returned. Both changes touch registers of release 1.3's top, which was an ECO
on release 1.2's routed top, so release 1.4 builds the top anew from one RTL:
release 1.3's patch is folded into ``rtl/``, ``tb/`` and ``tests/``, its
two-cycle paths into the top's constraints, and the top runs through the
layout flow as in release 1.2. The partition's RTL, constraints and scripts
are unchanged. Every run below was made on the main build at eight threads.

1 First layout (R34)
====================

The top with the folded RTL and the mend routed clean, but its ECO stage ended
open at -27.2 ps of setup at SS in func and capture, over 37 endpoints. Placement
had read -218.4 ps. Every failing path ran through the aligner's pop, as the
following lines of the layout tool's final timing show.

::

    PATH -27.3 u_aligner.word_count[5][3]$_DFF_P_/D <- u_aligner.word_count[5][4]$_DFF_P_/QN
    PATH -26.4 u_aligner.word_count[0][4]$_DFF_P_/D <- u_aligner.word_count[5][4]$_DFF_P_/QN
    PATH -21.6 u_steering.head_class[2]$_DFF_P_/D <- u_steering.credit[1][3]$_DFF_P_/QN
    PATH -20.1 u_aligner.credits[5]$_DFF_P_/D <- u_aligner.word_count[5][4]$_DFF_P_/QN

The word counts stood in the south strip at about x = 385 um, but the credit
count and its limit stood at about x = 125 um in the north strip, pulled west
by their load, snapshot and status wires. The pop is the AND of the six word
flags and a nonzero count, and it updates both the word counts and the credit
count, so the pop path crossed about 400 um twice in one cycle, with ten
repeaters and 280 ps of wire. The steering's paths in the north strip missed
by up to 21.6 ps behind the aligner's.

2 Aligner region (R35)
======================

The first fix held the aligner's pop registers in a 120 um region of the south
strip around ``pix_valid``. Placement improved to -110.9 ps, but global routing
ended with congestion (GRT-0116) at the region's west edge, where the members
crowded against the pull from the west. The worst cell of the report reads a
horizontal usage of 41 against a capacity of 22, among lane 2's ``pix_data``
wires and the south strip's clock nets. The region was dropped.

3 Credit flag beside the pop (R36)
==================================

The second fix is in the RTL. Whether a credit is held is now a register of
its own (``credit_ready``), which the pop reads in place of the count. It is
formed from whether the count is one or more than one, the pop and the credit
taken, so the pop reaches the count one way and the count's range reaches the
flag one way, each within a cycle. The flag always equals a nonzero count, and
an assertion checks that in every bench run. The whole bench and the unit
tests pass. Placement then read -37.0 ps, global routing had no overflow at
-5.5 ps, and the ECO stage ended clean at +0.8 ps of setup at SS and +2.6 ps
of hold at FF in the layout tool's own timing.
