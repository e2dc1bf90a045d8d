# ==============================================================================
# finish.tcl : top final netlist, parasitics and cell figures
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $top_thread_count

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

# Fillers and taps carry no logic and stay out of the netlist
write_verilog -remove_cells [list {*}$band_fill_cells $tap_cell] $::env(INPUT).v

# ASAP7 has one set of extraction rules, so every corner's file is the same
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $::env(INPUT)_$corner.spef
}

# ------------------------------------------------------------------------------
# Cell figures
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cells      0
set slvt       0
set hold_cells 0
set cell_area  0.0
set hold_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_design_area
