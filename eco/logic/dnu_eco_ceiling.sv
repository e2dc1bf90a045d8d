// ============================================================================
// dnu_eco_ceiling.sv : dose ceiling of one lane for the ECO
// ============================================================================
module dnu_eco_ceiling (
  input  logic [79:0]  data,
  input  logic [79:0]  raw,
  input  logic [9:0]   limit_qn,
  input  logic         pop_copy_qn,
  input  logic         rst_lane_qn,
  output logic [79:0]  limited,
  output logic         clamped_d
);

  logic [9:0]  limit;
  logic [7:0]  over;

  assign limit = ~limit_qn;

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel
    assign over[pixel]             = raw[10*pixel +: 10] > limit;
    assign limited[10*pixel +: 10] = over[pixel] ? limit : data[10*pixel +: 10];
  end

  assign clamped_d = !rst_lane_qn & !pop_copy_qn & (|over);

endmodule
