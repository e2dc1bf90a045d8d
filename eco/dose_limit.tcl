# ==============================================================================
# dose_limit.tcl : dose limit ECO on the routed top
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow tonalite_dnu scenes.tcl]
set_thread_count $top_thread_count

set output    $::env(OUTPUT)
set logic_dir $::env(LOGIC)

# Setup slack that the repair aims for on the new logic, and the least that
# the extracted result may keep, in ps
set eco_new_setup_margin 40.0
set eco_new_setup_floor  10.0

# Rounds that move the logic blocks' cells towards their pins
set eco_place_rounds     12
set eco_place_pins       6

# Layers of the ECO's signal wires
set eco_signal_layers    M2-M6

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $top_dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Fillers leave for the ECO and come back where no new cell stands, under
# their own names
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "fillers saved: [llength $fillers]"

# Every start cell and net, to lock during the ECO and to tell what changed
set start_insts {}
set start_places [dict create]
foreach inst [$block getInsts] {
  lappend start_insts $inst
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [$block getNets]

proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set signatures_before [net_signatures]

# The ECO's signal wires stay off M7, the one layer over the partitions,
# where the router left knots at the partitions' pin edges
set_routing_layers -signal $eco_signal_layers -clock $top_clock_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# Registers by their RTL name, with the synthesis suffix and the escapes of
# the database's names left off
set registers [dict create]
foreach inst $start_insts {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$} [string map {\\ {}} [$inst getName]] match base]} {
    dict set registers $base $inst
  }
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_name {name} {
  return [string map {[ _ ] _ . _} $name]
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO FAIL: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO FAIL: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc register_qn {name} {
  return [pin_net [register $name] QN]
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO FAIL: no instance $name"
  }
  return $inst
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# Each new register takes its clock and scan enable from a register of the
# same clock beside it, so that it joins a leaf net of the built tree.  In
# the lanes, whose output registers have a gated clock, the lane's clock gate
# gives the clock net and the place.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set new_flops   {}

proc add_register {name suffix neighbour {lane ""} {place ""}} {
  set inst [odb::dbInst_create $::block $::flop_master [escaped "$name\$$suffix"]]
  if {$lane eq ""} {
    set near  [register $neighbour]
    set clock [pin_net $near CLK]
  } else {
    set near  [inst_named [escaped "g_lane\[$lane\].u_lane_output.u_lane_gate.u_icg"]]
    set clock [pin_net $near CLK]
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE]  connect [pin_net [register $neighbour] SE]
  set qn [odb::dbNet_create $::block [net_name "eco_qn_$name"]]
  [$inst findITerm QN] connect $qn
  if {$place eq ""} {
    set place [$near getLocation]
  }
  dict set ::new_flops $name [list $inst $near $place]
  return $inst
}

foreach bit {0 1 2 3 4 5 6 7 8 9} {
  add_register "u_reg_file.cfg_dose_limit\[$bit\]" _DFFE_PP_ "u_reg_file.cfg_credit_init\[0\]"
}
add_register "u_reg_file.clear_pending\[6\]" _DFF_P_ "u_reg_file.clear_pending\[5\]"
foreach bit {25 26 27 28 29 30 31 32 33 34 35} {
  add_register "u_reg_crossing.transfer_copy\[$bit\]" _DFF_P_ "u_reg_crossing.transfer_copy\[24\]"
}
add_register "u_reg_crossing.reg_snapshot\[64\]" _DFF_P_ "u_reg_crossing.reg_snapshot\[63\]"
add_register "u_reg_crossing.core_snapshot\[64\]" _DFF_P_ "u_reg_crossing.core_snapshot\[63\]"
add_register "u_status.events\[6\]" _DFF_P_ "u_status.events\[5\]"
add_register "u_status.clamp_stage" _DFF_P_ "u_status.drop_stage\[3\]"
add_register "u_status.clamp_arrive" _DFF_P_ "u_status.drop_arrive\[3\]"
add_register "u_status.sticky\[6\]" _DFF_P_ "u_status.sticky\[5\]"
foreach {half lane} {lower 1 upper 4} {
  foreach bit {0 1 2 3 4 5 6 7 8 9} {
    add_register "u_reg_crossing.${half}_dose_limit\[$bit\]" _DFFE_PP_ "g_lane\[$lane\].u_lane_output.pix_lane\[0\]" $lane
  }
}
add_register "u_aligner.word_clamped" _DFF_P_ "u_aligner.pix_valid"
# A lane's clamp flag goes in the middle of its lane, where its compares are
foreach lane {0 1 2 3 4 5} {
  set lane_flops {}
  for {set bit 0} {$bit < 80} {incr bit} {
    lappend lane_flops [register "g_lane\[$lane\].u_lane_output.pix_lane\[$bit\]"]
  }
  add_register "g_lane\[$lane\].u_lane_output.clamped" _DFF_P_ "g_lane\[$lane\].u_lane_output.pix_lane\[0\]" $lane \
    [centre $lane_flops]
}

# Each group of new registers on one clock net gets a leaf buffer of its
# own, fed from the net that feeds that leaf's buffer, so that the built
# leaves keep their loads and latency: on the aligner's leaf one more
# register cost its credit registers 30 ps of hold.  The buffer is the
# smallest and stands beside that leaf's buffer, so that the net above gains
# a small input and no wire: placed beside its registers, it gave the
# aligner's clock columns the wire and their credit registers lost 9 ps of
# setup.  A leaf that a clock gate drives is joined as it is.
set leaf_master [$db findMaster BUFx2_ASAP7_75t_SL]

# A second buffer beside the registers drives their clock pins, which must
# see a sharp edge: the first alone, over the wire, gave 127 ps of slew
set leaf_driver_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set leaf_drivers {}
# A lane's flag stands away from the limit copy that shares its lane's
# clock, so it gets a leaf of its own
set clock_groups [dict create]
dict for {name entry} $new_flops {
  set inst [lindex $entry 0]
  set kind [expr {[string match g_lane* $name] ? "flag" : "group"}]
  dict lappend clock_groups [list [[$inst findITerm CLK] getNet] $kind] $inst
}
set leaf_buffers {}
dict for {key insts} $clock_groups {
  set net [lindex $key 0]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_master [[$driver getMaster] getName]
  if {[regexp {^(BUF|INV)} $driver_master]} {
    set source [[$driver findITerm A] getNet]
    set beside $driver
  } elseif {[regexp {^AO22} $driver_master]} {
    # A lane's clock gate hangs on its column's clock mux, whose output
    # must keep its load: the group joins the mux's first buffer instead
    set beside ""
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set beside [$iterm getInst]
      }
    }
    if {$beside eq ""} {
      error "ECO FAIL: no buffer below [$driver getName]"
    }
    set source [[$beside findITerm Y] getNet]
  } else {
    continue
  }
  set index  [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block $leaf_master "eco_clkbuf_$index"]
  set trunk  [odb::dbNet_create $block "eco_clktrunk_$index"]
  set driver [odb::dbInst_create $block $leaf_driver_master "eco_clkleaf_$index"]
  set leaf   [odb::dbNet_create $block "eco_clknet_$index"]
  $trunk setSigType CLOCK
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $trunk
  [$driver findITerm A] connect $trunk
  [$driver findITerm Y] connect $leaf
  foreach inst $insts {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
  }
  lappend leaf_buffers [list $buffer $beside]
  lappend leaf_drivers [list $driver $insts]
}
puts "clock leaves added: [llength $leaf_buffers]"

