# ==============================================================================
# flat_timing.tcl : flat timing of top and partitions, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] partition_slacks.tcl]
if {[info commands set_thread_count] ne ""} {
  set_thread_count $top_thread_count
}

set mode         $::env(SIGNOFF_MODE)
set checks       $::env(FLAT_CHECKS)
if {[llength $checks] == 0 || [llength [lsearch -all -inline -not -regexp $checks {^(slack|views)$}]]} {
  puts "FLAT TIMING FAIL: FLAT_CHECKS must list slack, views or both, not '$checks'"
  exit 1
}
set corner       $::env(CORNER)
set top_netlist  $::env(TOP_FINAL)
set band_netlist $::env(BAND_FINAL)
set top_spef     [string map [list CORNER $corner] $::env(TOP_SPEF)]
set band_spef    [string map [list CORNER $corner] $::env(BAND_SPEF)]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A missing netlist, parasitics file or result of the views' session stops
# the run
foreach path [list $top_netlist $band_netlist $top_spef $band_spef $::env(REFERENCE) $::env(VIEW_SLACKS)] {
  if {![file exists $path]} {
    puts "FLAT TIMING FAIL: missing $path"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# One corner a session, as at sign-off: with both loaded, the port budgets'
# reference register and its latency came out unlike either corner's
foreach lib [concat $corner_libs($corner) $sram_libs] {
  read_liberty $lib
}
read_verilog $band_netlist
read_verilog $top_netlist
link_design tonalite_dnu

read_spef $top_spef
set bands [lsort -dictionary [lmap band [get_cells -filter "ref_name == dnu_band" *] {get_full_name $band}]]
foreach band $bands {
  read_spef -path $band $band_spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port budgets count from the register that the top picks with its
# partitions as views, which the views' session wrote
source $::env(REFERENCE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# The worst slack is judged in the timer that sign-off uses, which times a
# port budget from the late arrival at its reference register.  The layout
# tool times it from the early arrival, and read an output of the register
# port 37 ps worse than sign-off where the reference stands on another clock
# branch than the port register.
set failed 0
if {"slack" in $checks} {
  foreach delay {max min} {
    set path  [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set slack [get_property $path slack]
    puts [format "flat %s %s %s slack %.1f ps" $mode $corner $delay $slack]
    if {$slack < 0} {
      report_checks -path_delay $delay -format full_clock_expanded
      incr failed
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}

# ------------------------------------------------------------------------------
# Views against flat
# ------------------------------------------------------------------------------

# Worst slack through each partition pin, here and through the views.  A
# path that only one of them times, or a difference over the tolerance,
# fails.
if {"views" in $checks} {
  set view_tolerance 5.0
  write_partition_slacks $::env(FLAT_SLACKS) 1

  proc read_slacks {file_name} {
    set slacks {}
    set in [open $file_name]
    while {[gets $in line] >= 0} {
      lassign $line pin delay slack
      dict set slacks "$pin $delay" $slack
    }
    close $in
    return $slacks
  }
  set view_slacks [read_slacks $::env(VIEW_SLACKS)]
  set flat_slacks [read_slacks $::env(FLAT_SLACKS)]

  set compared 0
  set worst    0.0
  set worst_at ""
  set misses   {}
  dict for {key view} $view_slacks {
    if {![dict exists $flat_slacks $key]} {
      lappend misses "$key: not in the flat design"
      continue
    }
    set flat [dict get $flat_slacks $key]
    if {$view eq "none" && $flat eq "none"} {
      continue
    }
    if {$view eq "none" || $flat eq "none"} {
      lappend misses "$key: view $view, flat $flat"
      continue
    }
    incr compared
    set difference [expr {$flat - $view}]
    if {abs($difference) > abs($worst)} {
      set worst    $difference
      set worst_at $key
    }
    if {abs($difference) > $view_tolerance} {
      lappend misses [format "%s: view %.1f, flat %.1f ps" $key $view $flat]
    }
  }
  puts [format "flat %s %s views: %d pin paths, largest difference flat - view %.1f ps at %s" \
    $mode $corner $compared $worst $worst_at]
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  if {[llength $misses]} {
    puts "views: [llength $misses] pin paths differ by more than $view_tolerance ps or are timed on one side only"
    incr failed
  }
}

if {$failed} {
  puts "FLAT TIMING FAIL: $mode $corner ($checks), $failed checks failed"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner ($checks)"
