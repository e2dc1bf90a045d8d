.. ============================================================================
.. timing_models.rst : the top's timing models by mode, checked
.. ============================================================================

============================================
R26 Timing models of the top in every mode
============================================

The top's timing views were written in func and shift at each corner and
joined into one cell a corner, as the partition's are. In capture the
register port runs on ``clk_core``, a clock that the func view already holds,
so the joined views had no capture arcs for the 270 register port arcs
(``reg_*`` inputs and outputs), and nothing compared the views with the
netlist. R26 writes one model for each mode and corner and checks each one
against the routed netlist in its own mode. It ran on the layouts of R20 (the
partition) and R21 (the top) at four threads, and changed no layout.

1 Changes
=========

* The hand-off rules write nine models, ``tonalite_dnu_MODE_CORNER.lib``, each
  in a layout tool session of one mode and corner from constraints without the
  driving cell (2 to 4 s each). The top's models are no longer joined. Nothing
  in the project reads a joined view of the top, since only the partition's
  views are read by the top's flow and sign-off, so the three joined files were
  dropped from the hand-off.
* ``make views`` now also runs ``flow/tonalite_dnu/model_reference.tcl``, which
  reads the routed netlist, its parasitics and the mode's constraints at one
  corner (1 to 2 s each), and ``flow/check_models.py``, which compares the
  models' arcs with it.

2 What the Check Compares
=========================

The reference session times each data port from or to an ideal edge of one
clock at a time, with the clock uncertainty taken out, zero input transition
and the constraints' 10 fF on every output. A setup constraint or a late
clock-to-output is then the period less the setup slack, a hold constraint the
negated hold slack, and an early clock-to-output the hold slack. The check reads
every line of each model with a strict Liberty reader, evaluates each table at
the same operating point and compares setup and hold at inputs and early and
late clock-to-output at outputs, by clock and edge. It fails on a missing model
or reference, an unread line, an arc of a type it does not compare, an arc in
one side only, a library named for another mode or corner, a model in the
hand-off folder whose name gives no mode, and a difference over 3 ps.

Four properties of the model writer came out while the check was built, each
measured on ``pix_data[0]``, ``reg_rdata[24]`` and ``rec_data[0]`` in func at
SS.

1. The setup and hold constraints include the constraints' 5% derate, and the
   clock-to-output arcs do not. The same model written with the derate set
   per type, per clock and data, through a named corner, or after a timing
   report, gave the same output arcs, and without any derate only the
   constraints changed (the hold of ``rec_data[0]`` from 497.96 to 454.67 ps).
   The reference therefore times outputs without the derate.
2. An output's table axis is the whole net load, the model's own pin
   capacitance included (8.003 fF on ``reg_rdata[24]``). Evaluated at 10 fF
   alone, the clock-to-output of ``reg_rdata`` and ``scan_out`` read 5 to
   22 ps fast. The check adds each pin's capacitance to the load.
3. The reset inputs get a plain setup constraint to their clock, without the
   one-period bound of the constraints. The reference takes that bound back
   for the reset ports.
4. The false path to ``scan_out`` in func and capture is dropped, as the
   writer warns (``LPN-0006``). The reference times those 256 arcs again with
   the path taken back and lists them as cut, and the check compares their
   values too.

To see how a chip reads the models, the func model at SS was read as a cell in
a one-instance netlist in the layout tool, with propagated clocks, 10 fF loads
and the constraints' derate. That session counted 18.00 fF on ``reg_rdata[24]``
and derated the model's delay arcs, but not its constraints. Its figures against
the netlist with its derate are given in the following table.

=========================  ==============  ==============  ==============
Arc, func at SS            Model in a      Routed          Difference
                           netlist (ps)    netlist (ps)    (ps)
=========================  ==============  ==============  ==============
``pix_data[0]`` late rise  856.08          855.22          +0.86
``pix_data[0]`` early      739.63          739.78          -0.15
``reg_rdata[24]`` late     418.95          418.87          +0.08
``reg_rdata[24]`` early    363.70          363.87          -0.17
``rec_data[0]`` setup      slack 1021.46   slack 1021.46   0.00
=========================  ==============  ==============  ==============

3 Results
=========

``FLOW_THREADS=4 make views`` was run from empty model and reference files and
ended with exit 0 in 49 s. The model check printed the following table, where
the counts are those of the netlist's arcs and Cut counts the model's arcs on
paths that the mode cuts.

=======  =======  ============================  =====================  =======  =====  ===  ===============  ===============  ======
Mode     Corner   Clocks                        Setup/hold/late/early  Missing  Extra  Cut  Worst check      Worst output     Result
                                                                                            (ps)             (ps)
