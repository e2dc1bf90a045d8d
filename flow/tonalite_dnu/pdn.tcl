# ==============================================================================
# pdn.tcl : top power grid from the bumps down to the partitions
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

read_db $::env(INPUT).odb

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set die     [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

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

# The M9 straps are the top's supply pins, under the bumps.  M7 pairs stand
# where every partition expects them, and M8 and M9 pairs are centred on the
# bump rows and columns, an eighth of the bump pitch apart.  An offset goes
# from the core's corner to the centre line of the first strap.
set m8_pair   [expr {2 * $m8_strap_width + $m8_strap_spacing}]
set m9_pair   [expr {2 * $m9_strap_width + $m9_strap_spacing}]
set m7_offset [expr {fmod($top_west_region + $m7_strap_offset + $m7_strap_width / 2 - $core_lx, $m7_strap_pitch)}]
set m8_offset [expr {fmod(($bump_pitch - $m8_pair + $m8_strap_width) / 2 - $core_ly, $m8_strap_pitch)}]
set m9_offset [expr {fmod(($bump_pitch - $m9_pair + $m9_strap_width) / 2 - $core_lx, $m9_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Partition grid
# ------------------------------------------------------------------------------

# The partitions' supply pins are their M6 straps, joined to the M7 straps
define_pdn_grid -name band -voltage_domains CORE -macro -cells dnu_band \
  -halo [list $top_band_halo $top_band_halo $top_band_halo $top_band_halo]
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# A bump every pitch in both directions, VDD where row and column add up to
# an even number.  Each becomes feed points on its net's M9 straps under the
# pad, at the pad's centre and a third of a pad above and below it.
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows    [expr {int(floor($die_height / $bump_pitch))}]
set half    [expr {$bump_pad / 2}]
set sources(VDD) {}
set sources(VSS) {}
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    if {$x + $half > $die_width || $y + $half > $die_height} {
      continue
    }
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $x) <= $half} {
          foreach offset [list [expr {-$bump_pad / 3}] 0 [expr {$bump_pad / 3}]] {
            lappend sources($net_name) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
          }
        }
      }
    }
  }
}

set file [open $::env(BUMPS) w]
puts $file "# Written by flow/tonalite_dnu/pdn.tcl: supply bumps of tonalite_dnu on a"
puts $file "# $bump_pitch um grid, as feed points on the M9 straps under each pad"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  puts $file "  [join $sources($net_name) ",\n  "]"
  puts $file "\]"
}
close $file
puts "bumps: [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points"

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
