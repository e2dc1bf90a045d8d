# ==============================================================================
# cts.tcl : top clock trunks, leaf trees and repair in every mode
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $top_thread_count

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $top_clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clocks for the tree builder
# ------------------------------------------------------------------------------

# Every clock at once, with no mode's case analysis, so that each clock mux
# output gets one tree and the core, register and shift clocks their roots
proc create_tree_clocks {names} {
  set periods {clk_core 666.6 clk_reg 10000.0 clk_scan_a 5000.0 clk_scan_b 5000.0 clk_scan_c 5000.0}
  delete_clock -all
  foreach name $names {
    create_clock -name $name -period [dict get $periods $name] [get_ports $name]
  }
  set_propagated_clock [all_clocks]
}
create_tree_clocks {clk_core clk_reg clk_scan_a clk_scan_b clk_scan_c}

# ------------------------------------------------------------------------------
# Partition insertion delay
# ------------------------------------------------------------------------------

# The partition's slow view gives the shortest and longest clock path from
# its clk_core pin to its registers.  The top's registers aim at the middle.
set view [open $::env(BAND_VIEW)_slow.lib]
set text [read $view]
close $view
set start [string first {pin("clk_core")} $text]
foreach kind {min max} {
  regexp -start $start "timing_type : ${kind}_clock_tree_path;\\s+cell_rise\\(\\w+\\) \\x7b\\s+values\\(\"(\[0-9.\]+)" \
    $text match band_insertion($kind)
}
set band_insertion(mean) [expr {($band_insertion(min) + $band_insertion(max)) / 2.0}]
puts [format "partition insertion at the slow corner: %.1f to %.1f ps, aim %.1f ps" \
  $band_insertion(min) $band_insertion(max) $band_insertion(mean)]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# One tap column over each partition's clock pin, and one in the west region
set bands [lsort -dictionary [lmap inst [$block getInsts] \
            {expr {[[$inst getMaster] getName] eq "dnu_band" ? [$inst getName] : [continue]}}]]
set columns [list [expr {$top_west_region / 2}]]
foreach band $bands {
  lassign [[[$block findInst $band] findITerm clk_core] getAvgXY] found pin_x pin_y
  lappend columns [expr {$pin_x / double($dbu)}]
}

proc nearest_column {x} {
  set nearest 0
  for {set column 1} {$column < [llength $::columns]} {incr column} {
    if {abs([lindex $::columns $column] - $x) < abs([lindex $::columns $nearest] - $x)} {
      set nearest $column
    }
  }
  return $nearest
}

proc source_net {source} {
  set inst [$::block findInst $source]
  if {$inst ne "NULL"} {
    return [[$inst findITerm Y] getNet]
  }
  return [[$::block findBTerm $source] getNet]
}

proc tap_name {source key} {
  return "[regsub -all {[^A-Za-z0-9]} $source _]_tap[regsub -all {[^A-Za-z0-9]} $key _]_"
}

# Placement repair buffers the shift clocks as long data wires.  Those
# buffers go, so that the trunks start from bare sources.
proc clock_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      set buffers [concat $buffers [clock_buffers [[$inst findITerm Y] getNet]]]
    }
  }
  return $buffers
}

set all_sources [concat $top_trunk_sources $top_local_sources]
set old_buffers {}
foreach source [concat $all_sources $top_column_muxes] {
  set old_buffers [concat $old_buffers [clock_buffers [source_net $source]]]
}
if {[llength $old_buffers]} {
  remove_buffers {*}$old_buffers
}
puts "removed [llength $old_buffers] buffers from the clock sources"

# ------------------------------------------------------------------------------
# Column copies of the strip clock muxes
# ------------------------------------------------------------------------------

# From one strip mux in the west region, the strip's registers part from the
# partitions' clock at the clock pin, and the derates of the whole latency
# fall on every path between them.  A copy of the mux at each column, on taps
# of the same trunks, shares the trunk with the partition beside it.
# A clock gate belongs to the column of its registers, and goes there, since
# the placer draws it towards the logic of its enable
proc gated_centre {gate} {
  set total 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set total [expr {$total + $x}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : [lindex [$gate getLocation] 0]}]
}

