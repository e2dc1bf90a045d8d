// ============================================================================
// dnu_eco_load.sv : working configuration load, made again for the ECO
// ============================================================================
module dnu_eco_load (
  input  logic  request_seen_qn,
  input  logic  acknowledge_qn,
  input  logic  settled_qn,
  input  logic  core_valid_qn,
  input  logic  core_enable_qn,
  input  logic  idle_qn,
  output logic  load
);

  logic take;

  assign take = !request_seen_qn & acknowledge_qn & !settled_qn;
  assign load = take & (core_valid_qn | (core_enable_qn & !idle_qn));

endmodule
