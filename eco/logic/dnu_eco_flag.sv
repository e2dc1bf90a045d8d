// ============================================================================
// dnu_eco_flag.sv : clamp flag of the word for the ECO
// ============================================================================
module dnu_eco_flag (
  input  logic         rst_lane_qn,
  input  logic [5:0]   lane_clamped_qn,
  output logic         word_clamped_d
);

  assign word_clamped_d = !rst_lane_qn & !(&lane_clamped_qn);

endmodule
