# ==============================================================================
# eco.tcl : timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set level  $::env(LEVEL)
set output $::env(OUTPUT)

# Level settings
if {$level eq "dnu_band"} {
  set signal_layers  $band_signal_layers
  set clock_layers   $band_clock_layers
  set adjustments    $band_layer_adjustments
  set setup_margin   $band_setup_margin
  set hold_margin    $band_hold_margin
  set eco_hold_repair 1
  set eco_small_cell  ""
  set eco_small_delay 0.0
  set view_libs(slow) {}
  set view_libs(fast) {}
} elseif {$level eq "tonalite_dnu"} {
  set signal_layers  $top_signal_layers
  set clock_layers   $top_clock_layers
  set adjustments    $top_layer_adjustments
  set setup_margin   $top_setup_margin
  set hold_margin    $top_hold_margin
  set eco_hold_repair     $top_eco_hold_repair
  set eco_delay_cell      $top_eco_delay_cell
  set eco_hold_steps      $top_eco_hold_steps
  set eco_hold_step_delay $top_eco_hold_step_delay
  set eco_small_cell      $top_eco_small_cell
  set eco_small_delay     $top_eco_small_delay
  foreach corner {slow fast} {
    set view_libs($corner) [list $::env(BAND_VIEW)_$corner.lib]
  }
} else {
  error "eco.tcl: unknown level $level"
}

# ------------------------------------------------------------------------------
# Corners, modes and design
# ------------------------------------------------------------------------------

set modes   {func capture shift}
set corners {slow fast}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $corner_libs($corner) $sram_libs $view_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT).odb
source $rc_file
if {$level eq "tonalite_dnu"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
set_dont_use [expr {$level eq "tonalite_dnu" ? $top_dont_use_cells : $dont_use_cells}]

# Parasitics of the routed database.  Read with -corner they reach no scene,
# and read by name for each scene they reach the reports but not the repair.
# One plain read, once the scenes exist, reaches both.  It serves every
# corner because the extraction has one set of rules and writes the same file
# for each, and the stage refuses files that differ.
set parasitics $::env(PARASITICS)_[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
  if {[catch {exec cmp -s $parasitics $::env(PARASITICS)_$corner.spef}]} {
    error "ECO FAIL: parasitics of $corner differ from those of [lindex $corners 0]"
  }
}

# One scene for each mode and corner, made before the constraints are read.
# At the top each scene is a timing mode of its own, so that each corner's
# port budgets count from that corner's reference register (scenes.tcl).
# The top reads its parasitics between the two, because the reference
# register is picked from the arrivals at that moment.  Picked on a tree
# without wires, the capture reference at SS lay 22 ps before the extracted
# mean, and the flow read the register port 24 ps better than one-corner
# timing and sign-off did (R20).
set ::clock_tree_built 1
if {$level eq "tonalite_dnu"} {
  source [file join [file dirname [info script]] tonalite_dnu scenes.tcl]
  set_mode corners
  foreach mode $modes {
    foreach corner $corners {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner \
        -liberty [concat $corner_libs($corner) $sram_libs $view_libs($corner)]
    }
  }
  read_spef $parasitics
  foreach mode $modes {
    foreach corner $corners {
      read_scene_constraints $::env(SDC) $mode $corner
    }
  }
  set_mode [lindex $modes 0]_[lindex $corners 0]
} else {
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat $corner_libs($corner) $sram_libs $view_libs($corner)]
    }
  }
  foreach mode $modes {
    set_mode $mode
    set ::mode $mode
    read_sdc -mode $mode $::env(SDC)
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

if {$level ne "tonalite_dnu"} {
  read_spef $parasitics
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one scene and
# side, in ps
proc scene_slack {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
               -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {none 0.0 0}
  }
  set total  0.0
  set failed 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failed
    }
  }
  return [list [get_property [lindex $paths 0] slack] $total $failed]
}

# Slack of every scene, and the limit violations of the design
proc timing_figures {} {
  set figures {}
  foreach mode $::modes {
    foreach corner $::corners {
      foreach delay {max min} {
        dict set figures ${mode}_$corner $delay [scene_slack ${mode}_$corner $delay]
      }
    }
  }
  dict set figures limits slew        [sta::max_slew_violation_count]
  dict set figures limits capacitance [sta::max_capacitance_violation_count]
  dict set figures limits fanout      [sta::max_fanout_violation_count]
  return $figures
}

proc print_figures {title figures} {
  puts "$title"
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      set line [format "  %-14s" $scene]
      foreach delay {max min} side {setup hold} {
        lassign [dict get $figures $scene $delay] worst total failed
        if {$worst eq "none"} {
          append line [format "  %s %28s" $side "none"]
        } else {
          append line [format "  %s %8.1f ps TNS %9.1f %5d ends" $side $worst $total $failed]
        }
      }
      puts $line
    }
  }
  puts [format "  limits: slew %d, capacitance %d, fanout %d" \
    [dict get $figures limits slew] [dict get $figures limits capacitance] [dict get $figures limits fanout]]
}

