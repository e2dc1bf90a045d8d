# ==============================================================================
# timing.tcl : top extracted timing in every mode, both corners
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $top_thread_count

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb
read_mode_constraints $::env(SDC) $::env(INPUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_scene_slacks
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).hold.rpt
