../../../rtl/dnu_pkg.sv
../../../rtl/dnu_clock_gate.sv
../../../rtl/dnu_reset_seen.sv
../../../rtl/dnu_sync.sv
../../../rtl/dnu_reset_sync.sv
../../../rtl/dnu_reg_file.sv
../../../rtl/dnu_reg_crossing.sv
../../../rtl/dnu_status.sv
tb_registers.sv
