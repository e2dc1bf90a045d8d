.. ============================================================================
.. top_signoff.rst : first whole sign-off run of the top
.. ============================================================================

=====================================
R8 Top sign-off on the routed layout
=====================================

The top was rebuilt from synthesis to GDS with the flow of R6 on the partition
of R7, and the whole sign-off was run on it with ``--record``, followed by the
shift workload's power and IR (``-D power_run=shift --only power,ir``). After
the run the constraints and the configuration were corrected as described
below, and structure, constrained, crossings, slack and clocks were run again on
the same layout.

Results
=======

Placement, grid, macros, routing, antennas, DRC, LVS, parasitics, corners,
electrical, equivalence, rtl, gate-level simulation, bench, coverage, mutants,
levels, goals, design and size passed. The run took 38 minutes, most of it in
DRC. The following lines give what failed.

::

    setup/func/SS: -0.02021 ns, u_steering.credit[2][1] to u_steering.head_class[3]; 14 of 3017 endpoints miss
    hold/func/SS: -0.056324 ns, reg_wdata[5] to u_reg_file.clear_pending[5]; 28 of 3012 endpoints miss
    hold/func/FF: -0.026897 ns, reg_wdata[5] to u_reg_file.clear_pending[5]; 256 of 3012 endpoints miss
    setup/capture/SS: -0.062296 ns, reg_addr[12] to u_reg_file.reg_rdata[1]; 61 of 3017 endpoints miss
    hold/shift/SS: -0.058524 ns, u_reg_crossing.core_line_words[9] to u_reg_crossing.core_snapshot[57]/SI
    port_skew/func/SS/clk_core: 0.062872 ns (at most 0.03333); 402 of 612 port registers over
    drop/VDD: 5.3913 % (at most 1.5), 37.7 mV at u_band5 (843.259, 68.837)
    drop/VSS: 5.2946 % (at most 1.5), 37.1 mV at u_band5 (843.259, 68.453)
    endpoints/shift: 60 endpoints are unconstrained: scan_out[0], scan_out[10] ...
    inputs: 60 inputs are cut in every mode: scan_in[0], scan_in[10] ...

Causes
======

Hold and port skew follow from the clock latency of about 690 ps (R6): a port
path has no common clock path with the register that it meets, so each loses
about 10% of the latency to the derates, and hold repair reaches 16% of cell
area. The capture setup miss runs through those hold buffers on ``reg_addr``.
The func setup miss is the steering's decode of the head beat.

The IR drop of 5.4% lies at the east partition under the six partitions' 56 mW
each, and is the same at the shift workload (343 mW in all). The cause was not
traced: the bump sources cover the whole die, so the next step is to read the
drop along the M9 to M6 stack above a partition.

The partitions' scan ports are cut in shift because the partition's timing views
are written in func mode only and carry no arcs for its scan clocks. Shift
timing of those ports is seen only by flat timing.

Corrections after the run
=========================

The upper half of ``reg_wdata`` is not read by any register, which structure
reported; it is now listed under ``[[allow]]``. The flow's false path to every
scan input pin in func and capture also took the register crossing's bound off
the scan flops at its two ends (46 paths each way); the false path now leaves
out the scan flops of the register file and the crossing. A rerun of
constrained, exceptions, routing and slack on a rebuild of the same commit then
left 11 scan-input paths from register-domain flops into the core reset
synchronizers without a bound, and worst hold at -73.5 ps, because the register
units' scan inputs are now timed. The partitions' ``scan_in`` pins, unused outside shift,
are listed as a crossing of scheme other in func and capture.

The rerun of structure, constrained, crossings, slack and clocks on the same
layout passed structure and crossings, and left constrained with the scan ports
alone; slack and clocks are unchanged.

For the capture setup miss, the register port now takes its request into
registers at the pins and decodes it one cycle later (Tonalite-DNU Interface,
section 4.1), so that every request pin meets a D input alone and
``reg_addr`` no longer reaches ``u_reg_file.reg_rdata`` in one cycle. Synthesis
of the top then gives the figures in the following table. The layout has not been
rebuilt with this RTL, so its slack is not yet known.

===============  ==========  ==========
Synthesis        Before      After
===============  ==========  ==========
cells            7,531       7,444
registers        2,640       2,674
===============  ==========  ==========

The project's checks on this layout: the scan shift simulation passes through
all 64 chains (56,844 flops, phase edges 34.7%, 32.8% and 32.5%), and flat timing
across both levels gives func setup -39.4 ps and hold -84.9 ps at SS, capture
setup -102.3 ps, and shift hold -100.9 ps at FF. No ECO stage was run.
