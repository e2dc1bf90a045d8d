// ============================================================================
// dnu_clock_mux.sv : selects the shift phase clock in scan shift
// ============================================================================
module dnu_clock_mux (
  input  logic clk_functional,
  input  logic clk_shift,
  input  logic select_shift,
  output logic clk_out
);

  logic select_functional;

  // Kit cells, so that synthesis keeps one known gate on the clock path
  INVx1_ASAP7_75t_R u_select_inverter (
    .A  (select_shift),
    .Y  (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_shift),
    .B2 (select_shift),
    .Y  (clk_out)
  );

endmodule
