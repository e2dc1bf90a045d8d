// ============================================================================
// dnu_eco_status.sv : core-side sticky bit logic of the dose limit ECO
// ============================================================================
module dnu_eco_status (
  // Existing registers and nets
  input  logic  rst_west_qn,
  input  logic  take,

  // New registers, inverted outputs
  input  logic  copy_clear_qn,
  input  logic  event_qn,
  input  logic  sticky_qn,
  input  logic  clamp_arrive_qn,

  // Next states
  output logic  event_d,
  output logic  sticky_d,
  output logic  core_snapshot_d
);

  logic rst_n;
  logic sticky;
  logic kept;

  assign rst_n = !rst_west_qn;

  // A clamp in the cycle of a clear is kept
  assign kept            = sticky_qn ? 1'b0 : !(take & !copy_clear_qn);
  assign sticky          = !sticky_qn;
  assign event_d         = rst_n & !clamp_arrive_qn;
  assign sticky_d        = rst_n & (kept | !event_qn);
  assign core_snapshot_d = sticky & copy_clear_qn;

endmodule
