# ==============================================================================
# cts.tcl : partition clock trees, timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] measure.tcl]
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Corners and design
# ------------------------------------------------------------------------------

# The SRAMs' typical view stands in at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $corner_libs($corner) $sram_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT).odb
read_sdc $::env(SDC)
source $rc_file
set_wire_rc -clock -layer $band_clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $band_signal_layers -clock $band_clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers.  Their clock pins join the register tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend sram_clock_pins [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# clk_core reaches every register through the two clock muxes, which the
# shift clocks share, so these trees serve all three clocks
clock_tree_synthesis -root_buf $band_clock_root_cell -buf_list $band_clock_cells \
  -max_skew $band_clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM hangs beside the leaf, free of clock gates and inverted branches,
# of its old clock whose driver stands nearest its clock pin
proc leaf_nets {root} {
  set leaves {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        incr flops
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set parity [expr {$inverted ^ [string match INV* $master]}]
        lappend nets [list [[$inst findITerm Y] getNet] $parity]
      }
    }
    if {$flops && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach item $sram_clock_pins {
  lassign $item clock_pin root
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest  ""
  set distance 1e30
  foreach net [leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set gap [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$gap < $distance} {
          set nearest  $net
          set distance $gap
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "no leaf of [$root getName] for [[$clock_pin getInst] getName]"
  }

  # The SRAM's clock pin loads a leaf buffer as much as a cluster of
  # registers, so it takes a buffer of its own beside the leaf's buffer
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $clock_pin connect $parent
  set sram_name [[$clock_pin getInst] getName]
  set buffer [insert_buffer -buffer_cell $band_clock_sram_cell \
                -load_pins [get_pins $sram_name/clk] \
                -buffer_name [regsub -all {[^A-Za-z0-9]} $sram_name _]_clock_buffer \
                -net_name [regsub -all {[^A-Za-z0-9]} $sram_name _]_clock \
                -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
  puts "$sram_name clock from [$parent getName] through [get_full_name $buffer]"
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $band_setup_margin

repair_timing -hold -hold_margin $band_hold_margin
hold_buffer_share $band_hold_area_limit

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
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

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
