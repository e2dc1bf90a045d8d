# ==============================================================================
# flat_timing.tcl : flat timing of top and partitions, one mode
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $top_thread_count

set mode          $::env(SIGNOFF_MODE)
set top_netlist   $::env(TOP_FINAL)
set band_netlist  $::env(BAND_FINAL)
set corners       {slow fast}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A missing netlist or parasitics file stops the run
set spef(top)  {}
set spef(band) {}
foreach corner $corners {
  lappend spef(top)  [string map [list CORNER $corner] $::env(TOP_SPEF)]
  lappend spef(band) [string map [list CORNER $corner] $::env(BAND_SPEF)]
}
foreach path [concat $top_netlist $band_netlist $spef(top) $spef(band)] {
  if {![file exists $path]} {
    puts "FLAT TIMING FAIL: missing $path"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $corner_libs($corner) $sram_libs] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $band_netlist
read_verilog $top_netlist
link_design tonalite_dnu

set ::clock_tree_built 1
read_sdc constraints/tonalite_dnu.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set bands [lsort -dictionary [lmap band [get_cells -filter "ref_name == dnu_band" *] {get_full_name $band}]]
foreach corner $corners top_file $spef(top) band_file $spef(band) {
  read_spef -corner $corner $top_file
  foreach band $bands {
    read_spef -corner $corner -path $band $band_file
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set failed 0
foreach corner $corners {
  foreach delay {max min} {
    set path  [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    set slack [get_property $path slack]
    puts [format "flat %s %s %s slack %.1f ps" $mode $corner $delay $slack]
    if {$slack < 0} {
      report_checks -path_delay $delay -corner $corner -format full_clock_expanded
      incr failed
    }
  }
}
report_check_types -max_slew -max_capacitance -violators

if {$failed} {
  puts "FLAT TIMING FAIL: $mode, $failed of [expr {2 * [llength $corners]}] checks with negative slack"
  exit 1
}
puts "FLAT TIMING PASS: $mode"
