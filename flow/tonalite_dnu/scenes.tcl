# ==============================================================================
# scenes.tcl : top corners, modes and their timing scenes
# ==============================================================================

set top_modes   {func capture shift}
set top_corners {slow fast}

# Cell, SRAM and partition views of both corners
proc read_corner_libraries {band_view} {
  set ::band_view $band_view
  define_corners {*}$::top_corners
  foreach corner $::top_corners {
    foreach lib [concat $::corner_libs($corner) $::sram_libs ${band_view}_$corner.lib] {
      read_liberty -corner $corner $lib
    }
  }
}

# One scene for each mode and corner, made before the constraints are read,
# so that each mode's port budgets find the clock arrivals of its own scenes.
# Parasitics read with -name CORNER go to that corner's scenes, which a
# read_spef -corner would not reach.
proc read_mode_constraints {sdc {parasitics 0}} {
  set ::clock_tree_built 1
  foreach mode $::top_modes {
    set_mode $mode
    foreach corner $::top_corners {
      set libs [concat $::corner_libs($corner) $::sram_libs ${::band_view}_$corner.lib]
      set spef [expr {$parasitics ? [list -spef $corner] : {}}]
      define_scene ${mode}_$corner -mode $mode -liberty $libs {*}$spef
    }
  }
  foreach mode $::top_modes {
    set_mode $mode
    set ::mode $mode
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::top_modes 0]
}

# Worst setup and hold slack, total negative slack and failing endpoints
# in every scene
proc report_scene_slacks {} {
  foreach mode $::top_modes {
    foreach corner $::top_corners {
      set scene ${mode}_$corner
      set line  "scene $scene"
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
                     -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          append line " $delay none"
          continue
        }
        set total  0.0
        set failed 0
        foreach path $paths {
          set slack [get_property $path slack]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failed
          }
        }
        append line [format " %s %.1f ps (TNS %.1f, %d ends)" $delay [get_property [lindex $paths 0] slack] $total $failed]
      }
      puts $line
    }
  }
}
