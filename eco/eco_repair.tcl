# ==============================================================================
# eco_repair.tcl : size-only repair after the dose limit ECO
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow tonalite_dnu scenes.tcl]
set_thread_count $top_thread_count

set output $::env(OUTPUT)

# Setup slack that the sizing aims for, in ps.  Sign-off read the aligner
# 12 ps worse than this session after a sizing to 3.8 ps.
set size_setup_margin 15.0

# Registers that get a clock delay: setup under the first figure, hold over
# the second at every fast corner, setup over the third on the paths that
# they start, in ps
set skew_setup_below  25.0
set skew_hold_above   15.0
set skew_launch_above 30.0
set early_port_registers {{u_aligner.credit_stage$_DFF_P_}}

# Sign-off reads the aligner's credit count 12 ps worse than this session
# does, and missed the top bits' setup by 3 to 5 ps when this session read
# them with 25 ps to spare, so they take a delay whatever their slacks here
set late_registers {{u_aligner.credits[7]$_DFF_P_} {u_aligner.credits[6]$_DFF_P_}}

# Size of the ECO's own clock leaf drivers
set leaf_driver_master BUFx6f_ASAP7_75t_SL

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $top_dont_use_cells
# The insertion stage's own extraction reads some of its rerouted nets far
# too light (a lane's select net at 3 fF for 20), so the parasitics come from
# the saved database anew
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $top_corners {
  write_spef $output.start_$corner.spef
}
read_mode_constraints $::env(SDC) $output.start

