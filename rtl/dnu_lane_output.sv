// ============================================================================
// dnu_lane_output.sv : pixel lane output register below a partition
// ============================================================================
module dnu_lane_output
  import dnu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   out_pop,
  input  logic [WORD_BITS-1:0]   out_data,
  input  logic [PIXEL_BITS-1:0]  dose_limit,
  output logic [WORD_BITS-1:0]   pix_lane,
  output logic                   clamped
);

  // Copy of the partition's own pop input register
  logic pop_copy;
  logic lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_copy <= 1'b0;
    end else begin
      pop_copy <= out_pop;
    end
  end

  dnu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (pop_copy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Dose ceiling
  logic [RESOLVERS-1:0]  over;
  logic [WORD_BITS-1:0]  limited;

  for (genvar pixel = 0; pixel < RESOLVERS; pixel++) begin : g_pixel
    assign over[pixel]                             = out_data[PIXEL_BITS*pixel +: PIXEL_BITS] > dose_limit;
    assign limited[PIXEL_BITS*pixel +: PIXEL_BITS] = over[pixel] ? dose_limit : out_data[PIXEL_BITS*pixel +: PIXEL_BITS];
  end

  // Clamp flag of the word that the lane loads, in step with it on the
  // port, so that the flag has a whole cycle to reach the aligner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamped <= 1'b0;
    end else begin
      clamped <= pop_copy & (|over);
    end
  end

  always_ff @(posedge lane_clk) begin
    pix_lane <= limited;
  end

  // The working limit is timed over two cycles into this lane's registers:
  // it changes only at a load, with the block idle or after a core reset
  logic checks_armed;

  dnu_reset_seen u_checks_armed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seen    (checks_armed)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) pop_copy |-> $stable(dose_limit))
    else $error("the working dose limit changed in the cycle before a word loaded");

endmodule
