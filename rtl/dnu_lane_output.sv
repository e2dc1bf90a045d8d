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
  output logic [WORD_BITS-1:0]   pix_lane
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

  always_ff @(posedge lane_clk) begin
    pix_lane <= out_data;
  end

endmodule
