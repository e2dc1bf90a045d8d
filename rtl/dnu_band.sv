// ============================================================================
// dnu_band.sv : one band partition, records in and pixel words out
// ============================================================================
module dnu_band
  import dnu_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_scan_res,
  input  logic                    clk_scan_ctl,
  input  logic                    rst_core_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [9:0]              scan_in,
  output logic [9:0]              scan_out,
  input  logic                    in_valid,
  input  logic [63:0]             in_record,
  output logic                    in_credit,
  input  logic [9:0]              cfg_line_words,
  input  logic                    step_go,
  output logic                    step_building,
  output logic                    step_sweeping,
  output logic                    stat_order_drop,
  output logic                    stat_capacity_drop,
  output logic                    stat_overlap_drop,
  output logic [10*RESOLVERS-1:0] out_data,
  output logic                    out_word,
  input  logic                    out_pop
);

  localparam int COPIES           = (RESOLVERS + 1) / 2;
  localparam int PENDING_BITS     = 5;
  localparam int OUTSTANDING_BITS = $clog2(OUT_FIFO_DEPTH + 1);

  // Word pipeline from the sweep's present register to the output FIFO
  localparam int COPY_STAGES      = 1;
  localparam int FIFO_STAGES      = 1;
  localparam int POP_PATH_FLOPS   = 6;
  localparam int OUT_WORD_DELAY   = COPY_STAGES + RESOLVER_DEPTH + FIFO_STAGES - POP_PATH_FLOPS;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic shift_select;
  logic clk_res;
  logic clk_ctl;
  logic rst_n;
  logic rst_res_n;

  assign shift_select = test_mode & scan_en;

  dnu_clock_mux u_clock_mux_res (
    .clk_functional (clk_core),
    .clk_shift      (clk_scan_res),
    .select_shift   (shift_select),
    .clk_out        (clk_res)
  );

  dnu_clock_mux u_clock_mux_ctl (
    .clk_functional (clk_core),
    .clk_shift      (clk_scan_ctl),
    .select_shift   (shift_select),
    .clk_out        (clk_ctl)
  );

  // One reset register in each clock domain
  always_ff @(posedge clk_ctl) begin
    rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_res) begin
    rst_res_n <= rst_core_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic                       in_valid_q;
  logic [63:0]                in_record_q;
  logic [LINE_WORDS_BITS-1:0] cfg_line_words_q;
  logic                       step_go_q;
  logic                       out_pop_q;
  logic                       in_record_clk;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      step_go_q  <= 1'b0;
      out_pop_q  <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      step_go_q  <= step_go;
      out_pop_q  <= out_pop;
    end
  end

  always_ff @(posedge clk_ctl) begin
    cfg_line_words_q <= cfg_line_words;
  end

  dnu_clock_gate u_in_record_gate (
    .clk         (clk_ctl),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_record_clk)
  );

  always_ff @(posedge in_record_clk) begin
    in_record_q <= in_record;
  end

  // --------------------------------------------------------------------------
  // Record input FIFO
  // --------------------------------------------------------------------------
  // in_valid and in_record also load the FIFO head directly, through one
  // multiplexer, when no record is queued, which saves a cycle of latency.
  logic    record_valid;
  logic    record_full;
  record_t record_head;
  logic    record_pop;
  logic    record_credit;

  dnu_in_fifo u_in_fifo (
    .clk           (clk_ctl),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .incoming      (in_valid),
    .incoming_data (in_record),
    .push          (in_valid_q),
    .push_data     (in_record_q),
    .pop           (record_pop),
    .valid         (record_valid),
    .full          (record_full),
    .head          (record_head),
    .credit        (record_credit)
  );

  assign in_credit = record_credit;

  // --------------------------------------------------------------------------
  // Interval builder
  // --------------------------------------------------------------------------
  logic                       swap;
  logic                       build_start;
  logic                       build_done;
  logic                       build_closed;
  logic [9:0]                 build_count;
  logic [LINE_WORDS_BITS-1:0] build_line_words;
  logic                       build_int_we;
  logic [7:0]                 build_int_addr;
  logic [63:0]                build_int_wdata;
  logic                       build_row_we;
  logic [7:0]                 build_row_addr;
  logic [127:0]               build_row_wdata;
  first_shape_t               first_shape;
  logic                       order_drop;
  logic                       capacity_drop;
  logic                       overlap_drop;

  dnu_interval_builder u_builder (
    .clk                (clk_ctl),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rec_valid          (record_valid),
    .rec                (record_head),
    .rec_pop            (record_pop),
    .cfg_line_words     (cfg_line_words_q),
    .start              (build_start),
    .done               (build_done),
    .closed             (build_closed),
    .count              (build_count),
    .line_words         (build_line_words),
    .int_we             (build_int_we),
    .int_addr           (build_int_addr),
    .int_wdata          (build_int_wdata),
    .row_we             (build_row_we),
    .row_addr           (build_row_addr),
    .row_wdata          (build_row_wdata),
    .first_shape        (first_shape),
    .stat_order_drop    (order_drop),
    .stat_capacity_drop (capacity_drop),
    .stat_overlap_drop  (overlap_drop)
  );

  // --------------------------------------------------------------------------
  // Step control: pending steps and the buffer swap
  // --------------------------------------------------------------------------
  logic [PENDING_BITS-1:0] pending_steps;
  logic                    build_select;
  logic                    sweep_last_read;
  logic                    sweep_active;

  // The builder starts its next line in the cycle after the swap, which keeps
  // the sweep's extraction logic out of the builder's split decision. Done
  // rises with the final write, which still reaches the build buffer.
  assign swap = build_done && !build_start && pending_steps != '0 && sweep_last_read;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      pending_steps <= '0;
      build_select  <= 1'b0;
      build_start   <= 1'b0;
    end else begin
      build_start   <= swap;
      pending_steps <= pending_steps + PENDING_BITS'(step_go_q) - PENDING_BITS'(swap);
      if (swap) begin
        build_select <= !build_select;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ping-pong memories, the builder on build_select and the sweep on the other
  // --------------------------------------------------------------------------
  logic         sweep_int_re;
  logic [7:0]   sweep_int_addr;
  logic [63:0]  sweep_int_rdata;
  logic         sweep_row_re;
  logic [7:0]   sweep_row_addr;
  logic [127:0] sweep_row_rdata;
  logic         read_select;
  logic [63:0]  int_a_rdata;
  logic [63:0]  int_b_rdata;
  logic [127:0] stk_a_rdata;
  logic [127:0] stk_b_rdata;

  // Select of the memory that returns read data this cycle
  always_ff @(posedge clk_ctl) begin
    read_select <= build_select;
  end

  dnu_sram_256x64 u_int_a (
    .clk        (clk_ctl),
    .enable     (build_select ? sweep_int_re : build_int_we),
    .write      (!build_select && build_int_we),
    .address    (build_select ? sweep_int_addr : build_int_addr),
    .write_data (build_int_wdata),
    .read_data  (int_a_rdata)
  );

  dnu_sram_256x64 u_int_b (
    .clk        (clk_ctl),
    .enable     (build_select ? build_int_we : sweep_int_re),
    .write      (build_select && build_int_we),
    .address    (build_select ? build_int_addr : sweep_int_addr),
    .write_data (build_int_wdata),
    .read_data  (int_b_rdata)
  );

  dnu_sram_256x128 u_stk_a (
    .clk        (clk_ctl),
    .enable     (build_select ? sweep_row_re : build_row_we),
    .write      (!build_select && build_row_we),
    .address    (build_select ? sweep_row_addr : build_row_addr),
    .write_data (build_row_wdata),
    .read_data  (stk_a_rdata)
  );

  dnu_sram_256x128 u_stk_b (
    .clk        (clk_ctl),
    .enable     (build_select ? build_row_we : sweep_row_re),
    .write      (build_select && build_row_we),
    .address    (build_select ? build_row_addr : sweep_row_addr),
    .write_data (build_row_wdata),
    .read_data  (stk_b_rdata)
  );

  assign sweep_int_rdata = read_select ? int_a_rdata : int_b_rdata;
  assign sweep_row_rdata = read_select ? stk_a_rdata : stk_b_rdata;

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  logic     room;
  logic     step_ready;
  present_t present;

  assign step_ready = pending_steps != '0;

  dnu_sweep u_sweep (
    .clk             (clk_ctl),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (swap),
    .count           (build_count),
    .line_words      (build_line_words),
    .last_read       (sweep_last_read),
    .active          (sweep_active),
    .int_re          (sweep_int_re),
    .int_addr        (sweep_int_addr),
    .int_rdata       (sweep_int_rdata),
    .row_re          (sweep_row_re),
    .row_addr        (sweep_row_addr),
    .row_rdata       (sweep_row_rdata),
    .step_ready      (step_ready),
    .line_closed     (build_closed),
    .room            (room),
    .present         (present)
  );

  // --------------------------------------------------------------------------
  // Fan-out copies, one for each pair of resolvers
  // --------------------------------------------------------------------------
  present_t present_copy [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : copy
    dnu_present_copy u_copy (
      .clk         (clk_ctl),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .present_in  (present),
      .present_out (present_copy[c])
    );
  end

  // --------------------------------------------------------------------------
  // Resolvers and word assembly
  // --------------------------------------------------------------------------
  logic [RESOLVERS-1:0]  pixel_valid;
  logic [WORD_BITS-1:0]  word_data;

  for (genvar i = 0; i < RESOLVERS; i++) begin : resolver
    dnu_resolver #(
      .PIXEL (i)
    ) u_resolver (
      .clk         (clk_res),
      .rst_n       (rst_res_n),
      .scan_en     (scan_en),
      .present     (present_copy[i / 2]),
      .first_clear (build_start),
      .first_shape (first_shape),
      .valid       (pixel_valid[i]),
      .dose        (word_data[PIXEL_BITS*i +: PIXEL_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------
  logic word_valid;
  logic word_full;

  dnu_out_fifo u_out_fifo (
    .clk       (clk_ctl),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (pixel_valid[0]),
    .push_data (word_data),
    .pop       (out_pop_q),
    .valid     (word_valid),
    .full      (word_full),
    .head      (out_data)
  );

  // --------------------------------------------------------------------------
  // Room: words finished by the sweep and not yet popped
  // --------------------------------------------------------------------------
  logic                        word_finished;
  logic [OUTSTANDING_BITS-1:0] outstanding;

  assign word_finished = present.valid && present.last;
  assign room          = (outstanding + OUTSTANDING_BITS'(word_finished)) < OUTSTANDING_BITS'(OUT_FIFO_DEPTH);

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(word_finished) - OUTSTANDING_BITS'(out_pop_q);
    end
  end

  // --------------------------------------------------------------------------
  // Early word pulse, timed so the word is in the FIFO six cycles later
  // --------------------------------------------------------------------------
  logic [OUT_WORD_DELAY-1:0] word_delay;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      word_delay <= '0;
    end else begin
      word_delay <= OUT_WORD_DELAY'({word_delay, word_finished});
    end
  end

  assign out_word = word_delay[OUT_WORD_DELAY-1];

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------
  logic line_open;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (swap) begin
      line_open <= 1'b0;
    end else if (record_pop) begin
      line_open <= 1'b1;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      step_building      <= 1'b0;
      step_sweeping      <= 1'b0;
      stat_order_drop    <= 1'b0;
      stat_capacity_drop <= 1'b0;
      stat_overlap_drop  <= 1'b0;
    end else begin
      step_building      <= line_open && !build_done;
      step_sweeping      <= sweep_active;
      stat_order_drop    <= order_drop;
      stat_capacity_drop <= capacity_drop;
      stat_overlap_drop  <= overlap_drop;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  if (OUT_WORD_DELAY < 1) begin : check_out_word_delay
    $error("resolver pipeline too short for the early word pulse");
  end

  logic checks_armed;

  dnu_reset_seen u_checks_armed (
    .clk     (clk_ctl),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seen    (checks_armed)
  );

  // The resolvers read the word 0 totals three cycles after the sweep presents
  // a preloaded bundle
  logic [1:0] totals_read;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      totals_read <= '0;
    end else begin
      totals_read <= {totals_read[0], present.valid && present.preloaded};
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (rst_n && checks_armed) begin
      assert (!(out_pop_q && !word_valid))
        else $error("pop of an empty output FIFO");
      assert (!(pixel_valid[0] && word_full))
        else $error("push into a full output FIFO");
      assert (!(pixel_valid != '0 && pixel_valid != '1))
        else $error("resolvers out of step");
      assert (!(in_valid_q && record_full))
        else $error("record pushed into a full input FIFO");
      assert (!(step_go_q && pending_steps == '1))
        else $error("pending step count overflow");
      assert (!(build_start && ((present.valid && present.preloaded) || totals_read != '0)))
        else $error("word 0 totals cleared before the resolvers read them");
    end
  end

endmodule
