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
     - power and IR, 0.91% func and 0.35% shift
     - not run
     - not run
     - not run
     - not run
     - not finished
     - not counted
     - `top_ir.rst`_

.. _band_route.rst: band_route.rst
.. _band_signoff.rst: band_signoff.rst
.. _top_signoff.rst: top_signoff.rst
.. _top_ir.rst: top_ir.rst
.. _top_route.rst: top_route.rst
.. _top_clock_trunk.rst: top_clock_trunk.rst
.. _first_synthesis.rst: first_synthesis.rst
.. _first_placement.rst: first_placement.rst
.. _top_clock_tree.rst: top_clock_tree.rst