# The record input and the steering stand at the die's centre, below the
# record pins, and their registers talk to each other in every cycle, so
# each takes the copy of a column of its own there
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set centre_column [llength $columns]
lappend columns [expr {([[$block getDieArea] xMax] / double($dbu)) / 2}]

set north_y      [expr {[[$block getDieArea] yMax] / double($dbu) - $top_north_strip / 2}]
set column_muxes {}
foreach mux $top_column_muxes {
  set original [$block findInst $mux]
  set out_net  [[$original findITerm Y] getNet]
  array unset column_loads
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set x [gated_centre $inst]
      $inst setLocation [expr {round($x)}] [lindex [$inst getLocation] 1]
    }
    if {[matches_any [$inst getName] $top_centre_units]} {
      set column $centre_column
    } else {
      set column [nearest_column [expr {$x / double($dbu)}]]
    }
    lappend column_loads($column) [list $iterm [expr {$y / double($dbu)}]]
  }
  foreach column [lsort -integer [array names column_loads]] {
    set name [regsub -all {[^A-Za-z0-9]} $mux _]_column${column}
    set copy [odb::dbInst_create $block [$original getMaster] $name]
    foreach pin {A1 A2 B1 B2} {
      [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    set ys {}
    foreach item $column_loads($column) {
      lassign $item iterm y
      $iterm disconnect
      $iterm connect $net
      lappend ys $y
    }
    set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
    $copy setLocation [expr {round([lindex $columns $column] * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    lappend column_muxes $name
    puts [format "mux copy %s: %d loads" $name [llength $column_loads($column)]]
  }
  odb::dbInst_destroy $original
  odb::dbNet_destroy $out_net
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Each source's registers, clock gates and partition pins go to the tap of
# their column.  Each mux copy and each register-domain mux input takes a tap
# of its own, because the trees behind them differ from the partition's.
# Taps of mux copies stand at the trunk, and drive the drop to the copy.
set taps {}
foreach source $top_trunk_sources {
  array unset groups
  foreach iterm [[source_net $source] getITerms] {
    set inst [$iterm getInst]
    set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [nearest_column [expr {$x / double($dbu)}]]
    if {[$inst getName] in $column_muxes} {
      set key "$column [$inst getName]"
      set y   [expr {$north_y * $dbu}]
    } elseif {$pin in $top_register_mux_inputs} {
      set key "$column [$inst getName]"
    } elseif {[$inst getName] in $all_sources} {
      continue
    } else {
      set key $column
    }
    lappend groups($key) [list $pin [expr {$y / double($dbu)}]]
  }
  foreach key [lsort -dictionary [array names groups]] {
    set column [lindex $key 0]
    set pins [lmap item $groups($key) {lindex $item 0}]
    set ys   [lsort -real [lmap item $groups($key) {lindex $item 1}]]
    set y    [lindex $ys [expr {[llength $ys] / 2}]]
    set name [get_full_name [insert_buffer -buffer_cell $top_tap_cell -load_pins [get_pins $pins] \
                -buffer_name [tap_name $source $key] -net_name [tap_name $source $key] \
                -location [list [lindex $columns $column] $y]]]
    lappend taps [list $name $source $column]
    puts [format "tap %s: %d loads at %.1f %.1f" $name [llength $pins] [lindex $columns $column] $y]
  }
}

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# Trees behind the clock gates first, so that the trees of the taps see
# their delay and balance gated against free registers
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $top_clock_root_cell -buf_list $top_clock_cells \
  -max_skew $top_clock_max_skew -sink_clustering_size $top_clock_cluster_size \
  -sink_clustering_max_diameter $top_clock_cluster_diameter -clk_nets $gated_nets

# Then the trees behind the mux copies
set copy_nets [lmap name $column_muxes {[[[$block findInst $name] findITerm Y] getNet] getName}]
clock_tree_synthesis -root_buf $top_clock_root_cell -buf_list $top_clock_cells \
  -max_skew $top_clock_max_skew -sink_clustering_size $top_clock_cluster_size \
  -sink_clustering_max_diameter $top_clock_cluster_diameter -clk_nets $copy_nets

set leaf_nets {}
foreach tap $taps {
  lappend leaf_nets [[[[$block findInst [lindex $tap 0]] findITerm Y] getNet] getName]
}
foreach source $top_local_sources {
  lappend leaf_nets [[source_net $source] getName]
}
clock_tree_synthesis -root_buf $top_clock_root_cell -buf_list $top_clock_cells \
  -max_skew $top_clock_max_skew -sink_clustering_size $top_clock_cluster_size \
  -sink_clustering_max_diameter $top_clock_cluster_diameter -clk_nets $leaf_nets

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# A repeater beside the source, one below it where the strip of the
# source's taps lies across the die, then one every trunk spacing along the
# strip to the die's centre.  There the trunk splits east and west, and each
# tap hangs on the segment above it.  Fed from the centre, the farthest taps
# lie at both ends, so the delay cells that balance the taps are half as
# long as on a trunk from the west edge, and their delay follows the trunk's
# less closely from SS to FF than wire does.
proc tap_x {name} {
  return [expr {[lindex [[$::block findInst $name] getLocation] 0] / double($::dbu)}]
}

proc trunk_chain {source net x y trunk_y step names until} {
  global block top_trunk_cell top_trunk_spacing trunk_stage
  while {1} {
    set loads {}
    foreach name $names {
      set beyond [expr {$until ne "" || ($step > 0 ? [tap_x $name] >= $x : [tap_x $name] <= $x)}]
      if {$beyond && [[[$block findInst $name] findITerm A] getNet] eq $net} {
        lappend loads $name/A
      }
    }
    if {[llength $loads] == 0 || ($until ne "" && $x >= $until)} {
      return [list $net $x]
    }
    set name "[regsub -all {[^A-Za-z0-9]} $source _]_trunk[incr trunk_stage($source)]_"
    set name [get_full_name [insert_buffer -buffer_cell $top_trunk_cell -load_pins [get_pins $loads] \
                -buffer_name $name -net_name $name -location [list $x $y]]]
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {abs($y - $trunk_y) < $top_trunk_spacing / 4} {
      set x [expr {$x + $step}]
    }
    set y $trunk_y
  }
}

set centre_x [expr {([[$block getDieArea] xMax] / double($dbu)) / 2}]
foreach source $top_trunk_sources {
  set source_taps [lmap tap $taps {expr {[lindex $tap 1] eq $source ? [lindex $tap 0] : [continue]}}]
  set tap_ys      [lsort -real [lmap name $source_taps {expr {[lindex [[$block findInst $name] getLocation] 1] / double($dbu)}}]]
  set trunk_y     [lindex $tap_ys [expr {[llength $tap_ys] / 2}]]
  set inst        [$block findInst $source]
  if {$inst ne "NULL"} {
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  } else {
    set port [lindex [[source_net $source] getBTerms] 0]
    set x    [expr {[[$port getBBox] xMax] / double($dbu)}]
  }
  set y [expr {$inst ne "NULL" ? [lindex [$inst getLocation] 1] / double($dbu) : $trunk_y}]
  set trunk_stage($source) -1

  # Lead to the centre, carrying every tap
  lassign [trunk_chain $source [source_net $source] $x $y $trunk_y $top_trunk_spacing $source_taps \
             [expr {$centre_x - $top_trunk_spacing / 4}]] net x
  set east [lmap name $source_taps {expr {[tap_x $name] >= $centre_x ? $name : [continue]}}]
  set west [lmap name $source_taps {expr {[tap_x $name] <  $centre_x ? $name : [continue]}}]
  trunk_chain $source $net $centre_x $trunk_y $trunk_y $top_trunk_spacing $east ""
  trunk_chain $source $net $centre_x $trunk_y $trunk_y [expr {-$top_trunk_spacing}] $west ""
  puts [format "trunk %s: %d repeaters along y %.1f, split at x %.1f" $source \
    [expr {$trunk_stage($source) + 1}] $trunk_y $centre_x]
}

# Trunk wires keep to the upper layers at a wider rule, since a repeated
# wire of the least width on any layer took 0.47 ps/um
create_ndr -name trunk_rule -width $top_trunk_rule -spacing $top_trunk_rule
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {_trunk[0-9]+_} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    assign_ndr -ndr trunk_rule -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $top_trunk_layers [get_nets $trunk_nets]

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Registers and clock pins behind a net, through buffers and clock gates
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
    } elseif {[string match AO22* $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Latency of a tap: the mean arrival at its registers, or for a partition
# pin the arrival at the tap plus the partition's own insertion delay
proc tap_latency {name} {
  set sinks [clock_sinks [[[$::block findInst $name] findITerm Y] getNet]]
  set total 0.0
  set count 0
  foreach sink $sinks {
    if {[string match u_band* $sink]} {
      set arrival [expr {[get_property [get_pins $name/Y] arrival_max_rise] + $::band_insertion(mean)}]
    } else {
      set arrival [get_property [get_pins $sink] arrival_max_rise]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Buffers inserted here drive signal nets, which the estimate gives the
# signal wire's resistance and the router takes down to M2.  As clock nets
# they get the clock layer's resistance and the clock layers.
proc mark_clock_nets {} {
  foreach inst [$::block getInsts] {
    if {[regexp {_(trunk|tap)[0-9]+_} [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
}

# The shift clocks reach only partition pins and clock muxes, and are timed
# alone, so that each pin sees its own clock
proc measure_taps {} {
  mark_clock_nets
  set latency {}
  foreach clocks {clk_core {clk_scan_a clk_scan_b clk_scan_c}} {
    create_tree_clocks $clocks
    estimate_parasitics -placement
    foreach tap $::taps {
      lassign $tap name source
      if {($source in {clk_scan_a clk_scan_b clk_scan_c}) == ($clocks ne "clk_core")} {
        dict set latency $name [tap_latency $name]
      }
    }
  }
  return $latency
}

# Delay cells go ahead of each tap until its latency meets the latest tap's.
# The delay of one cell is taken from the previous round.
set cell_delay 25.0
set inserted   {}
for {set round 0} {$round < $top_balance_rounds} {incr round} {
  set latency [measure_taps]
  set target  [tcl::mathfunc::max {*}[dict values $latency]]
  if {$round > 0} {
    set gains {}
    foreach {name count} $inserted {
      if {$count > 0} {
        lappend gains [expr {([dict get $latency $name] - [dict get $previous $name]) / $count}]
      }
    }
    if {[llength $gains]} {
      set cell_delay [expr {[tcl::mathfunc::max {*}$gains]}]
    }
  }
  set inserted {}
  set added    0
  foreach tap $taps {
    set name  [lindex $tap 0]
    set count [expr {int(floor(([dict get $latency $name] * -1 + $target) / $cell_delay + 0.25))}]
    set location [lmap value [[$block findInst $name] getLocation] {expr {$value / double($dbu)}}]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $top_delay_cell -load_pins [get_pins $name/A] \
        -buffer_name ${name}_delay -net_name ${name}_delay -location $location
    }
    lappend inserted $name $count
    incr added $count
  }
  set previous $latency
  puts [format "balance round %d: target %.1f ps, %.1f ps a cell, %d delay cells" $round $target $cell_delay $added]
  if {$added == 0} {
    break
  }
}

detailed_placement
set latency [measure_taps]
puts "tap latencies at the slow corner, ps:"
foreach tap $taps {
  puts [format "  %-40s %7.1f" [lindex $tap 0] [dict get $latency [lindex $tap 0]]]
}

# Repair must leave the trunks, taps and delay cells as balanced here, or
# its slew buffers on the long trunk segments undo the balance
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {_(trunk|tap)[0-9]+_} [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $trunk_cells] -filter "direction == output"]]
puts "[llength $trunk_cells] trunk, tap and delay cells kept"

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

# The port budgets follow the tree, so the constraints come back once it is
# built, one mode each
delete_clock -all
read_mode_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -max_passes $top_repair_passes -copy_registers reset

# Hold is repaired on the extracted layout, because the estimates here put
# the taps up to 60 ps from where extraction finds them, and hold buffers
# placed now were mostly not needed there (R9).  Hold repair stops at its
# buffer limit with a warning, so that the misses left over are reported.
if {$top_hold_repair_before_route} {
  repair_timing -hold -hold_margin $top_hold_margin -max_buffer_percent $top_hold_buffer_percent \
    -warn_on_max_buffer_count
}
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_scene_slacks
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
