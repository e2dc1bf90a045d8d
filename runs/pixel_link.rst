.. ============================================================================
.. pixel_link.rst : release 1.4, the pixel link mend on a new top layout
.. ============================================================================

===============================================
R34 to R39 Pixel link mend on a new top layout
===============================================

Release 1.4 mends two faults of the pixel link (Tonalite-DNU Review, PL-1 and
PL-2). The aligner's ``pix_valid`` now resets from the core reset synchronizer,
and a returned credit is judged against the words sent on the port and not yet
returned. Both changes touch registers of release 1.3's top, which was an ECO
on release 1.2's routed top, so release 1.4 builds the top anew from one RTL:
release 1.3's patch is folded into ``rtl/``, ``tb/`` and ``tests/``, its
two-cycle paths into the top's constraints, and the top runs through the
layout flow as in release 1.2. The partition's RTL, constraints and scripts
are unchanged. Every run of sections 1 to 4 was made on the main build at
eight threads.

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

6 Sign-off from clean clones (R37 to R39)
=========================================

R37 ran ``make signoff`` at eight threads from a clean clone of commit 0a35b1c
with an empty build folder. Its partition matched the main build's byte for
byte (final DEF, LEF and the three Liberty views), and the partition's
sign-off passed 27 checks, but failed gate-level simulation in all 16 runs.

::

    FAIL  gatesim      0 of 16 items passed, 783 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: dnu_lane_output.sv:62:
            Assertion failed in tonalite_dnu_tb.dut.g_lane[3].u_lane_output: the working dose limit
            changed in the cycle before a word loaded

The partition's gate-level runs keep the top in RTL and start every register
from random values or all ones. Release 1.3's lane output assertion, new to the
partition's runs with the folded RTL, was armed by the lane's reset alone, so
the random state before any reset tripped it. Every other check of the RTL arms
only after a reset from the pin (R16). The assertion now does the same. The
synthesized top was unchanged byte for byte, so the layouts stand. R37 was
stopped after the partition's sign-off, and R38 ran ``make signoff`` again from
a clean clone of commit 4ee991e.

R38 gave SIGNOFF PASS at both levels and passed both levels' shift workload.
Its layouts were equal to the main build's R36b byte for byte (final DEF and
routed netlist of both levels, and the partition's LEF and Liberty views). A
restart of the machine stopped it during the project's checks, and its build
folder was lost. R39 ran ``make signoff`` from a fresh clean clone of the same
commit at eight threads, and wrote the same figures to the sign-off record as
R38, to the last digit, and the same layout and clock pictures byte for byte.

::

    SIGNOFF PASS dnu_band: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tonalite_dnu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=2536.8 wire_length_um=3.0436e+05 power_mw=352.91 period_ns=0.6666
             setup_slack_ns=0.001459 hold_slack_ns=0.00254 timed_endpoints=14390 exceptions=20

The partition's lock check did not apply in R39's clone, which had no locked
limits beside it. It passed in R38, and in a run of the lock check alone
(``--only lock``) on R39's build.

The project's checks and flat timing then passed, and ``make signoff`` exited
0. Flat timing of both levels read the following worst slacks and the widest
difference between the partitions' views and the flat design.

::

    flat func slow max slack 0.8 ps
    flat capture fast min slack 6.2 ps
    flat shift slow views: 2028 pin paths, largest difference flat - view 3.8 ps at u_band0/scan_out[1] max

Flat timing reads setup at SS 0.7 ps below the top's sign-off (+1.5 ps); its
report gives the worst slack of each mode and corner and no path. The scan
chains traced 57,880 flops in 64 chains, and the shift simulation of the routed
netlists checked 20,262 bits with no error.

7 Release runs on the tagged commit
===================================

Release 1.4 is tagged on commit 0e961e1, whose commits after 4ee991e change
only documents, run records, the IR maps and the sign-off record. With that
commit checked out on R39's build, ``signoff run --release`` gave SIGNOFF PASS
at both levels, its record check comparing every figure with
``runs/signoff.csv``.

::

    SIGNOFF PASS dnu_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tonalite_dnu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (.ci/run, with an empty HOME, from a fresh clone) passed all 13 steps on
the same commit in 3,648 s of step time, its flow and sign-off steps at eight
threads.
