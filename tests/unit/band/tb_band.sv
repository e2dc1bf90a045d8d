// ============================================================================
// tb_band.sv : partition testbench, records in and pixel words out
// ============================================================================
`timescale 1ns / 1ps

module tb_band;

  import dnu_pkg::*;
  import dnu_line_model::*;

  // --------------------------------------------------------------------------
  // Clock, reset and the partition
  // --------------------------------------------------------------------------
  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 in_valid;
  logic [63:0]          in_record;
  logic                 in_credit;
  logic [9:0]           cfg_line_words;
  logic                 step_go;
  logic                 step_building;
  logic                 step_sweeping;
  logic                 stat_order_drop;
  logic                 stat_capacity_drop;
  logic                 stat_overlap_drop;
  logic [WORD_BITS-1:0] out_data;
  logic                 out_word;
  logic                 out_pop;
  logic [9:0]           scan_out;

  always #0.5 clk = !clk;

  dnu_band u_band (
    .clk_core           (clk),
    .clk_scan_res       (1'b0),
    .clk_scan_ctl       (1'b0),
    .rst_core_n         (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (10'h0),
    .scan_out           (scan_out),
    .in_valid           (in_valid),
    .in_record          (in_record),
    .in_credit          (in_credit),
    .cfg_line_words     (cfg_line_words),
    .step_go            (step_go),
    .step_building      (step_building),
    .step_sweeping      (step_sweeping),
    .stat_order_drop    (stat_order_drop),
    .stat_capacity_drop (stat_capacity_drop),
    .stat_overlap_drop  (stat_overlap_drop),
    .out_data           (out_data),
    .out_word           (out_word),
    .out_pop            (out_pop)
  );

  int cycle;
  int errors;
  bit trace = $test$plusargs("trace");

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (errors > 30) begin
      $fatal(1, "too many errors");
    end
  end

  // --------------------------------------------------------------------------
  // Steps: one line of this band each
  // --------------------------------------------------------------------------
  // Latency is measured from an idle partition, and held to the limit where
  // the first word meets at most nine intervals on row 0
  localparam int MEASURE_NONE  = 0;
  localparam int MEASURE_LIMIT = 2;
  localparam int LATENCY_LIMIT = 19;

  typedef struct {
    string  name;
    shape_t shapes[$];
    int     line_words;
    int     closing_record;
    int     idle_before;
    int     measure_latency;
  } step_t;

  typedef struct {
    logic [63:0] record;
    int          step_go;
    int          step;
  } beat_t;

  step_t steps[$];
  beat_t beats[$];
  int    expected_dose[$];
  int    expected_step[$];
  int    step_first_word[$];
  int    step_last_record_cycle[$];
  int    step_first_word_cycle[$];
  int    step_first_out_word_cycle[$];
  int    step_first_capture_cycle[$];
  int    step_last_out_word_cycle[$];
  int    words_in_fifo_total;

  function automatic logic [63:0] pack(int line, shape_t shape, int last);
    record_t record;
    if (shape.x1 > 16'hffff) begin
      $fatal(1, "shape end %0d does not fit the record", shape.x1);
    end
    record.line = 16'(line);
    record.x0   = 16'(shape.x0);
    record.x1   = 16'(shape.x1);
    record.dose = 10'(shape.dose);
    record.prio = 4'(shape.prio);
    record.mode = 1'(shape.mode);
    record.last = 1'(last);
    return record;
  endfunction

  function automatic shape_t make_shape(int x0, int x1, int dose, int prio, int mode);
    shape_t shape;
    shape.x0   = x0;
    shape.x1   = x1;
    shape.dose = dose;
    shape.prio = prio;
    shape.mode = mode;
    return shape;
  endfunction

  function automatic void add_step(string name, shape_t shapes[$], int words, int idle_before,
                                   int measure_latency);
    step_t step;
    step.name            = name;
    step.shapes          = shapes;
    step.line_words      = words;
    step.closing_record  = (steps.size() % 3 == 2);
    step.idle_before     = idle_before;
    step.measure_latency = measure_latency;
    steps.push_back(step);
  endfunction

  // Records, expected words and the step_go beat of every step
  function automatic void expand_steps();
    int word_total;
    word_total = 0;
    foreach (steps[s]) begin
      int     line;
      int     length;
      shape_t clipped[$];
      line   = 6 * s;
      length = steps[s].line_words * WORD_UNITS;
      foreach (steps[s].shapes[k]) begin
        shape_t shape;
        int     last;
        shape = steps[s].shapes[k];
        last  = !steps[s].closing_record && k == steps[s].shapes.size() - 1;
        beats.push_back('{record: pack(line, shape, last), step_go: last, step: s});
        if (shape.x1 > length) begin
          shape.x1 = length;
        end
        if (shape.x0 < shape.x1) begin
          clipped.push_back(shape);
        end
      end
      if (steps[s].closing_record || steps[s].shapes.size() == 0) begin
        beats.push_back('{record: pack(line, make_shape(0, 0, 0, 0, 0), 1), step_go: 1, step: s});
      end
      step_first_word.push_back(word_total);
      for (int p = 0; p < steps[s].line_words * RESOLVERS; p++) begin
        if (p % RESOLVERS == 0) begin
          expected_step.push_back(s);
        end
        expected_dose.push_back(shape_dose(clipped, p));
      end
      word_total += steps[s].line_words;
      step_last_record_cycle.push_back(-1);
      step_first_word_cycle.push_back(-1);
      step_first_out_word_cycle.push_back(-1);
      step_first_capture_cycle.push_back(-1);
      step_last_out_word_cycle.push_back(-1);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Record source with the top's credits, one record a cycle
  // --------------------------------------------------------------------------
  int credits;
  int source_pause;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= IN_FIFO_DEPTH;
    end else begin
      credits <= credits + int'(in_credit) - int'(in_valid);
      if (credits + int'(in_credit) - int'(in_valid) > IN_FIFO_DEPTH) begin
        $error("credit count above the FIFO depth");
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pop path of the top: two stages, the aligner's pop register, two stages
  // --------------------------------------------------------------------------
  logic word_stage1;
  logic word_stage2;
  int   word_counter;
  logic aligner_pop;
  logic pop_stage1;
  logic lane_pop;
  int   sink_stall;
  int   words_announced;
  int   words_captured;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_stage1  <= 1'b0;
      word_stage2  <= 1'b0;
      word_counter <= 0;
      aligner_pop  <= 1'b0;
      pop_stage1   <= 1'b0;
      out_pop      <= 1'b0;
      lane_pop     <= 1'b0;
    end else begin
      logic pop_now;
      // The sink stalls at random while it takes the random steps
      sink_stall = 0;
      if (words_captured < expected_step.size()
          && steps[expected_step[words_captured]].name.substr(0, 6) == "random_") begin
        sink_stall = 30;
      end
      pop_now = (word_counter + int'(word_stage2)) > 0 && ($urandom_range(0, 99) >= sink_stall);
      word_stage1  <= out_word;
      word_stage2  <= word_stage1;
      word_counter <= word_counter + int'(word_stage2) - int'(pop_now);
      aligner_pop  <= pop_now;
      pop_stage1   <= aligner_pop;
      out_pop      <= pop_stage1;
      lane_pop     <= out_pop;
    end
  end

  // Lane register: out_data in the cycle after the pop at the pin
  always @(posedge clk) begin
    if (rst_n && out_word) begin
      int step;
      step = expected_step[words_announced];
      if (words_announced == step_first_word[step]) begin
        step_first_out_word_cycle[step] = cycle;
      end
      step_last_out_word_cycle[step] = cycle;
      words_announced++;
    end
    if (rst_n && lane_pop) begin
      if (words_captured >= expected_step.size()) begin
        $error("word %0d popped beyond the expected words", words_captured);
        errors++;
      end else begin
        int step;
        step = expected_step[words_captured];
        if (words_captured == step_first_word[step]) begin
          step_first_capture_cycle[step] = cycle;
        end
        for (int i = 0; i < RESOLVERS; i++) begin
          int pixel;
          int dose;
          pixel = words_captured * RESOLVERS + i;
          dose  = out_data[PIXEL_BITS*i +: PIXEL_BITS];
          if (dose != expected_dose[pixel]) begin
            $error("step %s word %0d pixel %0d dose %0d, rule gives %0d", steps[step].name,
                   words_captured - step_first_word[step], i, dose, expected_dose[pixel]);
            errors++;
          end
        end
      end
      words_captured++;
    end
  end

  // --------------------------------------------------------------------------
  // Internal checks and figures
  // --------------------------------------------------------------------------
  int head_loads_bypass;
  int head_loads_copy;
  int head_loads_ring;
  int max_pending;
  int max_outstanding;
  int max_fifo_words;
  int fifo_words;

  always @(posedge clk) begin
    if (rst_n) begin
      head_loads_bypass += int'(u_band.u_in_fifo.bypass);
      head_loads_copy   += int'(u_band.u_in_fifo.head_from_input);
      head_loads_ring   += int'(u_band.u_in_fifo.head_from_ring);
      if (int'(u_band.pending_steps) > max_pending) begin
        max_pending = u_band.pending_steps;
      end
      if (int'(u_band.outstanding) > max_outstanding) begin
        max_outstanding = u_band.outstanding;
      end
      if (u_band.out_pop_q && !u_band.word_valid) begin
        $error("pop of an empty output FIFO");
        errors++;
      end
      if (u_band.pixel_valid[0] && u_band.word_full) begin
        $error("push into a full output FIFO");
        errors++;
      end
      fifo_words = fifo_words + int'(u_band.pixel_valid[0]) - int'(u_band.out_pop_q);
      if (fifo_words > max_fifo_words) begin
        max_fifo_words = fifo_words;
      end
      if (fifo_words > OUT_FIFO_DEPTH) begin
        $error("output FIFO holds %0d words", fifo_words);
        errors++;
      end
      if (trace && (u_band.swap || u_band.build_start || $rose(u_band.build_done) || $rose(u_band.sweep_last_read)
                    || (u_band.u_sweep.present.valid && u_band.u_sweep.present.first && u_band.u_sweep.word_index == 0))) begin
        $display("[%0d] swap %0d build_start %0d done %0d pending %0d last_read %0d present0 %0d rec_valid %0d pop %0d",
                 cycle, u_band.swap, u_band.build_start, u_band.build_done, u_band.pending_steps,
                 u_band.sweep_last_read, u_band.u_sweep.present.valid, u_band.record_valid, u_band.record_pop);
      end
      if (u_band.pixel_valid[0]) begin
        int step;
        step = expected_step[words_in_fifo_total];
        if (words_in_fifo_total == step_first_word[step]) begin
          step_first_word_cycle[step] = cycle;
        end
        words_in_fifo_total++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step construction
  // --------------------------------------------------------------------------
  task automatic build_steps();
    shape_t shapes[$];

    // Two step_go pulses before the first swap
    shapes.delete();
    for (int k = 0; k < 15; k++) begin
      shapes.push_back(make_shape(100 * k + 3, 100 * k + 300, 40 * k + 1, k % 3, 1));
    end
    add_step("two_pending_first", shapes, 16, 0, 0);
    shapes.delete();
    shapes.push_back(make_shape(20, 700, 333, 2, 0));
    add_step("two_pending_second", shapes, 16, 0, 0);

    // A long sweep followed by a three-record step
    shapes.delete();
    for (int k = 0; k < 120; k++) begin
      shapes.push_back(make_shape(512 * k + 9, 512 * k + 9 + 4096, 200 + 6 * k, 3 + (k % 2), 1));
    end
    add_step("long_512_words", shapes, 512, 30, 0);
    shapes.delete();
    shapes.push_back(make_shape(0, 900, 10, 1, 1));
    shapes.push_back(make_shape(500, 5000, 999, 1, 1));
    shapes.push_back(make_shape(4000, 65535, 512, 2, 0));
    add_step("three_records", shapes, 512, 0, 0);

    // Latency from an idle partition
    shapes.delete();
    shapes.push_back(make_shape(40, 1000, 600, 5, 1));
    add_step("latency_one_record", shapes, 16, 600, MEASURE_LIMIT);
    shapes.delete();
    for (int k = 0; k < 8; k++) begin
      shapes.push_back(make_shape(16 * k + 1, 1500 + 37 * k, 100 * k + 50, 2, 1));
    end
    add_step("latency_eight_ends", shapes, 16, 200, MEASURE_LIMIT);

    // Sustained words per cycle over steps back to back
    for (int s = 0; s < 4; s++) begin
      shapes.delete();
      for (int k = 0; k < 100; k++) begin
        shapes.push_back(make_shape(384 * k + 13 * s, 384 * k + 13 * s + 3072, 100 + 9 * k + s, 1 + s, 1));
      end
      add_step($sformatf("sustained_%0d", s), shapes, 320, s == 0 ? 200 : 0, 0);
    end

    // Random lines
    for (int s = 0; s < 12; s++) begin
      random_shapes(shapes, 64 * WORD_UNITS, $urandom_range(0, 120), $urandom_range(1, 200),
                    $urandom_range(1, 2000), 60);
      add_step($sformatf("random_%0d", s), shapes, 64, $urandom_range(0, 1) * 50, 0);
    end

    // Worst flush: the last record closes eleven intervals (one retired end,
    // its own start, seven more ends, its own end and the line end). The
    // last record itself ends the line, with no closing record.
    shapes.delete();
    for (int k = 0; k < 8; k++) begin
      shapes.push_back(make_shape(200 + 10 * k, 1000 + 10 * k, 80 * k + 30, 3, 1));
    end
    shapes.push_back(make_shape(1005, 2000, 777, 3, 1));
    add_step("latency_worst_flush", shapes, 16, 200, MEASURE_LIMIT);
    steps[$].closing_record = 0;

    // The same with two intervals on row 0 in the first word
    shapes.delete();
    shapes.push_back(make_shape(50, 1000, 411, 2, 1));
    for (int k = 1; k < 8; k++) begin
      shapes.push_back(make_shape(200 + 10 * k, 1000 + 10 * k, 80 * k + 30, 3, 0));
    end
    shapes.push_back(make_shape(1005, 2000, 777, 3, 1));
    add_step("latency_worst_flush_pair", shapes, 16, 200, MEASURE_LIMIT);
    steps[$].closing_record = 0;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    int sustained_first;
    int sustained_last;
    errors              = 0;
    cycle               = 0;
    head_loads_bypass   = 0;
    head_loads_copy     = 0;
    head_loads_ring     = 0;
    max_pending         = 0;
    max_outstanding     = 0;
    max_fifo_words      = 0;
    fifo_words          = 0;
    words_announced     = 0;
    words_captured      = 0;
    words_in_fifo_total = 0;
    sink_stall          = 0;
    rst_n               = 1'b0;
    in_valid            = 1'b0;
    in_record           = '0;
    step_go             = 1'b0;
    cfg_line_words      = 10'd16;
    build_steps();
    expand_steps();

    // Ten cycles, because the checks count reset cycles only from the seventh edge
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Records on the falling edge, step_go with a step's last record
    sustained_first = -1;
    sustained_last  = -1;
    foreach (beats[b]) begin
      int step;
      step = beats[b].step;
      if (b == 0 || beats[b - 1].step != step) begin
        repeat (steps[step].idle_before) @(negedge clk);
        if (steps[step].measure_latency != MEASURE_NONE) begin
          while (step_sweeping || u_band.word_valid) begin
            @(negedge clk);
          end
        end
        // The line length changes only while the builder holds no record
        if (cfg_line_words != 10'(steps[step].line_words)) begin
          while (credits != IN_FIFO_DEPTH || step_building) begin
            @(negedge clk);
          end
        end
        cfg_line_words = 10'(steps[step].line_words);
        if (steps[step].name == "sustained_0") begin
          sustained_first = step;
        end
        if (steps[step].name.substr(0, 9) == "sustained_") begin
          sustained_last = step;
        end
      end
      while (credits == 0) begin
        in_valid = 1'b0;
        step_go  = 1'b0;
        @(negedge clk);
      end
      in_valid  = 1'b1;
      in_record = beats[b].record;
      step_go   = 1'(beats[b].step_go);
      if (beats[b].step_go) begin
        step_last_record_cycle[step] = cycle;
      end
      @(negedge clk);
      in_valid = 1'b0;
      step_go  = 1'b0;
    end

    fork
      begin
        while (words_captured < expected_step.size()) begin
          @(negedge clk);
        end
      end
      begin
        repeat (100000) @(negedge clk);
        $error("time-out with %0d of %0d words captured", words_captured, expected_step.size());
        errors++;
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);

    // Figures
    foreach (steps[s]) begin
      $display("step %-20s words %4d  last record %6d  first word in FIFO %6d  out_word %6d  at lane %6d",
               steps[s].name, steps[s].line_words, step_last_record_cycle[s], step_first_word_cycle[s],
               step_first_out_word_cycle[s], step_first_capture_cycle[s]);
      if (steps[s].measure_latency != MEASURE_NONE) begin
        int latency;
        latency = step_first_word_cycle[s] + 1 - step_last_record_cycle[s];
        $display("FIGURE band_latency_to_fifo_cycles %0d (step %s, last record at in_valid to first word in the output FIFO)",
                 latency, steps[s].name);
        if (steps[s].measure_latency == MEASURE_LIMIT && latency > LATENCY_LIMIT) begin
          $error("step %s: %0d cycles from the last record to the first word in the output FIFO, limit %0d",
                 steps[s].name, latency, LATENCY_LIMIT);
          errors++;
        end
        $display("FIGURE band_latency_to_out_word_cycles %0d (step %s)",
                 step_first_out_word_cycle[s] - step_last_record_cycle[s], steps[s].name);
        $display("FIGURE band_latency_to_lane_cycles %0d (step %s, with the top's six-flop pop path)",
                 step_first_capture_cycle[s] - step_last_record_cycle[s], steps[s].name);
      end
    end
    begin
      int first_cycle;
      int last_cycle;
      int words;
      first_cycle = step_first_out_word_cycle[sustained_first];
      last_cycle  = step_last_out_word_cycle[sustained_last];
      words       = 0;
      for (int s = sustained_first; s <= sustained_last; s++) begin
        words += steps[s].line_words;
      end
      $display("FIGURE band_words_per_cycle %5.3f (steps sustained_0 to sustained_3, %0d words in %0d cycles at out_word)",
               real'(words) / real'(last_cycle - first_cycle + 1), words, last_cycle - first_cycle + 1);

      // Steady window without the start from an idle sweep, whose word 0 leaves early
      first_cycle = step_first_out_word_cycle[sustained_first + 1];
      words       = words - steps[sustained_first].line_words;
      $display("FIGURE band_words_per_cycle_steady %5.3f (steps sustained_1 to sustained_3, %0d words in %0d cycles at out_word)",
               real'(words) / real'(last_cycle - first_cycle + 1), words, last_cycle - first_cycle + 1);
    end
    $display("input FIFO head loads: %0d from the input, %0d from its register, %0d from the ring",
             head_loads_bypass, head_loads_copy, head_loads_ring);
    if (head_loads_bypass == 0 || head_loads_ring == 0) begin
      $error("the input FIFO head never loaded from the input or never from the ring");
      errors++;
    end
    $display("FIGURE max_pending_step_go %0d", max_pending);
    $display("FIGURE max_output_fifo_words %0d", max_fifo_words);
    if (max_pending < 2) begin
      $error("the step_go counter never held two pending steps");
      errors++;
    end
    if (words_announced != expected_step.size()) begin
      $error("%0d out_word pulses for %0d words", words_announced, expected_step.size());
      errors++;
    end
    $display("words %0d of %0d  errors %0d", words_captured, expected_step.size(), errors);
    if (errors != 0 || words_captured != expected_step.size()) begin
      $fatal(1, "band test FAILED");
    end
    $display("band test PASSED");
    $finish;
  end

endmodule