# Violations left in the figures: failing endpoints and limit violations
proc violation_count {figures} {
  set count 0
  foreach mode $::modes {
    foreach corner $::corners {
      foreach delay {max min} {
        incr count [lindex [dict get $figures ${mode}_$corner $delay] 2]
      }
    }
  }
  foreach kind {slew capacitance fanout} {
    incr count [dict get $figures limits $kind]
  }
  return $count
}

# Pin shapes of a cell, so that a change of threshold voltage, which keeps
# every shape, leaves the cell's wires in place
proc master_shapes {master} {
  set name [$master getName]
  if {![info exists ::master_shapes($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::master_shapes($name) $shapes
  }
  return $::master_shapes($name)
}

# Each signal net's pins with their cell's shapes, place and orientation, to
# tell which nets an edit reached
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [master_shapes [$inst getMaster]] \
                      [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Cells of the design by name, fillers and taps left out
proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    dict set masters [$inst getName] [list [$master getName] [$inst getPlacementStatus] \
                                        [$inst getLocation] [$inst getOrient]]
  }
  return $masters
}

# Area of the standard cells, fillers and taps left out
proc design_cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double($::dbu * $::dbu)}]
}

# Smaller sizes of a cell with the same function and threshold voltage,
# largest first, among those that the flow may use
proc smaller_sizes {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9p]+)([a-zA-Z]*)_ASAP7_75t_(R|L|SL)$} $master match family size suffix vt]} {
    return {}
  }
  set own [lindex [get_lib_cells */$master] 0]
  set own_area [get_property $own area]
  set sizes {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+\[a-zA-Z\]*_ASAP7_75t_$vt\$" $name] || [get_property $cell dont_use]} {
      continue
    }
    set area [get_property $cell area]
    if {$area < $own_area && [sta::equiv_cells $own $cell]} {
      lappend sizes [list $name $area]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 1 $sizes] {lindex $entry 0}]
}

# ------------------------------------------------------------------------------
# Figures before
# ------------------------------------------------------------------------------

set figures_before [timing_figures]
print_figures "before the ECO, on the routed parasitics" $figures_before
set violations_before [violation_count $figures_before]
puts "violations before: $violations_before"

# ------------------------------------------------------------------------------
# Incremental start
# ------------------------------------------------------------------------------

remove_fillers
set masters_before    [cell_masters]
set signatures_before [net_signatures]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock tap balance
# ------------------------------------------------------------------------------

# The tree stage balances the taps on placement estimates, and extraction
# finds the far taps up to 45 ps later.  Each tap's balance chain
# gains or loses cells here, from the extracted latencies at both corners,
# so that every tap lies as near as it can to one target at each.  Only
# chain cells between the first and the tap change, so the trunk nets and
# their parasitics stay as routed.
proc read_tap_latency {file} {
  set taps  [dict create]
  set delay ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^# balance cell \S+: ([0-9.]+) ps} $line match value]} {
      set delay $value
    } elseif {[regexp {^(clk_\w+)\s+(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$} $line \
                 match clock tap sinks low mean high]} {
      dict set taps $tap [list $clock $sinks $mean]
    } elseif {$line ne "" && ![string match "#*" $line] && ![string match "clock *" $line]} {
      error "ECO FAIL: unparsed line in $file: $line"
    }
  }
  close $handle
  if {$delay eq "" || [dict size $taps] == 0} {
    error "ECO FAIL: no balance cell delay or no taps in $file"
  }
  return [list $taps $delay]
}

# Chain cells of a tap from the tap back to the first
proc tap_chain {tap} {
  set chain {}
  set inst [$::block findInst $tap]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match ${tap}_delay* [$inst getName]]} {
      break
    }
    lappend chain $inst
  }
  return $chain
}

# Weighted mean of the core clock's taps at each corner, after the steps
proc tap_means {steps} {
  set weight 0
  set sums {0.0 0.0}
  dict for {tap entry} $::tap_slow {
    lassign $entry clock sinks mean_slow
    if {$clock ne "clk_core"} {
      continue
    }
    set mean_fast [lindex [dict get $::tap_fast $tap] 2]
    set step [dict get $steps $tap]
    incr weight $sinks
    lset sums 0 [expr {[lindex $sums 0] + $sinks * ($mean_slow + $step * $::delay_slow)}]
    lset sums 1 [expr {[lindex $sums 1] + $sinks * ($mean_fast + $step * $::delay_fast)}]
  }
  return [list [expr {[lindex $sums 0] / $weight}] [expr {[lindex $sums 1] / $weight}]]
}