set db    [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells by row, and whether a cell overlaps none of them
proc row_spans {skip} {
  set spans [dict create]
  foreach inst [$::block getInsts] {
    if {$inst eq $skip} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc fits {inst spans} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  if {[$box xMax] > [$core xMax]} {
    return 0
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    if {![dict exists $spans $y]} {
      continue
    }
    foreach span [dict get $spans $y] {
      if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
        return 0
      }
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

report_scene_slacks

# The ECO's new wires lie beside some of release 1.2's nets, and their
# coupling slows paths that had almost no slack, such as the aligner's credit
# count.  Cells on failing paths are sized where they stand, and a size that
# does not fit the free sites beside the cell is taken back.
remove_fillers
set masters [dict create]
set places  [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [$inst getMaster]
  dict set places  [$inst getName] [list [$inst getOrigin] [$inst getOrient] [$inst getLocation]]
}

# Port paths are left out of this session: the layout tool counts their
# budgets from the register that its own timing picks, which the new
# registers moved, while sign-off picks its own.  Sizing for them would
# chase a figure that sign-off does not read.
foreach mode $top_modes {
  foreach corner $top_corners {
    set_mode ${mode}_$corner
    set_false_path -from [all_inputs]
    set_false_path -to [all_outputs]
  }
}

set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

# The ECO's own leaf drivers of the limit copies go one size up where the
# sites beside them are free: at the size of the insertion stage a clock
# edge there took 63 ps against 60 at TT.  A lane flag's leaf keeps its
# size, because an earlier edge there takes setup from the flag.
set leaf_upsized 0
foreach inst [$block getInsts] {
  if {![string match eco_clkleaf_* [$inst getName]] || [[[$inst findITerm Y] getNet] getITermCount] < 5} {
    continue
  }
  set master [$inst getMaster]
  $inst swapMaster [$db findMaster $leaf_driver_master]
  if {[fits $inst [row_spans $inst]]} {
    incr leaf_upsized
    dict set masters $inst [$inst getMaster]
  } else {
    $inst swapMaster $master
  }
}
puts "leaf drivers upsized: $leaf_upsized"

set_opt_config -area_per_period 30
repair_timing -setup -setup_margin $size_setup_margin -sequence {size vt_swap}

# ------------------------------------------------------------------------------
# Sizes that fit
# ------------------------------------------------------------------------------


set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# The sizing may also shift a cell to fit it, which the frozen placement
# forbids: every cell goes back to its place first
set put_back {}
dict for {name place} $places {
  lassign $place origin orient location
  set inst [$block findInst $name]
  if {[list [$inst getOrigin] [$inst getOrient]] ne [list $origin $orient]} {
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    lappend put_back $inst
  }
}
puts "cells put back in their places: [llength $put_back]"

set resized {}
set taken_back {}
dict for {inst master} $masters {
  if {[$inst getMaster] eq $master} {
    continue
  }

  # A sized cell keeps the corner that the layout records, so a flipped one
  # grows to the right as the others do
  $inst setLocation {*}[lindex [dict get $places [$inst getName]] 2]
  set new_master [$inst getMaster]
  if {[fits $inst [row_spans $inst]]} {
    lappend resized [list [$inst getName] [$master getName] [$new_master getName]]
  } else {
    $inst swapMaster $master
    $inst setLocation {*}[lindex [dict get $places [$inst getName]] 2]
    lappend taken_back [list [$inst getName] [$new_master getName]]
  }
}

# The rows also forbid gaps of one site, which the placement check finds.
# A size kept above goes back when the check names its cell, or a cell within
# three microns of it in its row, or a cell put back beside it.
proc take_back {entry} {
  set inst [$::block findInst [lindex $entry 0]]
  $inst swapMaster [$::db findMaster [lindex $entry 1]]
  $inst setLocation {*}[lindex [dict get $::places [lindex $entry 0]] 2]
  lappend ::taken_back [list [lindex $entry 0] [lindex $entry 2]]
}
for {set round 1} {[catch {check_placement -report_file_name $output.placement.rpt}]} {incr round} {
  if {$round > 10} {
    error "ECO FAIL: the sized cells still break the placement check"
  }
  set stream [open $output.placement.rpt]
  set text [read $stream]
  close $stream
  set named $put_back
  foreach inst [$block getInsts] {
    if {[string first [$inst getName] $text] >= 0} {
      lappend named $inst
    }
  }
  set kept {}
  foreach entry $resized {
    set box [[$block findInst [lindex $entry 0]] getBBox]
    set near 0
    foreach inst $named {
      set other [$inst getBBox]
      if {abs([$other xMin] - [$box xMin]) < 3000 && [$other yMin] == [$box yMin]} {
        set near 1
      }
    }
    if {$near} {
      take_back $entry
    } else {
      lappend kept $entry
    }
  }
  if {[llength $kept] == [llength $resized]} {
    error "ECO FAIL: the placement check names no sized cell"
  }
  set resized $kept
}
puts "cells sized: [llength $resized], sizes taken back for want of room: [llength $taken_back]"

# Every cell stands where it stood
dict for {name place} $places {
  lassign $place origin orient location
  set inst [$block findInst $name]
  if {[list [$inst getLocation] [$inst getOrient]] ne [list $location $orient]} {
    error "ECO FAIL: $name no longer stands at $location $orient"
  }
}

# ------------------------------------------------------------------------------
# Clock delays
# ------------------------------------------------------------------------------

# A register whose setup the ECO cost, with hold to spare at every fast
# corner and setup to spare on the paths that it starts, takes its clock
# through a buffer of its own beside it, which moves its capture later
proc worst_slack {delay scenes args} {
  set worst ""
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set slow_scenes {func_slow capture_slow}
set fast_scenes {func_fast capture_fast shift_fast}
set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
set delayed {}
# Port registers keep their clocks: sign-off counts the port budgets from
# the register nearest the clock's mean arrival, and a delayed one picked
# there moved every budget by its delay
set port_registers [dict create]
foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $inst] 1
}
set candidates [dict create]
foreach scene $slow_scenes {
  foreach path [find_timing_paths -path_delay max -scenes $scene -sort_by_slack -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $skew_setup_below] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set candidates [get_full_name [get_property $pin instance]] 1
  }
}
# The pixel credit's port register has the earliest clock of the port
# registers, 28 ps before their mean, and its input missed setup by 5 ps
# once the new registers moved the budget's reference register.  A delay
# brings it nearer the mean, so it takes one whatever its slack here.
foreach name $early_port_registers {
  dict set candidates $name 1
  dict unset port_registers $name
}
foreach name $late_registers {
  dict set candidates $name 1
}
foreach name [dict keys $candidates] {
  if {[dict exists $port_registers $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  set hold   [worst_slack min $fast_scenes -to [get_pins -of_objects $cell -filter "direction == input"]]
  # Paths back into the register itself keep their slack, as both ends move
  set launch ""
  foreach scene $slow_scenes {
    foreach path [find_timing_paths -path_delay max -scenes $scene -from $cell -sort_by_slack \
                    -group_path_count 20 -endpoint_path_count 1] {
      if {[get_full_name [get_property [get_property $path endpoint] instance]] eq $name} {
        continue
      }
      set slack [get_property $path slack]
      if {$launch eq "" || $slack < $launch} {
        set launch $slack
      }
    }
  }
  set forced [expr {$name in $late_registers}]
  if {!$forced && ($hold eq "" || $hold < $skew_hold_above || ($launch ne "" && $launch < $skew_launch_above))} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set buffer [odb::dbInst_create $block $delay_master "eco_clkdelay_[llength $delayed]"]
  set net    [odb::dbNet_create $block "eco_clkdelay_[llength $delayed]_y"]
  $net setSigType CLOCK
  [$inst findITerm CLK] disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  [$inst findITerm CLK] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend delayed [list $name $hold $launch]
  puts [format "clock delay for %s: hold %.1f ps, launch %s ps" $name $hold $launch]
}
puts "registers given a clock delay: [llength $delayed]"
if {[llength $delayed] > 0} {
  foreach inst [$block getInsts] {
    if {[string match eco_clkdelay_* [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
report_scene_slacks


# ------------------------------------------------------------------------------
# Fillers and route
# ------------------------------------------------------------------------------

# The nets of the sized cells are routed anew, and the fillers come back
foreach entry $resized {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $output.congestion.rpt

set bottom_layer [lindex [split $top_signal_layers -] 0]
set top_layer    [lindex [split $top_signal_layers -] 1]
if {[llength $resized] > 0} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $output.drc.rpt -verbose 1
}
filler_placement $band_fill_cells
global_connect
check_placement -verbose

proc router_violations {} {
  detailed_route -check_only -output_drc $::output.check.rpt
  set report [open $::output.check.rpt]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}
set violations [router_violations]
for {set pass 1} {$pass <= $eco_route_retries && $violations > 0} {incr pass} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $output.drc.rpt -verbose 1
  set violations [router_violations]
}
set antenna_violations [check_antennas -report_file $output.antenna.rpt]
puts "router violations: $violations, antenna violations: $antenna_violations"
check_wiring

write_db  $output.eco.odb
write_def $output.eco.def

# ------------------------------------------------------------------------------
# Report and gate
# ------------------------------------------------------------------------------

set report [open $output.eco.rpt w]
puts $report "Size-only repair on [file tail $::env(INPUT)].odb"
puts $report [format "%-26s %6d" "cells sized" [llength $resized]]
puts $report [format "%-26s %6d" "sizes taken back" [llength $taken_back]]
foreach entry $resized {
  puts $report [format "  %-50s %s -> %s" {*}$entry]
}
close $report

if {$violations > 0 || $antenna_violations > 0} {
  error "ECO FAIL: the routed result is not clean; database left as $output.eco.odb"
}
file rename -force $output.eco.odb $output.odb
file rename -force $output.eco.def $output.def
puts "ECO CLEAN: [llength $resized] cells sized"
