# ==============================================================================
# place.tcl : timing-driven placement and electrical repair
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}
read_db $::env(INPUT).odb
read_sdc $::env(SDC)
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $band_signal_layers -clock $band_clock_layers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Repair and legalisation
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Inputs other than clocks that reach logic straight from the pin get a
# buffer of their own, kept through later repairs, which would otherwise take
# it out again
foreach port [get_ports -quiet [all_inputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [string match clk_* [get_full_name $port]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set bare  0
  foreach pin $loads {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name   [regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
    set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $band_port_buffer \
                  -buffer_name ${name}_port_buffer -net_name ${name}_port_net]
    set_dont_touch $buffer
  }
}

detailed_placement
improve_placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_routability -allow_congestion -report_file $::env(OUTPUT).congestion.rpt

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
