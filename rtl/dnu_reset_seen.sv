// ============================================================================
// dnu_reset_seen.sv : arms a unit's checks after a full reset
// ============================================================================
module dnu_reset_seen #(
  parameter int RESET_STAGES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic seen
);

  // The reset pipeline's own flops start arbitrary at power-on and after
  // shifting, and zeros in them reach a unit as a false reset of up to
  // RESET_STAGES cycles (two synchronizer flops, the root, the lane, the
  // partition port and the partition's register) while the pin is high. The
  // rest of the block has then seen no reset, so its outputs to the unit are
  // undefined. Reset cycles are counted only once rst_n carries the pin, and
  // four in a row, the minimum pin reset, arm the checks. scan_en disarms
  // them until the next reset.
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
