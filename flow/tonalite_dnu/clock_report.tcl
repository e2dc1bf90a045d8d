# ==============================================================================
# clock_report.tcl : extracted clock latency at each tap, one corner
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

set corner $::env(CORNER)
foreach lib [concat $corner_libs($corner) $sram_libs $::env(BAND_VIEW)_$corner.lib] {
  read_liberty $lib
}
read_db $::env(INPUT).odb
read_spef $::env(INPUT)_$corner.spef
set block [ord::get_db_block]

# Partition insertion from its view of this corner
set view [open $::env(BAND_VIEW)_$corner.lib]
set text [read $view]
close $view
set start [string first {pin("clk_core")} $text]
foreach kind {min max} {
  if {![regexp -start $start "timing_type : ${kind}_clock_tree_path;\\s+cell_rise\\(\\w+\\) \\x7b\\s+values\\(\"(\[0-9.\]+)" \
          $text match insertion($kind)]} {
    error "no $kind clock tree path for clk_core in the $corner view"
  }
}

# Registers and partition pins behind a net, through buffers, clock gates and
# clock muxes
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[regexp {^(BUF|INV|AO22)} $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Each clock alone, as the modes apply them: clk_core in func and capture,
# clk_reg in func, the shift phases in shift
set out [open $::env(REPORT) w]
puts $out [format "# %s corner, ps; partition registers are the tap's arrival plus the view's insertion (%.1f to %.1f)" \
             $corner $insertion(min) $insertion(max)]
puts $out [format "%-8s %-58s %6s %8s %8s %8s" clock tap sinks min mean max]
foreach clock {clk_core clk_reg clk_scan_a clk_scan_b clk_scan_c} {
  delete_clock -all
  create_clock -name $clock -period 1000 [get_ports $clock]
  set_propagated_clock [all_clocks]
  set roots {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^${clock}_tap\[0-9\]+_" $name] && ![string match *_delay* $name]} {
      lappend roots $name
    }
  }
  if {$clock eq "clk_reg"} {
    set roots {}
    foreach iterm [[[$block findBTerm clk_reg] getNet] getITerms] {
      lappend roots [[$iterm getInst] getName]
    }
  }
  foreach root [lsort -dictionary $roots] {
    set arrivals {}
    foreach sink [clock_sinks [[[$block findInst $root] findITerm Y] getNet]] {
      set arrival [get_property [get_pins $sink] arrival_max_rise]
      if {[string match u_band* $sink]} {
        lappend arrivals [expr {$arrival + $insertion(min)}] [expr {$arrival + $insertion(max)}]
      } elseif {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    puts $out [format "%-8s %-58s %6d %8.1f %8.1f %8.1f" $clock $root [llength $arrivals] \
                 [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }

  # Delay of one balance cell, from those that drive another
  if {$clock eq "clk_core"} {
    set delays {}
    foreach inst [$block getInsts] {
      if {![regexp {_tap[0-9]+_.*_delay[0-9]+$} [$inst getName]]} {
        continue
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match *_delay* [[$driver getInst] getName]]} {
        continue
      }
      set input  [get_property [get_pins [$inst getName]/A] arrival_max_rise]
      set output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      if {$input ne "" && $output ne "" && $input ne "INF" && $output ne "INF"} {
        lappend delays [expr {$output - $input}]
      }
    }
    if {[llength $delays] == 0} {
      error "no balance cell found behind another"
    }
    set balance_delay [expr {[::tcl::mathop::+ {*}$delays] / double([llength $delays])}]
  }
}
puts $out [format "# balance cell %s: %.2f ps" $top_delay_cell $balance_delay]
close $out
