// ============================================================================
// tb_aligner.sv : aligner and lane output registers testbench
// ============================================================================
`timescale 1ns / 1ps

// Word of a lane by its index. Each pixel's multiplier is odd, so over any
// 1024 words in a row a pixel takes every dose once.
package tb_aligner_words;
  import dnu_pkg::*;

  function automatic logic [PIXEL_BITS-1:0] pixel_dose(int lane, int index, int pixel);
    return PIXEL_BITS'(index * (2 * pixel + 1) * 97 + lane * 211 + pixel * 59);
  endfunction

  function automatic logic [WORD_BITS-1:0] lane_word(int lane, int index);
    logic [WORD_BITS-1:0] word;
    for (int pixel = 0; pixel < RESOLVERS; pixel++) begin
      word[PIXEL_BITS*pixel +: PIXEL_BITS] = pixel_dose(lane, index, pixel);
    end
    return word;
  endfunction
endpackage

// Output side of one partition: out_word six cycles ahead of the word,
// the head word registered like the output queue's own
module tb_lane_model
  import dnu_pkg::*;
  import tb_aligner_words::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  int                    rate,
  output logic                  out_word,
  output logic [WORD_BITS-1:0]  out_data,
  input  logic                  out_pop,
  output int                    errors
);

  int   cycle;
  int   outstanding;
  int   next_index;
  int   fifo [$];
  int   flight [$];
  int   flight_time [$];
  logic pop_register;

  initial begin
    errors = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      outstanding = 0;
      next_index  = 0;
      fifo.delete();
      flight.delete();
      flight_time.delete();
      pop_register <= 1'b0;
      out_word     <= 1'b0;
    end else begin
      if (pop_register) begin
        if (fifo.size() == 0) begin
          $error("lane %0d popped while its output queue is empty", LANE);
          errors++;
        end else begin
          void'(fifo.pop_front());
          outstanding--;
        end
      end
      pop_register <= out_pop;
      while (flight.size() > 0 && flight_time[0] <= cycle) begin
        fifo.push_back(flight.pop_front());
        void'(flight_time.pop_front());
      end
      if (outstanding < OUT_FIFO_DEPTH && $urandom_range(1, 100) <= rate) begin
        out_word <= 1'b1;
        flight.push_back(next_index);
        flight_time.push_back(cycle + 6);
        next_index++;
        outstanding++;
      end else begin
        out_word <= 1'b0;
      end
    end
    if (fifo.size() > 0) begin
      out_data <= lane_word(LANE, fifo[0]);
    end else begin
      out_data <= 'x;
    end
  end

endmodule

module tb_aligner;
  import dnu_pkg::*;
  import tb_aligner_words::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                             rst_n;
  logic [BANDS-1:0]                 out_word;
  logic [BANDS-1:0]                 out_pop;
  logic [BANDS-1:0][WORD_BITS-1:0]  out_data;
  logic                             pix_credit;
  logic                             pix_valid;
  logic [BANDS*WORD_BITS-1:0]       pix_data;
  logic                             credit_load;
  logic [7:0]                       credit_init;
  logic [8:0]                       credit_count;
  logic                             credit_error;
  logic                             credits_home;
  logic                             busy;
  logic [BANDS-1:0]                 lane_clamped;
  logic                             word_clamped;
  logic [PIXEL_BITS-1:0]            lower_limit;
  logic [PIXEL_BITS-1:0]            upper_limit;
  int                               rate [BANDS];
  int                               lane_errors [BANDS];
  int                               errors;

  // ==========================================================================
  // Units under test and lane models
  // ==========================================================================
  // Lanes 0 to 2 take the lower copy of the working limit, 3 to 5 the upper,
  // as at the top
  dnu_aligner u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .rst_lane_n   ({BANDS{rst_n}}),
    .rst_valid_n  (rst_n),
    .out_word     (out_word),
    .out_pop      (out_pop),
    .pix_credit   (pix_credit),
    .pix_valid    (pix_valid),
    .lane_clamped (lane_clamped),
    .word_clamped (word_clamped),
    .credit_load  (credit_load),
    .credit_init  (credit_init),
    .credit_count (credit_count),
    .credit_error (credit_error),
    .credits_home (credits_home),
    .busy         (busy)
  );

  for (genvar lane = 0; lane < BANDS; lane++) begin : g_lane
    dnu_lane_output u_lane_output (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .out_pop    (out_pop[lane]),
      .out_data   (out_data[lane]),
      .dose_limit (lane < BANDS/2 ? lower_limit : upper_limit),
      .pix_lane   (pix_data[WORD_BITS*lane +: WORD_BITS]),
      .clamped    (lane_clamped[lane])
    );

    tb_lane_model #(.LANE(lane)) u_model (
      .clk      (clk),
      .rst_n    (rst_n),
      .rate     (rate[lane]),
      .out_word (out_word[lane]),
      .out_data (out_data[lane]),
      .out_pop  (out_pop[lane]),
      .errors   (lane_errors[lane])
    );
  end

  // ==========================================================================
  // Blanker model
  // ==========================================================================
  int  held;
  int  drain_percent;
  int  expected_index;
  int  words;
  int  credit_errors_seen;
  bit  extra_credit;
  logic [8:0] credit_limit;
  logic [8:0] credit_limit_previous;
  logic [8:0] credit_count_previous;
  bit         checked_previous;
  bit         clamp_due;
  int         words_clamped;
  int         pixels_at_limit;

  // The limit as the aligner holds it, and the values of the cycle before
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_limit <= '0;
    end else if (credit_load) begin
      credit_limit <= 9'(credit_init);
    end
  end

  always @(negedge clk) begin
    #0.1;
    checked_previous      = rst_n;
    credit_count_previous = credit_count;
    credit_limit_previous = credit_limit;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      // Doses under each lane's limit, then the clamp flags
      if (word_clamped !== clamp_due) begin
        $error("word_clamped %b, expected %b", word_clamped, clamp_due);
        errors++;
      end
      clamp_due = 1'b0;
      if (pix_valid) begin
        for (int lane = 0; lane < BANDS; lane++) begin
          logic [WORD_BITS-1:0]  word;
          logic [WORD_BITS-1:0]  expected;
          logic [PIXEL_BITS-1:0] limit;
          logic [PIXEL_BITS-1:0] dose;
          bit                    over;
          word  = pix_data[WORD_BITS*lane +: WORD_BITS];
          limit = (lane < BANDS/2) ? lower_limit : upper_limit;
          over  = 1'b0;
          for (int pixel = 0; pixel < RESOLVERS; pixel++) begin
            dose = pixel_dose(lane, expected_index, pixel);
            expected[PIXEL_BITS*pixel +: PIXEL_BITS] = (dose > limit) ? limit : dose;
            if (dose > limit) begin
              over = 1'b1;
            end
            if (dose == limit) begin
              pixels_at_limit++;
            end
          end
          if (word !== expected) begin
            $error("word %0d: lane %0d carries %h, expected %h under limit %0d", expected_index, lane, word,
                   expected, limit);
            errors++;
          end
          if (lane_clamped[lane] !== over) begin
            $error("word %0d: lane %0d clamp flag %b, expected %b", expected_index, lane, lane_clamped[lane], over);
            errors++;
          end
          clamp_due |= over;
        end
        if (clamp_due) begin
          words_clamped++;
        end
        expected_index++;
        words++;
        held++;
        if (held > credit_init) begin
          $error("blanker holds %0d words, above its %0d credits", held, credit_init);
          errors++;
        end
      end else if (lane_clamped !== '0) begin
        $error("lane clamp flags %b without a word", lane_clamped);
        errors++;
      end
      if (credit_error) begin
        credit_errors_seen++;
      end
      if (checked_previous && credits_home !== (credit_count_previous == credit_limit_previous)) begin
        $error("credits_home %b with %0d of %0d credits", credits_home, credit_count_previous, credit_limit_previous);
        errors++;
      end
      if (extra_credit) begin
        pix_credit   <= 1'b1;
        extra_credit = 0;
      end else if (held > 0 && $urandom_range(1, 100) <= drain_percent) begin
        held--;
        pix_credit <= 1'b1;
      end else begin
        pix_credit <= 1'b0;
      end
    end else begin
      clamp_due = 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic start(int init, int reset_length = 4);
    rst_n       = 1'b0;
    credit_load = 1'b0;
    pix_credit  = 1'b0;
    credit_init = 8'(init);
    held           = 0;
    expected_index = 0;
    repeat (reset_length) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    reload(init);
  endtask

  // Load of a new limit, which the top makes only with every credit home
  task automatic reload(int init);
    credit_init  = 8'(init);
    credit_load  = 1'b1;
    @(negedge clk);
    credit_load  = 1'b0;
  endtask

  // New working limits, which the top loads only with the block idle
  task automatic set_limits(int lower, int upper);
    lower_limit = PIXEL_BITS'(lower);
    upper_limit = PIXEL_BITS'(upper);
  endtask

  task automatic drain(string phase);
    drain_percent = 100;
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 0;
    end
    repeat (100) @(negedge clk);
    if (credit_count != 9'(credit_init)) begin
      $error("%s: %0d credits held after the drain, expected %0d", phase, credit_count, credit_init);
      errors++;
    end
  endtask

  initial begin
    int started;
    errors             = 0;
    words              = 0;
    words_clamped      = 0;
    pixels_at_limit    = 0;
    credit_errors_seen = 0;
    extra_credit       = 0;
    drain_percent      = 100;
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 0;
    end

    // Lanes at different rates, prompt blanker, no dose above the limit. The
    // first reset lasts ten cycles, because the checks count reset cycles
    // only from the seventh edge.
    set_limits(10'h3FF, 10'h3FF);
    start(16, 10);
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 15 + 17 * b;
    end
    repeat (3000) @(negedge clk);
    drain("different rates");
    $display("different rates: %0d words aligned", words);
    if (words_clamped != 0) begin
      $error("%0d words clamped under the limit 0x3FF", words_clamped);
      errors++;
    end

    // Equal full rate: one word a cycle, a different limit in each half
    set_limits(512, 700);
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 100;
    end
    started = words;
    repeat (1000) @(negedge clk);
    $display("full rate: %0d words in 1000 cycles", words - started);
    if (words - started < 990) begin
      $error("full rate below one word a cycle");
      errors++;
    end
    drain("full rate");

    // Slow blanker with few credits, every dose 0
    set_limits(0, 0);
    start(3);
    drain_percent = 20;
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 40 + 10 * b;
    end
    repeat (3000) @(negedge clk);
    drain("few credits");

    // A credit above the limit is ignored and flagged
    credit_errors_seen = 0;
    extra_credit = 1;
    repeat (20) @(negedge clk);
    if (credit_errors_seen != 1) begin
      $error("extra credit flagged %0d times, expected once", credit_errors_seen);
      errors++;
    end
    if (credit_count != 9'(credit_init)) begin
      $error("extra credit changed the count to %0d", credit_count);
      errors++;
    end

    // A new limit loaded with every credit home, lower and then higher
    if (credits_home !== 1'b1) begin
      $error("credits_home low with every credit home");
      errors++;
    end
    reload(2);
    set_limits(1, 1022);
    drain_percent = 30;
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 60;
    end
    repeat (2000) @(negedge clk);
    drain("lower limit");
    reload(40);
    set_limits(1023, 300);
    drain_percent = 40;
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 50 + 5 * b;
    end
    repeat (2000) @(negedge clk);
    drain("higher limit");
    $display("reloaded limits: %0d words in all", words);

    // Reset in mid-traffic, then a larger limit
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 70;
    end
    drain_percent = 50;
    repeat (200) @(negedge clk);
    start(200);
    set_limits(700, 512);
    if (pix_valid !== 1'b0) begin
      $error("pix_valid high after reset");
      errors++;
    end
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 30 + 12 * b;
    end
    repeat (3000) @(negedge clk);
    drain("after reset");

    for (int b = 0; b < BANDS; b++) begin
      errors += lane_errors[b];
    end
    $display("%0d words in all, %0d of them clamped, %0d doses equal to the limit", words, words_clamped,
             pixels_at_limit);
    if (words_clamped == 0 || pixels_at_limit == 0) begin
      $error("no clamped word or no dose at the limit");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_aligner");
    end else begin
      $error("FAIL tb_aligner with %0d errors", errors);
    end
    $finish;
  end

endmodule
