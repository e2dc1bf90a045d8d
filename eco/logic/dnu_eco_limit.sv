// ============================================================================
// dnu_eco_limit.sv : lower working dose limit copy of the ECO
// ============================================================================
module dnu_eco_limit (
  input  logic         rst_lane_qn,
  input  logic         load,
  input  logic [9:0]   copy_limit_qn,
  input  logic [9:0]   limit_qn,
  output logic [9:0]   limit_d
);

  assign limit_d = rst_lane_qn ? 10'h3FF : load ? ~copy_limit_qn : ~limit_qn;

endmodule
