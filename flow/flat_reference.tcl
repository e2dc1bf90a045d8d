# ==============================================================================
# flat_reference.tcl : top by its partition views, for flat timing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] partition_slacks.tcl]
set_thread_count $top_thread_count

# One mode and corner a session, as at sign-off
set mode   $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
foreach lib [concat $corner_libs($corner) $sram_libs $::env(BAND_VIEW)_$corner.lib] {
  read_liberty $lib
}
read_db $::env(TOP_DB)

# Parasitics ahead of the constraints, so that the port budgets count from
# the extracted clock trees
read_spef $::env(TOP_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port budget references
# ------------------------------------------------------------------------------

# The register nearest the mean arrival of each clock, among the top's own
set out [open $::env(REFERENCE) w]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "FLAT REFERENCE FAIL: $name has no reference register"
    exit 1
  }
  puts $out [list set ::port_reference($name) [get_full_name [lindex $words [expr {$index + 1}]]]]
}
close $out

# ------------------------------------------------------------------------------
# Partition pins
# ------------------------------------------------------------------------------

write_partition_slacks $::env(VIEW_SLACKS) 0
