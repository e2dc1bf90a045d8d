.. ============================================================================
.. README.rst : table of the implementation runs
.. ============================================================================

======================
Tonalite-DNU Runs
======================

1 Table
=======

Every run that decided something is listed in the following table, with its
record. Slacks are at the SS corner in func mode, in ps. Figures before the clock
tree use ideal clocks and placement wire estimates, and every figure rests on the
typical-only SRAM views, so all of them are estimates until sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Record
   * - R1
     - dnu_band
     - synthesis
     - 0 (synthesis estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 42,029
     - `first_synthesis.rst`_
   * - R1
     - tonalite_dnu
     - synthesis
     - 0 (synthesis estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 7,348
     - `first_synthesis.rst`_
   * - R2
     - dnu_band
     - detailed placement
     - +14.9
     - 0
     - -7.9
     - not run
     - not run
     - 43,839 and 3,092 taps
     - `first_placement.rst`_
   * - R2
     - tonalite_dnu
     - detailed placement
     - -9.8
     - -52.9
     - -8.8
     - not run
     - not run
     - 9,580 and 7,502 taps
     - `first_placement.rst`_
   * - R3
     - tonalite_dnu
     - global route
     - -283.8
     - not recorded
     - -104.9
     - 0
     - not run
     - 36,247 components
     - `top_clock_tree.rst`_
   * - R4
     - dnu_band
     - detailed route and GDS
     - +14.4
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 47,009
     - `band_route.rst`_
   * - R5
     - tonalite_dnu
     - detailed route and GDS
     - -87.8 (extracted)
     - -1,716.6
     - -161.1 (SS), -72.3 (FF)
     - 0
     - 0
     - 21,112
     - `top_route.rst`_
   * - R6
     - tonalite_dnu
     - detailed route and GDS
     - -19.4 (extracted)
     - -1,042.2
     - -163.2 (SS), -72.5 (FF)
     - 0
     - 0
     - 18,711
     - `top_clock_trunk.rst`_
   * - R7
     - dnu_band
     - sign-off, SIGNOFF PASS
     - +29.1 (sign-off)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 46,671
     - `band_signoff.rst`_
   * - R8
     - tonalite_dnu
     - sign-off, open
     - -20.2 (func), -62.3 (capture)
     - -105.6 (func)
     - -56.3 (SS), -26.9 (FF)
     - 0
     - see record
     - 18,711
     - `top_signoff.rst`_
   * - R9
     - tonalite_dnu
     - detailed route, ECO
     - +10.6 (func), -9.8 (capture)
     - -17.1 (capture)
     - +24.1 (SS), -10.3 (capture, FF)
     - 6 gcell edges over the adjusted capacity
     - 0 (router)
     - 1,803 hold cells, 4.83% of cell area
     - `top_clock_rework.rst`_
   * - R10
     - dnu_band
     - timing ECO, tightened copy of the constraints
     - -14.6 to +1.4
     - -355.6 to 0
     - +0.5 to +5.9 (FF)
     - n/a (incremental)
     - 0 (router)
     - 1,483 added, 351 resized
     - `eco_stage.rst`_
   * - R10
     - tonalite_dnu
     - timing ECO, open
     - -186.0 to -93.9
     - -16,997.2 to -14,708.8
     - -59.7 to -57.2 (SS)
     - n/a (incremental)
     - 0 (router)
     - 1,576 added, 131 resized
     - `eco_stage.rst`_
   * - R11
     - tonalite_dnu
     - detailed route; constrained and slack of sign-off
     - -13.0 (func), -112.7 (capture)
     - -65.8 (func)
     - -38.0 (capture, SS); shift -7.7 (SS), -12.8 (FF)
     - 0
     - 0 (router)
     - 20,031
     - `top_views.rst`_
   * - R12
     - dnu_band
     - global route
     - +17.1
     - 0
     - +23.5 (SS), +8.3 (FF)
     - 0
     - not run
     - 44,117 synthesized, 51,630 placed
     - `first_word_totals.rst`_
   * - R13
     - tonalite_dnu
     - power and IR, 0.91% func and 0.35% shift
     - not run
     - not run
     - not run
     - not run
     - not finished
     - not counted
     - `top_ir.rst`_
   * - R14
     - both
     - whole sign-off
     - +22.6 (partition), -1.6 (top, capture)
     - see record
     - +3.8 (partition, FF), -15.1 (top, capture, FF)
     - 0
     - 0
     - 48,205 and 15,396
     - `final_signoff.rst`_
   * - R15
     - tonalite_dnu
     - ECO trials
     - +15.8 (R14 layout), +8.6 (62% trial)
     - see record
     - -7.8 and -8.2 (capture, FF)
     - 0
     - 0
     - not counted
     - `clock_tap_balance.rst`_
   * - R16
     - tonalite_dnu
     - gate-level simulation, synthesized netlist
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,444 synthesized (R14 netlist)
     - `gatesim_reset_arming.rst`_
   * - R17
     - both
     - top ECO, two partition heights
     - +8.6 (126.112 um), -69.7 (126.752 um)
     - see record
     - -8.2 and +5.4 (capture, FF)
     - 0
     - 0
     - not counted
     - `outline_62.rst`_
   * - R18, R19
     - both
     - whole sign-off, clean clone (R19)
     - +19.3 (partition), -37.1 (top, capture)
     - see record
     - +6.4 (partition, FF), -3.8 (top, shift, FF)
     - 0
     - 0 (partition), 28 (top)
     - 48,816 and 16,693
     - `release.rst`_
   * - R20, R21
     - both
     - partition sign-off (R20); top timing checks of sign-off (R20, R21)
     - +19.3 (partition), +5.2 (top, capture)
     - 0
     - +6.4 (partition, FF), +0.4 (top, shift, FF)
     - 0
     - 0 (partition)
     - 48,816 and 16,711
     - `pad_trim.rst`_
   * - R22
     - top
     - whole sign-off on R21's layout
     - +5.2 (capture, SS)
     - 0
     - +0.4 (shift, FF)
     - 0
     - 0
     - 16,711
     - `pad_trim.rst`_
   * - R23
     - both
     - whole sign-off, clean clone of 99fcf9a
     - +19.3 (partition), +5.2 (top, capture)
     - 0
     - +6.4 (partition, FF), +0.4 (top, shift, FF)
     - 0
     - 0
     - 48,816 and 16,711
     - `release.rst`_
   * - R24
     - dnu_band
     - scan input buffers at the pins, recovery stage, whole sign-off
     - +15.5
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 48,088
     - `partition_recovery.rst`_
   * - R25
     - top
     - ECO passes from the balance pass, on R21's routed layout
     - +7.4 (capture, SS, flow)
     - 0
     - +4.3 (func, FF, flow)
     - 0
     - 0 (router)
     - 16,106
     - `top_recovery.rst`_
   * - R26
     - top
     - nine timing models, one a mode and corner, on R21's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `timing_models.rst`_
   * - R27
     - top
     - routed on R24's partition, sign-off of slack, electrical and clocks
     - +1.3 (func and capture, SS)
     - 0
     - +2.5 (shift, FF)
     - 0
     - 0 (router)
     - 16,082
     - `top_rebuild.rst`_
   * - R28
     - both
     - whole sign-off, clean clone of dec5796, and ``--release``
     - +15.5 (partition), +1.3 (top)
     - 0
     - +5.8 (partition, FF), +2.5 (top, shift, FF)
     - 0
     - 0
     - 48,088 and 16,082
     - `release.rst`_
   * - R29
     - top
     - dose limit ECO trials on release 1.2's routed top, main build
     - +5.8 (func and capture, sign-off of the last trial)
     - 0
     - +2.6 (capture, FF)
     - 143 after the incremental route, then 17 tracks over adjusted capacity on 15 edges with free tracks
     - 0 (router)
     - 17,932
     - `dose_limit_eco.rst`_
   * - R30
     - top
     - whole sign-off of the ECO layout, main build
     - +5.8 (func and capture)
     - 0
     - +2.6 (capture, FF)
     - 0
     - failed: the GDS was an earlier trial's, which the build had not redone
     - 17,932
     - `dose_limit_eco.rst`_
   * - R31
     - both
     - ``make signoff`` from a clone that pulled later commits; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `dose_limit_eco.rst`_
   * - R32
     - both
     - whole sign-off, clean clone of 914949d (exit 2 on flat timing, then fixed), and ``--release``
     - +15.5 (partition), +5.8 (top)
     - 0
     - +5.8 (partition, FF), +2.6 (top, capture, FF)
     - 0
     - 0
     - 48,088 and 17,932
     - `dose_limit_eco.rst`_
   * - R33
     - both
     - whole sign-off, clean clone of fc861e9 (tag v1.3, exit 0), and ``--release``
     - +15.5 (partition), +5.8 (top)
     - 0
     - +5.8 (partition, FF), +2.6 (top, capture, FF)
     - 0
     - 0
     - 48,088 and 17,932
     - `dose_limit_eco.rst`_
   * - R34
     - top
     - ECO stage, open: the folded RTL with the pixel link mend
     - -27.2
     - -586.0
     - +2.6 (FF)
     - 0
     - 0
     - n/a
     - `pixel_link.rst`_
   * - R35
     - top
     - global route, congestion: the aligner's registers in a region
     - -110.9 (placement)
     - n/a
     - n/a
     - GRT-0116
     - n/a
     - n/a
     - `pixel_link.rst`_
   * - R36
     - top
     - ECO stage, clean: the credit flag beside the pop; sign-off read hold at FF -1.3
     - +0.8
     - 0
     - +2.6 (FF), sign-off -1.3 (FF)
     - 0
     - 0
     - 18,028
     - `pixel_link.rst`_
   * - R36b
     - top
     - ECO stage, clean, with padded registers padded again; sign-off slack check
     - +0.8, sign-off +1.5
     - 0
     - +6.0 (shift, FF), sign-off +2.5 (FF)
     - 0
     - 0
     - 18,091
     - `pixel_link.rst`_
   * - R37
     - both
     - ``make signoff``, clean clone of 0a35b1c: partition gate-level runs failed on the lane assertion; stopped
     - +15.5 (partition)
     - 0
     - +5.8 (partition, FF)
     - 0
     - 0
     - 48,088
     - `pixel_link.rst`_
   * - R38
     - both
     - ``make signoff``, clean clone of 4ee991e: SIGNOFF PASS at both levels; stopped by a restart of the machine during the project's checks
     - +15.5 (partition), +1.5 (top)
     - 0
     - +5.8 (partition, FF), +2.5 (top, shift, FF)
     - 0
     - 0
     - 48,088 and 18,091
     - `pixel_link.rst`_
   * - R39
     - both
     - ``make signoff``, clean clone of 4ee991e, R38 repeated, exit 0: SIGNOFF PASS at both levels, checks and flat timing pass
     - +15.5 (partition), +1.5 (top)
     - 0
     - +5.8 (partition, FF), +2.5 (top, shift, FF)
     - 0
     - 0
     - 48,088 and 18,091
     - `pixel_link.rst`_

.. _pixel_link.rst: pixel_link.rst
.. _top_clock_rework.rst: top_clock_rework.rst
.. _dose_limit_eco.rst: dose_limit_eco.rst
.. _top_recovery.rst: top_recovery.rst
.. _partition_recovery.rst: partition_recovery.rst
.. _timing_models.rst: timing_models.rst
.. _top_rebuild.rst: top_rebuild.rst
.. _gatesim_reset_arming.rst: gatesim_reset_arming.rst
.. _final_signoff.rst: final_signoff.rst
.. _clock_tap_balance.rst: clock_tap_balance.rst
.. _outline_62.rst: outline_62.rst
.. _release.rst: release.rst
.. _pad_trim.rst: pad_trim.rst
.. _eco_stage.rst: eco_stage.rst
.. _first_word_totals.rst: first_word_totals.rst
.. _band_route.rst: band_route.rst
.. _band_signoff.rst: band_signoff.rst
.. _top_signoff.rst: top_signoff.rst
.. _top_views.rst: top_views.rst
.. _top_ir.rst: top_ir.rst
.. _top_route.rst: top_route.rst
.. _top_clock_trunk.rst: top_clock_trunk.rst
.. _first_synthesis.rst: first_synthesis.rst
.. _first_placement.rst: first_placement.rst
.. _top_clock_tree.rst: top_clock_tree.rst
