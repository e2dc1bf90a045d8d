// ============================================================================
// tb_sweep.sv : sweep unit testbench against the pixel rule
// ============================================================================
`timescale 1ns / 1ps

module tb_sweep;

  import dnu_pkg::*;
  import dnu_line_model::*;

  // --------------------------------------------------------------------------
  // Clock, reset and the device
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         start;
  logic [9:0]   count;
  logic [9:0]   line_words;
  logic         last_read;
  logic         active;
  logic         int_re;
  logic [7:0]   int_addr;
  logic [63:0]  int_rdata;
  logic         row_re;
  logic [7:0]   row_addr;
  logic [127:0] row_rdata;
  logic         room;
  present_t     present;
  logic         step_ready;
  logic         line_closed;

  always #0.5 clk = !clk;

  dnu_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .count       (count),
    .line_words  (line_words),
    .last_read   (last_read),
    .active      (active),
    .int_re      (int_re),
    .int_addr    (int_addr),
    .int_rdata   (int_rdata),
    .row_re      (row_re),
    .row_addr    (row_addr),
    .row_rdata   (row_rdata),
    .step_ready  (step_ready),
    .line_closed (line_closed),
    .room        (room),
    .present     (present)
  );

  // --------------------------------------------------------------------------
  // Two memory banks, read data one cycle after the read and unknown otherwise
  // --------------------------------------------------------------------------
  logic [63:0]  int_memory [2][256];
  logic [127:0] row_memory [2][256];
  int           read_bank;
  int           start_bank;
  int           table_words [2];
  int           table_rows [2];

  always @(posedge clk) begin
    if (trace && (int_re || row_re || start)) begin
      $display("[%0d] bank %0d start %0d last_read %0d int_re %0d @%0d row_re %0d @%0d", cycle, read_bank, start,
               last_read, int_re, int_addr, row_re, row_addr);
    end
    if (start) begin
      read_bank <= start_bank;
    end
    int_rdata <= int_re ? int_memory[read_bank][int_addr] : 'x;
    row_rdata <= row_re ? row_memory[read_bank][row_addr] : 'x;
    if (int_re && int_addr >= 8'(table_words[read_bank])) begin
      $error("interval read at %0d beyond the table of %0d words", int_addr, table_words[read_bank]);
    end
    if (row_re && row_addr >= 8'(table_rows[read_bank])) begin
      $error("row read at %0d beyond the %0d rows", row_addr, table_rows[read_bank]);
    end
  end

  // --------------------------------------------------------------------------
  // Builder: the line closes with its last record, at or before the final
  // write, and the final write sets the count, as the builder does
  // --------------------------------------------------------------------------
  bit written;

  // Called on a falling edge, two cycles after the start of the step before.
  // A negative ready delay completes the step that many cycles ahead of the
  // line's last record.
  task automatic write_table(int intervals, int ready_delay, int close_delay);
    int words;
    int cycles;
    words  = (intervals + 1) / 2;
    cycles = words;
    if (close_delay >= cycles) begin
      cycles = close_delay + 1;
    end
    if (ready_delay >= cycles) begin
      cycles = ready_delay + 1;
    end
    @(negedge clk);
    line_closed = 1'b0;
    written     = 1'b0;
    @(negedge clk);
    for (int c = ready_delay; c < 0; c++) begin
      if (c == ready_delay) begin
        step_ready        = 1'b1;
        expected[$].ready = cycle;
      end
      @(negedge clk);
    end
    for (int c = 0; c < cycles; c++) begin
      if (c == close_delay) begin
        line_closed        = 1'b1;
        expected[$].closed = cycle;
      end
      if (c == cycles - 1) begin
        written = 1'b1;
        count   = 10'(intervals);
      end
      if (c == ready_delay) begin
        step_ready        = 1'b1;
        expected[$].ready = cycle;
      end
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  typedef struct {
    string  name;
    shape_t shapes[$];
    int     line_words;
    int     force_new_row;
    int     back_to_back;
    int     late_writes;
    int     closed;
    int     ready;
  } step_t;

  step_t steps[$];
  step_t expected[$];
  int    errors;
  bit    trace = $test$plusargs("trace");
  int    words_checked;
  int    cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (errors > 30) begin
      $fatal(1, "too many errors");
    end
    if (cycle > 400000) begin
      $fatal(1, "time-out with %0d steps outstanding", expected.size());
    end
  end

  function automatic int load_bank(int bank, step_t step);
    table_interval_t intervals[$];
    logic [127:0]    rows[$];
    int              length;
    length = step.line_words * WORD_UNITS;
    if (!build_table(step.shapes, length, step.force_new_row, intervals, rows)) begin
      $error("step %s does not fit the tables", step.name);
      return 0;
    end
    foreach (intervals[k]) begin
      logic [31:0] word;
      word = {8'(intervals[k].mask), 8'(intervals[k].row), 16'(intervals[k].start)};
      if (k % 2 == 0) begin
        int_memory[bank][k / 2] = {32'h0, word};
      end else begin
        int_memory[bank][k / 2][63:32] = word;
      end
    end
    foreach (rows[r]) begin
      row_memory[bank][r] = rows[r];
    end
    table_words[bank] = (intervals.size() + 1) / 2;
    table_rows[bank]  = rows.size();
    return intervals.size();
  endfunction

  // --------------------------------------------------------------------------
  // Checker: per-pixel coverage and entries rebuilt from the bundles
  // --------------------------------------------------------------------------
  // Word 0 of a step that starts while the sweep is idle is one preloaded
  // bundle, in the cycle after the later of its line's close, its step and
  // the end of the step before.
  localparam int EARLY_DELAY    = 1;

  int            start_cycles[$];
  int            early_starts;
  int            early_before_start;
  int            early_delay_worst;
  int            late_start_worst;
  int            previous_step_end;

  always @(posedge clk) begin
    if (rst_n && start) begin
      start_cycles.push_back(cycle);
    end
  end

  coverage_map_t word_covers [RESOLVERS];
  int            word_total [RESOLVERS];
  int            word_index;
  int            word_cycles;
  int            in_word;
  int            step_first_cycle;
  int            step_present_cycles;
  int            last_word_cycle;
  int            step_count_done;
  real           worst_cycles_per_word;
  bit            word_preloaded;

  function automatic void add_cover(int pixel, int entry, int amount);
    if (amount == 0) begin
      return;
    end
    if (word_covers[pixel].exists(entry)) begin
      word_covers[pixel][entry] += amount;
    end else begin
      word_covers[pixel][entry] = amount;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && present.valid) begin
      if (expected.size() == 0) begin
        $error("bundle with no step in flight");
        errors++;
      end else begin
        if (present.first != !in_word) begin
          $error("first flag %0d in cycle %0d of a word", present.first, word_cycles);
          errors++;
        end
        if (present.first) begin
          for (int i = 0; i < RESOLVERS; i++) begin
            word_covers[i].delete();
            word_total[i] = 0;
          end
          word_cycles    = 0;
          word_preloaded = present.preloaded;
          if (word_index == 0) begin
            int delay;
            int anchor;
            step_first_cycle    = cycle;
            step_present_cycles = 0;
            delay               = start_cycles.size() > step_count_done ? cycle - start_cycles[step_count_done] : -1;
            anchor              = expected[0].closed;
            if (expected[0].ready > anchor) begin
              anchor = expected[0].ready;
            end
            if (previous_step_end > anchor) begin
              anchor = previous_step_end;
            end
            if (present.preloaded) begin
              early_starts++;
              if (delay < 0) begin
                early_before_start++;
              end
              if (!present.last || present.a_start != 0 || present.a_end != WORD_UNITS || present.a_mask != 0
                  || present.b_valid || present.repl_valid) begin
                $error("step %s: preloaded word 0 is not one bundle over the word with no entries",
                       expected[0].name);
                errors++;
              end
            end
            if (!expected[0].back_to_back && random_room == 0) begin
              if (present.preloaded && cycle - anchor > early_delay_worst) begin
                early_delay_worst = cycle - anchor;
              end
              if (!present.preloaded) begin
                $error("step %s: word 0 of an idle step not preloaded", expected[0].name);
                errors++;
              end else if (cycle - anchor > EARLY_DELAY) begin
                $error("step %s: word 0 presented %0d cycles after its close, step and the step before",
                       expected[0].name, cycle - anchor);
                errors++;
              end
            end else if (!present.preloaded && delay > late_start_worst) begin
              late_start_worst = delay;
            end
            if (expected[0].back_to_back) begin
              if (cycle - last_word_cycle != 1) begin
                $error("step %s began %0d cycles after the last word of the step before",
                       expected[0].name, cycle - last_word_cycle);
                errors++;
              end
              $display("FIGURE swap_gap_cycles %0d (step %s)", cycle - last_word_cycle, expected[0].name);
            end
          end
        end
        if (trace) begin
          $display("[%0d] %s w%0d f%0d l%0d A[%0d,%0d) m%h B%0d[%0d,%0d) m%h R%0d s%0d e%h row %h", cycle,
                   expected[0].name, word_index, present.first, present.last, present.a_start, present.a_end,
                   present.a_mask, present.b_valid, present.b_start, present.b_end, present.b_mask,
                   present.repl_valid, present.repl_slot, present.repl_entry, present.base_row);
        end
        word_cycles++;
        step_present_cycles++;
        in_word = !present.last;

        // Window checks
        if (^{present.a_start, present.a_end, present.a_mask, present.b_valid} === 1'bx) begin
          $error("unknown bundle field");
          errors++;
        end
        if (present.a_start >= present.a_end || present.a_end > WORD_UNITS) begin
          $error("interval A [%0d, %0d) outside the window", present.a_start, present.a_end);
          errors++;
        end
        if (present.b_valid && (present.b_start != present.a_end || present.b_end <= present.b_start
                                || present.b_end > WORD_UNITS)) begin
          $error("interval B [%0d, %0d) does not follow A [%0d, %0d)",
                 present.b_start, present.b_end, present.a_start, present.a_end);
          errors++;
        end

        // Coverage of each pixel by A and B
        for (int i = 0; i < RESOLVERS; i++) begin
          int cover_a;
          int cover_b;
          cover_a = overlap(present.a_start, present.a_end, 16 * i, 16 * i + 16);
          cover_b = present.b_valid ? overlap(present.b_start, present.b_end, 16 * i, 16 * i + 16) : 0;
          word_total[i] += cover_a + cover_b;
          for (int s = 0; s < SLOTS; s++) begin
            if (present.a_mask[s]) begin
              add_cover(i, present.base_row[16*s +: 16], cover_a);
            end
            if (present.b_valid && present.b_mask[s]) begin
              if (present.repl_valid && present.repl_slot == 3'(s)) begin
                add_cover(i, present.repl_entry, cover_b);
              end else begin
                add_cover(i, present.base_row[16*s +: 16], cover_b);
              end
            end
          end
        end

        if (present.preloaded && (word_index != 0 || !present.first)) begin
          $error("step %s: preloaded bundle in word %0d", expected[0].name, word_index);
          errors++;
        end

        // A preloaded word takes its totals outside the sweep, so only the
        // words of the pipe are rebuilt here
        if (present.last) begin
          for (int i = 0; i < RESOLVERS && !word_preloaded; i++) begin
            int            pixel;
            coverage_map_t direct;
            coverage_map_t presented;
            int            rule_dose;
            int            bundle_dose;
            pixel       = word_index * RESOLVERS + i;
            direct      = shape_coverage(expected[0].shapes, pixel);
            rule_dose   = shape_dose(expected[0].shapes, pixel);
            bundle_dose = resolve(word_covers[i]);
            if (word_total[i] != UNITS_PER_PIXEL) begin
              $error("step %s pixel %0d covered %0d units", expected[0].name, pixel, word_total[i]);
              errors++;
            end
            foreach (direct[entry]) begin
              if (!word_covers[i].exists(entry) || word_covers[i][entry] != direct[entry]) begin
                $error("step %s pixel %0d entry %h covers %0d, expected %0d", expected[0].name, pixel,
                       entry, word_covers[i].exists(entry) ? word_covers[i][entry] : 0, direct[entry]);
                errors++;
              end
            end
            presented = word_covers[i];
            foreach (presented[entry]) begin
              if (presented[entry] > 0 && !direct.exists(entry)) begin
                $error("step %s pixel %0d has stray entry %h", expected[0].name, pixel, entry);
                errors++;
              end
            end
            if (bundle_dose != rule_dose) begin
              $error("step %s pixel %0d dose %0d, rule gives %0d", expected[0].name, pixel, bundle_dose, rule_dose);
              errors++;
            end
          end
          words_checked++;
          word_index++;
          last_word_cycle = cycle;
          if (word_index == expected[0].line_words) begin
            real per_word;
            per_word = real'(cycle - step_first_cycle + 1) / real'(expected[0].line_words);
            $display("step %-22s words %4d  bundles %4d  elapsed %4d  cycles/word %5.3f",
                     expected[0].name, expected[0].line_words, step_present_cycles,
                     cycle - step_first_cycle + 1, per_word);
            if (expected[0].name.substr(0, 10) == "throughput_") begin
              $display("FIGURE cycles_per_word %5.3f (step %s)", per_word, expected[0].name);
              if (per_word > worst_cycles_per_word) begin
                worst_cycles_per_word = per_word;
              end
            end
            expected.pop_front();
            previous_step_end = cycle;
            word_index = 0;
            step_count_done++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step construction
  // --------------------------------------------------------------------------
  function automatic shape_t make_shape(int x0, int x1, int dose, int prio, int mode);
    shape_t shape;
    shape.x0   = x0;
    shape.x1   = x1;
    shape.dose = dose;
    shape.prio = prio;
    shape.mode = mode;
    return shape;
  endfunction

  function automatic void add_step(string name, shape_t shapes[$], int words, int force_new_row,
                                   int back_to_back);
    step_t step;
    foreach (shapes[k]) begin
      if (shapes[k].x1 > words * WORD_UNITS) begin
        shapes[k].x1 = words * WORD_UNITS;
      end
    end
    step.name          = name;
    step.shapes        = shapes;
    step.line_words    = words;
    step.force_new_row = force_new_row;
    step.back_to_back  = back_to_back;
    steps.push_back(step);
  endfunction

  task automatic build_steps();
    shape_t shapes[$];

    // One interval over the whole line
    shapes.delete();
    add_step("empty_line", shapes, 4, 0, 0);

    shapes.delete();
    shapes.push_back(make_shape(0, 65536, 700, 3, 1));
    add_step("whole_line_shape", shapes, 512, 0, 0);

    // Intervals shorter than a word, many in one word
    shapes.delete();
    for (int k = 0; k < 20; k++) begin
      shapes.push_back(make_shape(3 + 6 * k, 3 + 6 * k + 4 + (k % 3), 10 + 40 * k, k % 4, k % 2));
    end
    add_step("many_in_one_word", shapes, 3, 0, 0);

    // Nine intervals in word 0 on row 0, decided before the final write
    shapes.delete();
    for (int k = 0; k < 8; k++) begin
      shapes.push_back(make_shape(16 * k + 3, 1900 - 20 * k, 120 + 50 * k, 1, 1));
    end
    add_step("nine_in_first_word", shapes, 16, 0, 0);

    // Ten intervals in word 0
    shapes.delete();
    for (int k = 0; k < 8; k++) begin
      shapes.push_back(make_shape(12 * k + 3, k == 7 ? 100 : 1900 - 20 * k, 120 + 50 * k, 1, 1));
    end
    add_step("ten_in_first_word", shapes, 16, 0, 0);

    // Full stacks, two slots change at one position
    shapes.delete();
    for (int k = 0; k < 8; k++) begin
      shapes.push_back(make_shape(0, 40 + 48 * (k / 2), 100 + k, 2, 1));
    end
    for (int k = 0; k < 24; k++) begin
      int base;
      base = 40 + 48 * (k / 2);
      shapes.push_back(make_shape(base, base + 192, 300 + 17 * k, 2 + (k % 2), 1));
    end
    add_step("two_slots_change", shapes, 16, 0, 0);

    shapes.delete();
    for (int k = 0; k < 40; k++) begin
      shapes.push_back(make_shape(7 * k, 7 * k + 50, 500 + k, 1, k % 3 != 0));
    end
    add_step("new_row_each_shape", shapes, 8, 1, 0);

    // Sustained rate: each word meets at most two compatible intervals
    shapes.delete();
    for (int k = 0; k < 120; k++) begin
      shapes.push_back(make_shape(384 * k + 5, 384 * k + 5 + 3072, 200 + 5 * k, 4, 1));
    end
    add_step("throughput_full_stacks", shapes, 400, 0, 0);

    shapes.delete();
    for (int k = 0; k < 63; k++) begin
      shapes.push_back(make_shape(1024 * k + 77, 1024 * k + 77 + 8192, 900 - k, 1 + (k % 2), 1));
    end
    add_step("throughput_layers", shapes, 512, 0, 0);

    // Back-to-back steps: no gap at the swap
    for (int k = 0; k < 2; k++) begin
      shapes.delete();
      for (int j = 0; j < 40; j++) begin
        shapes.push_back(make_shape(384 * j + 11 * k, 384 * j + 11 * k + 3072, 300 + 7 * j, 4 + k, 1));
      end
      add_step($sformatf("throughput_swap_%0d", k), shapes, 128, 0, k > 0);
    end

    // The step completes long before its line closes, while the sweep is idle
    shapes.delete();
    shapes.push_back(make_shape(30, 5000, 321, 2, 1));
    shapes.push_back(make_shape(60, 90, 654, 3, 0));
    add_step("late_writes", shapes, 48, 0, 0);
    steps[$].late_writes = 1;

    for (int k = 0; k < 3; k++) begin
      random_shapes(shapes, 64 * WORD_UNITS, 60, 300, 900, 70);
      add_step($sformatf("back_to_back_%0d", k), shapes, 64, 0, k > 0);
    end

    // Random lines of random length
    for (int k = 0; k < 40; k++) begin
      int words;
      words = $urandom_range(1, 40);
      random_shapes(shapes, words * WORD_UNITS, $urandom_range(0, 200), $urandom_range(1, 60),
                    $urandom_range(1, 400), 50);
      add_step($sformatf("random_%0d", k), shapes, words, k % 4 == 3, 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int random_room;

  always @(posedge clk) begin
    room <= (random_room == 0) || ($urandom_range(0, 99) < 60);
  end

  initial begin
    int bank;
    int intervals;
    errors                = 0;
    words_checked         = 0;
    cycle                 = 0;
    in_word               = 0;
    word_index            = 0;
    last_word_cycle       = -100;
    step_count_done       = 0;
    worst_cycles_per_word = 0.0;
    random_room           = 0;
    early_starts          = 0;
    early_before_start    = 0;
    early_delay_worst     = 0;
    late_start_worst      = 0;
    previous_step_end     = 0;
    step_ready            = 1'b0;
    line_closed           = 1'b0;
    written               = 1'b0;
    read_bank             = 0;
    rst_n                 = 1'b0;
    start                 = 1'b0;
    count                 = '0;
    line_words            = '0;
    build_steps();

    // Stimulus changes on the falling edge, clear of the flops. The reset
    // lasts ten cycles, because the checks count reset cycles only from the
    // seventh edge.
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // The builder writes each table while the step before is swept. The line
    // closes at a random point of the writes, and the step completes at a
    // random point of them or after them. Steps start as soon as the sweep
    // allows, random room for the last ten.
    foreach (steps[k]) begin
      int intervals;
      int ready_delay;
      int close_delay;
      if (k == 0) begin
        bank = 0;
      end else begin
        // The swap follows last_read in its own cycle, as the partition's does
        while (!last_read || !written || !step_ready || (!steps[k - 1].back_to_back && active)) begin
          @(negedge clk);
        end
        start      = 1'b1;
        line_words = 10'(steps[k - 1].line_words);
        start_bank = bank;
        @(negedge clk);
        start      = 1'b0;
        step_ready = 1'b0;
        bank       = 1 - bank;
      end
      if (k == steps.size() - 10) begin
        random_room = 1;
      end
      intervals       = load_bank(bank, steps[k]);
      steps[k].closed = 0;
      steps[k].ready  = 0;
      expected.push_back(steps[k]);
      if (steps[k].late_writes) begin
        ready_delay = -(steps[k - 1].line_words + 40);
      end else if (steps[k].back_to_back || (k + 1 < steps.size() && steps[k + 1].back_to_back)) begin
        ready_delay = 0;
      end else begin
        ready_delay = $urandom_range(0, (intervals + 1) / 2 + 4);
      end
      close_delay = $urandom_range(0, (intervals + 1) / 2 - 1);
      write_table(intervals, ready_delay, close_delay);
    end
    while (!last_read || !written || !step_ready || (!steps[$].back_to_back && active)) begin
      @(negedge clk);
    end
    start      = 1'b1;
    line_words = 10'(steps[$].line_words);
    start_bank = bank;
    @(negedge clk);
    start      = 1'b0;
    step_ready = 1'b0;

    fork
      begin
        while (active || expected.size() != 0) begin
          @(posedge clk);
        end
      end
      begin
        repeat (200000) @(posedge clk);
        $error("time-out with %0d steps outstanding", expected.size());
        errors++;
      end
    join_any
    disable fork;

    $display("steps %0d  words %0d  errors %0d", step_count_done, words_checked, errors);
    $display("FIGURE worst_throughput_cycles_per_word %5.3f", worst_cycles_per_word);
    $display("FIGURE word0_preloaded_cycles %0d (worst with full room; %0d preloaded words 0, %0d of them ahead of their start)",
             early_delay_worst, early_starts, early_before_start);
    $display("FIGURE start_to_word0_cycles_other %0d (worst of the other idle steps)", late_start_worst);
    if (early_starts == 0) begin
      $error("no word 0 preloaded");
      errors++;
    end
    if (errors != 0 || step_count_done != steps.size()) begin
      $fatal(1, "sweep test FAILED");
    end else begin
      $display("sweep test PASSED");
    end
    $finish;
  end

endmodule
