# ==============================================================================
# pdn.tcl : partition power grid, rails to M6 straps
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

read_db $::env(INPUT).odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs' supply pins run east-west on M4 under the core's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [list $band_sram_halo $band_sram_halo $band_sram_halo $band_sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Where an M5 strap crosses an SRAM's pin edge, its via's M4 enclosure
# comes within 40 nm of the signal pins' wires on the same track (M4.S.2).
# The rail keeps its vias to the other straps, so those near the edge go.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set edge_clearance [expr {round(0.2 * $dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set outline [$inst getBBox]
  lappend edges [list [$outline xMin] [$outline yMin] [$outline yMax]]
  lappend edges [list [$outline xMax] [$outline yMin] [$outline yMax]]
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![string match VIA45* [$via getName]]} {
        continue
      }
      foreach edge $edges {
        lassign $edge edge_x edge_low edge_high
        if {[$box yMin] >= $edge_low && [$box yMax] <= $edge_high &&
            [$box xMax] > $edge_x - $edge_clearance && [$box xMin] < $edge_x + $edge_clearance} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: removed $removed M4 to M5 vias at SRAM pin edges"

# ------------------------------------------------------------------------------
# Supply pins by strap pitch
# ------------------------------------------------------------------------------

# The top's IR analysis draws all of a partition's current from the middle of
# each supply pin shape.  Each M6 strap is therefore given as pin pieces one
# top M7 strap pitch long, each centred on the top's strap of its net, so that
# the load enters the top's grid where its vias take it, along the whole strap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set first_centre(VDD) [expr {$m7_strap_offset + $m7_strap_width / 2}]
set first_centre(VSS) [expr {$first_centre(VDD) + $m7_strap_width + $m7_strap_spacing}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      foreach shape $shapes {
        lassign $shape layer x_min y_min x_max y_max
        set cuts [list $x_min]
        set edge [expr {$first_centre($net_name) + $m7_strap_pitch / 2}]
        while {round($edge * $dbu) < $x_max} {
          if {round($edge * $dbu) > $x_min} {
            lappend cuts [expr {round($edge * $dbu)}]
          }
          set edge [expr {$edge + $m7_strap_pitch}]
        }
        lappend cuts $x_max
        foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
          odb::dbBox_create $bpin $layer $left $y_min $right $y_max
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Check and save
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
