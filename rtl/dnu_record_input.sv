// ============================================================================
// dnu_record_input.sv : record input register and skid buffer
// ============================================================================
module dnu_record_input (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_intake_n,
  input  logic          scan_en,
  input  logic          intake_enable,
  input  logic          rec_valid,
  input  logic [127:0]  rec_data,
  output logic          rec_ready,
  output logic          next_valid,
  output logic [127:0]  next_beat,
  input  logic          next_take
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  // Nothing is decoded at the pins: the input delay leaves too little of the
  // cycle for it
  logic          input_load;
  logic          input_clk;
  logic          input_valid;
  logic [127:0]  input_beat;

  // The synchronized reset closes the intake ahead of the reset tree
  assign input_load = rec_valid & rec_ready & rst_intake_n;

  dnu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_intake_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_load;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_read;
  logic        skid_write;
  logic        skid_push;
  logic        skid_pop;

  // The input register never waits, so a beat that is not taken moves into
  // the skid buffer behind any older ones
  assign skid_pop        = next_take & (skid_count != 2'd0);
  assign skid_push       = input_valid & ((skid_count != 2'd0) | !next_take);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // Each entry has a valid bit with a reset, so data left in an entry from
  // before a reset is never taken for a beat
  logic [1:0] entry_valid;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic          entry_clk;
    logic          entry_push;
    logic          entry_pop;
    logic [127:0]  beat;

    assign entry_push = skid_push & (skid_write == 1'(entry));
    assign entry_pop  = skid_pop & (skid_read == 1'(entry));

    dnu_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= input_beat;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (entry_push) begin
        entry_valid[entry] <= 1'b1;
      end else if (entry_pop) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read  <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
    end
  end

  logic checks_armed;

  dnu_reset_seen u_checks_armed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seen    (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(skid_push && !skid_pop && skid_count == 2'd2))
        else $error("record skid buffer overflow");
    end
  end

  // ==========================================================================
  // Next beat
  // ==========================================================================
  // The beat is zero while nothing is valid, so that no unknown data from
  // before the first beat reaches the decode and the partitions
  logic skid_ready;

  assign skid_ready = skid_read ? entry_valid[1] : entry_valid[0];
  assign next_valid = skid_ready | input_valid;

  always_comb begin
    if (skid_ready) begin
      next_beat = skid_read ? g_skid[1].beat : g_skid[0].beat;
    end else if (input_valid) begin
      next_beat = input_beat;
    end else begin
      next_beat = '0;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  // Ready is registered, so a beat may arrive in the cycle after every cycle
  // with ready high; it is raised only while the skid buffer can take it.
  // With rst_core_n low before clk_core edge 1, the synchronizer output is
  // low after edge 2, and rec_ready is low after edge 3.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_intake_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= intake_enable & ((3'(skid_count_next) + 3'(rec_ready)) <= 3'd1);
    end
  end

endmodule
