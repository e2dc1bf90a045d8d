// ============================================================================
// tb_steering.sv : record input, steering and record bus testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_steering;
  import dnu_pkg::*;

  localparam int LINE_WORDS  = 100;
  localparam int LINE_LENGTH = LINE_WORDS * WORD_UNITS;

  typedef int count_t [BANDS];

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                   rst_n;
  logic                   intake_enable;
  logic                   rec_valid;
  logic [127:0]           rec_data;
  logic                   rec_ready;
  logic                   next_valid;
  logic [127:0]           next_beat;
  logic                   next_take;
  logic [BANDS-1:0]       credit_return;
  logic [BANDS-1:0]       lane_valid;
  record_t [BANDS-1:0]    lane_record;
  logic                   step_go;
  logic [1:0]             step_drops;
  logic [2:0]             closes;
  logic                   busy;
  logic [BANDS-1:0]       band_valid;
  record_t [BANDS-1:0]    band_record;
  logic [BANDS-1:0]       band_step_go;
  logic [BANDS-1:0][9:0]  band_line_words;
  logic [BANDS-1:0]       band_credit;
  logic [BANDS-1:0]       building;
  logic [BANDS-1:0]       sweeping;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  dnu_record_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_intake_n  (rst_n),
    .scan_en       (1'b0),
    .intake_enable (intake_enable),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .next_valid    (next_valid),
    .next_beat     (next_beat),
    .next_take     (next_take)
  );

  dnu_steering u_steering (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_line_words  (10'(LINE_WORDS)),
    .next_valid      (next_valid),
    .next_beat       (next_beat),
    .next_take       (next_take),
    .in_credit       (credit_return),
    .lane_valid      (lane_valid),
    .lane_record     (lane_record),
    .step_go         (step_go),
    .step_drops      (step_drops),
    .closes          (closes),
    .busy            (busy)
  );

  dnu_record_bus u_bus (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .lane_valid      (lane_valid),
    .lane_record     (lane_record),
    .step_go         (step_go),
    .cfg_line_words  (10'(LINE_WORDS)),
    .band_valid      (band_valid),
    .band_record     (band_record),
    .band_step_go    (band_step_go),
    .band_line_words (band_line_words),
    .band_credit     (band_credit),
    .band_building   ('0),
    .band_sweeping   ('0),
    .credit_return   (credit_return),
    .building        (building),
    .sweeping        (sweeping)
  );

  // ==========================================================================
  // Reference model of the steering rules
  // ==========================================================================
  record_t  expected [BANDS][$];
  count_t   go_expected [$];
  count_t   sent_count;
  int       model_drops;
  int       model_closes;
  bit       model_have_step;
  int       model_step;
  bit [5:0] model_seen;
  bit       model_complete;
  logic [127:0] stimulus [$];
  int       errors;

  function automatic record_t make_record(int line, int x0, int x1, int dose, bit last);
    record_t r;
    r      = '0;
    r.line = 16'(line);
    r.x0   = 16'(x0);
    r.x1   = 16'(x1);
    r.dose = 10'(dose);
    r.prio = 4'(dose % 16);
    r.mode = dose[0];
    r.last = last;
    return r;
  endfunction

  function automatic void model_send(int band, record_t r);
    expected[band].push_back(r);
    sent_count[band]++;
  endfunction

  function automatic void model_record(record_t r);
    int band;
    int step;
    int distance;
    bit meaningful;
    meaningful = r.last || (r.x1 > r.x0 && r.x0 < LINE_LENGTH);
    if (!meaningful) begin
      return;
    end
    if (r.line >= STRIPE_LINES) begin
      model_drops++;
      return;
    end
    band = r.line % BANDS;
    step = r.line / BANDS;
    if (!model_have_step) begin
      model_have_step = 1;
      model_step      = step;
      model_seen      = '0;
      model_complete  = 0;
    end else begin
      distance = (step - model_step + STRIPE_STEPS) % STRIPE_STEPS;
      if (distance == 0) begin
        if (model_seen[band]) begin
          model_drops++;
          return;
        end
      end else if (distance < STRIPE_STEPS / 2) begin
        if (!model_complete) begin
          for (int b = 0; b < BANDS; b++) begin
            if (!model_seen[b]) begin
              model_send(b, make_record(model_step * BANDS + b, 0, 0, 0, 1));
              model_closes++;
            end
          end
          go_expected.push_back(sent_count);
        end
        model_step     = step;
        model_seen     = '0;
        model_complete = 0;
      end else begin
        model_drops++;
        return;
      end
    end
    model_send(band, r);
    if (r.last) begin
      model_seen[band] = 1;
      if (&model_seen && !model_complete) begin
        model_complete = 1;
        go_expected.push_back(sent_count);
      end
    end
  endfunction

  function automatic void add_beat(record_t first, record_t second);
    stimulus.push_back({second, first});
    model_record(first);
    model_record(second);
  endfunction

  // One record a call, paired into beats
  record_t pending_slot;
  bit      pending_full;

  function automatic void add_record(record_t r);
    if (pending_full) begin
      add_beat(pending_slot, r);
      pending_full = 0;
    end else begin
      pending_slot = r;
      pending_full = 1;
    end
  endfunction

  function automatic void flush_records();
    if (pending_full) begin
      add_beat(pending_slot, '0);
      pending_full = 0;
    end
  endfunction

  // A whole step: each listed band gets count records, the last one marked
  function automatic void add_step(int step, bit [5:0] bands, int count, bit [5:0] with_last);
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < BANDS; b++) begin
        if (bands[b]) begin
          add_record(make_record(step * BANDS + b, 16 * i, 16 * i + 40, 100 + b, (i == count - 1) && with_last[b]));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Directed stimulus
  // ==========================================================================
  task automatic build_directed();
    // First record after reset defines step 9000
    add_step(9000, 6'h3F, 3, 6'h3F);
    flush_records();

    // Two records of one band in each beat
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < BANDS; b++) begin
        add_beat(make_record(9001 * 6 + b, 32 * i, 32 * i + 8, 7, 0),
                 make_record(9001 * 6 + b, 32 * i + 16, 32 * i + 24, 8, i == 2));
      end
    end

    // After-last, earlier-step, out-of-range and empty slots in step 9002
    add_step(9002, 6'h3F, 2, 6'h04);
    add_beat(make_record(9002 * 6 + 2, 500, 600, 3, 0), make_record(9001 * 6 + 4, 10, 20, 4, 1));
    add_beat(make_record(65532, 10, 20, 1, 1), make_record(65535, 10, 20, 1, 0));
    add_beat(make_record(9002 * 6 + 3, 700, 700, 1, 0), make_record(9002 * 6 + 3, LINE_LENGTH, LINE_LENGTH + 16, 1, 0));
    add_beat('0, make_record(9002 * 6 + 3, LINE_LENGTH - 16, LINE_LENGTH + 16, 1, 0));
    add_step(9002, 6'h3B, 1, 6'h3B);
    flush_records();

    // Open bands 4 and 5 closed by step 9003
    add_step(9003, 6'h1F, 2, 6'h0F);
    flush_records();
    add_step(9004, 6'h3F, 1, 6'h3F);
    flush_records();

    // Skipped step with two open bands, first record on an open band
    add_step(9005, 6'h0C, 1, 6'h0C);
    flush_records();
    add_beat(make_record(9007 * 6 + 2, 0, 32, 9, 1), make_record(9007 * 6 + 0, 0, 32, 9, 1));
    add_step(9007, 6'h3A, 1, 6'h3A);
    flush_records();

    // Wrap from the last step of the stripe to step 0
    add_step(10921, 6'h3F, 2, 6'h3F);
    flush_records();
    add_step(0, 6'h3F, 1, 6'h3F);
    flush_records();

    // Distance 5460 is later, 5461 earlier
    add_beat(make_record(5460 * 6 + 1, 0, 16, 1, 1), make_record(5460 * 6 + 5461 * 6, 0, 16, 1, 1));
    add_beat(make_record(5460 * 6 + 3, 0, 16, 1, 0), '0);
    add_step(5460, 6'h3D, 1, 6'h3D);
    flush_records();

    // Wrap of the ring check above the half point
    add_step(5461, 6'h3F, 1, 6'h3F);
    add_step(10921, 6'h3F, 1, 6'h3F);
    add_step(5460, 6'h3F, 1, 6'h3F);
    add_step(5461 + 5460, 6'h3F, 1, 6'h3F);
    flush_records();

    // A later step after the current one completed closes nothing and sends
    // no second step_go: in the beat that completes the step, in the next
    // beat, and for a skipped step
    add_step(100, 6'h1F, 2, 6'h1F);
    add_beat(make_record(100 * 6 + 5, 0, 16, 5, 1), make_record(101 * 6 + 0, 0, 16, 6, 0));
    add_beat(make_record(101 * 6 + 0, 16, 32, 6, 1), make_record(101 * 6 + 1, 0, 16, 6, 1));
    add_beat(make_record(101 * 6 + 2, 0, 16, 6, 1), make_record(101 * 6 + 3, 0, 16, 6, 1));
    add_beat(make_record(101 * 6 + 4, 0, 16, 6, 1), make_record(101 * 6 + 5, 0, 16, 6, 1));
    add_beat(make_record(103 * 6 + 3, 0, 16, 7, 1), make_record(103 * 6 + 3, 16, 32, 7, 0));
    add_step(103, 6'h37, 1, 6'h37);
    flush_records();

    // Against that, a later step while the step is still open closes it
    add_beat(make_record(104 * 6 + 1, 0, 16, 8, 0), make_record(106 * 6 + 2, 0, 16, 8, 1));
    add_step(106, 6'h3B, 1, 6'h3B);
    flush_records();
  endtask

  // ==========================================================================
  // Random stimulus
  // ==========================================================================
  task automatic build_random(int steps);
    int step;
    int count [BANDS];
    int index [BANDS];
    int remaining;
    step = model_step;
    for (int s = 0; s < steps; s++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 80) begin
        step = (step + 1) % STRIPE_STEPS;
      end else if (choice < 90) begin
        step = (step + $urandom_range(2, 5460)) % STRIPE_STEPS;
      end else begin
        step = (step + $urandom_range(0, 1)) % STRIPE_STEPS;
      end
      remaining = 0;
      for (int b = 0; b < BANDS; b++) begin
        count[b] = $urandom_range(0, 6);
        index[b] = 0;
        remaining += count[b];
      end
      while (remaining > 0) begin
        int b;
        int pick;
        record_t r;
        b = $urandom_range(0, BANDS - 1);
        if (index[b] == count[b]) begin
          continue;
        end
        index[b]++;
        remaining--;
        r = make_record(step * BANDS + b, 20 * index[b], 20 * index[b] + $urandom_range(0, 40), $urandom_range(0, 1023),
                        index[b] == count[b] && $urandom_range(0, 9) != 0);
        pick = $urandom_range(0, 99);
        if (pick < 3) begin
          r.line = 16'($urandom_range(STRIPE_LINES, 65535));
        end else if (pick < 6) begin
          r.line = 16'((((step + STRIPE_STEPS - $urandom_range(1, 5461)) % STRIPE_STEPS) * BANDS) + b);
        end else if (pick < 9) begin
          r.x0 = 16'(LINE_LENGTH + $urandom_range(0, 100));
        end
        add_record(r);
        if ($urandom_range(0, 9) == 0) begin
          add_record('0);
        end
      end
      if ($urandom_range(0, 3) == 0) begin
        flush_records();
      end
    end
    flush_records();
  endtask

  // ==========================================================================
  // Driver, partition model and monitor
  // ==========================================================================
  int  fifo_level [BANDS];
  int  pop_percent [BANDS];
  bit  credit_next [BANDS];
  int  received [BANDS];
  int  hw_drops;
  int  hw_closes;
  int  hw_steps;
  int  accepted;
  int  cycle;
  bit  enable_random;
  bit  previous_enable;

  // The handshake is taken at the rising edge, before ready moves
  bit handshake;

  always @(posedge clk) begin
    handshake = rec_valid && rec_ready;
  end

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // Partition inputs
      for (int b = 0; b < BANDS; b++) begin
        if (band_valid[b]) begin
          record_t want;
          received[b]++;
          fifo_level[b]++;
          if (fifo_level[b] > IN_FIFO_DEPTH) begin
            $error("band %0d input queue overrun", b);
            errors++;
          end
          if (expected[b].size() == 0) begin
            $error("band %0d got an unexpected record %h", b, band_record[b]);
            errors++;
          end else begin
            want = expected[b].pop_front();
            if (band_record[b] !== want) begin
              $error("band %0d got %h, expected %h", b, band_record[b], want);
              errors++;
            end
          end
        end
      end

      // Step go reaches all six in one cycle with its completing records
      if (band_step_go != '0 && band_step_go != '1) begin
        $error("step_go not equal on all bands: %b", band_step_go);
        errors++;
      end
      if (band_step_go[0]) begin
        bit with_last;
        hw_steps++;
        with_last = 0;
        for (int b = 0; b < BANDS; b++) begin
          with_last |= band_valid[b] & band_record[b].last;
        end
        if (!with_last) begin
          $error("step_go without a completing record in its cycle");
          errors++;
        end
        if (go_expected.size() == 0) begin
          $error("unexpected step_go");
          errors++;
        end else begin
          count_t want_counts;
          want_counts = go_expected.pop_front();
          for (int b = 0; b < BANDS; b++) begin
            if (received[b] != want_counts[b]) begin
              $error("step_go with %0d records of band %0d received, expected %0d", received[b], b, want_counts[b]);
              errors++;
            end
          end
        end
      end

      hw_drops  += step_drops;
      hw_closes += closes;

      // Partition pops and credits
      for (int b = 0; b < BANDS; b++) begin
        band_credit[b] <= credit_next[b];
        credit_next[b] = 0;
        if (fifo_level[b] > 0 && $urandom_range(1, 100) <= pop_percent[b]) begin
          fifo_level[b]--;
          credit_next[b] = 1;
        end
      end

      // Ready follows ENABLE
      if (!previous_enable && rec_ready) begin
        $error("rec_ready high one cycle after the intake was disabled");
        errors++;
      end

      // Record source
      if (handshake) begin
        void'(stimulus.pop_front());
        accepted++;
      end
      if (enable_random) begin
        previous_enable = ($urandom_range(0, 19) != 0);
      end else begin
        previous_enable = 1;
      end
      intake_enable <= previous_enable;
      if (stimulus.size() > 0 && (enable_random ? $urandom_range(0, 3) != 0 : 1'b1)) begin
        rec_valid <= 1'b1;
        rec_data  <= stimulus[0];
      end else begin
        rec_valid <= 1'b0;
        rec_data  <= 'x;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  function automatic int fifo_total();
    int total;
    total = 0;
    for (int b = 0; b < BANDS; b++) begin
      total += fifo_level[b];
    end
    return total;
  endfunction

  task automatic run_until_empty(int limit);
    int start;
    start = cycle;
    while ((stimulus.size() > 0 || next_valid || u_steering.head_valid || lane_valid != '0 || band_valid != '0 ||
            fifo_total() > 0) && cycle - start < limit) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
  endtask

  task automatic check_drained(string phase);
    for (int b = 0; b < BANDS; b++) begin
      if (expected[b].size() != 0) begin
        $error("%s: band %0d still expects %0d records", phase, b, expected[b].size());
        errors++;
      end
    end
    if (go_expected.size() != 0) begin
      $error("%s: %0d step_go pulses missing", phase, go_expected.size());
      errors++;
    end
    if (hw_drops != model_drops) begin
      $error("%s: %0d step drops counted, expected %0d", phase, hw_drops, model_drops);
      errors++;
    end
    if (hw_closes != model_closes) begin
      $error("%s: %0d closes counted, expected %0d", phase, hw_closes, model_closes);
      errors++;
    end
    // With every record popped, busy shows only a step still open
    if (busy !== (model_have_step && !model_complete)) begin
      $error("%s: busy %b with the step %s", phase, busy, model_complete ? "complete" : "open");
      errors++;
    end
    $display("%s: %0d steps, %0d drops, %0d closes, records per band %0d %0d %0d %0d %0d %0d",
             phase, hw_steps, hw_drops, hw_closes,
             received[0], received[1], received[2], received[3], received[4], received[5]);
  endtask

  initial begin
    int start_cycle;
    int start_accepted;
    errors        = 0;
    rst_n         = 1'b0;
    intake_enable = 1'b1;
    rec_valid     = 1'b0;
    rec_data      = '0;
    band_credit   = '0;
    enable_random = 0;
    previous_enable = 1;
    for (int b = 0; b < BANDS; b++) begin
      pop_percent[b] = 100;
      credit_next[b] = 0;
    end
    // Ten cycles, because the checks count reset cycles only from the seventh edge
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    // Directed cases with prompt partitions
    build_directed();
    run_until_empty(5000);
    check_drained("directed");

    // Sustained rate: two bands a beat, one beat a cycle but for two cycles
    // at each step change
    for (int s = 1; s <= 20; s++) begin
      for (int i = 0; i < 2; i++) begin
        add_beat(make_record((1000 + s) * 6 + 0, 16 * i, 16 * i + 8, 1, i == 1), make_record((1000 + s) * 6 + 1, 16 * i, 16 * i + 8, 1, i == 1));
        add_beat(make_record((1000 + s) * 6 + 2, 16 * i, 16 * i + 8, 1, i == 1), make_record((1000 + s) * 6 + 3, 16 * i, 16 * i + 8, 1, i == 1));
        add_beat(make_record((1000 + s) * 6 + 4, 16 * i, 16 * i + 8, 1, i == 1), make_record((1000 + s) * 6 + 5, 16 * i, 16 * i + 8, 1, i == 1));
      end
    end
    start_cycle    = cycle;
    start_accepted = accepted;
    run_until_empty(5000);
    $display("sustained: %0d beats in %0d cycles", accepted - start_accepted, cycle - start_cycle - 10);
    if (cycle - start_cycle - 10 > (accepted - start_accepted) + 2 * 20 + 8) begin
      $error("sustained intake below one beat a cycle");
      errors++;
    end
    check_drained("sustained");

    // Random traffic, slow partitions, ENABLE toggling
    for (int b = 0; b < BANDS; b++) begin
      pop_percent[b] = 10 + 15 * b;
    end
    enable_random = 1;
    build_random(400);
    run_until_empty(200000);
    enable_random = 0;
    intake_enable <= 1'b1;
    check_drained("random");

    if (errors == 0) begin
      $display("PASS tb_steering");
    end else begin
      $error("FAIL tb_steering with %0d errors", errors);
    end
    $finish;
  end

endmodule
