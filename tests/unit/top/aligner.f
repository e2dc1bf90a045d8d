../../../rtl/dnu_pkg.sv
../../../rtl/dnu_clock_gate.sv
../../../rtl/dnu_reset_seen.sv
../../../rtl/dnu_aligner.sv
../../../rtl/dnu_lane_output.sv
tb_aligner.sv
