# ==============================================================================
# partition_slacks.tcl : worst slack through every partition pin
# ==============================================================================

# One line a pin and delay: pin, max or min, slack in ps or none.  Through a
# view an input pin ends its paths, so they are found with -to.
proc write_partition_slacks {file_name flat} {
  set out [open $file_name w]
  set bands [lsort -dictionary [lmap band [get_cells -filter "ref_name == dnu_band" *] {get_full_name $band}]]
  foreach band $bands {
    foreach pin [get_pins $band/*] {
      if {[regexp {/(clk_\w+|test_mode|scan_en)$} [get_full_name $pin]]} {
        continue
      }
      set through [expr {!$flat && [get_property $pin direction] eq "input" ? "-to" : "-through"}]
      foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay $through $pin] 0]
        if {$path eq ""} {
          puts $out "[get_full_name $pin] $delay none"
        } else {
          puts $out [format "%s %s %.2f" [get_full_name $pin] $delay [get_property $path slack]]
        }
      }
    }
  }
  close $out
}