proc new_qn {name} {
  return [[[lindex [dict get $::new_flops $name] 0] findITerm QN] getNet]
}

proc new_d {name} {
  return [[lindex [dict get $::new_flops $name] 0] findITerm D]
}

# A start net that new logic far from its driver reads goes through a buffer
# of the ECO beside that driver, so that the repair can drive the new wire
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set taps {}

proc tap {net tag} {
  set inst [odb::dbInst_create $::block $::buffer_master "eco_tap_$tag"]
  set out [odb::dbNet_create $::block "eco_tap_${tag}_y"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend ::taps [list $inst [$iterm getInst]]
    }
  }
  lappend ::new_insts $inst
  return $out
}

# ------------------------------------------------------------------------------
# ECO logic blocks
# ------------------------------------------------------------------------------

# Each block's port bits map to nets of the database.  An input maps to a net,
# an output to the pins that it drives: new D pins, or old D pins that leave
# their net for it.
set new_insts  {}
set block_tags {}

proc add_logic {tag module inputs outputs anchor} {
  source [file join $::logic_dir $module.tcl]
  set nets [dict create]
  foreach {port direction} $ports {
    if {$direction eq "input"} {
      if {![dict exists $inputs $port]} {
        error "ECO FAIL: $tag input $port has no net"
      }
      dict set nets $port [dict get $inputs $port]
    } else {
      if {![dict exists $outputs $port]} {
        error "ECO FAIL: $tag output $port has no load"
      }
      set net [odb::dbNet_create $::block [net_name "eco_${tag}_$port"]]
      foreach iterm [dict get $outputs $port] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      dict set nets $port $net
    }
  }
  set driven {}
  set cells_made {}
  foreach {name master pins} $cells {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
      error "ECO FAIL: no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master [net_name "eco_${tag}$name"]]
    foreach {pin net_name} $pins {
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $::block [net_name "eco_${tag}$net_name"]]
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
      if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "OUTPUT"} {
        lappend driven $net_name
      }
    }
    lappend cells_made $inst
  }
  foreach {port direction} $ports {
    if {$direction eq "output" && $port ni $driven} {
      error "ECO FAIL: $tag output $port is driven by no cell"
    }
  }
  lappend ::new_insts {*}$cells_made
  lappend ::block_tags [list $tag $cells_made $anchor]
  puts "logic $tag: [llength $cells_made] cells"
}