=======  =======  ============================  =====================  =======  =====  ===  ===============  ===============  ======
func     slow     ``clk_core``, ``clk_reg``     332/328/1158/1158      0        0      256  -0.01            +2.15            pass
func     typical  ``clk_core``, ``clk_reg``     332/328/1158/1158      0        0      256  +0.01            +1.21            pass
func     fast     ``clk_core``, ``clk_reg``     332/328/1158/1158      0        0      256  -0.01            +0.94            pass
capture  slow     ``clk_core``                  332/328/1158/1158      0        0      256  +0.01            +2.15            pass
capture  typical  ``clk_core``                  332/328/1158/1158      0        0      256  +0.01            +1.21            pass
capture  fast     ``clk_core``                  332/328/1158/1158      0        0      256  -0.01            +0.94            pass
shift    slow     three phase clocks            460/456/1156/1156      0        0      0    +0.01            +2.15            pass
shift    typical  three phase clocks            460/456/1156/1156      0        0      0    -0.01            +1.21            pass
shift    fast     three phase clocks            460/456/1156/1156      0        0      0    +0.01            +0.94            pass
=======  =======  ============================  =====================  =======  =====  ===  ===============  ===============  ======

The checks agree to the model's two decimals. The clock-to-output differences
come from linear interpolation between the tables' load points, and they are
pessimistic: every late arc is at or above the netlist's figure and every early
arc at or below it, except seven late falls of ``reg_rdata`` in func at SS,
which are up to 0.08 ps low. The worst is on ``scan_out``, whose nets hold the
most load inside the block (6.0 to 12.8 fF). Setup has four arcs more than hold
in every mode, the reset inputs' two edges, since the constraints cut their
hold. The register port before and after is given in the following
table, with figures from the references of R26.

============================  ==========================  ==========================
Arc at SS                     Before (joined views)       After (capture model)
============================  ==========================  ==========================
Capture arcs of ``reg_*``     0 of 270                    270 of 270
``reg_addr[0]`` rise hold     106.06 ps on ``clk_reg``    552.59 ps on ``clk_core``
``reg_we`` rise setup         -24.56 ps on ``clk_reg``    -408.42 ps on ``clk_core``
``reg_rdata[0]`` late rise    391.43 ps on ``clk_reg``    816.69 ps on ``clk_core``
Models checked                none                        9 of 9
============================  ==========================  ==========================

4 Failing Inputs
================

The check was seen to fail on each of the following inputs. The first is the
first ``make views`` of this run, which found the three joined views of the
earlier flow still in the hand-off folder and exited 2. The others were copies
of the hand-off models, changed outside the repository and checked with the
same references, and none of them was committed. The func model given as the
capture model had its library renamed, so that only its arcs could show it.

==============================================  ====  ================================================
Input                                           Exit  Failure reported
==============================================  ====  ================================================
Joined views left in the hand-off folder        2     three models that name no mode
Capture model at SS without ``reg_we`` setup    1     two arcs missing from capture at SS
Func model at SS as the capture model           1     270 arcs missing and 270 extra in capture at SS
Shift model at FF with a line not in Liberty    1     unread line in shift at FF
Func model at FF, ``rec_data[7]`` hold +5 ps    1     one arc over the tolerance in func at FF
No capture model at FF                          1     missing model in capture at FF
==============================================  ====  ================================================

The check's own lines for these inputs were, in the same order:

.. code-block:: text

   FAIL build/views/tonalite_dnu/tonalite_dnu_slow.lib names no mode
   FAIL capture slow: arc missing from the model: input reg_we clk_core rise setup
   FAIL capture slow: 270 arcs missing from the model, 270 not in the netlist timing
   FAIL shift fast: .../tonalite_dnu_shift_fast.lib:54514: cannot read '= scan_in[0] skew 5 '
   FAIL func fast: input rec_data[7] clk_core rise hold: model 383.45, netlist 378.45 ps
   FAIL capture fast: missing .../tonalite_dnu_capture_fast.lib

5 Open
======

The check compares the port arcs at one operating point, zero input
transition and 10 fF, and not the other table entries, the output
transitions, pin capacitances and limits, or the clock pins' arcs (minimum
period, pulse width and clock tree paths). The reference and the models come
from the same timer, so a fault of its delay calculation would not show. The
parasitics of the three corners are one extraction (the three SPEF files are
identical), as for the earlier views. The partition's views were neither
changed nor checked here, although they come from the same writer. A build
folder that still holds the joined views fails the check until they are
deleted.
