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

4 Sign-off of R36 and the last pads
===================================

A whole sign-off of R36's top on the main build passed every check that had
finished when it was stopped but one: hold at FF in func and capture, at one
endpoint of the record bus. Its bench, gate-level and mutant checks failed too,
because the bench's runs were regrouped while it ran (section 5), and DRC had
not finished. The following lines are from its hold report at FF.

::

    Startpoint: u_steering.lane_record[255]$_DFF_P_
    Endpoint: u_record_bus.g_lane[3].record[63]$_DFF_P_
                                           -0.0013   slack (VIOLATED)

The layout tool's one-corner timing read that endpoint at +2.6 ps, and the
top's last ECO pass pads a register whose hold at FF is under 9 ps there, but
it skipped every register that already held a pad, as this one did. Among the
padded registers 39 read under 9 ps in func at FF, most of them on the record
bus. The pass now pads them too where setup has room for the pad. Rebuilt with
that change (R36b), the top's last pass added 94 pads in place of 31, and the
layout tool read hold at FF at +7.4 ps in func, +6.3 ps in capture and +6.0 ps
in shift, with setup unchanged at +0.8 ps. Sign-off's slack check
(``--only slack``) on R36b then read the following figures.

::

    figures: period_ns=0.6666 setup_slack_ns=0.001459 hold_slack_ns=0.00254

The worst setup path of R36 and R36b at SS, +1.5 ps at sign-off, runs from the
aligner's word count to its credit count, through the pop.

5 Bench runs
============

Two bench runs were written from the interface for the two faults, each shown
failing on release 1.3's RTL first. Sign-off's bench takes twelve runs at most,
so the dose limit's two runs of release 1.3 and the two new ones were joined
into two runs of two parts each, ``limits`` and ``link``, each part starting
from both resets. The joined ``link`` run on release 1.3's RTL (commit 1216994)
gave 77 errors, from both parts, among them the following.

::

    CHECK FAILED [link]: pix_valid at edge 1 after rst_core_n rose, before any step of the new stream is complete
    CHECK FAILED [link]: 33 words sent and not credited, credit limit 32
    CHECK FAILED [link]: 2 words sent and not credited, credit limit 1
    CHECK FAILED [link]: 3 words sent and not credited, credit limit 2

On the mended RTL every run of the bench passes, in 44 s of wall time for all
twelve on this machine. At limit 2 with the extra credit seven edges after the
last, the credit meets a word that leaves in its own cycle and is legal, so
that case passes on both RTLs and checks the boundary.