# Register side: configuration register, status clear, transfer copy,
# snapshot and read data
set inputs [dict create \
  rst_register_qn    [register_qn u_reset_sync.u_register_sync.data_out] \
  request_valid_qn   [register_qn u_reg_file.request_valid] \
  request_write_qn   [register_qn u_reg_file.request_write] \
  request_qn         [register_qn u_reg_crossing.request] \
  clear_taken        [pin_net [inst_named u_reg_crossing.u_copy_gate.u_icg] ENA] \
  clear_pending_qn   [new_qn "u_reg_file.clear_pending\[6\]"] \
  copy_clear_qn      [new_qn "u_reg_crossing.transfer_copy\[25\]"] \
  snapshot_sticky_qn [new_qn "u_reg_crossing.reg_snapshot\[64\]"] \
  core_snapshot_qn   [new_qn "u_reg_crossing.core_snapshot\[64\]"]]
set outputs [dict create \
  clear_pending_d    [list [new_d "u_reg_file.clear_pending\[6\]"]] \
  snapshot_sticky_d  [list [new_d "u_reg_crossing.reg_snapshot\[64\]"]]]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set inputs "request_address_qn\[$bit\]" [register_qn "u_reg_file.request_address\[$bit\]"]
}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set rdata [register "u_reg_file.reg_rdata\[$bit\]"]
  dict set inputs "request_data_qn\[$bit\]" [register_qn "u_reg_file.request_data\[$bit\]"]
  dict set inputs "dose_limit_qn\[$bit\]"   [new_qn "u_reg_file.cfg_dose_limit\[$bit\]"]
  dict set inputs "read_old\[$bit\]"        [pin_net $rdata D]
  dict set outputs "dose_limit_d\[$bit\]"   [list [new_d "u_reg_file.cfg_dose_limit\[$bit\]"]]
  dict set outputs "read_new\[$bit\]"       [list [$rdata findITerm D]]
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10} {
  dict set outputs "copy_d\[$bit\]" [list [new_d "u_reg_crossing.transfer_copy\[[expr {25 + $bit}]\]"]]
}
add_logic register dnu_eco_register $inputs $outputs \
  [centre [list [register "u_reg_file.reg_rdata\[0\]"] [register u_reg_crossing.request]]]

