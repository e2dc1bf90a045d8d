../../../rtl/dnu_pkg.sv
../../../rtl/dnu_clock_gate.sv
../../../rtl/dnu_reset_seen.sv
../../../rtl/dnu_interval_queue.sv
../../../rtl/dnu_interval_builder.sv
tb_interval_builder.sv
