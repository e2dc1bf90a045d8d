# ==============================================================================
# tonalite_dnu.sdc : top constraints for func, capture and shift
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
  error "tonalite_dnu.sdc: unknown mode $sdc_mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period         666.6
set register_period     10000.0
set shift_period        5000.0
set shift_high          2500.0
set phase_b             1666.7
set phase_c             3333.3

if {$sdc_mode eq "func"} {
  set clock_names {clk_core clk_reg}
  create_clock -name clk_core -period $core_period     [get_ports clk_core]
  create_clock -name clk_reg  -period $register_period [get_ports clk_reg]
} elseif {$sdc_mode eq "capture"} {
  set clock_names {clk_core}
  create_clock -name clk_core -period $core_period     [get_ports clk_core]
} else {
  set clock_names {clk_scan_a clk_scan_b clk_scan_c}
  create_clock -name clk_scan_a -period $shift_period \
    -waveform [list 0.0 $shift_high] [get_ports clk_scan_a]
  create_clock -name clk_scan_b -period $shift_period \
    -waveform [list $phase_b [expr {$phase_b + $shift_high}]] [get_ports clk_scan_b]
  create_clock -name clk_scan_c -period $shift_period \
    -waveform [list $phase_c [expr {$phase_c + $shift_high}]] [get_ports clk_scan_c]
}

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they take twice the derate wherever
# the top holds one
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
  # The core clock is held low while the chains shift; the partitions'
  # clock muxes would block it anyway, but their views cannot show that
  set_case_analysis 0 [get_ports clk_core]
}