# Core side: clamp event and sticky bit
set inputs [dict create \
  rst_west_qn     [tap [register_qn u_reset_sync.rst_west_n] rst_status] \
  take            [pin_net [inst_named u_reg_crossing.u_core_snapshot_gate.u_icg] ENA] \
  copy_clear_qn   [new_qn "u_reg_crossing.transfer_copy\[25\]"] \
  event_qn        [new_qn "u_status.events\[6\]"] \
  sticky_qn       [new_qn "u_status.sticky\[6\]"] \
  clamp_arrive_qn [new_qn u_status.clamp_arrive]]
set outputs [dict create \
  event_d         [list [new_d "u_status.events\[6\]"]] \
  sticky_d        [list [new_d "u_status.sticky\[6\]"]] \
  core_snapshot_d [list [new_d "u_reg_crossing.core_snapshot\[64\]"]]]
add_logic status dnu_eco_status $inputs $outputs \
  [centre [list [register "u_status.sticky\[5\]"] [register "u_reg_crossing.core_snapshot\[63\]"]]]

# The clamp flag's two stages, beside the partitions' pulses
foreach {stage source} {clamp_stage u_aligner.word_clamped clamp_arrive u_status.clamp_stage} {
  set inputs [dict create rst_qn [tap [register_qn u_reset_sync.rst_west_n] rst_$stage] source_qn [new_qn $source]]
  set outputs [dict create stage_d [list [new_d u_status.$stage]]]
  add_logic $stage dnu_eco_stage $inputs $outputs [centre [list [lindex [dict get $new_flops u_status.$stage] 1]]]
}

# Lanes: each lane's ceiling between the partition's data and its output
# register, and the lane's clamp flag.  The compares take the data at the
# partition's pins and the select takes it after the hold buffers, which
# could not drive the compares in time.
foreach lane {0 1 2 3 4 5} {
  set inputs [dict create \
    pop_copy_qn [tap [register_qn "g_lane\[$lane\].u_lane_output.pop_copy"] pop_copy_$lane] \
    rst_lane_qn [tap [register_qn "u_reset_sync.rst_south_n\[$lane\]"] rst_lane_$lane]]
  set outputs [dict create clamped_d [list [new_d "g_lane\[$lane\].u_lane_output.clamped"]]]
  set lane_flops {}
  for {set bit 0} {$bit < 80} {incr bit} {
    set flop [register "g_lane\[$lane\].u_lane_output.pix_lane\[$bit\]"]
    lappend lane_flops $flop
    dict set inputs "data\[$bit\]" [pin_net $flop D]
    dict set inputs "raw\[$bit\]"  [pin_net [inst_named u_band$lane] "out_data\[$bit\]"]
    dict set outputs "limited\[$bit\]" [list [$flop findITerm D]]
  }
  set half [expr {$lane < 3 ? "lower" : "upper"}]
  foreach bit {0 1 2 3 4 5 6 7 8 9} {
    dict set inputs "limit_qn\[$bit\]" [new_qn "u_reg_crossing.${half}_dose_limit\[$bit\]"]
  }
  add_logic lane$lane dnu_eco_ceiling $inputs $outputs [centre $lane_flops]
}

