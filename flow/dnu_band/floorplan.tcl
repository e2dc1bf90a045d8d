# ==============================================================================
# floorplan.tcl : partition outline, SRAMs, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design dnu_band

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die_box  [list 0 0 $band_die_width $band_die_height]
set core_box [list $band_core_margin $band_core_margin \
                   [expr {$band_die_width - $band_core_margin}] \
                   [expr {$band_die_height - $band_core_margin}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $tracks_file

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Instances of a master, sorted by name, so that the _a copy comes first
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set stacks    [instances_of $block fakeram_256x128]
set intervals [instances_of $block fakeram_256x64]
if {[llength $stacks] != 2 || [llength $intervals] != 2} {
  error "expected two stack and two interval SRAMs, found $stacks $intervals"
}
lassign $stacks    stack_a    stack_b
lassign $intervals interval_a interval_b

set stack_master    [[$block findInst $stack_a] getMaster]
set interval_master [[$block findInst $interval_a] getMaster]
set sram_width      [expr {[$stack_master getWidth] / double($dbu)}]
set stack_height    [expr {[$stack_master getHeight] / double($dbu)}]
set interval_height [expr {[$interval_master getHeight] / double($dbu)}]

# Bank, west to east: stack A with its pins east, the interval column with
# int_a facing west over int_b facing east, stack B with its pins west.
# Each buffer's pins thus face the channel that its own logic stands in.
set bank_width [expr {3 * $sram_width + 2 * $band_sram_channel}]
set bank_x     [expr {$core_lx + round(($core_ux - $core_lx - $bank_width) / 2 / $site_width) * $site_width}]
set column_x   [expr {$bank_x + $sram_width + $band_sram_channel}]
set stack_b_x  [expr {$column_x + $sram_width + $band_sram_channel}]

# The router reaches the SRAMs' M4 pins only on M4 tracks, so each SRAM
# goes down to the first height that puts its pins on them
set tech        [[ord::get_db] getTech]
set m4_grid     [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin   [lindex $m4_grid 0]
set m4_pitch    [expr {[lindex $m4_grid 1] - [lindex $m4_grid 0]}]

proc on_track {master y} {
  global dbu m4_origin m4_pitch
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set lowest [expr {round($y * $dbu) + $centre - $m4_origin}]
          set below  [expr {$lowest - $lowest % $m4_pitch}]
          return [expr {($below - $centre + $m4_origin) / double($dbu)}]
        }
      }
    }
  }
  error "[$master getName] has no M4 pin"
}

# Flush with the core's north edge, to within a track, so that no short row
# lies above them
set stack_y      [on_track $stack_master    [expr {$core_uy - $stack_height}]]
set interval_a_y [on_track $interval_master [expr {$core_uy - $interval_height}]]
set interval_b_y [on_track $interval_master [expr {$interval_a_y - $interval_height - $band_sram_gap}]]

place_macro -macro_name $stack_a    -location [list $bank_x    $stack_y]      -orientation MY -exact
place_macro -macro_name $interval_a -location [list $column_x  $interval_a_y] -orientation R0 -exact
place_macro -macro_name $interval_b -location [list $column_x  $interval_b_y] -orientation MY -exact
place_macro -macro_name $stack_b    -location [list $stack_b_x $stack_y]      -orientation R0 -exact

foreach name [concat $stacks $intervals] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set south_pins {}
set north_pins {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {[matches_any $port $band_south_pins]} {
    lappend south_pins $port
  } elseif {$port ne "clk_core"} {
    lappend north_pins $port
  }
}

# Pin shapes lie on the second M6 track from the die edge, which the outline's
# height puts one pitch inside it.  On the outermost track the router's vias
# to M5 reach past the edge.  x is on the M7 tracks that the top comes down on.
set pin_height [expr {[[$tech findLayer $band_pin_layer] getWidth] / double($dbu)}]
set pin_size   [list $band_pin_length $pin_height]
set north_y    [expr {$band_die_height - $band_pin_inset - $pin_height / 2}]
set south_y    [expr {$band_pin_inset + $pin_height / 2}]

set m7_tracks  [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_origin  [expr {[lindex $m7_tracks 0] / double($dbu)}]
set m7_pitch   [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]

# Places for count pins from x on, a pin pitch apart in the direction of
# step (1 or -1), skipping the stretches under the top's M7 supply straps
proc pin_slots {x count step} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset m7_pin_clearance
  global band_pin_length band_pin_pitch m7_origin m7_pitch
  set pair  [expr {2 * $m7_strap_width + $m7_strap_spacing}]
  set reach [expr {$m7_pin_clearance + $band_pin_length / 2}]
  set x     [expr {$m7_origin + round(($x - $m7_origin) / $m7_pitch) * $m7_pitch}]
  set slots {}
  while {[llength $slots] < $count} {
    set local [expr {fmod($x - $m7_strap_offset + $reach + 10 * $m7_strap_pitch, $m7_strap_pitch)}]
    if {$local >= $pair + 2 * $reach} {
      lappend slots $x
    }
    set x [expr {$x + $step * $band_pin_pitch}]
  }
  return $slots
}

proc place_row {ports slots y} {
  global band_pin_layer pin_size
  foreach port $ports x $slots {
    place_pin -pin_name $port -layer $band_pin_layer -location [list $x $y] -pin_size $pin_size
  }
}

# North edge, clk_core in the centre and the rest in name order around it
set half       [expr {[llength $north_pins] / 2}]
set west_pins  [lreverse [lrange $north_pins 0 [expr {$half - 1}]]]
set east_pins  [lrange $north_pins $half end]
set centre     [lindex [pin_slots [expr {$band_die_width / 2}] 1 1] 0]
place_row clk_core   [list $centre] $north_y
place_row $west_pins [pin_slots [expr {$centre - $band_pin_pitch}] [llength $west_pins] -1] $north_y
place_row $east_pins [pin_slots [expr {$centre + $band_pin_pitch}] [llength $east_pins] 1] $north_y

# South edge, pixel i of out_data under resolver i, which stands in column i of
# eight equal columns.  The other south pins share the gaps between groups.
set resolvers    [expr {[llength [get_ports out_data*]] / 10}]
set column_width [expr {($core_ux - $core_lx) / $resolvers}]
for {set i 0} {$i < $resolvers} {incr i} {
  set ports {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend ports "out_data\[[expr {10 * $i + $bit}]\]"
  }
  set x [expr {$core_lx + ($i + 0.5) * $column_width - 5 * $band_pin_pitch}]
  place_row $ports [pin_slots $x 10 1] $south_y
}

set other_pins {}
foreach port $south_pins {
  if {![string match out_data* $port]} {
    lappend other_pins $port
  }
}
set gaps         [expr {$resolvers - 1}]
set pins_per_gap [expr {int(ceil([llength $other_pins] / double($gaps)))}]
for {set gap 0} {$gap < $gaps} {incr gap} {
  set ports [lrange $other_pins [expr {$gap * $pins_per_gap}] [expr {($gap + 1) * $pins_per_gap - 1}]]
  set x     [expr {$core_lx + ($gap + 1) * $column_width - [llength $ports] * $band_pin_pitch / 2}]
  place_row $ports [pin_slots $x [llength $ports] 1] $south_y
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $band_sram_halo -halo_width_y $band_sram_halo

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

report_design_area
write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
