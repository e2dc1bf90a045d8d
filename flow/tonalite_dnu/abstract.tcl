# ==============================================================================
# abstract.tcl : top LEF and timing view of one corner and mode
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(CORNER)
foreach lib [concat $corner_libs($corner) $sram_libs $::env(BAND_VIEW)_$corner.lib] {
  read_liberty $lib
}
read_db $::env(INPUT).odb
read_spef $::env(INPUT)_$corner.spef

# The view leaves out the driving cell, which would be counted into every arc
set ::timing_view      1
set ::clock_tree_built 1
set ::mode             $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top owns every layer over its outline, M8 and M9 for its bumps
if {$corner eq "slow" && $::mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW).lef
}
write_timing_model -library_name tonalite_dnu_${::mode}_$corner $::env(VIEW)_${::mode}_$corner.lib