# Working limit copies, each in the middle of its half of the lanes.  The
# load is made again in the crossing from its registers, because the gate
# enable that the crossing has comes too late in the cycle to travel, and the
# upper copy follows the lower one.
set inputs [dict create]
foreach {port name} {request_seen_qn u_reg_crossing.u_request_sync.data_out acknowledge_qn u_reg_crossing.acknowledge
                     settled_qn u_reg_crossing.settle_count\[6\] core_valid_qn u_reg_crossing.core_valid
                     core_enable_qn u_reg_crossing.core_enable idle_qn u_status.idle} {
  dict set inputs $port [register_qn $name]
}
set outputs [dict create load {}]
add_logic load dnu_eco_load $inputs $outputs [centre [list [register u_reg_crossing.core_config_load]]]

set inputs [dict create rst_lane_qn [tap [register_qn "u_reset_sync.rst_south_n\[1\]"] rst_lower] \
  load [$block findNet eco_load_load]]
set outputs [dict create]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  dict set inputs "copy_limit_qn\[$bit\]" [new_qn "u_reg_crossing.transfer_copy\[[expr {26 + $bit}]\]"]
  dict set inputs "limit_qn\[$bit\]"      [new_qn "u_reg_crossing.lower_dose_limit\[$bit\]"]
  dict set outputs "limit_d\[$bit\]"      [list [new_d "u_reg_crossing.lower_dose_limit\[$bit\]"]]
}
add_logic lower dnu_eco_limit $inputs $outputs [centre [list [inst_named [escaped "g_lane\[1\].u_lane_output.u_lane_gate.u_icg"]]]]

set inputs [dict create rst_lane_qn [tap [register_qn "u_reset_sync.rst_south_n\[4\]"] rst_upper]]
set outputs [dict create]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  dict set inputs "source_qn\[$bit\]" [new_qn "u_reg_crossing.lower_dose_limit\[$bit\]"]
  dict set outputs "limit_d\[$bit\]"  [list [new_d "u_reg_crossing.upper_dose_limit\[$bit\]"]]
}
add_logic upper dnu_eco_follow $inputs $outputs [centre [list [inst_named [escaped "g_lane\[4\].u_lane_output.u_lane_gate.u_icg"]]]]

# The word's clamp flag, beside the aligner
set inputs [dict create rst_lane_qn [tap [register_qn "u_reset_sync.rst_south_n\[3\]"] rst_flag]]
foreach lane {0 1 2 3 4 5} {
  dict set inputs "lane_clamped_qn\[$lane\]" [new_qn "g_lane\[$lane\].u_lane_output.clamped"]
}
set outputs [dict create word_clamped_d [list [new_d u_aligner.word_clamped]]]
add_logic flag dnu_eco_flag $inputs $outputs [centre [list [register u_aligner.pix_valid]]]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The new registers join the top's chains in their shift phase: the register
# domain and the west logic shift on phase c, the south strip on phase b.
# Each group goes in ahead of the chain's register of that phase nearest to
# it, so that no chain crosses a phase anywhere new.  The chain with fewest
# registers of those that hold the phase takes the group.
proc read_chains {file} {
  set chains {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+) (\w) (\w)} $line match number length first last]} {
      lappend chains [list $number $length]
      set members($number) {}
    } elseif {[regexp {^\s+\d+ flop (\S+) (\w)$} $line match name phase]} {
      lappend members($number) [list [string map {\\ {}} $name] $phase]
    }
  }
  close $stream
  set result {}
  foreach chain $chains {
    lassign $chain number length
    lappend result [list $number $length $members($number)]
  }
  return $result
}
set chains [read_chains $::env(CHAINS)]

set phase_groups [dict create c {} b {}]
dict for {name entry} $new_flops {
  set south [expr {[string match u_reg_crossing.*_dose_limit* $name] || [string match u_aligner.* $name] ||
                   [string match g_lane* $name]}]
  set phase [expr {$south ? "b" : "c"}]
  dict lappend phase_groups $phase $name
}

