// ============================================================================
// dnu_reset_seen.sv : arms a unit's checks after a full reset
// ============================================================================
module dnu_reset_seen (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic seen
);

  // Flops start unknown, and a reset pipeline can carry a short false pulse
  // before the real reset reaches it, so four reset cycles in a row are needed.
  // Shifting scan data leaves every unit's state arbitrary until the next
  // reset, so scan_en disarms the checks.
  logic [1:0] reset_cycles = '0;
  logic       armed        = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n || scan_en) begin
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
