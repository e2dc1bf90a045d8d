// ============================================================================
// dnu_eco_stage.sv : one reset pipeline stage of the ECO
// ============================================================================
module dnu_eco_stage (
  input  logic  rst_qn,
  input  logic  source_qn,
  output logic  stage_d
);

  assign stage_d = !rst_qn & !source_qn;

endmodule
