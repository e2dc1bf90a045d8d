# ==============================================================================
# clock_tree.tcl : insertion delay and skew at every register
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set level      $::env(LEVEL)
set ::mode     $::env(MODE)
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# A leaf net that drives more registers than this has no tree above it
set leaf_limit 64

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {![file exists $::env(DEF)]} {
  puts "CHECK clock_tree $level/$::mode cannot run: no layout $::env(DEF) FAIL"
  exit 1
}

foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs($corner) $sram_libs] {
  read_liberty $lib
}
if {[info exists ::env(BAND_LEF)] && $::env(BAND_LEF) ne ""} {
  read_lef     $::env(BAND_LEF)
  read_liberty $::env(BAND_LIB)
}

read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics where the layout is routed, else placement estimates
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

set failures 0
set pins      [all_registers -clock_pins]

# In shift the partitions' clk_core pins are idle, because the partitions
# shift on their own phase clocks, so they are not counted as unclocked
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unclocked {}
set idle      {}
foreach pin $pins {
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  # Back through the buffers of the tree to the port that feeds the pin
  set net    [get_nets -of_objects $pin]
  set source ""
  for {set step 0} {$step < 64 && $source eq ""} {incr step} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
      set source [get_full_name [lindex $ports 0]]
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $inputs] != 1} {
      break
    }
    set net [get_nets -of_objects $inputs]
  }
  if {$::mode eq "shift" && $source eq "clk_core" && $source ni $clock_ports} {
    lappend idle [get_full_name $pin]
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $idle] > 0} {
  puts "note: [llength $idle] clock pins fed by clock ports idle in $::mode, first [lindex $idle 0]"
}
if {[llength $pins] == 0} {
  puts "CHECK clock_tree $level/$::mode cannot run: no register in $::env(DEF) FAIL"
  exit 1
}
set verdict [expr {[llength $unclocked] == 0 ? "PASS" : "FAIL"}]
puts "CHECK clock_registers $level/$::mode [llength $unclocked] of [llength $pins] register clock pins unclocked limit 0 $verdict"
foreach name [lrange $unclocked 0 4] {
  puts "  unclocked $name"
}
if {$verdict eq "FAIL"} {
  incr failures
}

# ------------------------------------------------------------------------------
# Insertion delay and skew by clock
# ------------------------------------------------------------------------------

# Insertion delay is the rising arrival at the pin less the clock's own edge
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge       [expr {[lindex [$clock waveform] 0] * 1e12}]
  set count      0
  set total      0.0
  set least      1e30
  set most       -1e30
  set widest     0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] < 0} {
      continue
    }
    set delay [expr {[get_property $pin arrival_max_rise] - $edge}]
    set least [expr {min($least, $delay)}]
    set most  [expr {max($most, $delay)}]
    set total [expr {$total + $delay}]
    incr count
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin]]]
    set widest [expr {max($widest, $fanout - 1)}]
  }
  if {$count == 0} {
    continue
  }
  set mean    [expr {$total / $count}]
  set skew    [expr {$most - $least}]
  set verdict [expr {$widest <= $leaf_limit && $most > 0 ? "PASS" : "FAIL"}]
  puts [format "CHECK clock_tree %s/%s %s %d registers insertion min %.0f max %.0f mean %.0f skew %.0f ps, largest leaf fanout %d limit %d %s (%s corner, parasitics %s)" \
          $level $::mode $clock_name $count $least $most $mean $skew $widest $leaf_limit $verdict $corner $parasitics]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

exit [expr {$failures > 0}]
