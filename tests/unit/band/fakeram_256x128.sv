// ============================================================================
// fakeram_256x128.sv : behavioural memory model that overwrites on write
// ============================================================================
// Stands in for the kit's model, whose write ORs into the old contents.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Read data is unknown after a cycle without enable
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    rd_out <= (ce_in && !we_in) ? memory[addr_in] : 'x;
  end

endmodule
