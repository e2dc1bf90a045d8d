# ==============================================================================
# route.tcl : top detailed route, antennas and filler cells
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $top_thread_count

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb
source $rc_file
read_mode_constraints $::env(SDC)
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
read_guides $::env(INPUT).guide

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set bottom_layer [lindex [split $top_signal_layers -] 0]
set top_layer    [lindex [split $top_signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(OUTPUT).drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_violations [check_antennas -report_file $::env(OUTPUT).antenna.rpt]
puts "antenna violations: $antenna_violations"

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# Fillers carry only the supply rails, so they go in after routing
filler_placement $band_fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

# The final database is written before any extraction, which would drop the
# router's patches
detailed_route -check_only -output_drc $::env(OUTPUT).check.rpt
set report [open $::env(OUTPUT).check.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $router_violations"
check_wiring

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {$router_violations > 0} {
  error "$router_violations router violations, listed in $::env(OUTPUT).check.rpt"
}
