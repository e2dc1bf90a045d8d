// ============================================================================
// dnu_interval_queue.sv : shifting queue of interval candidates
// ============================================================================
module dnu_interval_queue #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 9,
  parameter int RUN   = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       offer,
  input  logic                       push,
  input  logic [RUN-1:0]             run_valid,
  input  logic [RUN-1:0][WIDTH-1:0]  run_data,
  input  logic [WIDTH-1:0]           close_data,
  input  logic [1:0]                 pop,
  output logic [1:0][WIDTH-1:0]      head_data,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  // Entries shift towards entry 0 on a pop, so the two heads come straight
  // from flops and the reader needs no multiplexer.
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // --------------------------------------------------------------------------
  // Lengths
  // --------------------------------------------------------------------------
  // run_valid is a thermometer from bit 0, and the close entry follows the run
  logic [COUNT_BITS-1:0] run_length;
  logic [COUNT_BITS-1:0] push_length;
  logic [COUNT_BITS-1:0] kept;

  always_comb begin
    run_length = '0;
    for (int i = 0; i < RUN; i++) begin
      if (run_valid[i]) begin
        run_length = COUNT_BITS'(i + 1);
      end
    end
  end

  assign push_length = push ? run_length + COUNT_BITS'(1) : '0;
  assign kept        = count - COUNT_BITS'(pop);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [COUNT_BITS-1:0] offset;
    logic                  in_run;
    logic [WIDTH-1:0]      run_entry;
    logic                  free_slot;
    logic                  shifted;
    logic [WIDTH-1:0]      moved_entry;
    logic                  load;
    logic                  entry_clock;
    logic [WIDTH-1:0]      stored;

    assign offset  = COUNT_BITS'(e) - kept;
    assign shifted = (COUNT_BITS'(e) < kept) && (pop != 2'd0);

    // Lane select from the offset, which comes from flops
    always_comb begin
      in_run    = 1'b0;
      run_entry = '0;
      for (int o = 0; o < RUN; o++) begin
        if (offset == COUNT_BITS'(o)) begin
          in_run    = run_valid[o];
          run_entry = run_data[o];
        end
      end
    end

    // Every free entry that a push could reach loads on an offer. Entries
    // beyond the actual push stay outside the count, so a record that is
    // dropped late in the cycle writes only free entries.
    assign free_slot = (COUNT_BITS'(e) >= kept) && (offset <= COUNT_BITS'(RUN));

    always_comb begin
      moved_entry = '0;
      for (int p = 1; p <= 2; p++) begin
        if (pop == 2'(p) && e + p < DEPTH) begin
          moved_entry = entry[e + p];
        end
      end
    end

    assign load = shifted || (offer && free_slot);

    dnu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (shifted) begin
        stored <= moved_entry;
      end else if (in_run) begin
        stored <= run_entry;
      end else begin
        stored <= close_data;
      end
    end

    assign entry[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + push_length;
    end
  end

  assign head_data[0] = entry[0];
  assign head_data[1] = entry[1];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic checks_armed;

  dnu_reset_seen u_checks_armed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seen    (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (COUNT_BITS'(pop) <= count)
        else $error("interval queue popped beyond its contents");
      assert (kept + push_length <= COUNT_BITS'(DEPTH))
        else $error("interval queue overflow");
    end
  end

endmodule
