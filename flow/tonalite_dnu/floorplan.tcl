# ==============================================================================
# floorplan.tcl : top outline, partition row, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(BAND_LEF)] {
  read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tonalite_dnu

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set band_master [$db findMaster dnu_band]
set band_width  [expr {[$band_master getWidth] / double($dbu)}]
set band_height [expr {[$band_master getHeight] / double($dbu)}]
set band_pitch  [expr {$band_width + $top_channel}]

set die_width  [expr {$top_west_region + $top_band_count * $band_width \
                      + ($top_band_count - 1) * $top_channel + $top_east_margin}]
set die_height [expr {$top_south_strip + $band_height + $top_north_strip}]
set margin     $top_core_margin
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site $site
source $tracks_file

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dnu_band"} {
    lappend bands [$inst getName]
  }
}
set bands [lsort -dictionary $bands]
if {[llength $bands] != $top_band_count} {
  error "expected $top_band_count partitions, found [llength $bands]"
}

# One row from the west region on, plain channels between them
set band_x {}
foreach name $bands {
  set x [expr {$top_west_region + [llength $band_x] * $band_pitch}]
  place_macro -macro_name $name -location [list $x $top_south_strip] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend band_x $x
}

# Channels carry wires and buffers only.  A soft blockage keeps the placer's
# logic out and lets repair buffers in.
for {set k 1} {$k < $top_band_count} {incr k} {
  set west  [expr {round(([lindex $band_x [expr {$k - 1}]] + $band_width) * $dbu)}]
  set east  [expr {round([lindex $band_x $k] * $dbu)}]
  set south [expr {round($top_south_strip * $dbu)}]
  set north [expr {round(($top_south_strip + $band_height) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $west $south $east $north]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Nearest track of a layer, in x for a vertical layer and in y for the others
proc on_track {block layer value} {
  set dbu    [$block getDbUnitsPerMicron]
  set grid   [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [expr {[lindex $tracks 0] / double($dbu)}]
  set pitch  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# North edge: the record input, centred
set record_pins [concat rec_valid rec_ready [port_names rec_data*]]
set x [expr {$die_width / 2 - [llength $record_pins] * $top_pin_pitch / 2}]
foreach port $record_pins {
  place_pin -pin_name $port -layer $top_north_layer -location [list [on_track $block $top_north_layer $x] $die_height] \
    -force_to_die_boundary
  set x [expr {$x + $top_pin_pitch}]
}

# South edge: pixel j of lane k straight under out_data[j] of u_band k
set lane_bits [expr {[llength [get_ports pix_data*]] / $top_band_count}]
for {set bit 0} {$bit < $lane_bits * $top_band_count} {incr bit} {
  set lane  [expr {$bit / $lane_bits}]
  set box   [[$band_master findMTerm "out_data\[[expr {$bit % $lane_bits}]\]"] getBBox]
  set x     [expr {[lindex $band_x $lane] + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name "pix_data\[$bit\]" -layer $top_south_layer -location [list [on_track $block $top_south_layer $x] 0] \
    -force_to_die_boundary
}

# The aligner stands in the middle of the south strip
set x [expr {[lindex $band_x [expr {$top_band_count / 2}]] - $top_channel / 2}]
foreach port {pix_valid pix_credit} {
  place_pin -pin_name $port -layer $top_south_layer -location [list [on_track $block $top_south_layer $x] 0] \
    -force_to_die_boundary
  set x [expr {$x + $top_pin_pitch}]
}

# West edge: clocks, resets and test control next to the north strip, where
# the clock trunk starts, then the register port.  Scan data lies next to the
# south strip, along which it runs to the partitions.
set control_pins [concat clk_core clk_scan_a clk_scan_b clk_scan_c rst_core_n test_mode scan_en \
                         clk_reg rst_reg_n reg_req reg_we [port_names reg_addr*] \
                         [port_names reg_wdata*] reg_ack [port_names reg_rdata*]]
set y [expr {$die_height - $top_north_strip / 2}]
foreach port $control_pins {
  place_pin -pin_name $port -layer $top_west_layer -location [list 0 [on_track $block $top_west_layer $y]] \
    -force_to_die_boundary
  set y [expr {$y - $top_pin_pitch}]
}

set y [expr {$top_south_strip / 2}]
foreach port [concat [port_names scan_in*] [port_names scan_out*]] {
  place_pin -pin_name $port -layer $top_west_layer -location [list 0 [on_track $block $top_west_layer $y]] \
    -force_to_die_boundary
  set y [expr {$y + $top_pin_pitch}]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $top_band_halo -halo_width_y $top_band_halo

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

report_design_area
write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
