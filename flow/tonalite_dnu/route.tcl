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

# A short on M7 where a partition pin's via meets a wire passing over the
# partition can outlast the router's rounds.  A short-lived obstruction over
# each such spot makes the router move the passing wire; the pin's own wire
# stays, and the obstruction goes before the checks below.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set drc_report $::env(OUTPUT).drc.rpt
for {set round 1} {$round <= $top_reroute_rounds} {incr round} {
  set report [open $drc_report]
  set text   [read $report]
  close $report
  set boxes  [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $text]
  if {[llength $boxes] == 0} {
    break
  }
  set obstructions {}
  foreach {match x0 y0 x1 y1 layer} $boxes {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round(($x0 - $top_reroute_margin) * $dbu)}] [expr {round(($y0 - $top_reroute_margin) * $dbu)}] \
      [expr {round(($x1 + $top_reroute_margin) * $dbu)}] [expr {round(($y1 + $top_reroute_margin) * $dbu)}]]
  }
  puts "round $round: [llength $obstructions] obstructions"
  set drc_report $::env(OUTPUT).drc_$round.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  detailed_route -check_only -output_drc $drc_report
}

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