# Cells to add (or remove) at one tap for a target at each corner
proc tap_step {tap target_slow target_fast} {
  set mean_slow [lindex [dict get $::tap_slow $tap] 2]
  set mean_fast [lindex [dict get $::tap_fast $tap] 2]
  set least [expr {-max([llength [tap_chain $tap]] - 1, 0)}]
  set best_step 0
  set best_error ""
  for {set step $least} {$step <= $::top_balance_most_cells} {incr step} {
    set error [expr {max(abs($mean_slow + $step * $::delay_slow - $target_slow), \
                         abs($mean_fast + $step * $::delay_fast - $target_fast))}]
    if {$best_error eq "" || $error < $best_error} {
      set best_step  $step
      set best_error $error
    }
  }
  return $best_step
}

set balance_lines {}
if {[info exists ::env(TAP_LATENCY)]} {
  lassign [read_tap_latency $::env(TAP_LATENCY)_slow.txt] tap_slow delay_slow
  lassign [read_tap_latency $::env(TAP_LATENCY)_fast.txt] tap_fast delay_fast
  dict for {tap entry} $tap_slow {
    if {[lindex $entry 0] eq "clk_reg"} {
      dict unset tap_slow $tap
    } elseif {![dict exists $tap_fast $tap] || [$block findInst $tap] eq "NULL"} {
      error "ECO FAIL: tap $tap is missing from the fast report or the design"
    }
  }

  # The target moves up from the mean in 1 ps steps at the slow corner,
  # since a tap that has no chain to shorten can only be met from above.
  # The steps with the least deviation from the resulting mean win.
  set unchanged [dict create]
  foreach tap [dict keys $tap_slow] {
    dict set unchanged $tap 0
  }
  lassign [tap_means $unchanged] mean_slow mean_fast
  set best ""
  for {set offset 0} {$offset <= $top_balance_search} {incr offset} {
    set target_slow [expr {$mean_slow + $offset}]
    set target_fast [expr {$mean_fast + $offset * $delay_fast / $delay_slow}]
    set steps [dict create]
    foreach tap [dict keys $tap_slow] {
      dict set steps $tap [tap_step $tap $target_slow $target_fast]
    }
    lassign [tap_means $steps] result_slow result_fast
    set worst 0.0
    dict for {tap step} $steps {
      set worst [expr {max($worst, \
        abs([lindex [dict get $tap_slow $tap] 2] + $step * $delay_slow - $result_slow), \
        abs([lindex [dict get $tap_fast $tap] 2] + $step * $delay_fast - $result_fast))}]
    }
    if {$best eq "" || $worst < [lindex $best 0] - 0.05} {
      set best [list $worst $offset $steps $result_slow $result_fast]
    }
  }
  lassign $best worst offset steps result_slow result_fast
  lappend balance_lines [format "Clock tap balance: means %.1f ps slow, %.1f ps fast before; %.1f and %.1f after; worst tap %.1f ps from them; balance cell %.2f and %.2f ps" \
    $mean_slow $mean_fast $result_slow $result_fast $worst $delay_slow $delay_fast]

  # Edits, with the tree stage's hold on the taps and chains lifted
  dict for {tap step} $steps {
    set inst [$block findInst $tap]
    foreach object [concat [list $inst] [tap_chain $tap]] {
      $object setDoNotTouch 0
      foreach iterm [$object getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
    }
    if {$step < 0} {
      foreach cell [lrange [tap_chain $tap] 0 [expr {-$step - 1}]] {
        set chain_in  [[$cell findITerm A] getNet]
        set chain_out [[$cell findITerm Y] getNet]
        foreach iterm [$chain_out getITerms] {
          if {[$iterm getInst] ne $cell} {
            $iterm disconnect
            $iterm connect $chain_in
          }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $chain_out
      }
    } else {
      set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
      for {set cell 0} {$cell < $step} {incr cell} {
        set buffer [insert_buffer -buffer_cell $top_delay_cell -load_pins [get_pins $tap/A] \
                      -buffer_name ${tap}_delay -net_name ${tap}_delay -location $location]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      }
    }
    lassign [dict get $tap_slow $tap] clock sinks slow
    set fast [lindex [dict get $tap_fast $tap] 2]
    lappend balance_lines [format "  %-60s %+3d cells  slow %+6.1f -> %+6.1f  fast %+6.1f -> %+6.1f" $tap $step \
      [expr {$slow - $mean_slow}] [expr {$slow + $step * $delay_slow - $result_slow}] \
      [expr {$fast - $mean_fast}] [expr {$fast + $step * $delay_fast - $result_fast}]]
  }

  # A strip mux copy and the partition beside it each had a chain of their
  # own from the trunk, so the derates fell on both chains of every path
  # between them, and the lane outputs took most of the hold pads.  The
  # copy's tap now branches from the partition tap's chain after as many
  # cells as both share, and keeps only the rest of its own, so its count
  # of cells and its latency stay the same.  The trunk loses the copy's load.
  foreach tap [dict keys $steps] {
    set copy_clock ""
    foreach clock $top_trunk_sources {
      foreach mux $top_shared_chain_muxes {
        if {[regexp "^${clock}_tap(\\d+)_[regsub -all {[^A-Za-z0-9]} $mux _]_column\\d+_\\d+\$" $tap match column]} {
          set copy_clock $clock
        }
      }
    }
    if {$copy_clock eq ""} {
      continue
    }
    set partition_tap ""
    foreach other [dict keys $steps] {
      if {[regexp "^${copy_clock}_tap${column}_\\d+\$" $other]} {
        set partition_tap $other
      }
    }
    if {$partition_tap eq ""} {
      continue
    }
    set own   [tap_chain $tap]
    set other [tap_chain $partition_tap]
    set shared [expr {min([llength $own], [llength $other])}]
    if {$shared == 0} {
      continue
    }
    set branch [[[lindex $other end-[expr {$shared - 1}]] findITerm Y] getNet]
    set kept   [expr {[llength $own] - $shared}]
    set head   [expr {$kept > 0 ? [[lindex $own [expr {$kept - 1}]] findITerm A] : [[$block findInst $tap] findITerm A]}]
    $head disconnect
    foreach cell [lrange $own $kept end] {
      set chain_out [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      if {$chain_out ne "NULL" && [llength [$chain_out getITerms]] == 0} {
        odb::dbNet_destroy $chain_out
      }
    }
    $head connect $branch
    lappend balance_lines [format "  %-60s shares %d cells of %s, keeps %d" $tap $shared $partition_tap $kept]
  }
  puts [join $balance_lines "\n"]
}

# ------------------------------------------------------------------------------
# Protection of the clock network
# ------------------------------------------------------------------------------

# The clock trees are owned by their own stage: every net that carries a
# clock and every cell that drives one stays as it is
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set objects [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend objects [$iterm getInst]
    }
  }
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
}
puts "clock network held: [llength $held] nets and cells"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The port budgets count from the register nearest each clock's mean
# arrival when the constraints are read, and the tap balance moves that mean
# by about 20 ps.  A pass that balances the taps therefore repairs nothing,
# and a second pass on its database repairs against the balanced tree's
# reference registers (ECO_REPAIR=0 on the first).
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]

