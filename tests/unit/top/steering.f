../../../rtl/dnu_pkg.sv
../../../rtl/dnu_clock_gate.sv
../../../rtl/dnu_reset_seen.sv
../../../rtl/dnu_slot_decode.sv
../../../rtl/dnu_record_input.sv
../../../rtl/dnu_steering.sv
../../../rtl/dnu_record_bus.sv
tb_steering.sv