set chain_added [dict create]
foreach {phase names} $phase_groups {
  set best ""
  foreach chain $chains {
    lassign $chain number length members
    set held [llength [lsearch -all -index 1 $members $phase]]
    if {$held == 0} {
      continue
    }
    set total [expr {$length + ([dict exists $chain_added $number] ? [dict get $chain_added $number] : 0)}]
    if {$best eq "" || $total < $best_total} {
      set best       $chain
      set best_total $total
    }
  }
  lassign $best number length members
  dict incr chain_added $number [llength $names]

  # The group's place is its clock neighbours' centre
  set neighbours {}
  foreach name $names {
    lappend neighbours [lindex [dict get $new_flops $name] 1]
  }
  lassign [centre $neighbours] group_x group_y
  set target ""
  foreach member $members {
    lassign $member name member_phase
    if {$member_phase ne $phase} {
      continue
    }
    set inst [$block findInst [escaped $name]]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$target eq "" || $distance < $target_distance} {
      set target          $inst
      set target_distance $distance
    }
  }

  # Thread the group in ahead of the target, ordered along x
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [[lindex [dict get $::new_flops $a] 1] getLocation] 0] - [lindex [[lindex [dict get $::new_flops $b] 1] getLocation] 0]}
  }}} $names]
  # The link from the chain's earlier register goes through a buffer of the
  # ECO beside that register, so that the repair can drive the new wire
  set scan_in_net [pin_net $target SI]
  [$target findITerm SI] disconnect
  set scan_in_net [tap $scan_in_net scan_$phase]
  foreach name $ordered {
    set inst [lindex [dict get $new_flops $name] 0]
    [$inst findITerm SI] connect $scan_in_net
    set scan_in_net [[$inst findITerm QN] getNet]
  }
  [$target findITerm SI] connect $scan_in_net
  puts "scan: [llength $names] registers of phase $phase into chain $number ahead of [$target getName]"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# A register goes beside its clock neighbour.  Each logic block's cells start
# at its anchor.  The lanes' cells then move, a few rounds over, to the mean
# place of the pins on their small nets, so that each select goes beside its pixel's
# register and each compare beside its pixel's partition pins, rather than
# crowd the narrow south strip in one spot.  Nets of many pins (a limit bit,
# a select) would pull every cell to the middle.  Legalisation then finds free sites for the new cells alone: every
# start cell is locked.
dict for {name entry} $new_flops {
  lassign $entry inst near place
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}
foreach entry $leaf_buffers {
  lassign $entry buffer driver
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
}

foreach entry $taps {
  lassign $entry inst driver
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
}
set block_cells {}
foreach entry $block_tags {
  lassign $entry tag cells anchor
  foreach inst $cells {
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
    if {[string match lane* $tag]} {
      lappend block_cells $inst
    }
  }
}

