# ==============================================================================
# measure.tcl : hold buffer share of the partition's cell area
# ==============================================================================

# Hold repair names its buffers hold<N>.  Returns their share of the standard
# cell area in percent, taps and SRAMs left out, and fails over the limit.
proc hold_buffer_share {limit} {
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set hold_area  0.0
  set hold_count 0
  set cell_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_count $hold_area $share $cell_area]
  if {$share >= $limit} {
    error "hold buffers take [format %.2f $share]% of the cell area, limit $limit%"
  }
  return $share
}
