# ==============================================================================
# eco_logic.sdc : timing of the ECO logic blocks
# ==============================================================================

# Each block lies between registers of the core clock.  Times are in ps, the
# unit of the first library that synthesis reads.
create_clock -name clk_core -period 666.6
set_input_delay  200.0 -clock clk_core [all_inputs]
set_output_delay 150.0 -clock clk_core [all_outputs]