proc pin_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > $::eco_place_pins} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found pin_x pin_y
      if {!$found} {
        set box [[$other getInst] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
  }
  if {$count == 0} {
    return [$inst getLocation]
  }
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

for {set round 0} {$round < $eco_place_rounds} {incr round} {
  foreach inst $block_cells {
    $inst setLocation {*}[pin_centre $inst]
  }
}

# A lane's clamp flag goes beside the cell that drives it
foreach lane {0 1 2 3 4 5} {
  set flag [lindex [dict get $new_flops "g_lane\[$lane\].u_lane_output.clamped"] 0]
  foreach iterm [[[$flag findITerm D] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $flag setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}

# Each new leaf's driver goes to the middle of its registers
foreach entry $leaf_drivers {
  lassign $entry driver insts
  $driver setLocation {*}[centre $insts]
  $driver setPlacementStatus PLACED
  lappend new_insts $driver
}

# Start cells that stand elsewhere than at the start, checked after each step
proc moved_start_cells {} {
  set moved {}
  foreach inst $::start_insts {
    lassign [dict get $::start_places [$inst getName]] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved [$inst getName]
    }
  }
  return $moved
}

proc lock_start_cells {} {
  foreach inst $::start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_start_cells {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

set locked {}
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose
puts "new cells placed: [llength $new_insts], start cells moved: [llength [moved_start_cells]]"

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------

# Timing in every mode at both corners, on wires estimated from the
# placement.  Start cells and nets are marked untouchable, so that the repair
# sizes and buffers only what the ECO made.
read_mode_constraints $::env(SDC)
estimate_parasitics -placement

set start_cells [lmap inst $start_insts {sta::db_inst_to_sta $inst}]
set start_wires [lmap net $start_nets {sta::db_net_to_sta $net}]
set_dont_touch $start_cells
set_dont_touch $start_wires

proc new_pin_slacks {} {
  set result {}
  foreach delay {max min} {
    set worst ""
    foreach mode $::top_modes {
      foreach corner $::top_corners {
        set scene ${mode}_$corner
        set paths [find_timing_paths -path_delay $delay -scenes $scene -through $::new_pins \
                     -sort_by_slack -group_path_count 1]
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where "$scene [get_full_name [get_property $path endpoint]]"
          }
        }
      }
    }
    lappend result $delay $worst $where
  }
  return $result
}

proc output_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
set new_pins [output_pins $new_insts]
puts "new logic before repair: [new_pin_slacks]"
if {[info exists ::env(ECO_PROBE)]} {
  source $::env(ECO_PROBE)
}

# The repair works for the new logic alone.  The wires that estimates give
# release 1.2's routed nets make some of its own paths miss, which the
# repair may not mend, and with those it spent nothing on the new logic at
# all.  Every end that no new cell reaches is left out of this session's
# timing; the timing stage after the ECO times the whole top on extracted
# wires.
set new_ends [dict create]
foreach pin [get_fanout -from $new_pins -endpoints_only] {
  dict set new_ends $pin 1
}
set old_ends {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if {![dict exists $new_ends $pin]} {
    lappend old_ends $pin
  }
}
foreach mode $top_modes {
  foreach corner $top_corners {
    set_mode ${mode}_$corner
    set_false_path -to $old_ends
  }
}
puts "ends reached by new cells: [dict size $new_ends], others left out: [llength $old_ends]"

# The repair may also move cells, which the locks keep it from
lock_start_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts "start cells moved by the design repair: [llength [moved_start_cells]]"
repair_timing -setup -setup_margin $eco_new_setup_margin -skip_cell_moves
puts "start cells moved by the setup repair: [llength [moved_start_cells]]"
repair_timing -hold -hold_margin $top_hold_margin -skip_cell_moves
puts "start cells moved by the hold repair: [llength [moved_start_cells]]"
# The hold repair may also size a buffer of the design repair down to a
# delay cell, and one such cell drove a lane's select, ten loads, with 175 ps
# of delay.  A delay cell that drives more than one load goes back to a
# buffer.
set swapped 0
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [string match hold* [$inst getName]]} {
    continue
  }
  set driven [$inst findITerm Y]
  if {$driven eq "NULL" || [$driven getNet] eq "NULL"} {
    continue
  }
  if {[string match HB* [[$inst getMaster] getName]] && [[$driven getNet] getITermCount] > 2} {
    $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
    incr swapped
  }
}
puts "delay cells put back to buffers: $swapped"

# Hold buffers on long scan links can leave slew to mend
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unlock_start_cells

unset_dont_touch $start_cells
unset_dont_touch $start_wires

# The new cells anew: the repair adds cells, and takes out or rebuilds some
# of those that the ECO made
set made_before [llength $new_insts]
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend new_insts $inst
  }
}
set repair_cells [expr {[llength $new_insts] - $made_before}]
puts "new cells after the repair: [llength $new_insts] ($repair_cells more)"
set new_pins [output_pins $new_insts]
puts "new logic after repair: [new_pin_slacks]"
report_checks -path_delay max -scenes func_slow -through $new_pins -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1

lock_start_cells
detailed_placement
unlock_start_cells
puts "start cells moved after legalisation: [llength [moved_start_cells]]"

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wire and is routed anew
set signatures_after [net_signatures]
set rerouted {}
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  lappend rerouted $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [llength $rerouted]"

