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

# One scene for each mode and corner, each in a timing mode of its own, made
# before the constraints are read.  Sign-off times one corner a session, and
# counts each port budget from the register nearest the clock's mean arrival
# in that corner.  With both corners in one mode the budget would count from
# one register for both, and the flow read the register port's setup 44 ps
# better at SS than sign-off did (R19).  Extracted parasitics must be named
# in the scenes: read_spef -corner alone leaves the scenes' wires without them.
proc read_mode_constraints {sdc {spef_prefix ""}} {
  set ::clock_tree_built 1
  if {$spef_prefix ne ""} {
    foreach corner $::top_corners {
      read_spef -name $corner ${spef_prefix}_$corner.spef
    }
  }
  # The first set_mode names the mode that holds the corners' own scenes,
  # which take no constraints
  set_mode corners
  foreach mode $::top_modes {
    foreach corner $::top_corners {
      set scene ${mode}_$corner
      set libs [concat $::corner_libs($corner) $::sram_libs ${::band_view}_$corner.lib]
      set_mode $scene
      if {$spef_prefix ne ""} {
        define_scene $scene -mode $scene -liberty $libs -spef $corner
      } else {
        define_scene $scene -mode $scene -liberty $libs
      }
    }
  }
  foreach mode $::top_modes {
    foreach corner $::top_corners {
      read_scene_constraints $sdc $mode $corner
    }
  }
  set_mode [lindex $::top_modes 0]_[lindex $::top_corners 0]
}

proc read_scene_constraints {sdc mode corner} {
  set_mode ${mode}_$corner
  set ::mode $mode
  set ::port_reference_scene ${mode}_$corner
  read_sdc -mode ${mode}_$corner $sdc
  unset ::port_reference_scene
  set_propagated_clock [all_clocks]
}

# The register nearest the clock's mean arrival in the scene whose
# constraints are being read, for the constraints' port budgets
proc scene_port_reference {clock} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $::port_reference_scene]} {
    error "scene_port_reference: $clock reaches no register in $::port_reference_scene"
  }
  set arrivals [dict get $found $::port_reference_scene]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best ""
  dict for {pin time} $arrivals {
    set gap [expr {abs($time - $mean)}]
    if {$best eq "" || $gap < $best_gap ||
        ($gap == $best_gap && [get_full_name $pin] < [get_full_name $best])} {
      set best     $pin
      set best_gap $gap
    }
  }
  list -clock $clock -reference_pin $best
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