# Until R24 the reference registers here were picked before the parasitics
# were read, and after repair the register port read 24 ps short of setup at
# SS in one-corner timing where this session read 3 ps (R20).  A last pass
# still checks the repair by the slacks and pad delays of one-corner sessions
# in every mode (PAD_SLACKS): it takes hold pads out of registers that miss
# setup while hold at every corner keeps its margin, and pads registers
# whose hold at FF is short.  It repairs nothing else.
set trimmed {}
if {[info exists ::env(PAD_SLACKS)]} {
  set eco_repair  0
  set trim_setup  5.0
  set trim_hold   4.0
  set pad_hold      9.0
  set pad_rvt_cell  BUFx2_ASAP7_75t_R
  set pad_rvt_delay 40.0
  set swapped     {}
  set setup_slack [dict create]
  set hold_slack  [dict create]
  set setup_gain  [dict create]
  set hold_loss   [dict create]
  set chains      [dict create]
  foreach mode $modes {
    foreach corner $corners {
      set slack_file $::env(PAD_SLACKS)_${mode}_$corner.txt
      set channel [open $slack_file]
      while {[gets $channel line] >= 0} {
        if {[llength $line] != 7 || [lindex $line 1] ne "max" || [lindex $line 4] ne "min"} {
          error "ECO FAIL: $slack_file: unparsed line: $line"
        }
        lassign $line pin - max_slack max_pads - min_slack min_pads
        if {$corner eq "slow" && $max_slack ne "none"} {
          if {![dict exists $setup_slack $pin] || $max_slack < [dict get $setup_slack $pin]} {
            dict set setup_slack $pin $max_slack
          }
          foreach {pad delay} $max_pads {
            if {![dict exists $setup_gain $pad] || $delay < [dict get $setup_gain $pad]} {
              dict set setup_gain $pad $delay
            }
          }
          if {[llength $max_pads] > 0 &&
              (![dict exists $chains $pin] || [llength $max_pads] < [llength [dict get $chains $pin]])} {
            dict set chains $pin $max_pads
          }
        }
        if {$min_slack eq "none"} {
          continue
        }
        if {![dict exists $hold_slack $pin $corner] || $min_slack < [dict get $hold_slack $pin $corner]} {
          dict set hold_slack $pin $corner $min_slack
        }
        foreach {pad delay} $min_pads {
          if {![dict exists $hold_loss $pad $corner] || $delay > [dict get $hold_loss $pad $corner]} {
            dict set hold_loss $pad $corner $delay
          }
        }
      }
      close $channel
    }
  }

  # Pads go nearest the register first, while setup still misses its
  # margin and hold keeps its own at each corner
  dict for {pin setup} $setup_slack {
    if {$setup >= $trim_setup || ![dict exists $chains $pin] || ![dict exists $hold_slack $pin]} {
      continue
    }
    set hold [dict get $hold_slack $pin]
    if {[dict size $hold] != [llength $corners]} {
      continue
    }

    # The cell that drives the pads goes to SLVT first, which gave 12 to
    # 19 ps at SS for 4 to 6 ps at FF on these paths, a better trade than a
    # pad's 16 for 9 (R20)
    set chain [dict get $chains $pin]
    set head  [$block findInst [lindex $chain end-1]]
    if {$head ne "NULL"} {
      set driver [[[$head findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        set fast   [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]
        if {$fast ne $master && [lsearch -exact $swapped [$cell getName]] < 0 &&
            [dict get $hold fast] - 6.0 >= $trim_hold && [get_lib_cells -quiet */$fast] ne ""} {
          replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$fast] 0]
          lappend swapped [$cell getName]
          set setup [expr {$setup + 12.0}]
          dict set hold fast [expr {[dict get $hold fast] - 6.0}]
        }
      }
    }

    foreach {pad -} $chain {
      if {$setup >= $trim_setup || ![dict exists $hold_loss $pad]} {
        break
      }
      set keeps_hold 1
      foreach corner $corners {
        if {![dict exists $hold_loss $pad $corner] ||
            [dict get $hold $corner] - [dict get $hold_loss $pad $corner] < $trim_hold} {
          set keeps_hold 0
        }
      }
      if {!$keeps_hold} {
        break
      }
      set inst [$block findInst $pad]
      if {$inst eq "NULL"} {
        break
      }
      set input_net  [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      if {[llength [$output_net getITerms]] != 2 || [llength [$output_net getBTerms]] != 0} {
        break
      }
      set setup [expr {$setup + [dict get $setup_gain $pad]}]
      foreach corner $corners {
        dict set hold $corner [expr {[dict get $hold $corner] - [dict get $hold_loss $pad $corner]}]
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      lappend trimmed $pad
    }

    puts [format "pad trim %s: setup %.1f -> %.1f ps, hold at fast %.1f -> %.1f ps" $pin \
            [dict get $setup_slack $pin] $setup [dict get $hold_slack $pin fast] [dict get $hold fast]]
  }
  puts "hold pads taken out: [llength $trimmed], pad drivers to SLVT: [llength $swapped]"

  # A register whose hold at FF is short of the margin in one-corner timing
  # takes one more pad where setup has room for it, whether it holds pads
  # already or not: sign-off read a padded register of the record bus at
  # -1.3 ps where this timing read +2.6 ps (R36).  The pad is RVT where
  # setup has room for its 32 ps at SS, because it gives more hold at FF
  # than the SLVT one.  A register whose pads were just trimmed misses setup,
  # so it takes none.  An output port takes its pad ahead of the
  # buffer that drives it, and only under the hold margin: the layout tool
  # credits the common clock path between the launching register and the
  # port's reference register, and reads output hold about 45 ps below
  # sign-off at FF (R24), so a port pad is needed only for the flow's own
  # flat timing.
  set added_pads {}
  dict for {pin corner_slacks} $hold_slack {
    set port [expr {[string first / $pin] < 0}]
    if {![dict exists $corner_slacks fast] ||
        [dict get $corner_slacks fast] >= ($port ? $hold_margin : $pad_hold) || ![dict exists $setup_slack $pin] ||
        [dict get $setup_slack $pin] < $trim_setup + $eco_small_delay} {
      continue
    }
    set pad_cell $eco_small_cell
    if {[dict get $setup_slack $pin] >= $trim_setup + $pad_rvt_delay} {
      set pad_cell $pad_rvt_cell
    }
    set load_pin $pin
    if {$port} {
      set driver [[[$block findBTerm $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getNet] getITermCount] != 1 ||
          ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        puts "hold pad $pin: no buffer of its own drives the port"
        continue
      }
      set load_pin [[$driver getInst] getName]/A
    }
    set instance  [$block findInst [file dirname $load_pin]]
    set protected [$instance isDoNotTouch]
    $instance setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $load_pin] \
                  -buffer_name hold -net_name hold_net]
    $instance setDoNotTouch $protected
    lappend added_pads [get_full_name $buffer]
    puts [format "hold pad %s: hold at fast %.1f ps, setup %.1f ps" $pin \
            [dict get $corner_slacks fast] [dict get $setup_slack $pin]]
  }
  set unknown 0
  dict for {pin corner_slacks} $hold_slack {
    if {![dict exists $chains $pin] && [dict exists $corner_slacks fast] &&
        [dict get $corner_slacks fast] < $pad_hold && ![dict exists $setup_slack $pin]} {
      incr unknown
    }
  }
  puts "hold pads added: [llength $added_pads]; short of hold without a setup figure at SS: $unknown"
}

