// ============================================================================
// line_words_miter.sv : interval builder against its line length mutant
// ============================================================================

module line_words_miter
  import dnu_pkg::*;
(
  input  logic        rst_n,
  input  logic        rec_valid,
  input  record_t     rec,
  input  logic [9:0]  cfg_line_words,
  input  logic        swap_allowed
);

  localparam int PIN_RESET = 4;

  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // ==========================================================================
  // Original and mutated builder
  // ==========================================================================
  logic          build_start;
  logic          swap;

  logic          gold_rec_pop;
  logic          gold_done;
  logic          gold_closed;
  logic [9:0]    gold_count;
  logic [9:0]    gold_line_words;
  logic          gold_int_we;
  logic [7:0]    gold_int_addr;
  logic [63:0]   gold_int_wdata;
  logic          gold_row_we;
  logic [7:0]    gold_row_addr;
  logic [127:0]  gold_row_wdata;
  first_shape_t  gold_first_shape;
  logic          gold_order_drop;
  logic          gold_capacity_drop;
  logic          gold_overlap_drop;

  logic          gate_rec_pop;
  logic          gate_done;
  logic          gate_closed;
  logic [9:0]    gate_count;
  logic [9:0]    gate_line_words;
  logic          gate_int_we;
  logic [7:0]    gate_int_addr;
  logic [63:0]   gate_int_wdata;
  logic          gate_row_we;
  logic [7:0]    gate_row_addr;
  logic [127:0]  gate_row_wdata;
  first_shape_t  gate_first_shape;
  logic          gate_order_drop;
  logic          gate_capacity_drop;
  logic          gate_overlap_drop;

  dnu_interval_builder gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rec_valid          (rec_valid),
    .rec                (rec),
    .rec_pop            (gold_rec_pop),
    .cfg_line_words     (cfg_line_words),
    .start              (build_start),
    .done               (gold_done),
    .closed             (gold_closed),
    .count              (gold_count),
    .line_words         (gold_line_words),
    .int_we             (gold_int_we),
    .int_addr           (gold_int_addr),
    .int_wdata          (gold_int_wdata),
    .row_we             (gold_row_we),
    .row_addr           (gold_row_addr),
    .row_wdata          (gold_row_wdata),
    .first_shape        (gold_first_shape),
    .stat_order_drop    (gold_order_drop),
    .stat_capacity_drop (gold_capacity_drop),
    .stat_overlap_drop  (gold_overlap_drop)
  );

  // The mutated copy is named by BUILDER_MUTANT
  `BUILDER_MUTANT gate (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rec_valid          (rec_valid),
    .rec                (rec),
    .rec_pop            (gate_rec_pop),
    .cfg_line_words     (cfg_line_words),
    .start              (build_start),
    .done               (gate_done),
    .closed             (gate_closed),
    .count              (gate_count),
    .line_words         (gate_line_words),
    .int_we             (gate_int_we),
    .int_addr           (gate_int_addr),
    .int_wdata          (gate_int_wdata),
    .row_we             (gate_row_we),
    .row_addr           (gate_row_addr),
    .row_wdata          (gate_row_wdata),
    .first_shape        (gate_first_shape),
    .stat_order_drop    (gate_order_drop),
    .stat_capacity_drop (gate_capacity_drop),
    .stat_overlap_drop  (gate_overlap_drop)
  );

  // ==========================================================================
  // Swap and line status, as dnu_band gives them
  // ==========================================================================
  // dnu_band also needs a pending step and the sweep's last read for a swap.
  // Both are left to swap_allowed, so every swap of the partition is covered.
  // The sweep reads line_words only in the cycle of the swap (its start).
  logic line_open;

  assign swap = gold_done && !build_start && swap_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_start <= 1'b0;
    end else begin
      build_start <= swap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (swap) begin
      line_open <= 1'b0;
    end else if (gold_rec_pop) begin
      line_open <= 1'b1;
    end
  end

  // ==========================================================================
  // Pin reset at power-on and the held line length
  // ==========================================================================
  logic [2:0] power_on_cycles = '0;
  logic       checking;
  logic [9:0] previous_line_words;

  always_ff @(posedge clk) begin
    if (power_on_cycles != 3'(PIN_RESET)) begin
      power_on_cycles <= power_on_cycles + 3'd1;
    end
  end

  assign checking = (power_on_cycles == 3'(PIN_RESET));

  always_ff @(posedge clk) begin
    previous_line_words <= cfg_line_words;
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

`ifdef CONFIG_HELD
  // The length may change only while the partition has no line open, which
  // is also when its building flag (line_open && !build_done) is low.
  always_comb begin
    if (checking && line_open) begin
      assume (cfg_line_words == previous_line_words);
    end
  end
`endif

  // ==========================================================================
  // Equal outputs from reset, line_words at the swap
  // ==========================================================================
  // line_words is held equal over the whole open line, not only at the swap,
  // because that form is inductive and implies the one that matters.
  // LENGTH_ONLY and OUTPUTS_ONLY split the comparisons between the tasks.
  always_comb begin
    if (checking) begin
`ifndef LENGTH_ONLY
      assert (gold_rec_pop == gate_rec_pop);
      assert (gold_done == gate_done);
      assert (gold_closed == gate_closed);
      assert (gold_count == gate_count);
      assert (gold_int_we == gate_int_we);
      assert (gold_int_addr == gate_int_addr);
      assert (gold_int_wdata == gate_int_wdata);
      assert (gold_row_we == gate_row_we);
      assert (gold_row_addr == gate_row_addr);
      assert (gold_row_wdata == gate_row_wdata);
      assert (gold_first_shape == gate_first_shape);
      assert (gold_order_drop == gate_order_drop);
      assert (gold_capacity_drop == gate_capacity_drop);
      assert (gold_overlap_drop == gate_overlap_drop);
`endif
`ifndef OUTPUTS_ONLY
      assert (!(swap || line_open) || gold_line_words == gate_line_words);
`endif
    end
  end

  // ==========================================================================
  // Mutation reached
  // ==========================================================================
  // Traces in which the two builders hold different line lengths, and in
  // which a line is swapped with another length than the line before it
  logic       swapped_once;
  logic [9:0] swapped_line_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swapped_once <= 1'b0;
    end else if (swap) begin
      swapped_once <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      swapped_line_words <= gold_line_words;
    end
  end

  always_comb begin
    cover (checking && gold_line_words != gate_line_words);
    cover (checking && swap && swapped_once && gold_line_words != swapped_line_words);
  end

endmodule