# The phase clocks are held low outside shift; the partitions' clock muxes
# would block them anyway, but their views cannot show that
if {$sdc_mode in {func capture}} {
  set_case_analysis 0 [get_ports {clk_scan_a clk_scan_b clk_scan_c}]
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

# Each interface takes its share of the period of the clock that times it in
# the mode: the record input 40%, the pixel output 45%, the register port and
# scan data 50%.  In capture the register domain runs on clk_core, and in shift
# the north strip, south strip and west region run on phases a, b and c.
source /opt/signoff/sdc.tcl

# Flat timing of both levels names the register in port_reference, the one
# that the top picks with its partitions as views, because the partitions'
# own registers would move the mean.  The layout flow, which loads both
# corners, picks the register of each corner by scene_port_reference.
foreach clock $clock_names {
  if {[info exists ::port_reference($clock)]} {
    set outside($clock) [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  } elseif {[info exists ::port_reference_scene]} {
    set outside($clock) [scene_port_reference $clock]
  } else {
    set outside($clock) [at_mean_arrival $clock]
  }
}

if {$sdc_mode eq "func"} {
  set record_clock      clk_core
  set pixel_clock       clk_core
  set register_clock    clk_reg
  set scan_clock        clk_core
} elseif {$sdc_mode eq "capture"} {
  set record_clock      clk_core
  set pixel_clock       clk_core
  set register_clock    clk_core
  set scan_clock        clk_core
} else {
  set record_clock      clk_scan_a
  set pixel_clock       clk_scan_b
  set register_clock    clk_scan_c
  set scan_clock        clk_scan_a
}

set period(clk_core)    $core_period
set period(clk_reg)     $register_period
set period(clk_scan_a)  $shift_period
set period(clk_scan_b)  $shift_period
set period(clk_scan_c)  $shift_period

# clk_core, record input
set record_inputs       [get_ports {rec_valid rec_data[*]}]
set record_outputs      [get_ports rec_ready]
set record_budget       [expr {0.40 * $period($record_clock)}]
set_input_delay  {*}$outside($record_clock) -max $record_budget $record_inputs
set_input_delay  {*}$outside($record_clock) -min 0.0            $record_inputs
set_output_delay {*}$outside($record_clock) -max $record_budget $record_outputs
set_output_delay {*}$outside($record_clock) -min 0.0            $record_outputs

# clk_core, pixel output
set pixel_inputs        [get_ports pix_credit]
set pixel_outputs       [get_ports {pix_valid pix_data[*]}]
set pixel_budget        [expr {0.45 * $period($pixel_clock)}]
set_input_delay  {*}$outside($pixel_clock) -max $pixel_budget $pixel_inputs
set_input_delay  {*}$outside($pixel_clock) -min 0.0           $pixel_inputs
set_output_delay {*}$outside($pixel_clock) -max $pixel_budget $pixel_outputs
set_output_delay {*}$outside($pixel_clock) -min 0.0           $pixel_outputs

# clk_reg, register port
set register_inputs     [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs    [get_ports {reg_ack reg_rdata[*]}]
set register_budget     [expr {0.50 * $period($register_clock)}]
set_input_delay  {*}$outside($register_clock) -max $register_budget $register_inputs
set_input_delay  {*}$outside($register_clock) -min 0.0              $register_inputs
set_output_delay {*}$outside($register_clock) -max $register_budget $register_outputs
set_output_delay {*}$outside($register_clock) -min 0.0              $register_outputs

# Scan data.  In shift each chain is timed against the phase of its first and
# last flop.  Partition chains 0 to 3 begin in the resolver domain and 0 to 2
# end there, as in the partition's constraints; band k has its resolver domain
# on phase k mod 3 and the rest on phase (k + 1) mod 3.
set phase_clocks        {clk_scan_a clk_scan_b clk_scan_c}
set resolver_scan_in    {0 1 2 3}
set resolver_scan_out   {0 1 2}
set top_scan_in         {60 clk_scan_a 61 clk_scan_a 62 clk_scan_a 63 clk_scan_b}
set top_scan_out        {60 clk_scan_a 61 clk_scan_a 62 clk_scan_b 63 clk_scan_c}
set scan_budget         [expr {0.50 * $period($scan_clock)}]

for {set bit 0} {$bit < 64} {incr bit} {
  set in_clock  $scan_clock
  set out_clock $scan_clock
  if {$sdc_mode eq "shift" && $bit < 60} {
    set band  [expr {$bit / 10}]
    set chain [expr {$bit % 10}]
    set resolver_phase [lindex $phase_clocks [expr {$band % 3}]]
    set control_phase  [lindex $phase_clocks [expr {($band + 1) % 3}]]
    set in_clock  [expr {$chain in $resolver_scan_in  ? $resolver_phase : $control_phase}]
    set out_clock [expr {$chain in $resolver_scan_out ? $resolver_phase : $control_phase}]
  } elseif {$sdc_mode eq "shift"} {
    set in_clock  [dict get $top_scan_in  $bit]
    set out_clock [dict get $top_scan_out $bit]
  }
  set scan_input  [get_ports "scan_in\[$bit\]"]
  set scan_output [get_ports "scan_out\[$bit\]"]
  set_input_delay  {*}$outside($in_clock)  -max $scan_budget $scan_input
  set_input_delay  {*}$outside($in_clock)  -min 0.0          $scan_input
  set_output_delay {*}$outside($out_clock) -max $scan_budget $scan_output
  set_output_delay {*}$outside($out_clock) -min 0.0          $scan_output
}

# In func and capture scan_en is 0, so every scan flop takes its D input and
# the chains carry no data: scan_in reaches only scan inputs that are not
# selected, and scan_out shows a chain's last flop, which the tester reads
# only in shift.  The delays above stay for the port budgets.  Sign-off's
# equivalence of each level's routed netlist with its synthesized one, with
# scan_en at 0, shows that no register's next state depends on a scan input.
if {$sdc_mode in {func capture}} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to   [get_ports {scan_out[*]}]
}

# For the same reason no shift path between scan flops is live in func and
# capture: with scan_en at 0 every scan flop's SI input is deselected, so
# the paths that end there, lockup latches included, are timed in shift only.
# The equivalence above is the proof.  The register crossing's bound below
# also covers the scan flops of the register file and the crossing, so their
# scan inputs are left out here and timed like their neighbours.  The false
# path starts at clk_core alone, so that chain links from register-domain
# flops into the core reset synchronizers keep that bound in func.  The
# search is hierarchical, so that flat timing of both levels also leaves out
# the partitions' own chain links, where a lockup latch's link to the next
# chain flop took a fall edge of the trunk and read 14.6 ps short at SS.
if {$sdc_mode in {func capture}} {
  set scan_cells [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH* && full_name !~ u_reg_*"]
  set_false_path -from [get_clocks clk_core] -to [get_pins -quiet -of_objects $scan_cells -filter "name == SI"]
}

# In shift scan_en is 1, so every scan flop takes its SI input and the
# register port's inputs reach only data pins that are not selected.  Their
# budgets against phase c stay for the port, but the data pins of the scan
# flops are not timed from them in shift.  The scan shift simulation, which
# passes patterns through all 64 chains with scan_en at 1 and reads them back
# without error, shows that each chain flop takes its scan input there.
# Timed, the register request input missed hold at FF by 8.7 ps with 17 ps of
# setup left in capture at SS, because the shift reference register and the
# capture register share 380 ps of clock trunk with no common-path credit.
if {$sdc_mode eq "shift"} {
  set register_flops [get_cells -quiet -filter "ref_name =~ SDFH* && full_name =~ u_reg_*"]
  set_false_path -from $register_inputs -to [get_pins -quiet -of_objects $register_flops -filter "name == D"]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

set reset_bound         $core_period

# Reset pins are asynchronous and reach only the first stage of their
# synchronizer: bound the wire to one core period and cut hold
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The synchronizer takes a reset edge in any cycle, so no hold check applies
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ------------------------------------------------------------------------------
# Register crossing
# ------------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # clk_reg and clk_core are asynchronous.  Every path between them goes through
  # the four-phase crossing (synchronized request and acknowledge, held copies),
  # so bound each to one core period and leave hold out.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
  # The receiving side samples a held or synchronized value, so no hold check applies
  set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}

# ------------------------------------------------------------------------------
# Working dose limit
# ------------------------------------------------------------------------------

# The working limit changes only at a load of the working configuration,
# which comes with the block idle or after a core reset, so it never changes
# in the cycle before a word loads into a lane.  An assertion in the lane
# output checks this in every bench run.  Its paths through the compares
# into the lane registers therefore get two cycles for setup, with hold
# checked at the first edge as for any path.  In capture the copies hold
# scanned values, and the upper copy takes the lower one's at the first
# capture edge, so at-speed patterns must not load a lane in the cycle after
# a copy changes, or must mask those lane registers.
if {$sdc_mode in {func capture}} {
  set dose_limits [get_cells -quiet {u_reg_crossing.lower_dose_limit* u_reg_crossing.upper_dose_limit*}]
  set lane_registers [get_cells -quiet {g_lane*}]
  set_multicycle_path -setup 2 -from $dose_limits -to $lane_registers
  set_multicycle_path -hold 1  -from $dose_limits -to $lane_registers
}
