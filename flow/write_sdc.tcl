# ==============================================================================
# write_sdc.tcl : self-contained constraints of one level and mode
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Partition views at the top
set view_lefs       {}
set view_libs(slow) {}
set view_libs(fast) {}
if {[info exists ::env(BAND_VIEW)]} {
  set view_lefs [list $::env(BAND_VIEW).lef]
  foreach corner {slow fast} {
    set view_libs($corner) [list $::env(BAND_VIEW)_$corner.lib]
  }
}

# ------------------------------------------------------------------------------
# Design at both corners
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the routed trees, so
# the final layout is loaded with its parasitics at the corners that the flow
# times.  One reference register serves both corners.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $corner_libs($corner) $sram_libs $view_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
foreach lef [concat $tech_lef $cell_lefs $sram_lefs $view_lefs] {
  read_lef $lef
}
read_def $::env(INPUT).def
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT)_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# The SDC takes SIGNOFF_MODE ahead of ::mode, so one left in the environment
# would write another mode under this one's name
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne $::env(MODE)} {
  error "write_sdc.tcl: SIGNOFF_MODE $::env(SIGNOFF_MODE) overrides MODE $::env(MODE)"
}
set ::clock_tree_built 1
set ::mode             $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(VIEW_SDC)
