../../../rtl/dnu_clock_gate.sv
../../../rtl/dnu_reciprocal.sv
../../../rtl/dnu_dose_divider.sv
tb_dose_divider.sv
