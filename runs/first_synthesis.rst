.. ============================================================================
.. first_synthesis.rst : first synthesis at full size and the sizing choice
.. ============================================================================

==========================
R1 First synthesis
==========================

Both levels were synthesized at full size with ``RESOLVERS`` = 8 and the
mission clock (666.6 ps at SS), from the RTL of the first integration, with
``make synth``. The top holds the six partitions as black boxes. The counts
come from ``build/synth/NAME/counts.txt``, which the synthesis rule writes.

The following table gives the counts.

==================  ==========  =========
Figure              dnu_band    top
==================  ==========  =========
Cells               42,029      7,348
Logic cells         41,946      7,343
Registers           8,709       2,582
RVT share           57.2%       76.5%
LVT share           34.0%       13.9%
SLVT share          8.7%        9.6%
==================  ==========  =========

Sizing parameter
================

A resolver takes about 3,000 cells, so each step of ``RESOLVERS`` moves a
partition by about 3,300 cells with its sweep and queue widths. The estimate of
48,000 is a count of placed cells (the requirements give 316,000 placed cells in
all). The first placement (R2) holds 43,839 cells and 3,092 taps, 46,931 in all,
before the clock tree and hold repair, which add more. ``RESOLVERS`` = 8 is
therefore nearest the estimate, and 9 would pass it by about 2,000 cells at
placement. The parameter stays at 8, and the throughput figure is 48 pixels a
cycle.

The top holds 7,348 synthesized cells and 9,580 placed cells with 7,502 taps,
17,082 in all, against an estimate of 28,000. The top's own logic is the record
input, steering, bus, aligner, lane outputs, register file and crossing, and none
of it can be cut or padded. The planned size of the top is corrected to about
17,000 placed cells in the specification, and the whole block to about 299,000
placed cells with the six partitions at about 47,000.

Partition outline
=================

The outline was derived from this synthesis. Standard cells take 6,180 um2, and
the swap to scan flops raises that to 6,814 um2. With 10% left for repair and
hold buffers at 62% utilization the core needs 12,090 um2 of free area, and the
four memories with their 2 um halos keep out 5,346 um2. The partition is
143.504 x 123.552 um, a width that keeps the die at 6.5:1 with 6 um channels and
places the top's M7 straps at the same offset over every copy, and a height that
puts an M6 track on the north edge.
