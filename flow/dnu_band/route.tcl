# ==============================================================================
# route.tcl : partition detailed route, antennas and filler cells
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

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
set_routing_layers -signal $band_signal_layers -clock $band_clock_layers
read_guides $::env(INPUT).guide

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set bottom_layer [lindex [split $band_signal_layers -] 0]
set top_layer    [lindex [split $band_signal_layers -] 1]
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
if {$router_violations > 0} {
  error "$router_violations router violations, listed in $::env(OUTPUT).check.rpt"
}
check_wiring

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
