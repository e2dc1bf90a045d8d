// ============================================================================
// dnu_aligner.sv : pops the six lanes together under pixel credits
// ============================================================================
module dnu_aligner
  import dnu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [BANDS-1:0]      rst_lane_n,
  input  logic                  rst_valid_n,

  // Lanes
  input  logic [BANDS-1:0]      out_word,
  output logic [BANDS-1:0]      out_pop,

  // Pixel link
  input  logic                  pix_credit,
  output logic                  pix_valid,
  input  logic [BANDS-1:0]      lane_clamped,
  output logic                  word_clamped,

  // Credit limit, taken at each load of the working configuration
  input  logic                  credit_load,
  input  logic [7:0]            credit_init,
  output logic [8:0]            credit_count,
  output logic                  credit_error,
  output logic                  credits_home,
  output logic                  busy
);

  // ==========================================================================
  // Word announcements, two stages
  // ==========================================================================
  // The stages next to each lane reset with that lane
  logic [BANDS-1:0] word_stage;
  logic [BANDS-1:0] word_arrive;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (!rst_lane_n[b]) begin
        word_stage[b] <= 1'b0;
      end else begin
        word_stage[b] <= out_word[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_arrive <= '0;
    end else begin
      word_arrive <= word_stage;
    end
  end

  // ==========================================================================
  // Credit return, two stages
  // ==========================================================================
  logic credit_stage;
  logic credit_arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage  <= 1'b0;
      credit_arrive <= 1'b0;
    end else begin
      credit_stage  <= pix_credit;
      credit_arrive <= credit_stage;
    end
  end

  // ==========================================================================
  // Words sent, two stages
  // ==========================================================================
  // pix_valid through stages like the credit's, so that each returned credit
  // meets the words that were on the port in its own cycle
  logic sent_stage;
  logic sent_arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_stage  <= 1'b0;
      sent_arrive <= 1'b0;
    end else begin
      sent_stage  <= pix_valid;
      sent_arrive <= sent_stage;
    end
  end

  // ==========================================================================
  // Pop decision
  // ==========================================================================
  // A word announced in this cycle counts at once, so that the pop register
  // is the third of the six flops between out_word and the partition's pop.
  logic [4:0]        word_count [BANDS];
  logic [BANDS-1:0]  word_ready;
  logic [7:0]        credit_limit;
  logic [7:0]        credits;
  logic [7:0]        words_out;
  logic              credit_ready;
  logic              pop;
  logic              credit_accept;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      word_ready[b] = (word_count[b] != 5'd0) | word_arrive[b];
    end
  end

  assign pop           = (&word_ready) & credit_ready;
  // A credit is taken only for a word on the port, sent in its own cycle or
  // earlier and not yet returned.  The word of a pop still on its way holds
  // no credit at the port, so the pop counter cannot judge a credit.
  assign credit_accept = credit_arrive & (sent_arrive | (words_out != 8'd0));

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (!rst_n) begin
        word_count[b] <= 5'd0;
      end else begin
        word_count[b] <= word_count[b] + 5'(word_arrive[b]) - 5'(pop);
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
        assert (!(word_arrive[b] && !pop && word_count[b] == 5'(OUT_FIFO_DEPTH)))
          else $error("lane %0d announced more words than its output queue holds", b);
      end
      assert (!(sent_arrive && !credit_accept && words_out == credit_limit))
        else $error("a word was sent with every credit of the limit in use");
      assert (credit_ready == (credits != 8'd0))
        else $error("the credit flag disagrees with the credit count");
    end
  end

  // ==========================================================================
  // Pixel credits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits      <= 8'd0;
      words_out    <= 8'd0;
      credit_limit <= 8'd0;
      credit_error <= 1'b0;
    end else if (credit_load) begin
      credits      <= credit_init;
      words_out    <= 8'd0;
      credit_limit <= credit_init;
      credit_error <= credit_arrive;
    end else begin
      credits      <= credits + 8'(credit_accept) - 8'(pop);
      words_out    <= words_out + 8'(sent_arrive) - 8'(credit_accept);
      credit_error <= credit_arrive & !credit_accept;
    end
  end

  assign credit_count = {1'b0, credits};

  // Whether a credit is held, one register beside the pop.  It takes only
  // the count's low range from the count, so that the pop and the count
  // are each one wire apart within a cycle, not a round trip.
  logic credits_many;
  logic credits_one;

  assign credits_many = credits > 8'd1;
  assign credits_one  = credits == 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ready <= 1'b0;
    end else if (credit_load) begin
      credit_ready <= credit_init != 8'd0;
    end else begin
      credit_ready <= credits_many | (credits_one & !(pop & !credit_accept)) | (credit_accept & !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_home <= 1'b1;
    end else begin
      credits_home <= credits == credit_limit;
    end
  end

  // ==========================================================================
  // Pop stages
  // ==========================================================================
  // Pop register, then two stages to every lane; pix_valid follows through
  // three more to meet the lane output registers.
  logic              pop_register;
  logic [BANDS-1:0]  pop_stage;
  logic [2:0]        valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_register <= 1'b0;
      pop_stage    <= '0;
      valid_stage  <= '0;
    end else begin
      pop_register <= pop;
      pop_stage    <= {BANDS{pop_register}};
      valid_stage  <= {valid_stage[1:0], pop_register};
    end
  end

  // pix_valid resets straight from the synchronizer, two edges ahead of the
  // stages behind it, so that it is low before a reset of the minimum length
  // ends and no word of the old stream follows the pin's rise
  always_ff @(posedge clk) begin
    if (!rst_valid_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= valid_stage[2];
    end
  end

  // Clamp flag of the lanes' word, a cycle behind it on the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_clamped <= 1'b0;
    end else begin
      word_clamped <= |lane_clamped;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (!rst_lane_n[b]) begin
        out_pop[b] <= 1'b0;
      end else begin
        out_pop[b] <= pop_stage[b];
      end
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|word_ready) | (|word_stage) | pop_register | (|pop_stage) | (|out_pop) | (|valid_stage) | pix_valid;
    end
  end

endmodule
