# ==============================================================================
# synth.tcl : gatesyn synthesis of one level to an ASAP7 netlist
# ==============================================================================

# The level comes from the environment, as the synthesis rule of tools.mk sets it
set top_name        $::env(SYNTH_TOP)
set out_dir         $::env(SYNTH_OUT)
set thread_count    4
if {[info exists ::env(SYNTH_THREADS)]} {
  set thread_count  $::env(SYNTH_THREADS)
}
set_thread_count $thread_count
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, SS 0.63 V 100 C.  RVT comes first and sets the units (ps, fF);
# LVT and SLVT follow for the late paths.  The SRAM views are read last
# because they are in ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# DFFHQx4 and the negative-edge flops have no rising scan twin, latches and
# clock gates come only from the RTL, scan flops are swapped in by the layout
# flow, and the fractional sizes crowd the pins.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  SDF*
  ICG*
}

# SLVT counts as leakier than LVT beyond the default, to keep it to the
# paths that need it (under a quarter of the cells)
set_layout_estimate -figures {leak_price 0.12}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and stay where the RTL has them, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top_name $::env(SYNTH_FILES)
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
link_design $top_name

# The clock muxes and clock gates are kit cells of the RTL and stay as placed
set kit_cells [get_cells -hierarchical -quiet {*u_icg *u_mux *u_select_inverter}]
set_dont_touch $kit_cells

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::mode func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results                         > $out_dir/results.txt
report_cell_usage -flat                > $out_dir/cells.txt
report_checks -path_count 20           > $out_dir/timing.txt
write_register_record -flat            $out_dir/registers.tsv
write_netlist -flat                    $out_dir/$top_name.v