global_route -end_incremental -congestion_report_file $output.congestion.rpt

proc router_violations {} {
  detailed_route -check_only -output_drc $::output.check.rpt
  set report [open $::output.check.rpt]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}

# The router may stop with a few knots left, which a further call, going on
# from its wires, can open
set bottom_layer [lindex [split $eco_signal_layers -] 0]
set top_layer    [lindex [split $top_signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $output.drc.rpt -verbose 1
for {set pass 1} {$pass <= $eco_route_retries && [router_violations] > 0} {incr pass} {
  puts "route pass [expr {$pass + 1}]"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $output.drc.rpt -verbose 1
}

set antenna_violations [check_antennas -report_file $output.antenna.rpt]
for {set round 1} {$antenna_violations > 0 && $round <= $eco_antenna_rounds} {incr round} {
  puts "antenna round $round: $antenna_violations violations"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $output.drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $output.antenna.rpt]
}
puts "antenna violations: $antenna_violations"

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# A start filler comes back under its name wherever no new cell overlaps it;
# the gaps left beside new cells get new fillers
set taken [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped  0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x_end} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ $band_fill_cells
global_connect
puts "fillers restored: $restored, removed under new cells: $dropped"
check_placement -verbose

# ------------------------------------------------------------------------------
# Router check and save
# ------------------------------------------------------------------------------

set router_violations [router_violations]
puts "router violations: $router_violations"
check_wiring

write_db  $output.eco.odb
write_def $output.eco.def

# ------------------------------------------------------------------------------
# Figures on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $top_corners {
  write_spef $output.eco_$corner.spef
}
report_scene_slacks
set new_slacks [new_pin_slacks]
puts "new logic on extracted wires: $new_slacks"

set moved   {}
set resized {}
foreach inst $start_insts {
  lassign [dict get $start_places [$inst getName]] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized [$inst getName]
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved [$inst getName]
  }
}

set stream [open $output.new_cells.txt w]
foreach inst $new_insts {
  puts $stream [$inst getName]
}
close $stream

set report [open $output.eco.rpt w]
puts $report "Dose limit ECO on [file tail $::env(INPUT)].odb"
puts $report [format "%-22s %8d" "cells added" [llength $new_insts]]
puts $report [format "%-22s %8d" "  by the repair" $repair_cells]
puts $report [format "%-22s %8d" "start cells resized" [llength $resized]]
puts $report [format "%-22s %8d" "start cells moved" [llength $moved]]
puts $report [format "%-22s %8d" "fillers removed" $dropped]
puts $report [format "%-22s %8d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-22s %8d" "router violations" $router_violations]
puts $report [format "%-22s %8d" "antenna violations" $antenna_violations]
lassign $new_slacks - setup setup_where - hold hold_where
puts $report [format "%-22s %8.1f ps at %s" "new logic setup" $setup $setup_where]
puts $report [format "%-22s %8.1f ps at %s" "new logic hold" $hold $hold_where]
puts $report "Cells added"
foreach inst $new_insts {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "Nets rerouted"
foreach name $rerouted {
  puts $report "  $name"
}
close $report

# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------

if {$router_violations > 0 || $antenna_violations > 0} {
  error "ECO FAIL: the routed result is not clean; database left as $output.eco.odb"
}
if {[llength $moved] > 0} {
  error "ECO FAIL: [llength $moved] start cells moved; database left as $output.eco.odb"
}
if {$setup < $eco_new_setup_floor || $hold < 0.0} {
  error "ECO FAIL: new logic misses its margins (setup $setup, hold $hold ps)"
}
file rename -force $output.eco.odb $output.odb
file rename -force $output.eco.def $output.def
foreach corner $top_corners {
  file rename -force $output.eco_$corner.spef ${output}_$corner.spef
}
puts "ECO CLEAN: [llength $new_insts] cells added, [llength $rerouted] nets rerouted"
