// ============================================================================
// dnu_sweep.sv : presents a finished line's intervals word by word
// ============================================================================
module dnu_sweep
  import dnu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic [9:0]                 count,
  input  logic [LINE_WORDS_BITS-1:0] line_words,
  output logic                       last_read,
  output logic                       active,
  output logic                       int_re,
  output logic [7:0]                 int_addr,
  input  logic [63:0]                int_rdata,
  output logic                       row_re,
  output logic [7:0]                 row_addr,
  input  logic [127:0]               row_rdata,
  input  logic                       step_ready,
  input  logic                       line_closed,
  input  logic                       room,
  output present_t                   present
);

  localparam int POSITION_BITS = 17;
  localparam int OFFSET_BITS   = $clog2(WORD_UNITS);
  localparam int LOCAL_BITS    = $clog2(WORD_UNITS + 1);
  localparam int WORD_INDEX    = LINE_WORDS_BITS;
  localparam int SLOT_BITS     = $clog2(SLOTS);
  localparam int ENTRY_BITS    = 16;
  localparam int ROW_BITS      = SLOTS * ENTRY_BITS;

  // Queue depths: words read ahead, intervals ready to present, rows held
  localparam int WORD_DEPTH     = 3;
  localparam int INTERVAL_DEPTH = 6;
  localparam int ROW_DEPTH      = 5;

  localparam int WORD_COUNT_BITS     = $clog2(WORD_DEPTH + 1);
  localparam int INTERVAL_COUNT_BITS = $clog2(INTERVAL_DEPTH + 1);
  localparam int ROW_COUNT_BITS      = $clog2(ROW_DEPTH + 1);
  localparam int ROW_POINTER_BITS    = $clog2(ROW_DEPTH);
  localparam int STEPS_BITS          = 4;

  // Interval word as read, with the tags of its step
  typedef struct packed {
    logic [63:0]              data;
    logic                     first;
    logic                     last;
    logic                     odd_valid;
    logic [POSITION_BITS-1:0] length;
  } word_t;

  // Interval with its end, in word index and offset form
  typedef struct packed {
    logic [WORD_INDEX-1:0]  start_word;
    logic [OFFSET_BITS-1:0] start_offset;
    logic [WORD_INDEX-1:0]  end_word;
    logic [OFFSET_BITS-1:0] end_offset;
    logic                   end_boundary;
    logic [SLOTS-1:0]       mask;
    logic                   row_last;
    logic                   step_last;
  } span_t;

  // Interval ready to present, with its pairing against the interval before
  typedef struct packed {
    span_t                  span;
    logic                   compatible;
    logic                   repl_valid;
    logic [SLOT_BITS-1:0]   repl_slot;
    logic [ENTRY_BITS-1:0]  repl_entry;
  } ready_t;

  // Interval in flight between the row read and the comparison
  typedef struct packed {
    span_t                  span;
    logic                   new_row;
  } flight_t;

  // --------------------------------------------------------------------------
  // Read side step parameters
  // --------------------------------------------------------------------------
  logic                     read_busy;
  logic [7:0]               read_index;
  logic [7:0]               read_last_index;
  logic                     read_odd;
  logic [POSITION_BITS-1:0] read_length;
  logic                     extract_open;
  logic                     word_credit;
  logic                     read_inflight;
  logic [WORD_COUNT_BITS-1:0] word_count;

  assign word_credit = (word_count + WORD_COUNT_BITS'(read_inflight)) < WORD_COUNT_BITS'(WORD_DEPTH);
  assign int_re      = read_busy && word_credit;
  assign int_addr    = read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (start) begin
      read_busy <= 1'b1;
    end else if (int_re && read_index == read_last_index) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_index      <= '0;
      read_last_index <= 8'((count - 10'd1) >> 1);
      read_odd        <= count[0];
      read_length     <= POSITION_BITS'(line_words) * POSITION_BITS'(WORD_UNITS);
    end else if (int_re) begin
      read_index      <= read_index + 8'd1;
    end
  end

  // Tags of the word in flight
  logic                     tag_first;
  logic                     tag_last;
  logic                     tag_odd_valid;
  logic [POSITION_BITS-1:0] tag_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= int_re;
    end
  end

  always_ff @(posedge clk) begin
    if (int_re) begin
      tag_first     <= read_index == 8'd0;
      tag_last      <= read_index == read_last_index;
      tag_odd_valid <= !(read_index == read_last_index && read_odd);
      tag_length    <= read_length;
    end
  end

  // --------------------------------------------------------------------------
  // Word queue, filled straight from the interval memory
  // --------------------------------------------------------------------------
  word_t                      words [WORD_DEPTH];
  word_t                      arriving;
  logic                       word_pop;
  logic                       word_change;
  logic                       word_clk;

  assign arriving.data      = int_rdata;
  assign arriving.first     = tag_first;
  assign arriving.last      = tag_last;
  assign arriving.odd_valid = tag_odd_valid;
  assign arriving.length    = tag_length;
  assign word_change        = read_inflight || word_pop;

  dnu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_change),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int k = 0; k < WORD_DEPTH; k++) begin
      if (word_pop) begin
        if (read_inflight && WORD_COUNT_BITS'(k + 1) == word_count) begin
          words[k] <= arriving;
        end else if (k + 1 < WORD_DEPTH) begin
          words[k] <= words[k + 1];
        end
      end else if (read_inflight && WORD_COUNT_BITS'(k) == word_count) begin
        words[k] <= arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + WORD_COUNT_BITS'(read_inflight) - WORD_COUNT_BITS'(word_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Extraction: one interval a cycle, with its end and row decision
  // --------------------------------------------------------------------------
  interval_t                head_even;
  interval_t                head_odd;
  interval_t                next_even;
  interval_t                item;
  logic                     extract_odd;
  logic                     item_ready;
  logic                     item_step_first;
  logic                     item_step_last;
  logic [POSITION_BITS-1:0] item_end;
  logic                     item_row_last;
  logic                     item_new_row;
  logic                     previous_row_last;
  span_t                    item_span;

  assign head_even = words[0].data[31:0];
  assign head_odd  = words[0].data[63:32];
  assign next_even = words[1].data[31:0];
  assign item      = extract_odd ? head_odd : head_even;

  always_comb begin
    if (!extract_odd) begin
      item_ready      = word_count != '0;
      item_step_first = words[0].first;
      item_step_last  = !words[0].odd_valid;
      item_end        = words[0].odd_valid ? POSITION_BITS'(head_odd.start) : words[0].length;
      item_row_last   = !words[0].odd_valid || head_odd.row != head_even.row;
    end else begin
      item_ready      = words[0].last ? (word_count != '0) : (word_count >= WORD_COUNT_BITS'(2));
      item_step_first = 1'b0;
      item_step_last  = words[0].last;
      item_end        = words[0].last ? words[0].length : POSITION_BITS'(next_even.start);
      item_row_last   = words[0].last || next_even.row != head_odd.row;
    end
  end

  assign item_new_row = item_step_first || previous_row_last;

  // Word index and offset of a position; a word width that is not a power of
  // two needs a constant divider here, which this stage has no time for.
  localparam bit WORD_POWER_OF_TWO = (WORD_UNITS & (WORD_UNITS - 1)) == 0;

  function automatic logic [WORD_INDEX-1:0] word_of(input logic [POSITION_BITS-1:0] position);
    if (WORD_POWER_OF_TWO) begin
      return WORD_INDEX'(position >> OFFSET_BITS);
    end
    return WORD_INDEX'(position / POSITION_BITS'(WORD_UNITS));
  endfunction

  function automatic logic [OFFSET_BITS-1:0] offset_of(input logic [POSITION_BITS-1:0] position);
    if (WORD_POWER_OF_TWO) begin
      return position[OFFSET_BITS-1:0];
    end
    return OFFSET_BITS'(position % POSITION_BITS'(WORD_UNITS));
  endfunction

  always_comb begin
    item_span.start_word   = word_of(POSITION_BITS'(item.start));
    item_span.start_offset = offset_of(POSITION_BITS'(item.start));
    item_span.end_word     = word_of(item_end);
    item_span.end_offset   = offset_of(item_end);
    item_span.end_boundary = item_span.end_offset == '0;
    item_span.mask         = item.slot_mask;
    item_span.row_last     = item_row_last;
    item_span.step_last    = item_step_last;
  end

  // --------------------------------------------------------------------------
  // Credits and the extraction decision
  // --------------------------------------------------------------------------
  logic                           flight_valid;
  logic                           compare_valid;
  flight_t                        flight;
  flight_t                        compare;
  logic [INTERVAL_COUNT_BITS-1:0] ready_count;
  logic                           pipe_empty;
  logic                           interval_credit;
  logic                           row_credit;
  logic                           extract;
  logic                           bypass;
  logic                           row_read;

  // Intervals and rows held anywhere from extraction to presentation
  logic [INTERVAL_COUNT_BITS-1:0] interval_held;
  logic [ROW_COUNT_BITS-1:0]      row_held;

  assign pipe_empty      = !flight_valid && !compare_valid;
  assign interval_credit = interval_held < INTERVAL_COUNT_BITS'(INTERVAL_DEPTH);
  assign row_credit      = row_held < ROW_COUNT_BITS'(ROW_DEPTH);

  // The first interval of a step takes row 0, read with word 0, straight into
  // the queues, so it waits until the compare pipe has drained.
  always_comb begin
    extract = item_ready && interval_credit && (!item_new_row || row_credit);
    if (item_step_first) begin
      extract = extract && pipe_empty;
    end
  end

  assign bypass   = extract && pipe_empty && (item_step_first || !item_new_row);
  assign row_read = extract && item_new_row && !item_step_first;
  assign word_pop = extract && (extract_odd || !words[0].odd_valid);

  assign row_re   = row_read || (int_re && read_index == 8'd0);
  assign row_addr = row_read ? item.row : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_odd       <= 1'b0;
      previous_row_last <= 1'b1;
      extract_open      <= 1'b0;
    end else begin
      if (extract) begin
        extract_odd       <= !extract_odd && words[0].odd_valid;
        previous_row_last <= item_row_last;
      end
      if (start) begin
        extract_open <= 1'b1;
      end else if (extract && item_step_last) begin
        extract_open <= 1'b0;
      end
    end
  end

  // Also high in the cycle that extracts the step's last interval, so the swap
  // can follow the final row read at once. A preloaded word 0 holds it low
  // below.
  logic read_done;

  assign read_done = !read_busy && (!extract_open || (extract && item_step_last));

  // --------------------------------------------------------------------------
  // Row read and comparison pipe
  // --------------------------------------------------------------------------
  logic                  row_arriving;
  logic                  row_data_clk;
  logic [ROW_BITS-1:0]   row_data;
  logic                  flight_load;
  logic                  flight_clk;
  logic                  compare_clk;

  assign flight_load = extract && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_arriving  <= 1'b0;
      flight_valid  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      row_arriving  <= row_re;
      flight_valid  <= flight_load;
      compare_valid <= flight_valid;
    end
  end

  dnu_clock_gate u_row_data_gate (
    .clk         (clk),
    .enable      (row_arriving),
    .test_enable (scan_en),
    .gated_clk   (row_data_clk)
  );

  always_ff @(posedge row_data_clk) begin
    row_data <= row_rdata;
  end

  dnu_clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (flight_load),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight.span    <= item_span;
    flight.new_row <= row_read;
  end

  dnu_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (flight_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare <= flight;
  end

  // --------------------------------------------------------------------------
  // Row queue, a ring whose newest row is the one before each new row
  // --------------------------------------------------------------------------
  logic [ROW_BITS-1:0]         rows [ROW_DEPTH];
  logic [ROW_POINTER_BITS-1:0] row_write_pointer;
  logic [ROW_POINTER_BITS-1:0] row_newest_pointer;
  logic [ROW_POINTER_BITS-1:0] row_read_pointer;
  logic [ROW_BITS-1:0]         row_newest;
  logic                        row_push;
  logic [1:0]                  row_pops;

  assign row_push   = (compare_valid && compare.new_row) || (bypass && item_step_first);
  assign row_newest = rows[row_newest_pointer];

  for (genvar k = 0; k < ROW_DEPTH; k++) begin : row_entry
    logic                entry_clk;
    logic [ROW_BITS-1:0] entry;

    dnu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_push && row_write_pointer == ROW_POINTER_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= row_data;
    end

    assign rows[k] = entry;
  end

  function automatic logic [ROW_POINTER_BITS-1:0] ring_add(
    input logic [ROW_POINTER_BITS-1:0] pointer,
    input logic [1:0]                  amount
  );
    logic [ROW_POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (ROW_POINTER_BITS + 1)'(amount);
    if (sum >= (ROW_POINTER_BITS + 1)'(ROW_DEPTH)) begin
      sum = sum - (ROW_POINTER_BITS + 1)'(ROW_DEPTH);
    end
    return sum[ROW_POINTER_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_pointer  <= '0;
      row_newest_pointer <= '0;
      row_read_pointer   <= '0;
    end else begin
      if (row_push) begin
        row_write_pointer  <= ring_add(row_write_pointer, 2'd1);
        row_newest_pointer <= row_write_pointer;
      end
      row_read_pointer <= ring_add(row_read_pointer, row_pops);
    end
  end

  // --------------------------------------------------------------------------
  // Pairing against the row before, a stage ahead of presentation
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]      slot_differs;
  logic                  several_differ;
  logic [SLOT_BITS-1:0]  differing_slot;
  logic [ENTRY_BITS-1:0] differing_entry;
  ready_t                compared;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_differs[s] = compare.span.mask[s]
                        && row_data[ENTRY_BITS*s +: ENTRY_BITS] != row_newest[ENTRY_BITS*s +: ENTRY_BITS];
    end
  end

  always_comb begin
    several_differ  = 1'b0;
    differing_slot  = '0;
    differing_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_differs[s] && |(slot_differs & ((SLOTS'(1) << s) - SLOTS'(1)))) begin
        several_differ = 1'b1;
      end
      if (slot_differs[s]) begin
        differing_slot  = differing_slot | SLOT_BITS'(s);
        differing_entry = differing_entry | row_data[ENTRY_BITS*s +: ENTRY_BITS];
      end
    end
  end

  always_comb begin
    compared.span       = compare.span;
    compared.compatible = !compare.new_row || !several_differ;
    compared.repl_valid = compare.new_row && |slot_differs;
    compared.repl_slot  = differing_slot;
    compared.repl_entry = differing_entry;
  end

  // --------------------------------------------------------------------------
  // Interval queue, head at entry 0
  // --------------------------------------------------------------------------
  ready_t                         ready [INTERVAL_DEPTH];
  ready_t                         ready_in;
  logic                           ready_push;
  logic [1:0]                     ready_pops;
  logic                           ready_change;
  logic                           ready_clk;
  logic [INTERVAL_COUNT_BITS-1:0] ready_keep;

  always_comb begin
    if (compare_valid) begin
      ready_in = compared;
    end else begin
      ready_in.span       = item_span;
      ready_in.compatible = 1'b1;
      ready_in.repl_valid = 1'b0;
      ready_in.repl_slot  = '0;
      ready_in.repl_entry = '0;
    end
  end

  assign ready_push = compare_valid || bypass;
  assign ready_keep = ready_count - INTERVAL_COUNT_BITS'(ready_pops);

  dnu_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (ready_change),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    for (int k = 0; k < INTERVAL_DEPTH; k++) begin
      if (ready_push && INTERVAL_COUNT_BITS'(k) == ready_keep) begin
        ready[k] <= ready_in;
      end else if (ready_pops == 2'd1 && k + 1 < INTERVAL_DEPTH) begin
        ready[k] <= ready[k + 1];
      end else if (ready_pops == 2'd2 && k + 2 < INTERVAL_DEPTH) begin
        ready[k] <= ready[k + 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count   <= '0;
      interval_held <= '0;
      row_held      <= '0;
    end else begin
      ready_count   <= ready_keep + INTERVAL_COUNT_BITS'(ready_push);
      interval_held <= interval_held + INTERVAL_COUNT_BITS'(extract) - INTERVAL_COUNT_BITS'(ready_pops);
      row_held      <= row_held + ROW_COUNT_BITS'(extract && item_new_row) - ROW_COUNT_BITS'(row_pops);
    end
  end

  // --------------------------------------------------------------------------
  // Word 0 from the resolvers' totals
  // --------------------------------------------------------------------------
  // The resolvers total word 0 of the line in the build buffer shape by shape.
  // Once that line is closed and its step is complete, an idle sweep presents
  // word 0 as one preloaded bundle, which takes those totals. The pipe
  // presents word 0 again after the swap, and that presentation is dropped.
  logic       fast_taken;
  logic       fast_window;
  logic       fast_start;
  logic [1:0] fast_hold;

  assign fast_window = line_closed && !fast_taken && step_ready && !read_busy && !extract_open
                       && interval_held == '0;
  assign fast_start  = fast_window && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_taken <= 1'b0;
      fast_hold  <= '0;
    end else begin
      if (start) begin
        fast_taken <= 1'b0;
      end else if (fast_start) begin
        fast_taken <= 1'b1;
      end
      fast_hold <= {fast_hold[0], fast_start};
    end
  end

  // The resolvers read the word 0 totals three cycles after a preloaded
  // bundle, and the builder clears them in the cycle after the swap, so the
  // swap waits for that read.
  assign last_read = read_done && !fast_start && fast_hold == '0;

  // --------------------------------------------------------------------------
  // Presentation: one word window a cycle
  // --------------------------------------------------------------------------
  logic [WORD_INDEX-1:0] word_index;
  logic [WORD_INDEX-1:0] word_index_next;
  logic                  in_word;
  logic                  go;
  logic                  a_starts_here;
  logic                  a_ends_here;
  logic                  a_ends_inside;
  logic                  b_pairs;
  logic                  b_ends_here;
  logic                  b_ends_inside;
  logic                  word_last;
  logic                  a_pop;
  logic                  b_pop;
  logic                  step_done;
  span_t                 a_span;
  span_t                 b_span;

  assign a_span = ready[0].span;
  assign b_span = ready[1].span;

  assign go            = ready_count != '0 && (in_word || room);
  assign a_starts_here = a_span.start_word == word_index;
  assign a_ends_inside = !a_span.end_boundary && a_span.end_word == word_index;
  assign a_ends_here   = a_span.end_boundary ? a_span.end_word == word_index_next : a_ends_inside;
  assign b_pairs       = a_ends_inside && ready_count >= INTERVAL_COUNT_BITS'(2) && ready[1].compatible;
  assign b_ends_inside = !b_span.end_boundary && b_span.end_word == word_index;
  assign b_ends_here   = b_span.end_boundary ? b_span.end_word == word_index_next : b_ends_inside;
  assign word_last     = !a_ends_inside || (b_pairs && !b_ends_inside);
  assign a_pop         = go && a_ends_here;
  assign b_pop         = go && b_pairs && b_ends_here;
  assign step_done     = (a_pop && a_span.step_last) || (b_pop && b_span.step_last);
  assign ready_pops    = {1'b0, a_pop} + {1'b0, b_pop};
  assign row_pops      = {1'b0, a_pop && a_span.row_last} + {1'b0, b_pop && b_span.row_last};
  assign ready_change  = ready_push || go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index      <= '0;
      word_index_next <= WORD_INDEX'(1);
      in_word         <= 1'b0;
    end else if (go) begin
      in_word <= !word_last;
      if (word_last && step_done) begin
        word_index      <= '0;
        word_index_next <= WORD_INDEX'(1);
      end else if (word_last) begin
        word_index      <= word_index_next;
        word_index_next <= word_index_next + WORD_INDEX'(1);
      end
    end
  end

  // Present register
  logic                  present_clk;
  logic                  present_valid;
  logic                  present_first;
  logic                  present_last;
  logic [ROW_BITS-1:0]   present_base_row;
  logic [LOCAL_BITS-1:0] present_a_start;
  logic [LOCAL_BITS-1:0] present_a_end;
  logic [SLOTS-1:0]      present_a_mask;
  logic                  present_b_valid;
  logic [LOCAL_BITS-1:0] present_b_start;
  logic [LOCAL_BITS-1:0] present_b_end;
  logic [SLOTS-1:0]      present_b_mask;
  logic                  present_repl_valid;
  logic [SLOT_BITS-1:0]  present_repl_slot;
  logic [ENTRY_BITS-1:0] present_repl_entry;

  // Word 0 that went ahead from the totals
  logic present_preloaded;
  logic drop_first_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_first_word <= 1'b0;
    end else if (fast_start) begin
      drop_first_word <= 1'b1;
    end else if (go && word_last) begin
      drop_first_word <= 1'b0;
    end
  end

  dnu_clock_gate u_present_gate (
    .clk         (clk),
    .enable      (go || fast_start),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
    end else begin
      present_valid <= (go && !drop_first_word) || fast_start;
    end
  end

  // The window comes from flops and excludes go. A preloaded bundle covers
  // the word with no entries, so the fields that only entries use need no
  // select.
  always_ff @(posedge present_clk) begin
    present_base_row   <= rows[row_read_pointer];
    present_b_start    <= LOCAL_BITS'(b_span.start_offset);
    present_b_end      <= b_ends_inside ? LOCAL_BITS'(b_span.end_offset) : LOCAL_BITS'(WORD_UNITS);
    present_b_mask     <= b_span.mask;
    present_repl_slot  <= ready[1].repl_slot;
    present_repl_entry <= ready[1].repl_entry;
    if (fast_window) begin
      present_first      <= 1'b1;
      present_last       <= 1'b1;
      present_preloaded  <= 1'b1;
      present_a_start    <= '0;
      present_a_end      <= LOCAL_BITS'(WORD_UNITS);
      present_a_mask     <= '0;
      present_b_valid    <= 1'b0;
      present_repl_valid <= 1'b0;
    end else begin
      present_first      <= !in_word;
      present_last       <= word_last;
      present_preloaded  <= 1'b0;
      present_a_start    <= a_starts_here ? LOCAL_BITS'(a_span.start_offset) : '0;
      present_a_end      <= a_ends_inside ? LOCAL_BITS'(a_span.end_offset) : LOCAL_BITS'(WORD_UNITS);
      present_a_mask     <= a_span.mask;
      present_b_valid    <= b_pairs;
      present_repl_valid <= b_pairs && ready[1].repl_valid;
    end
  end

  // Interval A is present in every valid cycle
  always_comb begin
    present.valid      = present_valid;
    present.first      = present_first;
    present.last       = present_last;
    present.preloaded  = present_preloaded;
    present.base_row   = present_base_row;
    present.repl_valid = present_repl_valid;
    present.repl_slot  = present_repl_slot;
    present.repl_entry = present_repl_entry;
    present.a_valid    = present_valid;
    present.a_start    = $bits(present.a_start)'(present_a_start);
    present.a_end      = $bits(present.a_end)'(present_a_end);
    present.a_mask     = present_a_mask;
    present.b_valid    = present_b_valid;
    present.b_start    = $bits(present.b_start)'(present_b_start);
    present.b_end      = $bits(present.b_end)'(present_b_end);
    present.b_mask     = present_b_mask;
  end

  // --------------------------------------------------------------------------
  // Steps in flight
  // --------------------------------------------------------------------------
  logic [STEPS_BITS-1:0] steps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= '0;
    end else begin
      steps <= steps + STEPS_BITS'(start) - STEPS_BITS'(step_done);
    end
  end

  assign active = steps != '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic checks_armed;

  dnu_reset_seen u_checks_armed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seen    (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(start && !last_read))
        else $error("sweep started before the last read of its step");
      assert (!(row_read && int_re && read_index == 8'd0))
        else $error("row read collides with the row 0 read");
      assert (!(extract && item_step_first && item.row != 8'd0))
        else $error("first interval of a step not on row 0");
      assert (!(start && steps == '1))
        else $error("too many steps in flight");
      assert (!(row_held < ROW_COUNT_BITS'(row_pops)))
        else $error("row queue underflow");
      assert (!(fast_window && go))
        else $error("preloaded word 0 while the pipe presents");
      assert (!(fast_start && drop_first_word))
        else $error("preloaded word 0 before the pipe has dropped the last one");
      assert (!(start && (fast_start || fast_hold != '0)))
        else $error("swap while the resolvers still read the word 0 totals");
      assert (!(drop_first_word && go && word_index != '0))
        else $error("dropped presentation beyond word 0");
    end
  end

endmodule
