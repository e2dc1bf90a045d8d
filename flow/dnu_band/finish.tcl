# ==============================================================================
# finish.tcl : partition final netlist, parasitics and cell figures
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] measure.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $corner_libs($corner) $sram_libs] {
    read_liberty -corner $corner $lib
  }
}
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

hold_buffer_share $band_hold_area_limit

set block [ord::get_db_block]
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