# Each timing repair runs only where its own check fails, so that a clean
# layout keeps every cell.  Design repair always runs, since it changes only
# nets within its margins of a limit, and sign-off's extraction read a 329 ps
# slew against 320 where the timer here read none over (R18).
if {$eco_repair} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {$eco_repair && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$eco_repair && $eco_hold_repair && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Hold repair can leave a few endpoints behind.  Each gets delay
# cells ahead of its pin, one at a time, while its setup slack allows.  They
# are named as hold repair names its own, so that the hold buffer share
# counts them.
set hold_inserts {}
foreach mode [expr {$eco_repair ? $modes : {}}] {
  foreach corner $corners {
    set paths [find_timing_paths -path_delay min -scenes ${mode}_$corner -sort_by_slack \
                 -slack_max [expr {$hold_margin - 0.001}] -group_path_count 10000 -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $hold_inserts $name]} {
        continue
      }
      dict set hold_inserts $name {}
      for {set step 0} {$step < $eco_hold_steps} {incr step} {
        set pin_object [get_pins $name]
        if {[get_property $pin_object slack_min] >= $hold_margin} {
          break
        }
        set setup_slack [get_property $pin_object slack_max]
        set cell $eco_delay_cell
        if {$setup_slack < $setup_margin + $eco_hold_step_delay} {
          set register [$block findInst [file dirname $name]]
          set master   [[$register getMaster] getName]
          set fast     [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]
          if {$eco_small_cell ne "" && $setup_slack >= $setup_margin + $eco_small_delay} {
            set cell $eco_small_cell
          } elseif {$eco_small_cell ne "" && $fast ne $master && ![$register isDoNotTouch] &&
                    [get_lib_cells -quiet */$fast] ne ""} {
            # An SLVT register has about a third less setup time at SS, which
            # gives room for another pad where the window is narrow
            replace_cell [get_cells [file dirname $name]] [lindex [get_lib_cells */$fast] 0]
            puts [format "hold endpoint %s: setup %.1f ps, register to %s" $name $setup_slack $fast]
            incr step -1
            continue
          } else {
            puts [format "hold endpoint %s: hold %.1f ps, setup %.1f ps leaves no room" $name \
                    [get_property $pin_object slack_min] $setup_slack]
            break
          }
        }
        # A clock gate stays dont_touch, but its enable may take a pad
        set instance  [$block findInst [file dirname $name]]
        set protected [$instance isDoNotTouch]
        $instance setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin_object \
                      -buffer_name hold -net_name hold_net]
        $instance setDoNotTouch $protected
        dict lappend hold_inserts $name [get_full_name $buffer]
      }
    }
  }
}
dict for {name buffers} $hold_inserts {
  if {[llength $buffers]} {
    puts "hold endpoint $name: [llength $buffers] delay cells"
  }
}

