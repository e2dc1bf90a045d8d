# ==============================================================================
# new_logic.tcl : margins of the ECO's new logic on extracted wires
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow tonalite_dnu scenes.tcl]
set_thread_count $top_thread_count

# Margins that every path through the new logic keeps, in ps
set setup_floor 10.0
set hold_floor  0.0
if {[info exists ::env(SETUP_FLOOR)]} {
  set setup_floor $::env(SETUP_FLOOR)
}

read_corner_libraries $::env(BAND_VIEW)
read_db $::env(INPUT).odb
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Extracted here from the database that it checks, so that the check never
# reads parasitics of an earlier layout.  The extraction equals the finish
# stage's byte for byte on the same database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $top_corners {
  write_spef $::env(OUTPUT)_$corner.spef
}
read_mode_constraints $::env(SDC) $::env(OUTPUT)

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set stream [open $::env(NEW_CELLS)]
set names [split [string trim [read $stream]] \n]
close $stream
if {[llength $names] == 0} {
  error "NEW LOGIC FAIL: no new cell in $::env(NEW_CELLS)"
}

set pins {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "NEW LOGIC FAIL: $name is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      lappend pins [sta::find_pin [$inst getName]/[$mterm getName]]
    }
  }
}
puts "new cells: [llength $names], output pins: [llength $pins]"

# ------------------------------------------------------------------------------
# Worst paths through them
# ------------------------------------------------------------------------------

set failed 0
foreach mode $top_modes {
  foreach corner $top_corners {
    set scene ${mode}_$corner
    set line [format "%-14s" $scene]
    foreach {delay floor} [list max $setup_floor min $hold_floor] {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -through $pins -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set end   [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst eq ""} {
        append line [format "  %s none" $delay]
        continue
      }
      append line [format "  %s %8.1f ps at %s" $delay $worst $end]
      if {$worst < $floor} {
        set failed 1
      }
    }
    puts $line
  }
}
report_checks -path_delay max -scenes func_slow -through $pins -group_path_count 1 -fields {fanout cap slew} -digits 1

if {$failed} {
  puts "NEW LOGIC FAIL: a path through the new logic has under $setup_floor ps of setup or $hold_floor ps of hold"
  exit 1
}
puts "NEW LOGIC PASS: every path through the new logic has $setup_floor ps of setup and $hold_floor ps of hold"
