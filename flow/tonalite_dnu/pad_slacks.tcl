# ==============================================================================
# pad_slacks.tcl : slack and pad delays at padded registers
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

# One mode and corner a session, as at sign-off, so that the port budgets
# count from this corner's reference register
set corner $::env(CORNER)
foreach lib [concat $corner_libs($corner) $sram_libs $::env(BAND_VIEW)_$corner.lib] {
  read_liberty $lib
}
read_db $::env(INPUT).odb
source $rc_file
read_spef $::env(INPUT)_$corner.spef
set ::clock_tree_built 1
set ::mode $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Padded register inputs
# ------------------------------------------------------------------------------

# Each line gives a register data pin, its setup and hold slack, and the
# hold pads in series ahead of it, nearest first, each with the delay from
# its input to the next pin on the worst path of each side (ps)
set block  [ord::get_db_block]
set report [open $::env(REPORT) w]
set count  0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match hold* [$load getName]]} {
      continue
    }
    if {![[$load getMaster] isSequential] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set pin  [get_pins [$load getName]/D]
    set line [list [get_full_name $pin]]
    foreach delay {max min} {
      # A crossing's first stage has no hold check, which the line gives as none
      set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
      if {$path eq ""} {
        lappend line $delay none {}
        continue
      }
      set points [get_property $path points]
      set pads {}
      set index [expr {[llength $points] - 2}]
      while {$index >= 1} {
        set output_pin [get_full_name [get_property [lindex $points $index] pin]]
        set input_pin  [get_full_name [get_property [lindex $points [expr {$index - 1}]] pin]]
        if {![regexp {^(hold[^/]*)/Y$} $output_pin match pad] || $input_pin ne "$pad/A"} {
          break
        }
        set next [lindex $points [expr {$index + 1}]]
        lappend pads $pad [expr {[get_property $next arrival] - \
                                 [get_property [lindex $points [expr {$index - 1}]] arrival]}]
        incr index -2
      }
      lappend line $delay [get_property $path slack] $pads
    }
    puts $report $line
    incr count
  }
}

# Register data pins without pads, for pads to be added (no pads listed):
# at the fast corner those with under 15 ps of hold slack, at the slow
# corner every one, for its setup slack
set short 0
foreach pin [all_registers -data_pins] {
  if {[get_property $pin name] ne "D"} {
    continue
  }
  set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set padded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      set padded 1
    }
  }
  set hold [get_property $pin slack_min]
  if {$padded || ![string is double -strict $hold] || ($corner eq "fast" && $hold >= 15.0)} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    set setup none
  }
  puts $report [list [get_full_name $pin] max $setup {} min $hold {}]
  incr short
}

# Output ports likewise, for a pad ahead of the buffer that drives each
foreach port [all_outputs] {
  set hold [get_property $port slack_min]
  if {![string is double -strict $hold] || ($corner eq "fast" && $hold >= 15.0)} {
    continue
  }
  set setup [get_property $port slack_max]
  if {![string is double -strict $setup]} {
    set setup none
  }
  puts $report [list [get_full_name $port] max $setup {} min $hold {}]
  incr short
}
close $report
puts "pad slacks: $count padded register inputs and $short others in $::mode at $corner"