# ------------------------------------------------------------------------------
# Area and power recovery
# ------------------------------------------------------------------------------

# RECOVER=1 gives spare slack back as area and power and repairs nothing
# else.  A hold pad goes first to the HB delay cell of its own threshold
# voltage, which is smaller than a BUFx2 and slower at every corner, where
# its path keeps the recovery margin at SS after the swap.
set pad_swaps {}
set recover [expr {[info exists ::env(RECOVER)] && $::env(RECOVER) eq "1"}]
if {$recover} {
  set area_before [design_cell_area]

  # Cells on port paths keep their sizes, so that the timing views that the
  # level above was built on keep their arcs.  The walk takes every arc, so
  # that nets held constant by case analysis, such as the scan enable's tree,
  # keep their drivers too: the timer here gives them no slew, and sign-off
  # read 4,433 pins over the limit when their buffers were downsized.
  set port_cells [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -trace_arcs all] \
                  [get_fanin -to [all_outputs] -only_cells -trace_arcs all]] {
    dict set port_cells [get_full_name $cell] 1
  }
  puts "cells on port paths kept: [dict size $port_cells]"

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $port_cells $name] || ![string match hold* $name] || ![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] match vt]} {
      continue
    }
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_max] < $recover_setup_margin + $recover_pad_step} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$recover_pad_cell$vt] 0]
    if {[get_property $pin slack_max] < $recover_setup_margin ||
        [get_property $pin slack_min] < $hold_margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx2_ASAP7_75t_$vt] 0]
      continue
    }
    lappend pad_swaps $name
  }
  puts [format "hold pads to %s: %d" $recover_pad_cell [llength $pad_swaps]]

  # Each cell off the clock goes down one size at a time while every path
  # through its pins keeps the recovery margin and the hold margin.  A
  # register's own setup time changes with its size, so its inputs count too.
  set downsized 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
        [dict exists $port_cells [$inst getName]]} {
      continue
    }
    set smaller [smaller_sizes [$master getName]]
    if {[llength $smaller]} {
      lappend candidates [list [$inst getName] [$master getName] $smaller]
    }
  }
  foreach candidate $candidates {
    lassign $candidate name original smaller
    set pins [get_pins -quiet -of_objects [get_cells $name]]
    set kept $original
    foreach size $smaller {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
      set fits 1
      foreach pin $pins {
        if {[get_property $pin slack_max] < $recover_setup_margin || [get_property $pin slack_min] < $hold_margin} {
          set fits 0
        }
      }
      if {!$fits} {
        break
      }
      set kept $size
    }
    if {[[[$block findInst $name] getMaster] getName] ne $kept} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$kept] 0]
    }
    if {$kept ne $original} {
      incr downsized
    }
  }
  puts "cells downsized: $downsized of [llength $candidates] with a smaller size"

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  puts [format "cell area %.1f um2 before recovery, %.1f um2 after" $area_before [design_cell_area]]
}

