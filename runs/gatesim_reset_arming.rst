.. ============================================================================
.. gatesim_reset_arming.rst : gate-level resets run from start seed 3
.. ============================================================================

=============================================
R16 Gate-level resets run from start seed 3
=============================================

In R14 one gate-level item of the top failed: the ``resets`` run on the
synthesized netlist from random start seed 3. Every other start and run passed,
and so did the same run on the final netlist. The log held one line.

::

    [50000] %Error: dnu_interval_builder.sv:781: Assertion failed in
    tonalite_dnu_tb.dut.u_u_band4.u_builder: line length outside 1 to MAX_LINE_WORDS words

The failure was repeated in Verilator with the sign-off's own build of the
bench (the R14 synthesized netlist, the partition as RTL) and its command line.
The simulator rounds the time to whole nanoseconds, so the failing edge is the
core edge at 50.28 ns. A trace of the reset pipeline, the register crossing and
band 4's builder was then bound into the bench for this diagnosis and not kept.

Cause
=====

The ``resets`` run starts from random flop values and drives random inputs with
both reset pins high for 40 to 80 cycles before it applies the resets. Seed 3
put zeros into the second synchronizer flop, ``rst_root_n``, ``rst_south_n[4]``
and ``rst_band_n[4]`` of the top's reset pipeline. They reached band 4 as four reset cycles in a row while
``rst_core_n`` stayed high, and the builder's checks armed after four. The
register domain had seen no reset, and its ``LINE_WORDS`` held 524, a value that
a register write cannot produce. The core side of the crossing, cleared by the
same zeros, took that value as its first configuration copy 64 cycles later,
and the first record of a line reached band 4 four edges after the length.

The following table gives the traced values at the core edges, before the fix.
The line lengths are those of the register file, the core's working copy and
band 4's input register, in words.

======  =========  ==============  =============  =========  ===================
Edge    Time (ns)  ``rst_core_n``  Band 4 reset   Checks     Line lengths
======  =========  ==============  =============  =========  ===================
0       0.33       1               1              off        524, 225, 547
1 to 4  1.00       1               0              counting   524, 512, random
5       3.66       1               1              armed      524, 512, 512
68      45.62      1               1              armed      524, 524, 512
71      47.62      1               1              armed      524, 524, 524
75      50.28      1               1              fail       524, 524, 524
======  =========  ==============  =============  =========  ===================

At edge 75 band 4's builder takes the first record of a line.

The specification defines the block only after a reset at the pins, so this is
not a design fault. Nor is it a gate-level artefact, because the ``resets`` run
on the RTL from 60 random starts (Verilator, seeds 1 to 60) failed from seed 57
with the same message in band 4's builder at 50 ns. The sign-off's RTL runs start from
zeros, with every reset stage asserted, so only its gate-level runs reached this
state. The fault lies in how the checks arm. Zeros in the six stages between
``rst_core_n`` and a partition's own reset register can make a false reset of up
to six cycles, and four cycles at the unit did not prove that the pin had been
low.

Fix
===

``dnu_reset_seen`` now counts reset cycles only from the seventh clock edge
after the simulation starts or after ``scan_en`` falls. From then on every value
at the unit's ``rst_n`` has come from the pin. Four cycles in a row still arm
the checks, which matches the minimum reset of four core cycles. A shallower
unit at the top waits the same six edges, which can only arm its checks later.
Synthesis drops the module as before, since only assertions read it, so the
netlists are unchanged.

A unit bench drives ``rst_n`` with no pipeline in front, so a reset that starts
at time zero must now last ten cycles for the checks to arm. The partition,
input FIFO, sweep, steering and aligner benches began with resets of four to six
cycles, and after the fix their checks never armed. The builder bench armed its
checks only at its first later reset, 2.9 us into the run. The first reset of
each of these benches now lasts ten cycles. The builder and aligner benches keep
their later resets at the minimum length. A parameter that gave each unit the
depth of its own reset pipeline would have kept the short first resets, but it
would have added a parameter to ten RTL files and new parameter values to the
synthesized partition, so it was not taken.

Results
=======

The following table gives the runs before (8584b5a) and after (c148bc8, with
the unit benches of 3256bb2). The gate-level runs used the R14 netlists of both
levels, built as sign-off builds them, with the RTL of each commit.

====================================================  ================  ===============
Run                                                   Before            After
====================================================  ================  ===============
``resets``, start seed 3, synthesized top             fails, 50.28 ns   passes
Other 39 runs and starts, synthesized top             pass              pass, same logs
Top, final netlist, 40 runs and starts                pass (R14)        pass, same logs
Partition, synthesized and final, 32 runs each        pass (R14)        pass, same logs
``resets`` on the RTL, random starts 1 to 60          fails from 57     pass, same logs
Unit benches (8), instances whose checks arm          11, at 4 to 7 ns  11, at 10 to 19 ns
RTL bench, ``signoff run --only bench`` (17 items)    pass (R14)        pass
Coverage of the top, lines and branches               pass (R14)        100%, 99.6%
====================================================  ================  ===============

Apart from the run that failed, the 143 gate-level logs after the fix match the
R14 logs line for line, and the 59 RTL logs match those before it. With the fix,
seed 3 counts no reset cycle from the false pulse. Band 4's builder arms 6.6 ns
after the bench's first reset (55.05 ns) and the record at 50.28 ns goes
unchecked. In the ``shift`` run the checks disarm with ``scan_en`` and arm again
after the resets that follow. To show that the check can still fail, band 4's
registered line length was forced to 0 at 6 us in the ``resets`` run, and the
assertion fired at 6,484 ns.

Not done
========

No whole sign-off was run, and mutants were not rerun, although the module
feeds only assertions. The unit benches no longer start from a reset of
the minimum length. A core reset while the register domain has never been reset
can still bring an undefined ``LINE_WORDS`` to armed checks. The specification
leaves that state undefined, and no run makes it.
