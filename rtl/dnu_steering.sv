// ============================================================================
// dnu_steering.sv : steers records to bands and completes steps
// ============================================================================
module dnu_steering
  import dnu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [9:0]            cfg_line_words,

  // Next beat of the record input
  input  logic                  next_valid,
  input  logic [127:0]          next_beat,
  output logic                  next_take,

  // Credits returned by the partitions
  input  logic [BANDS-1:0]      in_credit,

  // Record bus stage 1
  output logic [BANDS-1:0]      lane_valid,
  output record_t [BANDS-1:0]   lane_record,
  output logic                  step_go,

  // Events
  output logic [1:0]            step_drops,
  output logic [2:0]            closes,
  output logic                  busy
);

  localparam logic [15:0] HALF_STRIPE = 16'(STRIPE_LINES / 2);

  // ==========================================================================
  // Step bounds
  // ==========================================================================
  // On the ring of 65532 lines, a line at distance 0..5 above the base is in
  // the current step, 6..32765 in a later one, and the rest in an earlier one.
  // earlier_start is the base plus 32766 on the ring, so three compares decide.
  logic [15:0] base_line;
  logic [15:0] next_base;
  logic [15:0] earlier_start;
  logic        wrapped;
  logic        bounds_update;

  function automatic logic [1:0] step_class(input logic [15:0] line,
                                            input logic [15:0] base,
                                            input logic [15:0] next,
                                            input logic [15:0] earlier,
                                            input logic        wrap);
    logic above_base;
    logic above_next;
    logic above_earlier;
    logic current;
    logic later;
    above_base    = line >= base;
    above_next    = line >= next;
    above_earlier = line >= earlier;
    current       = above_base & !above_next;
    if (wrap) begin
      later = above_next | !above_earlier;
    end else begin
      later = above_next & !above_earlier;
    end
    return {later, current};
  endfunction

  // ==========================================================================
  // Decode of the next beat
  // ==========================================================================
  logic [16:0]          line_length;
  record_t [1:0]        next_record;
  logic    [1:0][5:0]   next_band;
  logic    [1:0]        next_meaningful;
  logic    [1:0]        next_invalid;
  logic    [1:0][2:0]   next_band_index;
  logic    [1:0][1:0]   next_class;

  always_ff @(posedge clk) begin
    line_length <= 17'(cfg_line_words) * 17'(WORD_UNITS);
  end

  assign next_record = next_beat;

  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    logic [5:0] band;

    dnu_slot_decode u_decode (
      .record       (next_record[slot]),
      .line_length  (line_length),
      .band         (band),
      .meaningful   (next_meaningful[slot]),
      .invalid_line (next_invalid[slot])
    );

    // An empty slot carries no band, so it never competes for one
    assign next_band[slot] = band & {6{next_meaningful[slot]}};

    assign next_band_index[slot][0] = band[1] | band[3] | band[5];
    assign next_band_index[slot][1] = band[2] | band[3];
    assign next_band_index[slot][2] = band[4] | band[5];

    assign next_class[slot] = step_class(next_record[slot].line, base_line, next_base, earlier_start, wrapped);
  end

  // ==========================================================================
  // Head register
  // ==========================================================================
  // The head beat waits here decoded. Its step class is worked out again in
  // every cycle, and is not used in the cycle after the bounds change.
  logic                 head_valid;
  logic                 head_pop;
  logic                 head_clk;
  record_t [1:0]        head_record;
  logic    [1:0][5:0]   head_band;
  logic    [1:0]        head_meaningful;
  logic    [1:0]        head_invalid;
  logic    [1:0][2:0]   head_band_index;
  logic    [1:0][1:0]   head_class;
  logic    [1:0][1:0]   head_class_again;
  logic                 class_fresh;

  assign next_take = next_valid & (!head_valid | head_pop);

  dnu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (next_take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record     <= next_record;
    head_band       <= next_band;
    head_meaningful <= next_meaningful;
    head_invalid    <= next_invalid;
    head_band_index <= next_band_index;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_class
    assign head_class_again[slot] = step_class(head_record[slot].line, base_line, next_base, earlier_start, wrapped);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      class_fresh <= 1'b0;
      head_class  <= '0;
    end else begin
      head_valid  <= next_take | (head_valid & !head_pop);
      class_fresh <= !bounds_update;
      head_class  <= next_take ? next_class : head_class_again;
    end
  end

  // ==========================================================================
  // Step state
  // ==========================================================================
  logic              have_step;
  logic              complete;
  logic [BANDS-1:0]  seen;
  logic              slot0_done;
  logic              act;

  assign act = head_valid & class_fresh;

  // ==========================================================================
  // Credits
  // ==========================================================================
  logic [4:0]        credit [BANDS];
  logic [BANDS-1:0]  credit_ok;
  logic [BANDS-1:0]  credit_home;
  logic [BANDS-1:0]  lane_valid_next;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      credit_ok[b]   = credit[b] != 5'd0;
      credit_home[b] = credit[b] == 5'(IN_FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (!rst_n) begin
        credit[b] <= 5'(IN_FIFO_DEPTH);
      end else begin
        credit[b] <= credit[b] + 5'(in_credit[b]) - 5'(lane_valid_next[b]);
      end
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
      for (int b = 0; b < BANDS; b++) begin
        assert (!(in_credit[b] && !lane_valid_next[b] && credit[b] == 5'(IN_FIFO_DEPTH)))
          else $error("band %0d returned a credit it does not owe", b);
      end
    end
  end

  // ==========================================================================
  // Primary slot
  // ==========================================================================
  // The primary slot is slot 0, or slot 1 once slot 0 has been handled.
  // It follows every rule, including a step change and the closes.
  record_t           primary;
  logic [BANDS-1:0]  primary_band;
  logic              primary_meaningful;
  logic              primary_invalid;
  logic              primary_current;
  logic              primary_later;
  logic [2:0]        primary_band_index;

  assign primary            = slot0_done ? head_record[1]     : head_record[0];
  assign primary_band       = slot0_done ? head_band[1]       : head_band[0];
  assign primary_meaningful = slot0_done ? head_meaningful[1] : head_meaningful[0];
  assign primary_invalid    = slot0_done ? head_invalid[1]    : head_invalid[0];
  assign primary_current    = slot0_done ? head_class[1][0]   : head_class[0][0];
  assign primary_later      = slot0_done ? head_class[1][1]   : head_class[0][1];
  assign primary_band_index = slot0_done ? head_band_index[1] : head_band_index[0];

  logic primary_in_stripe;
  logic primary_earlier;
  logic primary_seen;
  logic primary_drop;
  logic primary_new_step;
  logic primary_open;
  logic primary_close;
  logic primary_send;
  logic primary_done;
  logic close_go;

  assign primary_in_stripe = primary_meaningful & !primary_invalid;
  assign primary_earlier   = !primary_current & !primary_later;
  assign primary_seen      = |(primary_band & seen);
  assign primary_drop      = primary_meaningful &
                             (primary_invalid |
                              (have_step & primary_earlier) |
                              (have_step & primary_current & primary_seen));
  assign primary_new_step  = primary_in_stripe & (!have_step | (primary_later & complete));
  assign primary_open      = primary_in_stripe & have_step & primary_current & !primary_seen;
  assign primary_close     = primary_in_stripe & have_step & primary_later & !complete;
  assign primary_send      = act & (primary_new_step | primary_open) & |(primary_band & credit_ok);
  assign primary_done      = act & (!primary_meaningful | primary_drop | primary_send);

  // Closes go out together, only when every open band has a credit
  assign close_go          = act & primary_close & (&(seen | credit_ok));

  // ==========================================================================
  // Secondary slot
  // ==========================================================================
  // Slot 1 shares the cycle with slot 0 when slot 0 is handled without a step
  // change and slot 1 stays in the current step on another band.
  logic secondary_try;
  logic secondary_in_stripe;
  logic secondary_seen;
  logic secondary_current;
  logic secondary_earlier;
  logic secondary_drop;
  logic secondary_send;
  logic secondary_done;

  assign secondary_try       = act & !slot0_done & primary_done & !primary_new_step;
  assign secondary_in_stripe = head_meaningful[1] & !head_invalid[1];
  assign secondary_seen      = |(head_band[1] & seen);
  assign secondary_current   = secondary_in_stripe & have_step & head_class[1][0];
  assign secondary_earlier   = !head_class[1][0] & !head_class[1][1];
  assign secondary_drop      = head_meaningful[1] &
                               (head_invalid[1] |
                                (have_step & secondary_earlier) |
                                (secondary_current & secondary_seen));
  assign secondary_send      = secondary_try & secondary_current & !secondary_seen &
                               |(head_band[1] & credit_ok) &
                               !(|(head_band[1] & head_band[0]));
  assign secondary_done      = secondary_try & (!head_meaningful[1] | secondary_drop | secondary_send);

  assign head_pop = slot0_done ? primary_done : (primary_done & secondary_done);

  // ==========================================================================
  // Step update
  // ==========================================================================
  logic [BANDS-1:0]  last_bands;
  logic [BANDS-1:0]  seen_next;
  logic              step_complete;
  logic              primary_wrapped;
  logic [15:0]       primary_base;
  logic [15:0]       primary_next_base;
  logic [15:0]       primary_earlier_start;

  assign last_bands = ((primary_send & primary.last) ? primary_band : '0) |
                      ((secondary_send & head_record[1].last) ? head_band[1] : '0);
  assign seen_next     = seen | last_bands;
  assign step_complete = !complete & !primary_new_step & (&seen_next);
  assign bounds_update = close_go | (primary_send & primary_new_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_step  <= 1'b0;
      complete   <= 1'b0;
      seen       <= '0;
      slot0_done <= 1'b0;
    end else begin
      if (close_go) begin
        complete <= 1'b0;
        seen     <= '0;
      end else if (primary_send & primary_new_step) begin
        have_step <= 1'b1;
        complete  <= 1'b0;
        seen      <= primary.last ? primary_band : '0;
      end else begin
        seen <= seen_next;
        if (step_complete) begin
          complete <= 1'b1;
        end
      end
      if (head_pop) begin
        slot0_done <= 1'b0;
      end else if (primary_done & !slot0_done) begin
        slot0_done <= 1'b1;
      end
    end
  end

  // New bounds straight from the line, with the band folded into constants
  assign primary_base          = primary.line - 16'(primary_band_index);
  assign primary_next_base     = primary.line + (16'd6 - 16'(primary_band_index));
  assign primary_wrapped       = {1'b0, primary.line} >= (17'(HALF_STRIPE) + 17'(primary_band_index));
  assign primary_earlier_start = primary_wrapped ?
                                 primary.line - (HALF_STRIPE + 16'(primary_band_index)) :
                                 primary.line + (HALF_STRIPE - 16'(primary_band_index));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_line     <= '0;
      next_base     <= 16'd6;
      earlier_start <= HALF_STRIPE;
      wrapped       <= 1'b0;
    end else if (bounds_update) begin
      base_line     <= primary_base;
      next_base     <= primary_next_base;
      earlier_start <= primary_earlier_start;
      wrapped       <= primary_wrapped;
    end
  end

  // ==========================================================================
  // Record bus stage 1
  // ==========================================================================
  logic        lane_clk;
  logic [2:0]  open_count;
  logic [15:0] close_line [BANDS];

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      lane_valid_next[b] = (close_go & !seen[b]) |
                           (primary_send & primary_band[b]) |
                           (secondary_send & head_band[1][b]);
    end
  end

  always_comb begin
    open_count = 3'd0;
    for (int b = 0; b < BANDS; b++) begin
      open_count = open_count + 3'(!seen[b]);
    end
  end

  // Lines of the closing records; they lag the bounds by one cycle, in which
  // no record moves
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      close_line[b] <= base_line + 16'(b);
    end
  end

  dnu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // A closing record carries no shape, the last flag and its band's line
  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (primary_close) begin
        lane_record[b]      <= '0;
        lane_record[b].line <= close_line[b];
        lane_record[b].last <= 1'b1;
      end else if (!slot0_done & head_band[0][b]) begin
        lane_record[b] <= head_record[0];
      end else begin
        lane_record[b] <= head_record[1];
      end
    end
  end

  // Busy also covers records that a partition has not yet taken and a step
  // that is still open, because the working configuration may change only
  // between steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      step_go    <= 1'b0;
      step_drops <= 2'd0;
      closes     <= 3'd0;
      busy       <= 1'b0;
    end else begin
      lane_valid <= lane_valid_next;
      step_go    <= close_go | step_complete;
      step_drops <= 2'(act & primary_drop) + 2'(secondary_try & secondary_drop);
      closes     <= close_go ? open_count : 3'd0;
      busy       <= next_valid | head_valid | (|lane_valid) | !(&credit_home) | (have_step & !complete);
    end
  end

endmodule