# ------------------------------------------------------------------------------
# Threshold voltage recovery
# ------------------------------------------------------------------------------

# Repair and the pads leave many SLVT cells on paths with setup to spare.
# Each goes to LVT, most slack first, while the worst setup slack through it
# keeps the margin in every scene.  A register also keeps its hold margin.
# LVT and SLVT cells share their layout, so no wire changes.  Clock cells
# stay as they are.
set recovered {}
if {[info exists ::env(VT_RECOVERY)] && $::env(VT_RECOVERY) eq "1"} {
  proc worst_pin_slack {inst delay} {
    set worst ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    return $worst
  }

  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch] || [string match ICG* $master]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    set slower [regsub {_SL$} $master _L]
    if {$clocked || [get_lib_cells -quiet */$slower] eq ""} {
      continue
    }
    set slack [worst_pin_slack $inst max]
    if {$slack ne "" && $slack >= $top_vt_setup_margin} {
      lappend candidates [list $slack [$inst getName] $master $slower]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry - name master slower
    set inst [$block findInst $name]
    set sequential [[$inst getMaster] isSequential]
    set before [worst_pin_slack $inst max]
    if {$before eq "" || $before < $top_vt_setup_margin} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
    set after [worst_pin_slack $inst max]
    set hold  [expr {$sequential ? [worst_pin_slack $inst min] : ""}]
    if {$after eq "" || $after < $top_vt_setup_margin || ($hold ne "" && $hold < $hold_margin)} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend recovered [list $name $master $slower]
  }
  puts "threshold voltage recovery: [llength $recovered] of [llength $candidates] SLVT cells to LVT"
}

# The hold on the clock network ends here, so that the database keeps no mark
foreach object $held {
  $object setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Legalisation of new and resized cells
# ------------------------------------------------------------------------------

# Repair may also move cells along late paths.  Every cell that it kept goes
# back to its place and is locked there, and a resized cell goes back too,
# so that legalisation moves only new and resized cells a little.
set added   {}
set resized {}
set removed {}
set locked  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added [list $name [$master getName]]
    continue
  }
  lassign [dict get $masters_before $name] master_before status location orient
  if {$status ne "PLACED"} {
    continue
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  if {$master_before ne [$master getName]} {
    lappend resized [list $name $master_before [$master getName]]
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name entry} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $entry 0]]
  }
}
puts "cells added [llength $added], resized [llength $resized], removed [llength $removed]"

# A clock mux's select is constant in every mode, so the timer here gives its
# inverter no slew, while sign-off times it free of the modes.  Placed beside
# the select's driver, an INVx1 drove 92 um to its mux at 329 ps against 320
# (R18).  Each select inverter goes beside its own mux.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.u_select_inverter$} $name match prefix]} {
    continue
  }
  set mux [$block findInst $prefix.u_mux]
  if {$mux eq "NULL"} {
    continue
  }
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setLocation {*}[$mux getLocation]
  lappend moved $name
}
puts "select inverters moved beside their muxes: [llength $moved]"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Every net whose pins changed, or whose cells were resized or moved, loses
# its wire and is routed anew
set signatures_after [net_signatures]
set rerouted {}
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  lappend rerouted $name
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set clock_rerouted 0
foreach name $rerouted {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    incr clock_rerouted
  }
}
puts "nets rerouted: [llength $rerouted], clock nets among them: $clock_rerouted"

global_route -end_incremental -congestion_report_file $output.congestion.rpt

