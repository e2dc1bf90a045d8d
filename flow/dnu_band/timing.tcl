# ==============================================================================
# timing.tcl : partition extracted timing of one mode, both corners
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $corner_libs($corner) $sram_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT).odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT)_$corner.spef
}

set ::clock_tree_built 1
set ::mode $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

foreach corner {slow fast} {
  puts "mode $::mode corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -max
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).hold.rpt
