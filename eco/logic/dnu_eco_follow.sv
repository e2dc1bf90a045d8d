// ============================================================================
// dnu_eco_follow.sv : upper working dose limit copy of the ECO
// ============================================================================
module dnu_eco_follow (
  input  logic         rst_lane_qn,
  input  logic [9:0]   source_qn,
  output logic [9:0]   limit_d
);

  assign limit_d = ~source_qn | {10{rst_lane_qn}};

endmodule