# A pin that the router finds no access to can stop the route on nets that
# the ECO never touched.  The nets of the cells that its message names lose
# their wires too, and the route runs again.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
set changed [expr {[llength $added] + [llength $resized] + [llength $removed] + [llength $rerouted]}]
if {$changed > 0} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                   -output_drc $output.drc.rpt -verbose 1} message]} {
      break
    }
    puts "detailed route stopped: $message"
    if {$attempt > $eco_route_retries} {
      error "ECO FAIL: detailed route stopped $attempt times"
    }
    set cleared 0
    foreach word [regexp -all -inline {[^\s/]+} $message] {
      set inst [$block findInst $word]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          lappend rerouted [$net getName]
          incr cleared
        }
      }
    }
    puts "wires cleared for the next attempt: $cleared"
    if {$cleared == 0} {
      error "ECO FAIL: detailed route stopped and named no cell: $message"
    }
  }
}
set rerouted [lsort -unique $rerouted]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The router cures antennas in its own last pass; each round here routes
# again what is left
set antenna_violations [check_antennas -report_file $output.antenna.rpt]
for {set round 1} {$antenna_violations > 0 && $round <= $eco_antenna_rounds} {incr round} {
  puts "antenna round $round: $antenna_violations violations"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $output.drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $output.antenna.rpt]
}
puts "antenna violations: $antenna_violations"

# ------------------------------------------------------------------------------
# Filler cells and supply
# ------------------------------------------------------------------------------

filler_placement $band_fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Router check and save
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $output.check.rpt
set report [open $output.check.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $router_violations"
check_wiring

# The database goes out before extraction, which would drop the router's
# patches, and under a working name until the gate below has passed
write_db  $output.eco.odb
write_def $output.eco.def

# ------------------------------------------------------------------------------
# Figures after, on extracted wires
# ------------------------------------------------------------------------------

# One set of extraction rules serves every corner
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set figures_after [timing_figures]
print_figures "after the ECO, on extracted wires" $figures_after
set violations_after [violation_count $figures_after]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $output.eco.rpt w]
puts $report "ECO of $level on [file tail $::env(INPUT)].odb"
puts $report ""
puts $report "Slack by scene in ps, before (routed parasitics) and after (extracted)"
puts $report [format "%-14s %12s %12s %12s %12s %12s %12s" scene "setup before" "setup after" \
  "hold before" "hold after" "ends before" "ends after"]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    lassign [dict get $figures_before $scene max] setup_before - setup_ends_before
    lassign [dict get $figures_after  $scene max] setup_after  - setup_ends_after
    lassign [dict get $figures_before $scene min] hold_before  - hold_ends_before
    lassign [dict get $figures_after  $scene min] hold_after   - hold_ends_after
    set slacks [lmap slack [list $setup_before $setup_after $hold_before $hold_after] {
      expr {$slack eq "none" ? "none" : [format %.1f $slack]}
    }]
    puts $report [format "%-14s %12s %12s %12s %12s %12d %12d" $scene {*}$slacks \
      [expr {$setup_ends_before + $hold_ends_before}] [expr {$setup_ends_after + $hold_ends_after}]]
  }
}
foreach kind {slew capacitance fanout} {
  puts $report [format "%-14s %12d %12d" $kind [dict get $figures_before limits $kind] \
    [dict get $figures_after limits $kind]]
}
puts $report ""
foreach line $balance_lines {
  puts $report $line
}
puts $report ""
puts $report "Cells added: [llength $added]"
foreach entry [lsort -index 0 $added] {
  puts $report [format "  %-50s %s" {*}$entry]
}
puts $report "Cells resized: [llength $resized]"
foreach entry [lsort -index 0 $resized] {
  puts $report [format "  %-50s %s -> %s" {*}$entry]
}
puts $report "Cells removed: [llength $removed]"
foreach entry [lsort -index 0 $removed] {
  puts $report [format "  %-50s %s" {*}$entry]
}
puts $report "Select inverters moved beside their muxes: [llength $moved]"
foreach name $moved {
  puts $report "  $name"
}
puts $report "Nets rerouted: [llength $rerouted], clock nets among them (for a resized register): $clock_rerouted"
foreach name $rerouted {
  puts $report "  $name"
}
close $report

# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------

set summary [format "added %d, resized %d, removed %d cells, %d nets rerouted; violations %d before, %d after; router %d, antenna %d" \
  [llength $added] [llength $resized] [llength $removed] [llength $rerouted] \
  $violations_before $violations_after $router_violations $antenna_violations]
set open_allowed [expr {[info exists ::env(ECO_ALLOW_OPEN)] && $::env(ECO_ALLOW_OPEN) eq "1"}]
if {$router_violations > 0 || $antenna_violations > 0} {
  puts "ECO FAIL: $summary"
  error "ECO FAIL: the routed result is not clean; database left as $output.eco.odb"
}
if {$violations_after > 0 && !$open_allowed} {
  puts "ECO FAIL: $summary"
  error "ECO FAIL: $violations_after timing and limit violations left; database left as $output.eco.odb"
}
file rename -force $output.eco.odb $output.odb
file rename -force $output.eco.def $output.def
if {$violations_after > 0} {
  puts "ECO OPEN: $summary"
} else {
  puts "ECO CLEAN: $summary"
}
