# ==============================================================================
# route.tcl : top global route, gate, then detailed route
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $corner_libs($corner) $sram_libs $::env(BAND_VIEW)_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT).odb
set ::clock_tree_built 1
set ::mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals up to M7; M8 and M9 carry only supply
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUTPUT).congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(OUTPUT).paths.rpt

# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------

# The global route stops with an error while overflow is left.  Detailed
# routing is worth its run time only with setup and hold within a few
# picoseconds.
set setup_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_slack  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "global route: no overflow, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
write_db  $::env(OUTPUT)_global.odb
write_def $::env(OUTPUT)_global.def
if {$setup_slack < -$top_route_slack_gate || $hold_slack < -$top_route_slack_gate} {
  error "not routed in detail: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(OUTPUT).drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $::env(OUTPUT).antenna.rpt

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
