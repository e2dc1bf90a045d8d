// ============================================================================
// tb_aligner.sv : aligner and lane output registers testbench
// ============================================================================
`timescale 1ns / 1ps

// Output side of one partition: out_word six cycles ahead of the word,
// the head word registered like the output queue's own
module tb_lane_model
  import dnu_pkg::*;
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
      out_data <= {8'(LANE), 72'(fifo[0])};
    end else begin
      out_data <= 'x;
    end
  end

endmodule

module tb_aligner;
  import dnu_pkg::*;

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
  int                               rate [BANDS];
  int                               lane_errors [BANDS];
  int                               errors;

  // ==========================================================================
  // Units under test and lane models
  // ==========================================================================
  dnu_aligner u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .rst_lane_n   ({BANDS{rst_n}}),
    .out_word     (out_word),
    .out_pop      (out_pop),
    .pix_credit   (pix_credit),
    .pix_valid    (pix_valid),
    .credit_load  (credit_load),
    .credit_init  (credit_init),
    .credit_count (credit_count),
    .credit_error (credit_error),
    .credits_home (credits_home),
    .busy         (busy)
  );

  for (genvar lane = 0; lane < BANDS; lane++) begin : g_lane
    dnu_lane_output u_lane_output (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (1'b0),
      .out_pop  (out_pop[lane]),
      .out_data (out_data[lane]),
      .pix_lane (pix_data[WORD_BITS*lane +: WORD_BITS])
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
      if (pix_valid) begin
        for (int lane = 0; lane < BANDS; lane++) begin
          logic [WORD_BITS-1:0] word;
          word = pix_data[WORD_BITS*lane +: WORD_BITS];
          if (word !== {8'(lane), 72'(expected_index)}) begin
            $error("word %0d: lane %0d carries %h", expected_index, lane, word);
            errors++;
          end
        end
        expected_index++;
        words++;
        held++;
        if (held > credit_init) begin
          $error("blanker holds %0d words, above its %0d credits", held, credit_init);
          errors++;
        end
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
    credit_errors_seen = 0;
    extra_credit       = 0;
    drain_percent      = 100;
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 0;
    end

    // Lanes at different rates, prompt blanker. The first reset lasts ten
    // cycles, because the checks count reset cycles only from the seventh edge.
    start(16, 10);
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 15 + 17 * b;
    end
    repeat (3000) @(negedge clk);
    drain("different rates");
    $display("different rates: %0d words aligned", words);

    // Equal full rate: one word a cycle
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

    // Slow blanker with few credits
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
    drain_percent = 30;
    for (int b = 0; b < BANDS; b++) begin
      rate[b] = 60;
    end
    repeat (2000) @(negedge clk);
    drain("lower limit");
    reload(40);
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
    $display("%0d words in all", words);
    if (errors == 0) begin
      $display("PASS tb_aligner");
    end else begin
      $error("FAIL tb_aligner with %0d errors", errors);
    end
    $finish;
  end

endmodule
