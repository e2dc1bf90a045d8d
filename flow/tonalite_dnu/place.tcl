# ==============================================================================
# place.tcl : top placement around the partitions, and repair
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

foreach lib [concat $slow_libs $sram_libs $::env(BAND_LIB)] {
  read_liberty $lib
}
read_db $::env(INPUT).odb
read_sdc $::env(SDC)
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# ------------------------------------------------------------------------------
# West region
# ------------------------------------------------------------------------------

# The register domain, the crossing, the reset synchronizers and the clock
# muxes stay west of the partitions, by their registers and named cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set west  [odb::dbRegion_create $block west_region]
$west setRegionType INCLUSIVE
odb::dbBox_create $west [$core xMin] [$core yMin] \
  [expr {round(($top_west_region - $top_band_halo) * $dbu)}] [$core yMax]
set west_group [odb::dbGroup_create $west west_region]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $top_west_cells {
    if {[string match $pattern [$inst getName]]} {
      $west_group addInst $inst
      incr members
      break
    }
  }
}
puts "west region: $members cells"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Repair and legalisation
# ------------------------------------------------------------------------------

# A buffer at every data port, so that no port meets logic directly.  The
# shift clocks count as data here and lose their buffers again in the tree.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
improve_placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_routability -allow_congestion -report_file $::env(OUTPUT).congestion.rpt

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
