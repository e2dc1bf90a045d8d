# ==============================================================================
# endpoint_slacks.tcl : slack of every endpoint, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# One mode and corner a session, as at sign-off.  PARASITICS names another
# SPEF of the same layout, such as sign-off's own extraction.  The top also
# reads the partition's view (BAND_VIEW).
set corner $::env(CORNER)
set view_libs [expr {[info exists ::env(BAND_VIEW)] ? [list $::env(BAND_VIEW)_$corner.lib] : {}}]
foreach lib [concat $corner_libs($corner) $sram_libs $view_libs] {
  read_liberty $lib
}
read_db $::env(INPUT).odb
source $rc_file
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$::env(INPUT)_$corner.spef"}]
read_spef $parasitics
set ::clock_tree_built 1
set ::mode $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Sign-off reads the parasitics again after the constraints, because the
# reduced wire models built while the port references were found are kept
read_spef $parasitics

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# One line an endpoint and side: side, slack (ps), endpoint, startpoint
set report [open $::env(REPORT) w]
puts $report "# $::mode $corner [file tail $::env(INPUT)].odb [file tail $parasitics]"
foreach clock [lsort [array names ::outside]] {
  set words $::outside($clock)
  set at [lsearch -exact $words -reference_pin]
  set pin [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
  puts $report "# reference $clock $pin"
}
foreach {delay side} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10000000 -endpoint_path_count 1]
  foreach path $paths {
    puts $report [format "%s %.3f %s %s" $side [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  puts "endpoint slacks: $side [llength $paths] endpoints, worst [format %.1f [get_property [lindex $paths 0] slack]] ps"
}
close $report
