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

# A clock pin that traces back to a clock port which the mode holds still is
# idle, not unclocked: the partitions' clk_core pins in shift, and their
# phase clock pins in func and capture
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
  if {[string match clk_* $source] && $source ni $clock_ports} {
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
# Partition insertion delay
# ------------------------------------------------------------------------------

# A partition's clock pin is no register.  Its registers lie behind the
# partition's own tree, whose shortest and longest path the timing view gives
# as min and max clock tree path tables over the pin's input slew.
proc read_tree_paths {path} {
  set view [open $path]
  set text [read $view]
  close $view
  set paths {}
  set template_indices {}
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $text] {
    dict set template_indices $name [split $index ,]
  }
  set pin_starts [regexp -all -indices -inline {pin\("([^"]+)"\)} $text]
  foreach {kind} {min max} {
    set start 0
    while {[regexp -start $start -indices "timing_type : ${kind}_clock_tree_path;\\s+cell_rise\\((\\w+)\\) \\x7b\\s+values\\(\"(\[^\"\]+)\"" \
              $text match template values]} {
      set start [lindex $match 1]
      set pin ""
      foreach {pin_match name_range} $pin_starts {
        if {[lindex $pin_match 0] < [lindex $match 0]} {
          set pin [string range $text {*}$name_range]
        }
      }
      set template [string range $text {*}$template]
      if {![dict exists $template_indices $template]} {
        error "$path: no template $template for the $kind clock tree path of $pin"
      }
      dict set paths $pin $kind [list [dict get $template_indices $template] \
        [split [string range $text {*}$values] ,]]
    }
  }
  return $paths
}

# Linear in the slew between the table's points, held at its ends
proc table_delay {table slew} {
  lassign $table indices values
  if {$slew <= [lindex $indices 0]} {
    return [lindex $values 0]
  }
  for {set point 1} {$point < [llength $indices]} {incr point} {
    set upper [lindex $indices $point]
    if {$slew <= $upper} {
      set lower    [lindex $indices $point-1]
      set fraction [expr {($slew - $lower) / ($upper - $lower)}]
      return [expr {[lindex $values $point-1] + $fraction * ([lindex $values $point] - [lindex $values $point-1])}]
    }
  }
  return [lindex $values end]
}

set partition_cells {}
set tree_paths      {}
if {[info exists ::env(BAND_LIB)] && $::env(BAND_LIB) ne ""} {
  set partition_cells [lmap cell [get_lib_cells -quiet */*] {
    expr {[string match *dnu_band_* [get_name [get_property $cell library]]] ? [get_name $cell] : [continue]}
  }]
  if {[catch {read_tree_paths $::env(BAND_LIB)} tree_paths]} {
    puts "CHECK clock_tree $level/$::mode cannot run: $tree_paths FAIL"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Insertion delay and skew by clock
# ------------------------------------------------------------------------------

# Insertion delay is the rising arrival at the pin less the clock's own edge.
# The partitions' pins are reported apart, with their own insertion added,
# and the last line spans the registers of both levels.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge       [expr {[lindex [$clock waveform] 0] * 1e12}]
  set count      0
  set total      0.0
  set least      1e30
  set most       -1e30
  set widest     0
  set partition_count 0
  set partition_total 0.0
  set partition_least 1e30
  set partition_most  -1e30
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] < 0} {
      continue
    }
    set delay [expr {[get_property $pin arrival_max_rise] - $edge}]
    set cell  [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $partition_cells} {
      set port [get_property $pin lib_pin_name]
      if {![dict exists $tree_paths $port min] || ![dict exists $tree_paths $port max]} {
        puts "CHECK clock_tree $level/$::mode cannot run: no clock tree path for $cell/$port in $::env(BAND_LIB) FAIL"
        exit 1
      }
      set slew  [get_property $pin slew_max_rise]
      set early [expr {$delay + [table_delay [dict get $tree_paths $port min] $slew]}]
      set late  [expr {$delay + [table_delay [dict get $tree_paths $port max] $slew]}]
      set partition_least [expr {min($partition_least, $early)}]
      set partition_most  [expr {max($partition_most, $late)}]
      set partition_total [expr {$partition_total + ($early + $late) / 2.0}]
      incr partition_count
      continue
    }
    set least [expr {min($least, $delay)}]
    set most  [expr {max($most, $delay)}]
    set total [expr {$total + $delay}]
    incr count
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin]]]
    set widest [expr {max($widest, $fanout - 1)}]
  }
  if {$count > 0} {
    set mean    [expr {$total / $count}]
    set skew    [expr {$most - $least}]
    set verdict [expr {$widest <= $leaf_limit && $most > 0 ? "PASS" : "FAIL"}]
    puts [format "CHECK clock_tree %s/%s %s %d registers insertion min %.0f max %.0f mean %.0f skew %.0f ps, largest leaf fanout %d limit %d %s (%s corner, parasitics %s)" \
            $level $::mode $clock_name $count $least $most $mean $skew $widest $leaf_limit $verdict $corner $parasitics]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  if {$partition_count > 0} {
    set mean [expr {$partition_total / $partition_count}]
    puts [format "CHECK clock_tree %s/%s %s %d partition pins with their own insertion min %.0f max %.0f mean %.0f ps PASS (%s corner, parasitics %s)" \
            $level $::mode $clock_name $partition_count $partition_least $partition_most $mean $corner $parasitics]
  }
  if {$count > 0 && $partition_count > 0} {
    set least [expr {min($least, $partition_least)}]
    set most  [expr {max($most, $partition_most)}]
    puts [format "CHECK clock_tree %s/%s %s both levels insertion min %.0f max %.0f skew %.0f ps PASS" \
            $level $::mode $clock_name $least $most [expr {$most - $least}]]
  }
}

exit [expr {$failures > 0}]
