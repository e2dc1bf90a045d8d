../../../rtl/dnu_pkg.sv
../../../rtl/dnu_clock_gate.sv
../../../rtl/dnu_reset_seen.sv
../../../rtl/dnu_sweep.sv
dnu_line_model.sv
tb_sweep.sv
