# ==============================================================================
# global_route.tcl : top global route and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $top_thread_count

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
read_mode_constraints $::env(SDC)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals up to M7; M8 and M9 carry only supply.  Without -allow_congestion
# an overflow stops the flow here.
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUTPUT).congestion.rpt

estimate_parasitics -global_routing
report_scene_slacks

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -max_passes $top_repair_passes
if {$top_hold_repair_before_route} {
  repair_timing -hold -hold_margin $top_hold_margin -max_buffer_percent $top_hold_buffer_percent \
    -warn_on_max_buffer_count
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUTPUT).congestion_repaired.rpt
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_scene_slacks
report_clock_skew
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------

# Detailed routing is worth its run time only with setup and hold within a
# few picoseconds in every scene.  The database is written either way, and
# SLACK_GATE can widen the gate to take a failing layout on to its views.
set gate $top_route_slack_gate
if {[info exists ::env(SLACK_GATE)] && $::env(SLACK_GATE) ne ""} {
  set gate $::env(SLACK_GATE)
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: no overflow, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
write_guides $::env(OUTPUT).guide
write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {$setup_slack < -$gate || $hold_slack < -$gate} {
  error "not routed in detail: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
}
