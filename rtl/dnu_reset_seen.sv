// ============================================================================
// dnu_reset_seen.sv : arms a unit's checks after a full reset
// ============================================================================
module dnu_reset_seen #(
  // Two synchronizer flops, root, lane, partition port, partition register
  parameter int RESET_STAGES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic seen
);

  // Zeros left in the reset pipeline at power-on or after shifting reach a
  // unit as a false reset of up to RESET_STAGES cycles while the pin is high,
  // and the rest of the block, never reset, then feeds it undefined values.
  // Reset cycles therefore count only once rst_n carries the pin, and four in
  // a row (the minimum pin reset) arm the checks. scan_en disarms them.
  localparam int FILL_BITS = $clog2(RESET_STAGES + 1);

  logic [FILL_BITS-1:0] fill_cycles  = '0;
  logic                 filled;
  logic [1:0]           reset_cycles = '0;
  logic                 armed        = 1'b0;

  assign filled = (fill_cycles == FILL_BITS'(RESET_STAGES));

  // Pipeline refill
  always_ff @(posedge clk) begin
    if (scan_en) begin
      fill_cycles <= '0;
    end else if (!filled) begin
      fill_cycles <= fill_cycles + FILL_BITS'(1);
    end
  end

  // Reset cycles from the pin
  always_ff @(posedge clk) begin
    if (rst_n || scan_en || !filled) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      armed <= 1'b0;
    end else if (!rst_n && reset_cycles == 2'd3) begin
      armed <= 1'b1;
    end
  end

  assign seen = armed;

endmodule
