# ==============================================================================
# cts.tcl : top clock trees and repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $top_thread_count

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, each with
# the partition's view of its own corner
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $corner_libs($corner) $sram_libs $::env(BAND_VIEW)_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT).odb
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $top_clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# ------------------------------------------------------------------------------
# Clocks for the tree builder
# ------------------------------------------------------------------------------

# Every clock at once, with no mode's case analysis, so that each clock mux
# output gets one tree and the core, register and shift clocks their roots
create_clock -name clk_core   -period 666.6   [get_ports clk_core]
create_clock -name clk_reg    -period 10000.0 [get_ports clk_reg]
create_clock -name clk_scan_a -period 5000.0  [get_ports clk_scan_a]
create_clock -name clk_scan_b -period 5000.0  [get_ports clk_scan_b]
create_clock -name clk_scan_c -period 5000.0  [get_ports clk_scan_c]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $top_clock_root_cell -buf_list $top_clock_cells \
  -max_skew $top_clock_max_skew -sink_clustering_size $top_clock_cluster_size \
  -sink_clustering_max_diameter $top_clock_cluster_diameter

detailed_placement
report_clock_skew
report_clock_latency

# ------------------------------------------------------------------------------
# Repair in the functional mode
# ------------------------------------------------------------------------------

# The port budgets follow the tree, so the constraints come back once it is
# built
delete_clock -all
set ::clock_tree_built 1
set ::mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -max_passes $top_repair_passes -copy_registers reset

# Hold repair stops at its buffer limit with a warning, so that the misses
# left over are reported below rather than lost with the stage
repair_timing -hold -hold_margin $top_hold_margin -max_buffer_percent $top_hold_buffer_percent \
  -warn_on_max_buffer_count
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
report_tns -min
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack at %s: %.1f" $delay $corner [get_property $path slack]]
  }
}
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::env(OUTPUT).paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded >> $::env(OUTPUT).paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
