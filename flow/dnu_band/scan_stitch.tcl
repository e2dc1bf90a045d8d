# ==============================================================================
# scan_stitch.tcl : partition scan chains by location
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}
read_db $::env(INPUT).odb
read_sdc $::env(SDC)
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $band_signal_layers -clock $band_clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Shift domains
# ------------------------------------------------------------------------------

# Scan flops behind a clock mux, through clock gates, buffers and inverters
proc domain_flops {block mux_name} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "no clock mux $mux_name"
  }
  set flops {}
  set nets  [list [[$mux findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops $inst
      } elseif {[regexp {^(ICG|BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set resolver_flops [domain_flops $block $band_scan_resolver_mux]
set rest_flops     [domain_flops $block $band_scan_rest_mux]
set flop_count     0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[llength $resolver_flops] + [llength $rest_flops] != $flop_count} {
  error "shift domains hold [llength $resolver_flops] + [llength $rest_flops] of $flop_count scan flops"
}

# ------------------------------------------------------------------------------
# Chain plan
# ------------------------------------------------------------------------------

# The constraints' chain table decides which chains start and end in the
# resolver domain.  A chain that starts there and ends in the rest crosses
# once, through a lockup latch; none may run the other way.
set sdc_file [open $::env(SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
foreach table {resolver_scan_in resolver_scan_out} {
  if {![regexp "\nset $table +\\{(\[0-9 \]*)\\}" $sdc_text -> $table]} {
    error "no chain table $table in $::env(SDC)"
  }
}

set pure_resolver {}
set mixed         {}
set pure_rest     {}
for {set chain 0} {$chain < $band_scan_chains} {incr chain} {
  set starts [expr {$chain in $resolver_scan_in}]
  set ends   [expr {$chain in $resolver_scan_out}]
  if {$starts && $ends} {
    lappend pure_resolver $chain
  } elseif {$starts} {
    lappend mixed $chain
  } elseif {$ends} {
    error "chain $chain would run from the rest into the resolver domain"
  } else {
    lappend pure_rest $chain
  }
}

# Lengths differ by one flop at most.  The mixed chains share the resolver
# flops that the pure chains leave.
for {set chain 0} {$chain < $band_scan_chains} {incr chain} {
  set length($chain) [expr {$flop_count / $band_scan_chains + ($chain < $flop_count % $band_scan_chains)}]
}

set left [llength $resolver_flops]
foreach chain $pure_resolver {
  set resolver_share($chain) $length($chain)
  incr left -$length($chain)
}
set mixed_count [llength $mixed]
foreach chain $mixed {
  set resolver_share($chain) [expr {$left / $mixed_count + ([lsearch $mixed $chain] < $left % $mixed_count)}]
}
foreach chain $pure_rest {
  set resolver_share($chain) 0
}
foreach chain [concat $pure_resolver $mixed] {
  set share $resolver_share($chain)
  set ends_in_resolvers [expr {$chain in $pure_resolver}]
  if {$share <= 0 || $share > $length($chain) || ($share == $length($chain)) != $ends_in_resolvers} {
    error "the chain table does not fit [llength $resolver_flops] resolver flops: chain $chain would take $share of $length($chain)"
  }
}

set lengths [lmap chain [array names length] {set length($chain)}]
set spread  [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) \
                   / ($flop_count / double($band_scan_chains))}]
if {$spread > $band_scan_balance} {
  error "chain lengths spread by [format %.1f $spread]%"
}

# How close pure chains alone would come, for the record
set best_pure 100.0
for {set count 1} {$count < $band_scan_chains} {incr count} {
  set resolver_length [expr {[llength $resolver_flops] / double($count)}]
  set rest_length     [expr {[llength $rest_flops] / double($band_scan_chains - $count)}]
  set best_pure [expr {min($best_pure, 100.0 * abs($resolver_length - $rest_length) \
                           / ($flop_count / double($band_scan_chains)))}]
}
puts [format "scan plan: %d resolver and %d other flops, chains %d to %d flops; pure chains alone would spread by %.1f%%" \
  [llength $resolver_flops] [llength $rest_flops] [tcl::mathfunc::min {*}$lengths] \
  [tcl::mathfunc::max {*}$lengths] $best_pure]

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Flops sorted south to north, with their centres
proc by_height {flops} {
  set placed [lmap inst $flops {concat [list $inst] [centre $inst]}]
  return [lsort -real -index 2 $placed]
}

# One chain's flops from west to east, up and down in columns in turn
proc serpentine {placed} {
  global band_scan_column
  set west [tcl::mathfunc::min {*}[lmap item $placed {lindex $item 1}]]
  set keyed {}
  foreach item $placed {
    lassign $item inst x y
    set column [expr {int(($x - $west) / $band_scan_column)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# Resolver flops fill the pure chains from the south and the mixed chains'
# first parts last, next to the rest.  Other flops fill the mixed chains'
# second parts from the south, then the pure chains northwards.
set resolver_placed [by_height $resolver_flops]
set rest_placed     [by_height $rest_flops]
set resolver_next   0
set rest_next       0
foreach chain [concat $pure_resolver $mixed] {
  set last [expr {$resolver_next + $resolver_share($chain) - 1}]
  set first_part($chain) [serpentine [lrange $resolver_placed $resolver_next $last]]
  set resolver_next [expr {$last + 1}]
}
foreach chain [concat $mixed $pure_rest] {
  set share [expr {$length($chain) - $resolver_share($chain)}]
  set last  [expr {$rest_next + $share - 1}]
  set second_part($chain) [serpentine [lrange $rest_placed $rest_next $last]]
  set rest_next [expr {$last + 1}]
}

# A chain never ends on a synchronizer's first stage, which would take
# its unsettled bit straight to the scan output
proc away_from_sync {order} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
  }
  return $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set resolver_clock [[[$block findInst $band_scan_resolver_mux] findITerm Y] getNet]
set lockup_master  [$db findMaster $band_lockup_cell]
set buffer_master  [$db findMaster $band_port_buffer]

proc place_beside {inst other} {
  $inst setLocation [[$other getBBox] xMin] [[$other getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# A scan input's buffer stands at its pin.  Beside the chain's first flop it
# left up to 110 um of wire on the pin, which the timing view can give only
# as one lumped load, and the view then read 8 ps off flat timing.
proc place_at_pin {inst bterm} {
  set pin  [$bterm getBBox]
  set core [$::block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Takes out a net that no longer reaches a port, with the tie cell and
# buffers that drive it, as far as they drive nothing else
proc remove_constant {net} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
  } elseif {[string match BUF* $master]} {
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    remove_constant $input_net
  } else {
    error "scan output driven by $master"
  }
}

set order_file [open $::env(CHAINS) w]
puts $order_file "# chain\tposition\tinstance\tcell\tinverts\tdomain"

for {set chain 0} {$chain < $band_scan_chains} {incr chain} {
  set resolver_part {}
  set rest_part     {}
  if {[info exists first_part($chain)]} {
    set resolver_part $first_part($chain)
  }
  if {[info exists second_part($chain)]} {
    set rest_part $second_part($chain)
  }
  if {[llength $rest_part]} {
    set rest_part [away_from_sync $rest_part]
  } else {
    set resolver_part [away_from_sync $resolver_part]
  }

  # Scan input buffer
  set input_port   [$block findBTerm "scan_in\[$chain\]"]
  set input_net    [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set shift_net    [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm A] connect $input_net
  [$input_buffer findITerm Y] connect $shift_net
  place_at_pin $input_buffer $input_port

  set position 0
  foreach part [list $resolver_part $rest_part] domain {resolver rest} {
    if {$domain eq "rest" && [llength $resolver_part] && [llength $rest_part]} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      set held   [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$lockup findITerm D]   connect $shift_net
      [$lockup findITerm CLK] connect $resolver_clock
      [$lockup findITerm Q]   connect $held
      place_beside $lockup [lindex $resolver_part end]
      puts $order_file "$chain\t$position\tscan_lockup_$chain\t$band_lockup_cell\t0\tresolver"
      incr position
      set shift_net $held
    }
    foreach inst $part {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $shift_net
      set shift_net [[$inst findITerm QN] getNet]
      puts $order_file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t1\t$domain"
      incr position
    }
  }

  # Scan output buffer, in place of the tie cell and its buffers that the
  # RTL's constant left
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output_net  [$output_port getNet]
  $output_port disconnect
  remove_constant $output_net
  set output_net  [odb::dbNet_create $block "scan_out\[$chain\]"]
  $output_port connect $output_net
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $shift_net
  [$output_buffer findITerm Y] connect $output_net
  place_beside $output_buffer [lindex [concat $resolver_part $rest_part] end]
}
close $order_file

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

# Each chain is followed anew from its input port through the nets, so that a
# wrong connection fails here rather than in the shift simulation
set traced 0
for {set chain 0} {$chain < $band_scan_chains} {incr chain} {
  set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops    0
  set lockups  0
  set crossing 0
  set domain   ""
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") \
          || ([string match scan_*_buffer_* [$inst getName]] && $pin eq "A")} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      error "chain $chain branches or breaks after $flops flops"
    }
    set inst [lindex $next 0]
    set master [[$inst getMaster] getName]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      break
    } elseif {[string match DLL* $master]} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    } elseif {[string match scan_in_buffer_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set here [expr {$inst in $resolver_flops ? "resolver" : "rest"}]
      if {$domain ne "" && $here ne $domain} {
        if {$domain eq "rest" || $lockups != 1} {
          error "chain $chain passes from $domain to $here without one lockup latch"
        }
        incr crossing
      }
      set domain $here
      incr flops
      set net [[$inst findITerm QN] getNet]
    }
  }
  set port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
  if {$port ne "scan_out\[$chain\]" || $flops != $length($chain) || $lockups != $crossing} {
    error "chain $chain ends at $port after $flops flops and $lockups latches"
  }
  incr traced $flops
}
if {$traced != $flop_count} {
  error "chains hold $traced of $flop_count scan flops"
}
puts "scan chains: $traced flops in $band_scan_chains chains, mixed chains $mixed"

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Every SE pin hangs on scan_en through buffers and pairs of inverters; the
# tree comes from the placement's repair and is only checked here
set reached 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SE" && [string match SDF* $master] && !$inverted} {
      incr reached
    } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      set parity [expr {$inverted ^ [string match INV* $master]}]
      lappend nets [list [[[$iterm getInst] findITerm Y] getNet] $parity]
    }
  }
}
if {$reached != $flop_count} {
  error "scan_en reaches $reached of $flop_count SE pins through buffers"
}

# ------------------------------------------------------------------------------
# Legalise and save
# ------------------------------------------------------------------------------

# The scan inputs load functional outputs, so setup is repaired again
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $band_setup_margin
detailed_placement
check_placement -verbose
global_connect

report_design_area
report_worst_slack -max
report_worst_slack -min

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
