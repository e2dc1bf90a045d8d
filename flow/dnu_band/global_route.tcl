# ==============================================================================
# global_route.tcl : partition global route and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] measure.tcl]
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Corners and design
# ------------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $corner_libs($corner) $sram_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer $band_clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $band_signal_layers -clock $band_clock_layers

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer adjustment} $band_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion an overflow stops the flow here
global_route -verbose -congestion_report_file $::env(OUTPUT).congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental

# scan_en is held constant in every mode, so its buffer tree carries no slew
# under case analysis and would get no repair; sign-off still judges its slew
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $band_setup_margin
repair_timing -hold -hold_margin $band_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUTPUT).congestion_repaired.rpt
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
hold_buffer_share $band_hold_area_limit
report_design_area
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Detailed routing starts only with timing nearly met
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
if {[sta::time_sta_ui $setup_slack] < $band_route_slack_gate || [sta::time_sta_ui $hold_slack] < $band_route_slack_gate} {
  error "setup [sta::time_sta_ui $setup_slack] ps, hold [sta::time_sta_ui $hold_slack] ps at global route, gate $band_route_slack_gate ps"
}

write_guides $::env(OUTPUT).guide
write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
