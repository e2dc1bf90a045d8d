# ==============================================================================
# timing.tcl : top extracted timing in every mode, both corners
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $top_thread_count

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb

# Parasitics ahead of the constraints, as at sign-off, so that the port
# budgets count from the extracted clock trees
foreach corner $top_corners {
  read_spef -name $corner $::env(INPUT)_$corner.spef
}
read_mode_constraints $::env(SDC) 1

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_scene_slacks
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).hold.rpt
