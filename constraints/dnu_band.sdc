# ==============================================================================
# dnu_band.sdc : band partition constraints for func, capture and shift
# ==============================================================================

# Times in ps, capacitances in fF.  The mode comes from SIGNOFF_MODE, else from
# a Tcl variable mode set before this file is read, else func.
set sdc_mode func
if {[info exists ::mode]} {
  set sdc_mode $::mode
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func capture shift}} {
  error "dnu_band.sdc: unknown mode $sdc_mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period         666.6
set shift_period        5000.0
set shift_high          2500.0

# The top drives clk_scan_ctl one third of a shift period after clk_scan_res
# in every band, whichever phases it assigns
set control_phase       1666.7

if {$sdc_mode in {func capture}} {
  set clock_names {clk_core}
  create_clock -name clk_core -period $core_period [get_ports clk_core]
} else {
  set clock_names {clk_scan_res clk_scan_ctl}
  create_clock -name clk_scan_res -period $shift_period \
    -waveform [list 0.0 $shift_high] [get_ports clk_scan_res]
  create_clock -name clk_scan_ctl -period $shift_period \
    -waveform [list $control_phase [expr {$control_phase + $shift_high}]] [get_ports clk_scan_ctl]
}

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Mode pins: test_mode and scan_en select the clock muxes and open the
# clock gates' test enables, so each mode fixes both
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# A timing view is written without the driving cell, which would otherwise be
# counted into every arc of the view
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every functional port meets a flop of the top, so 40% of the period is left
# outside the partition for the top's flop and wiring.  Scan data meets the
# top's ports, which take half of the shift period, and 10% is left for wires.
source /opt/signoff/sdc.tcl

set function_inputs     [get_ports {rst_core_n in_valid in_record[*] cfg_line_words[*] step_go out_pop}]
set function_outputs    [get_ports {in_credit step_building step_sweeping stat_* out_data[*] out_word}]

# Scan chains 0 to 3 begin in the resolver domain, 4 to 9 in the rest; chains
# 0 to 2 end in the resolver domain, and chain 3 crosses to the rest through a
# lockup latch.  The layout's stitch follows this table and fails where the
# flop counts do not fit it.
set resolver_scan_in    {0 1 2 3}
set resolver_scan_out   {0 1 2}

if {$sdc_mode in {func capture}} {
  set function_clock    clk_core
  set function_budget   [expr {0.40 * $core_period}]
  set scan_budget       [expr {0.40 * $core_period}]
} else {
  set function_clock    clk_scan_ctl
  set function_budget   [expr {0.40 * $shift_period}]
  set scan_budget       [expr {0.60 * $shift_period}]
}

# Reference of each clock, found once because it measures every register
foreach clock $clock_names {
  set outside($clock) [at_mean_arrival $clock]
}

# Function ports
set_input_delay  {*}$outside($function_clock) -max $function_budget $function_inputs
set_input_delay  {*}$outside($function_clock) -min 0.0              $function_inputs
set_output_delay {*}$outside($function_clock) -max $function_budget $function_outputs
set_output_delay {*}$outside($function_clock) -min 0.0              $function_outputs

# Scan data
for {set chain 0} {$chain < 10} {incr chain} {
  set in_clock  $function_clock
  set out_clock $function_clock
  if {$sdc_mode eq "shift" && $chain in $resolver_scan_in} {
    set in_clock clk_scan_res
  }
  if {$sdc_mode eq "shift" && $chain in $resolver_scan_out} {
    set out_clock clk_scan_res
  }
  set scan_input  [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay  {*}$outside($in_clock)  -max $scan_budget $scan_input
  set_input_delay  {*}$outside($in_clock)  -min 0.0          $scan_input
  set_output_delay {*}$outside($out_clock) -max $scan_budget $scan_output
  set_output_delay {*}$outside($out_clock) -min 0.0          $scan_output
}
