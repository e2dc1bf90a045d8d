// ============================================================================
// dnu_present_copy.sv : registered copy of the sweep bundle
// ============================================================================
module dnu_present_copy
  import dnu_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,
  input  present_t present_in,
  output present_t present_out
);

  // Valid is the top bit of the bundle and the only one that resets
  localparam int BODY_BITS = $bits(present_t) - 1;

  logic                 valid;
  logic [BODY_BITS-1:0] body;
  logic                 body_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= present_in.valid;
    end
  end

  dnu_clock_gate u_body_gate (
    .clk         (clk),
    .enable      (present_in.valid),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  always_ff @(posedge body_clk) begin
    body <= present_in[BODY_BITS-1:0];
  end

  assign present_out = {valid, body};

endmodule
