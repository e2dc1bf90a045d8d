../../../rtl/dnu_pkg.sv
../../../rtl/dnu_clock_gate.sv
../../../rtl/dnu_reciprocal.sv
../../../rtl/dnu_dose_divider.sv
../../../rtl/dnu_resolver.sv
tb_resolver.sv
