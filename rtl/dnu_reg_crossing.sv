// ============================================================================
// dnu_reg_crossing.sv : four-phase transfer between register and core domains
// ============================================================================
module dnu_reg_crossing (
  input  logic         scan_en,

  // Register domain
  input  logic         clk_register,
  input  logic         rst_register_n,
  input  logic         reg_enable,
  input  logic [9:0]   reg_line_words,
  input  logic [7:0]   reg_credit_init,
  input  logic [9:0]   reg_dose_limit,
  input  logic [6:0]   reg_clear_pending,
  output logic         reg_clear_taken,
  output logic [6:0]   reg_clear_in_flight,
  output logic [6:0]   reg_sticky,
  output logic         reg_busy,
  output logic [15:0]  reg_drop_count,
  output logic [15:0]  reg_close_count,
  output logic [15:0]  reg_step_count,
  output logic [8:0]   reg_credit_count,
  output logic         reg_core_ready,

  // Core domain
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         core_enable,
  output logic [9:0]   core_line_words,
  output logic [7:0]   core_credit_init,
  output logic         core_valid,
  output logic         core_config_load,
  input  logic         core_idle,
  output logic         core_clear_apply,
  output logic [6:0]   core_clear_mask,
  input  logic [6:0]   core_sticky,
  input  logic         core_busy,
  input  logic [15:0]  core_drop_count,
  input  logic [15:0]  core_close_count,
  input  logic [15:0]  core_step_count,
  input  logic [8:0]   core_credit_count,

  // Pixel lanes, lower half (0 to 2) and upper half (3 to 5)
  input  logic         clk_lanes,
  input  logic         rst_lower_n,
  input  logic         rst_upper_n,
  output logic [9:0]   lower_dose_limit,
  output logic [9:0]   upper_dose_limit
);

  // Transfer copy fields
  localparam int CONFIG_BITS   = 1 + 10 + 8;
  localparam int CLEAR_BITS    = 7;
  localparam int COPY_BITS     = CONFIG_BITS + CLEAR_BITS + 10;
  localparam int SNAPSHOT_BITS = 6 + 1 + 16 + 16 + 16 + 9 + 1;

  // ==========================================================================
  // Register side
  // ==========================================================================
  logic                      request;
  logic                      acknowledge_seen;
  logic                      request_raise;
  logic                      request_drop;
  logic                      copy_clk;
  logic                      reg_snapshot_clk;
  logic [COPY_BITS-1:0]      transfer_copy;
  logic [SNAPSHOT_BITS-1:0]  reg_snapshot;
  logic                      acknowledge;

  dnu_sync u_acknowledge_sync (
    .clk      (clk_register),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign request_raise = !request & !acknowledge_seen;
  assign request_drop  = request & acknowledge_seen;

  always_ff @(posedge clk_register) begin
    if (!rst_register_n) begin
      request <= 1'b0;
    end else if (request_raise) begin
      request <= 1'b1;
    end else if (request_drop) begin
      request <= 1'b0;
    end
  end

  assign reg_clear_taken = rst_register_n & request_raise;

  // The copy has no reset: the core may be taking it while this side resets
  dnu_clock_gate u_copy_gate (
    .clk         (clk_register),
    .enable      (reg_clear_taken),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    transfer_copy <= {reg_dose_limit, reg_clear_pending, reg_credit_init, reg_line_words, reg_enable};
  end

  assign reg_clear_in_flight = request ? transfer_copy[CONFIG_BITS +: CLEAR_BITS] : 7'd0;

  dnu_clock_gate u_reg_snapshot_gate (
    .clk         (clk_register),
    .enable      (request_drop | !rst_register_n),
    .test_enable (scan_en),
    .gated_clk   (reg_snapshot_clk)
  );

  logic [SNAPSHOT_BITS-1:0] core_snapshot;

  always_ff @(posedge reg_snapshot_clk) begin
    if (!rst_register_n) begin
      reg_snapshot <= '0;
    end else begin
      reg_snapshot <= core_snapshot;
    end
  end

  assign {reg_sticky[6], reg_credit_count, reg_step_count, reg_close_count, reg_drop_count, reg_busy, reg_sticky[5:0]} = reg_snapshot;

  dnu_sync u_ready_sync (
    .clk      (clk_register),
    .data_in  (core_valid),
    .data_out (reg_core_ready)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic        request_seen;
  logic [6:0]  settle_count;
  logic        settled;
  logic        take;
  logic        transfer_enable;
  logic        load;
  logic        working_clk;
  logic        core_snapshot_clk;

  dnu_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_seen)
  );

  // After a core reset the register side can still act on the acknowledge
  // from before the reset, whose level its two-flop synchronizer may hold.
  // A new snapshot must therefore wait two register periods plus the
  // synchronizer's two core cycles (21.3 ns), so a request held through the
  // reset is answered only after 64 core cycles (64 x 666 ps = 42.7 ns).
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  assign settled = settle_count[6];
  assign take    = request_seen & !acknowledge & settled;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // The clear acts at the edge that loads the snapshot, so that an event in
  // that cycle stays set for the next one
  assign core_clear_apply = take;
  assign core_clear_mask  = transfer_copy[CONFIG_BITS +: CLEAR_BITS];

  // Enable from every transfer
  assign transfer_enable = transfer_copy[0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_enable <= 1'b0;
    end else if (take) begin
      core_enable <= transfer_enable;
    end
  end

  // Working configuration
  //
  // Loaded at the first transfer after a core reset, and later from any
  // transfer that arrives while the core's own ENABLE is still 0 and the
  // block is idle with every credit home. The transfer that first carries
  // ENABLE = 1 therefore brings the values written before it, and every lane
  // of a step keeps one length and credit limit.
  assign load = take & (!core_valid | (!core_enable & core_idle));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_valid       <= 1'b0;
      core_config_load <= 1'b0;
    end else begin
      core_valid       <= core_valid | take;
      core_config_load <= load;
    end
  end

  dnu_clock_gate u_working_gate (
    .clk         (clk_core),
    .enable      (load | !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (!rst_core_n) begin
      core_line_words  <= 10'(dnu_pkg::MAX_LINE_WORDS);
      core_credit_init <= 8'd16;
    end else begin
      {core_credit_init, core_line_words} <= transfer_copy[CONFIG_BITS-1:1];
    end
  end

  // Working dose limit
  //
  // One copy in the middle of each half of the lanes, on the lanes' clock
  // and the middle lane's reset, so that no clamp path crosses the die. The
  // lower copy takes the same load as the registers above, and the upper
  // copy follows it a cycle later, which no word can see: a load comes only
  // with the block idle or after a core reset. The lanes' resets end in the
  // same cycle as the core reset.
  always_ff @(posedge clk_lanes) begin
    if (!rst_lower_n) begin
      lower_dose_limit <= 10'h3FF;
    end else if (load) begin
      lower_dose_limit <= transfer_copy[COPY_BITS-1 -: 10];
    end
  end

  always_ff @(posedge clk_lanes) begin
    if (!rst_upper_n) begin
      upper_dose_limit <= 10'h3FF;
    end else begin
      upper_dose_limit <= lower_dose_limit;
    end
  end

  // The snapshot has no reset: the register side may be taking it while
  // this side resets. The sticky bits go out with the clear applied.
  dnu_clock_gate u_core_snapshot_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (core_snapshot_clk)
  );

  always_ff @(posedge core_snapshot_clk) begin
    core_snapshot <= {core_sticky[6] & ~core_clear_mask[6],
                      core_credit_count,
                      core_step_count,
                      core_close_count,
                      core_drop_count,
                      core_busy,
                      core_sticky[5:0] & ~core_clear_mask[5:0]};
  end

endmodule
