// ============================================================================
// tb_interval_builder.sv : self-checking interval builder unit testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_interval_builder;
  import dnu_pkg::*;

  localparam int MAX_PIXELS     = 4096;
  localparam int RANDOM_LINES   = 3000;
  localparam int TIMEOUT_CYCLES = 4000000;
  localparam int RESET_CYCLES   = 4;
  localparam int DONE_LIMIT     = 7;

  // Drop causes of one record
  localparam int KEEP           = 0;
  localparam int ORDER          = 1;
  localparam int CAPACITY       = 2;
  localparam int OVERLAP        = 3;
  localparam int NO_SHAPE       = 4;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         rec_valid;
  record_t      rec;
  logic         rec_pop;
  logic [9:0]   cfg_line_words;
  logic         start;
  logic         done;
  logic [9:0]   count;
  logic [9:0]   line_words;
  logic         int_we;
  logic [7:0]   int_addr;
  logic [63:0]  int_wdata;
  logic         row_we;
  logic [7:0]   row_addr;
  logic [127:0] row_wdata;
  logic         stat_order_drop;
  logic         stat_capacity_drop;
  logic         stat_overlap_drop;
  logic         closed;
  first_shape_t first_shape;

  always #1 clk = !clk;

  dnu_interval_builder u_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rec_valid          (rec_valid),
    .rec                (rec),
    .rec_pop            (rec_pop),
    .cfg_line_words     (cfg_line_words),
    .start              (start),
    .done               (done),
    .closed             (closed),
    .count              (count),
    .line_words         (line_words),
    .int_we             (int_we),
    .int_addr           (int_addr),
    .int_wdata          (int_wdata),
    .row_we             (row_we),
    .row_addr           (row_addr),
    .row_wdata          (row_wdata),
    .first_shape        (first_shape),
    .stat_order_drop    (stat_order_drop),
    .stat_capacity_drop (stat_capacity_drop),
    .stat_overlap_drop  (stat_overlap_drop)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // A private generator, so that every simulator draws the same streams
  logic [63:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic int unsigned pick(int unsigned range);
    return next_random() % range;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus store
  // --------------------------------------------------------------------------
  typedef struct {
    string name;
    int    words;
    int    first;
    int    records;
    bit    gaps;
    int    reset_after;
  } line_t;

  typedef struct {
    int          x0;
    int          x1;
    logic [15:0] entry;
  } shape_t;

  record_t records[$];
  int      record_line[$];
  int      record_cause[$];
  line_t   lines[$];
  shape_t  accepted[$][$];
  int      expected_drops[$][4];

  function automatic record_t make_record(int x0, int x1, int dose, int prio, bit mode);
    record_t value;
    value.line = 16'(lines.size());
    value.x0   = 16'(x0);
    value.x1   = 16'(x1);
    value.dose = 10'(dose);
    value.prio = 4'(prio);
    value.mode = mode;
    value.last = 1'b0;
    return value;
  endfunction

  // Acceptance rules, applied to the line in arrival order
  function automatic void add_line(string name, int words, record_t line_records[$], bit gaps);
    line_t  line;
    shape_t kept[$];
    int     drops[4];
    int     length;
    int     last_x0;

    line.name        = name;
    line.words       = words;
    line.first       = records.size();
    line.records     = line_records.size();
    line.gaps        = gaps;
    line.reset_after = -1;
    length           = words * WORD_UNITS;
    last_x0          = 0;
    drops            = '{0, 0, 0, 0};

    foreach (line_records[r]) begin
      record_t value;
      int      x0;
      int      x1;
      int      cause;

      value      = line_records[r];
      value.line = 16'(lines.size());
      value.last = (r == line_records.size() - 1);
      x0         = value.x0;
      x1         = (value.x1 > length) ? length : value.x1;
      cause      = KEEP;

      if (x0 >= length || x1 <= x0) begin
        cause = NO_SHAPE;
      end else if (x0 < last_x0) begin
        cause = ORDER;
      end else if (kept.size() == MAX_SHAPES) begin
        cause = CAPACITY;
      end else begin
        int overlapping;
        overlapping = 0;
        foreach (kept[k]) begin
          if (kept[k].x1 > x0) begin
            overlapping++;
          end
        end
        if (overlapping >= SLOTS) begin
          cause = OVERLAP;
        end
      end

      if (cause == KEEP) begin
        shape_t shape;
        shape.x0    = x0;
        shape.x1    = x1;
        shape.entry = {1'b0, value.mode, value.prio, value.dose};
        kept.push_back(shape);
        last_x0 = x0;
      end else if (cause != NO_SHAPE) begin
        drops[cause]++;
      end

      records.push_back(value);
      record_line.push_back(lines.size());
      record_cause.push_back(cause);
    end

    lines.push_back(line);
    accepted.push_back(kept);
    expected_drops.push_back(drops);
  endfunction

  // --------------------------------------------------------------------------
  // Pixel rule
  // --------------------------------------------------------------------------
  typedef struct {
    int top[MAX_PIXELS];
    int sum_dose[MAX_PIXELS];
    int sum_cover[MAX_PIXELS];
    int max_dose[MAX_PIXELS];
    bit weighted[MAX_PIXELS];
  } pixels_t;

  pixels_t reference_pixels;
  pixels_t table_pixels;

  function automatic void clear_pixels(ref pixels_t pixels);
    for (int p = 0; p < MAX_PIXELS; p++) begin
      pixels.top[p]       = -1;
      pixels.sum_dose[p]  = 0;
      pixels.sum_cover[p] = 0;
      pixels.max_dose[p]  = 0;
      pixels.weighted[p]  = 1'b1;
    end
  endfunction

  function automatic void add_coverage(ref pixels_t pixels, input int x0, input int x1, input logic [15:0] entry);
    int dose;
    int prio;
    bit mode;

    dose = entry[9:0];
    prio = entry[13:10];
    mode = entry[14];
    for (int p = x0 / UNITS_PER_PIXEL; p * UNITS_PER_PIXEL < x1; p++) begin
      int low;
      int high;
      int amount;
      low    = (x0 > p * UNITS_PER_PIXEL) ? x0 : p * UNITS_PER_PIXEL;
      high   = (x1 < (p + 1) * UNITS_PER_PIXEL) ? x1 : (p + 1) * UNITS_PER_PIXEL;
      amount = high - low;
      if (amount > 0) begin
        if (prio > pixels.top[p]) begin
          pixels.top[p]       = prio;
          pixels.sum_dose[p]  = dose * amount;
          pixels.sum_cover[p] = amount;
          pixels.max_dose[p]  = dose;
          pixels.weighted[p]  = mode;
        end else if (prio == pixels.top[p]) begin
          pixels.sum_dose[p]  += dose * amount;
          pixels.sum_cover[p] += amount;
          pixels.max_dose[p]  = (dose > pixels.max_dose[p]) ? dose : pixels.max_dose[p];
          pixels.weighted[p]  = pixels.weighted[p] && mode;
        end
      end
    end
  endfunction

  function automatic int pixel_dose(ref pixels_t pixels, input int p);
    if (pixels.top[p] < 0) begin
      return 0;
    end
    if (pixels.weighted[p]) begin
      return (2 * pixels.sum_dose[p] + pixels.sum_cover[p]) / (2 * pixels.sum_cover[p]);
    end
    return pixels.max_dose[p];
  endfunction

  // --------------------------------------------------------------------------
  // Memory models
  // --------------------------------------------------------------------------
  logic [63:0]  interval_memory[256];
  logic [127:0] row_memory[256];
  bit           interval_written[256];
  bit           row_written[256];

  // --------------------------------------------------------------------------
  // Band model state
  // --------------------------------------------------------------------------
  int  cycle              = 0;
  int  next_record        = 0;
  int  first_pending_line = 0;
  int  building_line      = 0;
  int  observed_drops[4]  = '{0, 0, 0, 0};
  int  expected_cause     = KEEP;
  int  start_delay        = 0;
  bit  waiting_start      = 1'b0;
  bit  gap                = 1'b0;
  int  last_pop_cycle     = -1;
  int  first_pop_cycle    = 0;
  int  worst_latency      = 0;
  int  worst_latency_line = 0;
  int  stream_records     = 0;
  int  stream_cycles      = 0;
  int  stall_cycles       = 0;
  int  finished_lines     = 0;
  int  abandoned_lines    = 0;
  int  resets             = 0;
  // The first reset is six cycles longer, because the checks count reset
  // cycles only from the seventh edge
  int  reset_cycles       = RESET_CYCLES + 6;
  bit  line_started       = 1'b0;
  int  queue_peak         = 0;

  // --------------------------------------------------------------------------
  // Line check
  // --------------------------------------------------------------------------
  int failures          = 0;
  int checked_lines     = 0;
  int checked_intervals = 0;
  int checked_pixels    = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit same_entries(logic [15:0] found[$], logic [15:0] wanted[$]);
    if (found.size() != wanted.size()) begin
      return 1'b0;
    end
    foreach (found[i]) begin
      if (found[i] !== wanted[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_line(int index);
    line_t       line;
    int          length;
    int          pixels;
    int          starts[$];
    int          boundaries[$];
    int          words_needed;
    interval_t   table_entries[$];
    shape_t      shapes[$];
    string       name;

    line   = lines[index];
    shapes = accepted[index];
    name   = $sformatf("line %0d (%s)", index, line.name);
    length = line.words * WORD_UNITS;
    pixels = length / UNITS_PER_PIXEL;

    if (line_words != 10'(line.words)) begin
      fail($sformatf("%s: line_words %0d, expected %0d", name, line_words, line.words));
    end

    // Expected interval starts
    boundaries.push_back(0);
    foreach (shapes[s]) begin
      boundaries.push_back(shapes[s].x0);
      if (shapes[s].x1 < length) begin
        boundaries.push_back(shapes[s].x1);
      end
    end
    boundaries.sort();
    foreach (boundaries[b]) begin
      if (b == 0 || boundaries[b] != boundaries[b - 1]) begin
        starts.push_back(boundaries[b]);
      end
    end

    if (int'(count) != starts.size()) begin
      fail($sformatf("%s: count %0d, expected %0d", name, count, starts.size()));
      return;
    end

    // Words written, every one exactly once
    words_needed = (starts.size() + 1) / 2;
    for (int w = 0; w < 256; w++) begin
      if (interval_written[w] != (w < words_needed)) begin
        fail($sformatf("%s: interval word %0d written %0d, %0d words expected", name, w,
                       interval_written[w], words_needed));
        return;
      end
    end
    if (starts.size() % 2 == 1 && interval_memory[words_needed - 1][63:32] != 32'd0) begin
      fail($sformatf("%s: odd half of the last word is not zero", name));
    end

    for (int k = 0; k < starts.size(); k++) begin
      logic [63:0] word;
      word = interval_memory[k / 2];
      table_entries.push_back((k % 2 == 1) ? interval_t'(word[63:32]) : interval_t'(word[31:0]));
    end

    // Starts, ends and entries of each interval
    clear_pixels(table_pixels);
    for (int k = 0; k < starts.size(); k++) begin
      interval_t   item;
      int          stop;
      logic [15:0] found[$];
      logic [15:0] wanted[$];

      item = table_entries[k];
      stop = (k + 1 < starts.size()) ? int'(table_entries[k + 1].start) : length;
      if (k + 1 == starts.size() && starts[k] >= length) begin
        fail($sformatf("%s: last interval starts at %0d, line length %0d", name, starts[k], length));
      end
      if (int'(item.start) != starts[k]) begin
        fail($sformatf("%s: interval %0d starts at %0d, expected %0d", name, k, item.start, starts[k]));
        return;
      end
      if (k > 0 && item.start <= table_entries[k - 1].start) begin
        fail($sformatf("%s: interval %0d does not start after interval %0d", name, k, k - 1));
      end
      if (stop <= int'(item.start)) begin
        fail($sformatf("%s: interval %0d has zero length", name, k));
      end
      if (item.slot_mask != '0 && !row_written[item.row]) begin
        fail($sformatf("%s: interval %0d uses row %0d, never written in this line", name, k, item.row));
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (item.slot_mask[s]) begin
          logic [15:0] entry;
          entry = row_memory[item.row][16 * s +: 16];
          if (entry[15]) begin
            fail($sformatf("%s: row %0d slot %0d has bit 15 set", name, item.row, s));
          end
          found.push_back(entry);
          add_coverage(table_pixels, item.start, stop, entry);
        end
      end
      foreach (shapes[s]) begin
        if (shapes[s].x0 <= int'(item.start) && shapes[s].x1 >= stop) begin
          wanted.push_back(shapes[s].entry);
        end
      end
      found.sort();
      wanted.sort();
      if (!same_entries(found, wanted)) begin
        fail($sformatf("%s: interval %0d [%0d, %0d) holds %0d entries, unlike the %0d shapes over it",
                       name, k, item.start, stop, found.size(), wanted.size()));
      end
      checked_intervals++;
    end

    // Pixel doses against the rule applied to the shapes
    clear_pixels(reference_pixels);
    foreach (shapes[s]) begin
      add_coverage(reference_pixels, shapes[s].x0, shapes[s].x1, shapes[s].entry);
    end
    for (int p = 0; p < pixels; p++) begin
      int from_table;
      int from_shapes;
      from_table  = pixel_dose(table_pixels, p);
      from_shapes = pixel_dose(reference_pixels, p);
      if (from_table != from_shapes) begin
        fail($sformatf("%s: pixel %0d dose %0d from the table, %0d from the shapes",
                       name, p, from_table, from_shapes));
        break;
      end
      checked_pixels++;
    end

    // Drop pulses
    for (int cause = ORDER; cause <= OVERLAP; cause++) begin
      if (observed_drops[cause] != expected_drops[index][cause]) begin
        fail($sformatf("%s: %0d drops of cause %0d, expected %0d", name, observed_drops[cause],
                       cause, expected_drops[index][cause]));
      end
    end

    checked_lines++;
  endfunction

  // --------------------------------------------------------------------------
  // Shapes of word 0, due two cycles after their record is taken
  // --------------------------------------------------------------------------
  typedef struct {
    int           due;
    first_shape_t split;
  } split_due_t;

  split_due_t expected_splits[$];
  int         checked_splits = 0;

  function automatic first_shape_t split_of(int x0, int x1, logic [15:0] entry);
    first_shape_t split;
    entry_t       fields;
    int           head;
    int           tail;
    int           head_cover;
    int           tail_cover;
    fields     = entry;
    x1         = (x1 > WORD_UNITS) ? WORD_UNITS : x1;
    head       = x0 / UNITS_PER_PIXEL;
    tail       = (x1 - 1) / UNITS_PER_PIXEL;
    head_cover = (head == tail) ? x1 - x0 : UNITS_PER_PIXEL * (head + 1) - x0;
    tail_cover = x1 - UNITS_PER_PIXEL * tail;
    split             = '0;
    split.valid       = 1'b1;
    split.head[head]  = 1'b1;
    split.tail[tail]  = 1'b1;
    split.head_cover  = 5'(head_cover);
    split.head_weight = 15'(head_cover * (2 * fields.dose + 1));
    split.tail_cover  = 5'(tail_cover);
    split.tail_weight = 15'(tail_cover * (2 * fields.dose + 1));
    split.entry       = fields;
    for (int pixel = head; pixel <= tail; pixel++) begin
      split.pixels[pixel] = 1'b1;
    end
    return split;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_splits.delete();
    end else begin
      if (expected_splits.size() > 0 && expected_splits[0].due == cycle) begin
        if (first_shape !== expected_splits[0].split) begin
          fail($sformatf("word 0 shape %h, expected %h", first_shape, expected_splits[0].split));
        end
        checked_splits++;
        void'(expected_splits.pop_front());
      end else if (first_shape.valid !== 1'b0) begin
        fail("word 0 shape with none due");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source, sink and band model
  // --------------------------------------------------------------------------

  always_comb begin
    rec_valid = (next_record < records.size()) && !(gap && lines[record_line[next_record]].gaps);
    rec       = (next_record < records.size()) ? records[next_record] : '0;
  end

  always_comb begin
    if (first_pending_line < lines.size()) begin
      cfg_line_words = 10'(lines[first_pending_line].words);
    end else begin
      cfg_line_words = 10'(MAX_LINE_WORDS);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    start <= 1'b0;

    if (!rst_n) begin
      // Nothing moves in reset, once the registered outputs have seen it
      if (rec_pop) begin
        fail("record taken in reset");
      end
      if (reset_cycles < RESET_CYCLES && (int_we || row_we || done ||
          stat_order_drop || stat_capacity_drop || stat_overlap_drop)) begin
        fail("builder active in reset");
      end
      expected_cause = KEEP;
      reset_cycles--;
      if (reset_cycles == 0) begin
        rst_n <= 1'b1;
      end
    end else begin
      if ($isunknown({rec_pop, done, int_we, row_we, count, line_words, stat_order_drop,
                      stat_capacity_drop, stat_overlap_drop})) begin
        fail("unknown control output");
      end
      if ((int_we && $isunknown({int_addr, int_wdata})) || (row_we && $isunknown({row_addr, row_wdata}))) begin
        fail("unknown write address or data");
      end

      // Drop pulses belong to the record taken in the previous cycle
      if (stat_order_drop != (expected_cause == ORDER) ||
          stat_capacity_drop != (expected_cause == CAPACITY) ||
          stat_overlap_drop != (expected_cause == OVERLAP)) begin
        fail($sformatf("drop pulses %b%b%b, expected cause %0d", stat_order_drop,
                       stat_capacity_drop, stat_overlap_drop, expected_cause));
      end
      if (stat_order_drop) begin
        observed_drops[ORDER]++;
      end
      if (stat_capacity_drop) begin
        observed_drops[CAPACITY]++;
      end
      if (stat_overlap_drop) begin
        observed_drops[OVERLAP]++;
      end
      expected_cause = KEEP;

      // Record intake
      if (rec_pop) begin
        int line;
        if (!rec_valid) begin
          fail("rec_pop without rec_valid");
        end
        line = record_line[next_record];
        if (line != building_line) begin
          fail($sformatf("record of line %0d taken while line %0d builds", line, building_line));
        end
        if (next_record == lines[line].first) begin
          first_pending_line <= line + 1;
          first_pop_cycle    = cycle;
          line_started       = 1'b1;
        end
        expected_cause = record_cause[next_record];
        if (expected_cause == KEEP && records[next_record].x0 < WORD_UNITS) begin
          split_due_t pending;
          int         length;
          length        = lines[line].words * WORD_UNITS;
          pending.due   = cycle + 2;
          pending.split = split_of(records[next_record].x0,
                                   (records[next_record].x1 > length) ? length : records[next_record].x1,
                                   {1'b0, records[next_record].mode, records[next_record].prio,
                                    records[next_record].dose});
          expected_splits.push_back(pending);
        end
        if (next_record == lines[line].first + lines[line].records - 1) begin
          last_pop_cycle = cycle;
          if (!lines[line].gaps && lines[line].reset_after < 0) begin
            stream_records += lines[line].records;
            stream_cycles  += cycle - first_pop_cycle + 1;
          end
        end
        next_record <= next_record + 1;
      end else if (rec_valid && line_started && !waiting_start && last_pop_cycle < first_pop_cycle) begin
        stall_cycles++;
      end

      // Writes
      // The final interval write may share the cycle in which done rises
      if (int_we) begin
        if (done && waiting_start) begin
          fail("interval write after done");
        end
        if (interval_written[int_addr]) begin
          fail($sformatf("interval word %0d written twice", int_addr));
        end
        interval_written[int_addr] = 1'b1;
        interval_memory[int_addr]  = int_wdata;
      end
      if (row_we) begin
        if (done) begin
          fail("row write while done");
        end
        row_written[row_addr] = 1'b1;
        row_memory[row_addr]  = row_wdata;
      end

      // Line done, then a start after a random delay
      if (done && !waiting_start && !start) begin
        int latency;
        latency = cycle - last_pop_cycle;
        if (latency > worst_latency) begin
          worst_latency      = latency;
          worst_latency_line = building_line;
        end
        if (lines[building_line].name.substr(0, 5) != "random") begin
          $display("line %0d (%s): %0d intervals, %0d cycles from the last pop to done",
                   building_line, lines[building_line].name, count, latency);
        end
        check_line(building_line);
        finished_lines++;
        waiting_start = 1'b1;
        start_delay   = pick(4);
      end else if (waiting_start && !done) begin
        fail("done fell before start");
      end
      if (waiting_start && lines[building_line].reset_after < 0) begin
        if (start_delay == 0) begin
          start         <= 1'b1;
          waiting_start = 1'b0;
          next_line();
        end else begin
          start_delay--;
        end
      end

      // Reset in the middle of a line, or while the line waits for its start
      if (lines[building_line].reset_after >= 0 &&
          ((line_started && !waiting_start && cycle - first_pop_cycle == lines[building_line].reset_after) ||
           waiting_start)) begin
        if (!waiting_start) begin
          abandoned_lines++;
          finished_lines++;
          $display("line %0d (%s): reset %0d cycles after its first record", building_line,
                   lines[building_line].name, lines[building_line].reset_after);
        end
        resets++;
        rst_n         <= 1'b0;
        reset_cycles  = RESET_CYCLES;
        waiting_start = 1'b0;
        next_line();
        next_record        <= lines[building_line].first;
        first_pending_line <= building_line;
      end

      // Queue occupancy, read inside the builder for the report only
      if (int'(u_builder.queue_count) > queue_peak) begin
        queue_peak = u_builder.queue_count;
      end

      // Source gaps on lines that ask for them
      gap <= pick(3) == 0;
    end
  end

  // Move the band model to the next line
  function automatic void next_line();
    building_line  = building_line + 1;
    line_started   = 1'b0;
    observed_drops = '{0, 0, 0, 0};
    for (int w = 0; w < 256; w++) begin
      interval_written[w] = 1'b0;
      row_written[w]      = 1'b0;
      interval_memory[w]  = '1;
      row_memory[w]       = '1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Directed lines
  // --------------------------------------------------------------------------
  function automatic void directed_lines();
    record_t line[$];

    // Three intervals closed by one record
    line = {};
    line.push_back(make_record(0, 32, 100, 3, 1'b1));
    line.push_back(make_record(16, 48, 200, 3, 1'b1));
    line.push_back(make_record(64, 80, 300, 3, 1'b0));
    add_line("three closes in one record", 4, line, 1'b0);

    // Eight ends retire at one start
    line = {};
    for (int i = 0; i < SLOTS; i++) begin
      line.push_back(make_record(i * 3, 40 + i * 7, 10 + 50 * i, i % 3, i[0]));
    end
    line.push_back(make_record(200, 300, 900, 5, 1'b1));
    add_line("eight ends at one start", 8, line, 1'b0);

    // Eight ends equal to the start of two later records
    line = {};
    for (int i = 0; i < SLOTS; i++) begin
      line.push_back(make_record(0, 160, 100 + i, i % 4, 1'b1));
    end
    line.push_back(make_record(160, 320, 500, 2, 1'b1));
    line.push_back(make_record(160, 320, 600, 2, 1'b0));
    add_line("two slots change between neighbours", 4, line, 1'b0);

    // Capacity: 255 shapes fit, the 256th is dropped
    line = {};
    for (int i = 0; i < MAX_SHAPES; i++) begin
      line.push_back(make_record(i * 256 + 10, i * 256 + 110, i + 1, i % 16, i[1]));
    end
    add_line("255 separate shapes", MAX_LINE_WORDS, line, 1'b0);
    line.push_back(make_record(MAX_SHAPES * 256 + 10, MAX_SHAPES * 256 + 110, 7, 1, 1'b0));
    add_line("256 separate shapes", MAX_LINE_WORDS, line, 1'b0);

    // A ninth overlapping record
    line = {};
    for (int i = 0; i < SLOTS; i++) begin
      line.push_back(make_record(i, 1000, 20 * i, 1, 1'b1));
    end
    line.push_back(make_record(500, 600, 1000, 15, 1'b1));
    line.push_back(make_record(1000, 1100, 3, 0, 1'b0));
    add_line("ninth overlapping record", 16, line, 1'b0);

    // An out-of-order record carries the line end
    line = {};
    line.push_back(make_record(100, 200, 50, 2, 1'b1));
    line.push_back(make_record(300, 400, 60, 2, 1'b1));
    line.push_back(make_record(50, 80, 70, 2, 1'b1));
    add_line("out of order last record", 8, line, 1'b0);

    // Clipping at the line end
    line = {};
    line.push_back(make_record(0, 60000, 11, 1, 1'b1));
    line.push_back(make_record(100, 300, 22, 2, 1'b0));
    line.push_back(make_record(200, 255, 33, 1, 1'b1));
    line.push_back(make_record(256, 65535, 44, 3, 1'b1));
    line.push_back(make_record(300, 200, 55, 3, 1'b1));
    line.push_back(make_record(5000, 6000, 66, 3, 1'b1));
    add_line("records clipped at the line end", 2, line, 1'b0);

    // Lines without a shape
    line = {};
    line.push_back(make_record(40, 40, 1, 1, 1'b1));
    add_line("no shape, empty record", 1, line, 1'b0);
    line = {};
    line.push_back(make_record(128, 200, 1, 1, 1'b1));
    add_line("no shape, start beyond the end", 1, line, 1'b0);
    line = {};
    line.push_back(make_record(10, 5, 1, 1, 1'b1));
    line.push_back(make_record(0, 0, 1, 1, 1'b1));
    add_line("no shape, two empty records", 3, line, 1'b0);

    // Full-length lines
    line = {};
    line.push_back(make_record(0, 65535, 1023, 15, 1'b1));
    add_line("one full-length shape", MAX_LINE_WORDS, line, 1'b0);
    line = {};
    for (int i = 0; i < 239; i++) begin
      line.push_back(make_record(i * 272, i * 272 + 500, pick(1024), pick(4), pick(2)));
    end
    add_line("full-length overlapping shapes", MAX_LINE_WORDS, line, 1'b0);

    // A new row for every record once the stacks are full
    line = {};
    for (int i = 0; i < MAX_SHAPES; i++) begin
      line.push_back(make_record(i * 10, i * 10 + 80, pick(1024), pick(16), pick(2)));
    end
    add_line("a new row per record", MAX_LINE_WORDS, line, 1'b0);

    // Twelve intervals waiting at the last record
    line = {};
    for (int i = 0; i < SLOTS; i++) begin
      line.push_back(make_record(i * 10, 1000 + i * 10, 100 + i, 1, 1'b1));
    end
    line.push_back(make_record(1005, 2000, 9, 1, 1'b1));
    add_line("longest flush, one record", 32, line, 1'b0);

    // A backlog of eight retired ends ahead of the last record
    line = {};
    for (int i = 0; i < SLOTS; i++) begin
      line.push_back(make_record(i * 10, 1000 + i * 10, 100 + i, 1, 1'b1));
    end
    line.push_back(make_record(1100, 2000, 9, 1, 1'b1));
    line.push_back(make_record(1200, 2100, 9, 1, 1'b1));
    add_line("longest flush, backlog", 32, line, 1'b0);

    // Eight ends retiring on every other record
    line = {};
    for (int group = 0; group < 20; group++) begin
      for (int i = 0; i < SLOTS; i++) begin
        line.push_back(make_record(group * 100 + i, group * 100 + 50 + i, pick(1024), pick(3), 1'b1));
      end
    end
    add_line("eight ends retire together", 32, line, 1'b0);

    // Eight ends retire at once, then one end at every record
    line = {};
    for (int i = 0; i < SLOTS; i++) begin
      line.push_back(make_record(i, 100, pick(1024), 1, 1'b1));
    end
    for (int i = 0; i < 100; i++) begin
      line.push_back(make_record(100 + i, 101 + i, pick(1024), 1, 1'b1));
    end
    add_line("a burst of ends, then one end a record", 32, line, 1'b0);

    // Resets in the middle of a line and while a line waits for its start
    line = {};
    for (int i = 0; i < 20; i++) begin
      line.push_back(make_record(i * 40, i * 40 + 100, 5 * i, 2, 1'b1));
    end
    add_line("reset in the middle of a line", 8, line, 1'b0);
    lines[lines.size() - 1].reset_after = 5;
    line = {};
    line.push_back(make_record(10, 90, 400, 1, 1'b1));
    add_line("first line after a reset", 2, line, 1'b0);
    line = {};
    line.push_back(make_record(20, 30, 500, 1, 1'b0));
    add_line("reset while waiting for start", 2, line, 1'b0);
    lines[lines.size() - 1].reset_after = 1000;
    line = {};
    line.push_back(make_record(0, 256, 600, 7, 1'b1));
    add_line("first line after a second reset", 2, line, 1'b0);
  endfunction

  // --------------------------------------------------------------------------
  // Random lines
  // --------------------------------------------------------------------------
  function automatic void random_line(int index);
    record_t line[$];
    int      words;
    int      length;
    int      total;
    int      x0;
    int      style;

    style  = pick(6);
    words  = (pick(4) == 0) ? MAX_LINE_WORDS : 1 + pick(MAX_LINE_WORDS);
    length = words * WORD_UNITS;
    total  = (pick(8) == 0) ? 1 : 1 + pick(60);
    if (style == 5) begin
      total = 100 + pick(200);
    end
    x0 = 0;

    for (int r = 0; r < total; r++) begin
      int x1;
      int step;
      int span;

      // Starts mostly sorted, often equal, sometimes out of order
      case (style)
        0:       step = pick(3) == 0 ? 0 : pick(64);
        1:       step = pick(16);
        2:       step = pick(2) * 16;
        3:       step = pick(length / (total + 1) + 1);
        default: step = pick(length / (total + 1) * 2 + 1);
      endcase
      x0 = x0 + step;
      if (pick(40) == 0) begin
        x0 = x0 - pick(200);
      end
      if (x0 < 0) begin
        x0 = 0;
      end

      // Spans short, long, shared or beyond the line
      case (pick(8))
        0:       span = 0;
        1:       span = 1 + pick(4);
        2:       span = 16 * (1 + pick(8));
        3:       span = pick(2000);
        4:       span = length;
        5:       span = -pick(20);
        default: span = 1 + pick(300);
      endcase
      x1 = x0 + span;
      if (style == 2 && pick(2) == 0) begin
        x1 = ((x0 / 64) + 1 + pick(2)) * 64;
      end
      if (x0 > 65535) begin
        x0 = 65535;
      end
      if (x1 > 65535) begin
        x1 = 65535;
      end
      if (x1 < 0) begin
        x1 = 0;
      end
      line.push_back(make_record(x0, x1, pick(1024), pick(style == 1 ? 2 : 16), pick(4) != 0));
    end
    add_line($sformatf("random %0d style %0d", index, style), words, line, pick(5) == 0);
    if (pick(60) == 0) begin
      lines[lines.size() - 1].reset_after = pick(50);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(next_random());

    directed_lines();
    for (int i = 0; i < RANDOM_LINES; i++) begin
      random_line(i);
    end

    rst_n = 1'b0;

    while (finished_lines < lines.size()) begin
      @(posedge clk);
      if (cycle > TIMEOUT_CYCLES) begin
        fail($sformatf("time-out with line %0d building", building_line));
        break;
      end
    end

    $display("lines %0d checked of %0d, intervals %0d, pixels %0d", checked_lines, lines.size(),
             checked_intervals, checked_pixels);
    $display("throughput %0d records in %0d cycles back to back (%0.4f a cycle), %0d stall cycles",
             stream_records, stream_cycles, real'(stream_records) / real'(stream_cycles), stall_cycles);
    $display("candidate queue peak %0d entries", queue_peak);
    $display("worst pop-to-done %0d cycles, line %0d (%s)", worst_latency, worst_latency_line,
             lines[worst_latency_line].name);
    $display("resets %0d, lines cut by a reset %0d", resets, abandoned_lines);
    $display("word 0 shapes checked %0d", checked_splits);
    if (checked_splits == 0) begin
      fail("no word 0 shape checked");
    end
    if (worst_latency > DONE_LIMIT) begin
      fail($sformatf("pop-to-done of %0d cycles exceeds %0d", worst_latency, DONE_LIMIT));
    end
    if (failures != 0 || checked_lines + abandoned_lines != lines.size()) begin
      $fatal(1, "interval builder unit test: %0d failures", failures);
    end
    $display("interval builder unit test passed");
    $finish;
  end

endmodule
