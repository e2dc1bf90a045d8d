// ============================================================================
// dnu_reset_sync.sv : reset synchronizers and the core reset pipeline
// ============================================================================
module dnu_reset_sync
  import dnu_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_register,
  input  logic              rst_core_n,
  input  logic              rst_reg_n,
  output logic              rst_top_n,
  output logic [BANDS-1:0]  rst_band_n,
  output logic              rst_register_n
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic rst_core_sync_n;

  dnu_sync u_core_sync (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (rst_core_sync_n)
  );

  dnu_sync u_register_sync (
    .clk      (clk_register),
    .data_in  (rst_reg_n),
    .data_out (rst_register_n)
  );

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================
  // One stage for the top's own logic, one more to every partition, so that
  // all six partitions leave reset in the same cycle
  always_ff @(posedge clk_core) begin
    rst_top_n  <= rst_core_sync_n;
    rst_band_n <= {BANDS{rst_top_n}};
  end

endmodule
