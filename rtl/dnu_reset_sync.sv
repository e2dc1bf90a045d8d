// ============================================================================
// dnu_reset_sync.sv : reset synchronizers and the core reset tree
// ============================================================================
module dnu_reset_sync
  import dnu_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_register,
  input  logic              rst_core_n,
  input  logic              rst_reg_n,
  output logic              rst_intake_n,
  output logic              rst_west_n,
  output logic              rst_north_n,
  output logic [BANDS-1:0]  rst_south_n,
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

  // The record intake and the pixel valid close straight from the
  // synchronizer, two stages ahead of the rest of the top
  assign rst_intake_n = rst_core_sync_n;

  // ==========================================================================
  // Core reset tree
  // ==========================================================================
  // A root stage in the west region, then one stage for each region of the
  // top: the west region, the centre of the north strip and each lane of the
  // south strip. Every partition takes one more stage from its lane, so all
  // top logic leaves reset in one cycle and all six partitions in the next.
  logic rst_root_n;

  always_ff @(posedge clk_core) begin
    rst_root_n  <= rst_core_sync_n;
    rst_west_n  <= rst_root_n;
    rst_north_n <= rst_root_n;
    rst_south_n <= {BANDS{rst_root_n}};
    rst_band_n  <= rst_south_n;
  end

endmodule
