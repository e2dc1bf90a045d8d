# ==============================================================================
# scan_stitch.tcl : top scan chains by phase and location
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

read_db $::env(INPUT).odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Shift phase of every scan flop
# ------------------------------------------------------------------------------

# A flop's phase is that of the clock mux that its clock comes from, through
# buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::top_scan_phase_muxes [$inst getName]] >= 0} {
      return [$inst getName]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

set flops(a) {}
set flops(b) {}
set flops(c) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set phase  [dict get $top_scan_phases $source]
  set box    [$inst getBBox]
  lappend flops($phase) [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Phase shares
# ------------------------------------------------------------------------------

# Every partition shifts a third of its flops on each phase edge
set band_flops 0
set netlist [open $::env(BAND_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(DFF|SDF)\S*_ASAP7_75t_\S+\s} $line]} {
    incr band_flops
  }
}
close $netlist
set top_flops [expr {[llength $flops(a)] + [llength $flops(b)] + [llength $flops(c)]}]
set all_flops [expr {$top_band_count * $band_flops + $top_flops}]
foreach phase {a b c} {
  set phase_flops [expr {$top_band_count * $band_flops / 3 + [llength $flops($phase)]}]
  set share       [expr {100.0 * $phase_flops / $all_flops}]
  puts [format "phase %s: %d top flops, %d in all, %.2f%% of %d" $phase [llength $flops($phase)] $phase_flops $share $all_flops]
  if {$share > $top_scan_phase_limit} {
    error "phase $phase shifts [format %.2f $share]% of all flops"
  }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Phase a runs east along the north strip, phase b back west along the south
# strip, phase c through the west region, each in columns of alternating
# direction.  Cutting that one order into equal pieces gives chains that
# cross only from a to b and from b to c.
proc column_order {entries direction} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr {int(floor($x / $::top_scan_column))}]
    if {$direction < 0} {
      set column [expr {-$column}]
    }
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $height $x $inst]
  }
  # lsort is stable, so the second sort keeps the height order in a column
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 3}]
}

set order {}
foreach phase {a b c} direction {1 -1 1} {
  foreach inst [column_order $flops($phase) $direction] {
    lappend order [list $inst $phase]
  }
}

set chain_count [llength $top_scan_chains]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $top_flops / $chain_count}]
  set last  [expr {($chain + 1) * $top_flops / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# A chain must not end on a synchronizer's first stage.  Such a flop swaps
# places with the one before it.
set synchronizer_stage {*first_stage*}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set end     [expr {[llength $members] - 1}]
  if {[string match $synchronizer_stage [[lindex $members $end 0] getName]]} {
    set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
    lset chains $chain $members
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# The kit's scan flop has only QN, so every stage inverts.  A lockup latch,
# clocked like the last flop of the earlier phase, holds that flop's bit for
# half a shift period where a chain passes to the next phase.
set latch_master [$db findMaster $top_lockup_cell]
set order_file   [open $::env(OUTPUT).chains w]
puts $order_file "# Written by flow/tonalite_dnu/scan_stitch.tcl: top scan chains, scan_in to scan_out"
puts $order_file "# chain scan_in scan_out length phase_in phase_out, then each element: position kind instance phase"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit         [lindex $top_scan_chains $chain]
  set members     [lindex $chains $chain]
  set input_net   [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set output_port [$block findBTerm "scan_out\[$bit\]"]

  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in_chain_$bit"]
    [$block findBTerm "scan_in\[$bit\]"] connect $input_net
  }

  # The RTL ties the scan output low, through a port buffer that the chain
  # then drives
  set port_buffer NULL
  foreach iterm [[$output_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$bit\] has no port buffer"
  }
  set tied_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect

  set previous_net   $input_net
  set previous_phase [lindex $members 0 1]
  set previous_clock NULL
  set elements {}
  set latches  0
  foreach member $members {
    lassign $member inst phase
    if {$phase ne $previous_phase} {
      set name      "scan_lockup_${bit}_${previous_phase}${phase}"
      set latch     [odb::dbInst_create $block $latch_master $name]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q]   connect $latch_net
      set box [[lindex $elements end 0] getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      lappend elements [list $latch lockup $previous_phase]
      set previous_net $latch_net
      incr latches
    }
    set output_net [[$inst findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    lappend elements [list $inst flop $phase]
    set previous_net   $output_net
    set previous_phase $phase
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  [$port_buffer findITerm A] connect $previous_net
  set box [[lindex $elements end 0] getBBox]
  $port_buffer setLocation [$box xMin] [$box yMin]

  # The tie cell goes with its last load
  set loads [lmap iterm [$tied_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    foreach iterm [$tied_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied_net
  }

  set flop_count [expr {[llength $elements] - $latches}]
  puts $order_file "chain $chain scan_in\[$bit\] scan_out\[$bit\] $flop_count [lindex $members 0 1] [lindex $members end 1]"
  set position 0
  foreach element $elements {
    lassign $element inst kind phase
    puts $order_file "  $position $kind [$inst getName] $phase"
    incr position
  }
  puts "chain $bit: $flop_count flops, $latches lockup latches, phase [lindex $members 0 1] to [lindex $members end 1]"
}
close $order_file

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Balance within the limit, every scan input on a chain
set lengths [lmap members $chains {llength $members}]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "chain lengths %s, spread %.2f%%" $lengths $spread]
if {$spread > $top_scan_balance} {
  error "chains differ by [format %.2f $spread]%"
}

set loops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr loops
    }
  }
}
if {$loops > 0} {
  error "$loops scan flops are on no chain"
}

# ------------------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
