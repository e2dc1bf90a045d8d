# ==============================================================================
# model_reference.tcl : port timing of the routed top, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

# The routed netlist and parasitics, one corner a session as for the models
set corner $::env(CORNER)
foreach lib [concat $corner_libs($corner) $sram_libs $::env(BAND_VIEW)_$corner.lib] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(BAND_VIEW).lef] {
  read_lef $lef
}
read_verilog $::env(INPUT).v
link_design tonalite_dnu
read_spef $::env(INPUT)_$corner.spef

set ::timing_view      1
set ::clock_tree_built 1
set ::mode             $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Operating point of the comparison
# ------------------------------------------------------------------------------

# A model arc holds no uncertainty and starts at an ideal port edge, so
# each port is timed from and to an ideal edge of one clock at a time with
# the uncertainty taken out.  Slack then gives the arc directly: a setup
# constraint or a late clock-to-output is the period less the setup slack,
# a hold constraint the negated hold slack, and an early clock-to-output
# the hold slack.  Outputs carry the constraints' load.
set output_load 10.0
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold  0.0 [all_clocks]
set_input_transition 0.0 [all_inputs]
set_load $output_load [all_outputs]

set report [open $::env(REPORT) w]
puts $report "mode $::mode corner $corner load $output_load"

# Each line: direction, port, clock, edge at the port, arc, value (ps),
# whether the mode's constraints time the path or cut it, and the register
proc write_arcs {report direction port clock edge status} {
  set period [get_property $clock period]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
    } else {
      set paths [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        continue
      }
      switch $direction,$delay {
        input,max  { set arc setup; set value [expr {$period - $slack}] }
        input,min  { set arc hold;  set value [expr {-$slack}] }
        output,max { set arc late;  set value [expr {$period - $slack}] }
        output,min { set arc early; set value $slack }
      }
      set key [list $direction [get_full_name $port] [get_name $clock] $edge $arc]
      if {[info exists ::written($key)]} {
        continue
      }
      set ::written($key) 1
      set register [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      puts $report "[join $key] [format %.3f $value] $status [get_full_name $register]"
    }
  }
}

proc write_outputs {report status} {
  foreach clock [all_clocks] {
    set_output_delay 0.0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        write_arcs $report output $port $clock $edge $status
      }
    }
    unset_output_delay -clock [get_name $clock] [all_outputs]
  }
}

# ------------------------------------------------------------------------------
# Arcs by clock
# ------------------------------------------------------------------------------

# The constraints' port delays go first.  Outputs are timed with no input
# delay set, so that no path from an input port reaches them on the clock.
set data_inputs [all_inputs -no_clocks]
foreach clock [all_clocks] {
  unset_input_delay  -clock [get_name $clock] $data_inputs
  unset_output_delay -clock [get_name $clock] [all_outputs]
}

# The model writer times the reset inputs as plain setup to their clock,
# without their one-period bound, so the bound is taken back here too
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_reg_n}]

foreach clock [all_clocks] {
  set_input_delay 0.0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      write_arcs $report input $port $clock $edge timed
    }
  }
  unset_input_delay -clock [get_name $clock] $data_inputs
}

# In shift the constraints leave the register file's data pins untimed from
# the register port, and the model writer keeps those arcs, so they are
# timed once more with that false path taken back
if {$::mode eq "shift"} {
  set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set register_flops  [get_cells -quiet -filter "ref_name =~ SDFH* && full_name =~ u_reg_*"]
  unset_path_exceptions -from $register_inputs -to [get_pins -quiet -of_objects $register_flops -filter "name == D"]
  foreach clock [all_clocks] {
    set_input_delay 0.0 -clock $clock $register_inputs
    foreach port $register_inputs {
      foreach edge {rise fall} {
        write_arcs $report input $port $clock $edge cut
      }
    }
    unset_input_delay -clock [get_name $clock] $register_inputs
  }
}

# The model writer leaves the derates out of clock-to-output arcs, though
# it keeps them in the setup and hold constraints, so outputs are timed
# last and without them.  The chip applies the derates to those arcs.
unset_timing_derate
write_outputs $report timed

# It also keeps outputs that a false path cuts (scan_out outside shift),
# which are timed once more with those paths taken back
unset_path_exceptions -to [all_outputs]
write_outputs $report cut

close $report
puts "model reference: $::mode at $corner written to $::env(REPORT)"
