// ============================================================================
// dnu_interval_builder.sv : builds one line's interval table and rows
// ============================================================================
module dnu_interval_builder
  import dnu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          rec_valid,
  input  record_t       rec,
  output logic          rec_pop,
  input  logic [9:0]    cfg_line_words,
  input  logic          start,
  output logic          done,
  output logic          closed,
  output logic [9:0]    count,
  output logic [9:0]    line_words,
  output logic          int_we,
  output logic [7:0]    int_addr,
  output logic [63:0]   int_wdata,
  output logic          row_we,
  output logic [7:0]    row_addr,
  output logic [127:0]  row_wdata,
  output first_shape_t  first_shape,
  output logic          stat_order_drop,
  output logic          stat_capacity_drop,
  output logic          stat_overlap_drop
);

  localparam int POSITION_BITS = 17;
  localparam int SLOT_BITS     = $clog2(SLOTS);
  localparam int COUNT_BITS    = $clog2(SLOTS + 1) + 1;

  // The candidate queue never holds more than SLOTS + 1 candidates, so a
  // record is never held back for room. An accepted record adds two
  // candidates over its life (its start and its end) and the expander takes
  // two a cycle. Queued candidates plus active ends can grow only while fewer
  // than two are queued, so they stay within SLOTS + 2, and an accepted
  // record leaves at least one end active.
  localparam int QUEUE_DEPTH   = SLOTS + 1;

  // Interval candidate: its end is the start of the next candidate
  typedef struct packed {
    logic                     close;
    logic [POSITION_BITS-1:0] start;
    logic [7:0]               row;
    logic [SLOTS-1:0]         mask;
  } candidate_t;

  localparam int CANDIDATE_BITS = $bits(candidate_t);

  // --------------------------------------------------------------------------
  // Line control
  // --------------------------------------------------------------------------
  logic                     building;
  logic                     flush_pending;
  logic                     first_record;
  logic [POSITION_BITS-1:0] line_length;
  logic [COUNT_BITS-1:0]    queue_count;
  logic                     take;
  logic                     flush;

  assign take    = rst_n && rec_valid && (building || start) && !flush_pending;
  assign flush   = rst_n && flush_pending;
  assign rec_pop = take;
  assign closed  = !building;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building      <= 1'b1;
      flush_pending <= 1'b0;
    end else begin
      if (take && rec.last) begin
        building      <= 1'b0;
        flush_pending <= 1'b1;
      end else if (start) begin
        building      <= 1'b1;
      end
      if (flush) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // Line length, sampled with the first record of the line
  logic [POSITION_BITS-1:0] config_length;
  logic [POSITION_BITS-1:0] record_length;

  assign config_length = POSITION_BITS'(cfg_line_words) * POSITION_BITS'(WORD_UNITS);
  assign record_length = first_record ? config_length : line_length;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      first_record <= 1'b1;
    end else if (take) begin
      first_record <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_words  <= '0;
      line_length <= '0;
    end else if (take && first_record) begin
      line_words  <= cfg_line_words;
      line_length <= config_length;
    end
  end

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------
  logic [POSITION_BITS-1:0] record_x0;
  logic [POSITION_BITS-1:0] record_x1;
  logic [POSITION_BITS-1:0] clipped_x1;
  logic                     has_shape;
  entry_t                   record_entry;

  assign record_x0  = {1'b0, rec.x0};
  assign record_x1  = {1'b0, rec.x1};
  assign clipped_x1 = (record_x1 > record_length) ? record_length : record_x1;
  assign has_shape  = (record_x0 < record_length) && (record_x1 > record_x0);

  assign record_entry.zero = 1'b0;
  assign record_entry.mode = rec.mode;
  assign record_entry.prio = rec.prio;
  assign record_entry.dose = rec.dose;

  // --------------------------------------------------------------------------
  // Active slots, sorted by end
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]                    active_valid;
  logic [SLOTS-1:0][POSITION_BITS-1:0] active_end;
  logic [SLOTS-1:0][SLOT_BITS-1:0]     active_slot;
  logic [SLOTS-1:0]                    retire;
  logic [SLOTS-1:0]                    before_end;
  logic [SLOTS-1:0][SLOTS-1:0]         slot_bit;

  // Retire and insert compares, all in parallel. An end is never beyond the
  // line length, so comparing with the unclipped x1 gives the clipped result.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      retire[i]     = active_valid[i] && (active_end[i] <= record_x0);
      before_end[i] = active_valid[i] && (active_end[i] <= record_x1);
      slot_bit[i]   = active_valid[i] ? (SLOTS'(1) << active_slot[i]) : '0;
    end
  end

  // Slots still active after retiring the first k ends
  logic [SLOTS:0][SLOTS-1:0] remaining;

  always_comb begin
    remaining[SLOTS] = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      remaining[k] = remaining[k + 1] | slot_bit[k];
    end
  end

  // Retire count, one-hot from the thermometer
  logic [SLOTS:0] retire_count;

  always_comb begin
    retire_count[0]     = !retire[0];
    retire_count[SLOTS] = retire[SLOTS - 1];
    for (int m = 1; m < SLOTS; m++) begin
      retire_count[m] = retire[m - 1] && !retire[m];
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  logic [15:0] last_x0;
  logic [7:0]  shape_count;
  logic        order_violation;
  logic        capacity_full;
  logic        overlap_full;
  logic        accept;

  assign order_violation = rec.x0 < last_x0;
  assign capacity_full   = shape_count == 8'(MAX_SHAPES);
  assign overlap_full    = active_valid[SLOTS - 1] && !retire[0];
  assign accept          = take && has_shape && !order_violation && !capacity_full && !overlap_full;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      last_x0     <= '0;
      shape_count <= '0;
    end else if (accept) begin
      last_x0     <= rec.x0;
      shape_count <= shape_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_order_drop    <= 1'b0;
      stat_capacity_drop <= 1'b0;
      stat_overlap_drop  <= 1'b0;
    end else begin
      stat_order_drop    <= take && has_shape && order_violation;
      stat_capacity_drop <= take && has_shape && !order_violation && capacity_full;
      stat_overlap_drop  <= take && has_shape && !order_violation && !capacity_full && overlap_full;
    end
  end

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------
  logic [7:0]                row_index;
  logic [SLOTS-1:0]          row_used;
  logic                      in_place;
  logic [SLOTS-1:0]          in_place_bit;
  logic [SLOTS:0][SLOTS-1:0] lowest_free;
  logic [SLOTS-1:0]          new_row_bit;
  logic [SLOTS-1:0]          remaining_after;
  logic [SLOTS-1:0]          new_slot_bit;
  logic [SLOT_BITS-1:0]      new_slot;
  logic [SLOTS-1:0]          mask_after;
  logic [7:0]                row_after;

  // Every active slot is in row_used, so a slot unused in the row is also free
  assign in_place = !(&row_used);

  always_comb begin
    in_place_bit = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!row_used[s]) begin
        in_place_bit = SLOTS'(1) << s;
      end
    end
  end

  // Lowest free slot for each possible retire count, ahead of the compares
  logic [SLOTS:0][SLOT_BITS-1:0] lowest_free_index;
  logic [SLOT_BITS-1:0]          in_place_index;
  logic [SLOT_BITS-1:0]          new_row_index;

  always_comb begin
    for (int k = 0; k <= SLOTS; k++) begin
      lowest_free[k]       = '0;
      lowest_free_index[k] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (!remaining[k][s]) begin
          lowest_free[k]       = SLOTS'(1) << s;
          lowest_free_index[k] = SLOT_BITS'(s);
        end
      end
    end
  end

  always_comb begin
    in_place_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!row_used[s]) begin
        in_place_index = SLOT_BITS'(s);
      end
    end
  end

  always_comb begin
    new_row_bit     = '0;
    new_row_index   = '0;
    remaining_after = '0;
    for (int m = 0; m <= SLOTS; m++) begin
      new_row_bit     = new_row_bit | ({SLOTS{retire_count[m]}} & lowest_free[m]);
      new_row_index   = new_row_index | ({SLOT_BITS{retire_count[m]}} & lowest_free_index[m]);
      remaining_after = remaining_after | ({SLOTS{retire_count[m]}} & remaining[m]);
    end
  end

  assign new_slot_bit = in_place ? in_place_bit : new_row_bit;
  assign new_slot     = in_place ? in_place_index : new_row_index;
  assign mask_after   = remaining_after | new_slot_bit;
  assign row_after    = in_place ? row_index : row_index + 8'd1;

  // --------------------------------------------------------------------------
  // Sorted ends update
  // --------------------------------------------------------------------------
  // Insert the new end after every end at or before it, then drop the retired
  // ends from the front. The slot of the new end is chosen late, so it joins
  // after the shift.
  logic [SLOTS:0]                      insert_new;
  logic [SLOTS:0]                      insert_valid;
  logic [SLOTS:0][POSITION_BITS-1:0]   insert_end;
  logic [SLOTS:0][SLOT_BITS-1:0]       insert_slot;
  logic [SLOTS-1:0]                    shifted_new;
  logic [SLOTS-1:0]                    shifted_valid;
  logic [SLOTS-1:0][POSITION_BITS-1:0] shifted_end;
  logic [SLOTS-1:0][SLOT_BITS-1:0]     shifted_old_slot;
  logic [SLOTS-1:0][SLOT_BITS-1:0]     shifted_slot;

  always_comb begin
    for (int i = 0; i <= SLOTS; i++) begin
      insert_new[i] = 1'b0;
      if (i < SLOTS && before_end[i]) begin
        insert_valid[i] = active_valid[i];
        insert_end[i]   = active_end[i];
        insert_slot[i]  = active_slot[i];
      end else if (i == 0 || before_end[i - 1]) begin
        insert_new[i]   = 1'b1;
        insert_valid[i] = 1'b1;
        insert_end[i]   = clipped_x1;
        insert_slot[i]  = '0;
      end else begin
        insert_valid[i] = active_valid[i - 1];
        insert_end[i]   = active_end[i - 1];
        insert_slot[i]  = active_slot[i - 1];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      shifted_new[j]      = 1'b0;
      shifted_valid[j]    = 1'b0;
      shifted_end[j]      = '0;
      shifted_old_slot[j] = '0;
      for (int m = 0; m + j <= SLOTS; m++) begin
        shifted_new[j]      = shifted_new[j] | (retire_count[m] & insert_new[j + m]);
        shifted_valid[j]    = shifted_valid[j] | (retire_count[m] & insert_valid[j + m]);
        shifted_end[j]      = shifted_end[j] | ({POSITION_BITS{retire_count[m]}} & insert_end[j + m]);
        shifted_old_slot[j] = shifted_old_slot[j] | ({SLOT_BITS{retire_count[m]}} & insert_slot[j + m]);
      end
      shifted_slot[j] = shifted_new[j] ? new_slot : shifted_old_slot[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active_valid <= '0;
    end else if (accept) begin
      active_valid <= shifted_valid;
    end
  end

  logic active_clock;

  dnu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_end  <= shifted_end;
    active_slot <= shifted_slot;
  end

  // --------------------------------------------------------------------------
  // Current row
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][15:0] row;
  logic                   row_clear;

  assign row_clear = !rst_n || flush;

  always_ff @(posedge clk) begin
    if (row_clear) begin
      row_index <= '0;
      row_used  <= '0;
    end else if (accept) begin
      row_index <= row_after;
      row_used  <= in_place ? (row_used | new_slot_bit) : mask_after;
    end
  end

  // One gate a slot, because a record changes one entry of the row
  for (genvar s = 0; s < SLOTS; s++) begin : g_row_slot
    logic        slot_clock;
    logic [15:0] stored;

    dnu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (row_clear || (accept && new_slot_bit[s])),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= row_clear ? 16'd0 : record_entry;
    end

    assign row[s] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_we <= 1'b0;
    end else begin
      row_we <= accept;
    end
  end

  assign row_addr  = row_index;
  assign row_wdata = row;

  // --------------------------------------------------------------------------
  // Shapes of word 0
  // --------------------------------------------------------------------------
  // Every accepted shape that starts in word 0 goes to the resolvers, which
  // total word 0 from the shapes. Its head and tail pixels and their covers
  // are registered as it is taken, and their weights a cycle later. A line is
  // at least one word long, so the end needs no clipping to the line here.
  localparam int END_BITS   = $clog2(WORD_UNITS + 1);
  localparam int INDEX_BITS = $clog2(RESOLVERS);

  // Head and tail pixels and their covers, from the record as taken
  logic [END_BITS-1:0]   record_end;
  logic [END_BITS-1:0]   record_last_unit;
  logic [INDEX_BITS-1:0] record_head;
  logic [INDEX_BITS-1:0] record_tail;
  logic [4:0]            record_head_cover;
  logic [4:0]            record_tail_cover;

  assign record_end        = (record_x1 >= POSITION_BITS'(WORD_UNITS)) ? END_BITS'(WORD_UNITS) : END_BITS'(rec.x1);
  assign record_last_unit  = record_end - END_BITS'(1);
  assign record_head       = INDEX_BITS'(rec.x0 >> 4);
  assign record_tail       = INDEX_BITS'(record_last_unit >> 4);
  assign record_tail_cover = {1'b0, record_last_unit[3:0]} + 5'd1;

  always_comb begin
    if (record_head == record_tail) begin
      record_head_cover = 5'(record_end - END_BITS'(rec.x0));
    end else begin
      record_head_cover = 5'd16 - {1'b0, rec.x0[3:0]};
    end
  end

  logic                  shape_valid;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] tail_index;
  logic [4:0]            head_cover;
  logic [4:0]            tail_cover;
  entry_t                shape_entry;
  logic                  shape_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shape_valid <= 1'b0;
    end else begin
      shape_valid <= accept && record_x0 < POSITION_BITS'(WORD_UNITS);
    end
  end

  dnu_clock_gate u_shape_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (shape_clock)
  );

  always_ff @(posedge shape_clock) begin
    head_index  <= record_head;
    tail_index  <= record_tail;
    head_cover  <= record_head_cover;
    tail_cover  <= record_tail_cover;
    shape_entry <= record_entry;
  end

  // Weights of the head and tail pixels
  logic [10:0]  shape_weight;
  first_shape_t shape_split;

  assign shape_weight = {shape_entry.dose, 1'b1};

  always_comb begin
    shape_split.valid       = shape_valid;
    shape_split.head        = RESOLVERS'(1) << head_index;
    shape_split.tail        = RESOLVERS'(1) << tail_index;
    shape_split.head_cover  = head_cover;
    shape_split.head_weight = 15'(head_cover) * 15'(shape_weight);
    shape_split.tail_cover  = tail_cover;
    shape_split.tail_weight = 15'(tail_cover) * 15'(shape_weight);
    shape_split.entry       = shape_entry;
    for (int p = 0; p < RESOLVERS; p++) begin
      shape_split.pixels[p] = INDEX_BITS'(p) >= head_index && INDEX_BITS'(p) <= tail_index;
    end
  end

  logic split_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_shape.valid <= 1'b0;
    end else begin
      first_shape.valid <= shape_split.valid;
    end
  end

  dnu_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (shape_valid),
    .test_enable (scan_en),
    .gated_clk   (split_clock)
  );

  always_ff @(posedge split_clock) begin
    first_shape.pixels      <= shape_split.pixels;
    first_shape.head        <= shape_split.head;
    first_shape.tail        <= shape_split.tail;
    first_shape.head_cover  <= shape_split.head_cover;
    first_shape.head_weight <= shape_split.head_weight;
    first_shape.tail_cover  <= shape_split.tail_cover;
    first_shape.tail_weight <= shape_split.tail_weight;
    first_shape.entry       <= shape_split.entry;
  end

  // --------------------------------------------------------------------------
  // Closed candidates
  // --------------------------------------------------------------------------
  // A retiring end starts the interval without its slot on the current row.
  // The run is followed by the record's own start, or by the line end.
  logic                                 queue_push;
  logic [SLOTS-1:0]                     run_valid;
  logic [SLOTS-1:0][CANDIDATE_BITS-1:0] run_data;
  candidate_t                           close_candidate;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      candidate_t run_candidate;
      run_candidate.close = 1'b0;
      run_candidate.start = active_end[i];
      run_candidate.row   = row_index;
      run_candidate.mask  = remaining[i + 1];
      run_data[i]         = run_candidate;
    end
  end

  always_comb begin
    if (flush) begin
      close_candidate.close = 1'b1;
      close_candidate.start = line_length;
      close_candidate.row   = '0;
      close_candidate.mask  = '0;
    end else begin
      close_candidate.close = 1'b0;
      close_candidate.start = record_x0;
      close_candidate.row   = row_after;
      close_candidate.mask  = mask_after;
    end
  end

  assign queue_push = accept || flush;
  assign run_valid  = flush ? active_valid : retire;

  // --------------------------------------------------------------------------
  // Candidate queue
  // --------------------------------------------------------------------------
  logic [1:0][CANDIDATE_BITS-1:0] queue_head;
  logic [1:0]                     queue_pop;

  dnu_interval_queue #(
    .WIDTH (CANDIDATE_BITS),
    .DEPTH (QUEUE_DEPTH),
    .RUN   (SLOTS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .offer      (take || flush),
    .push       (queue_push),
    .run_valid  (run_valid),
    .run_data   (run_data),
    .close_data (close_candidate),
    .pop        (queue_pop),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  // --------------------------------------------------------------------------
  // Expander
  // --------------------------------------------------------------------------
  // The open candidate waits for its successor: it is written only if the
  // successor starts later, so zero-length intervals never reach the table.
  candidate_t  head_first;
  candidate_t  head_second;
  candidate_t  open_candidate;
  logic        tail;
  logic        take_first;
  logic        take_second;
  logic        keep_open;
  logic        keep_first;
  logic        line_end;
  logic [1:0]  survivor_count;
  interval_t   first_survivor;
  interval_t   second_survivor;

  assign head_first  = queue_head[0];
  assign head_second = queue_head[1];

  // A close is the last candidate of its line, and the next line pushes only
  // after its start, so a close is never followed in the queue.
  assign take_first  = !tail && (queue_count != '0);
  assign take_second = take_first && (queue_count != COUNT_BITS'(1));
  assign keep_open   = take_first && (open_candidate.start < head_first.start);
  assign keep_first  = take_second && (head_first.start < head_second.start);
  assign line_end    = (take_first && head_first.close) || (take_second && head_second.close);
  assign queue_pop   = {1'b0, take_first} + {1'b0, take_second};

  assign survivor_count = {1'b0, keep_open} + {1'b0, keep_first};

  always_comb begin
    if (keep_open) begin
      first_survivor.start     = open_candidate.start[15:0];
      first_survivor.row       = open_candidate.row;
      first_survivor.slot_mask = open_candidate.mask;
    end else begin
      first_survivor.start     = head_first.start[15:0];
      first_survivor.row       = head_first.row;
      first_survivor.slot_mask = head_first.mask;
    end
    second_survivor.start     = head_first.start[15:0];
    second_survivor.row       = head_first.row;
    second_survivor.slot_mask = head_first.mask;
  end

  // Pair packing
  interval_t  pending;
  logic       pending_valid;
  interval_t  pending_next;
  logic       pending_valid_next;
  logic       write_pair;
  interval_t  pair_low;
  interval_t  pair_high;
  logic       tail_next;
  logic       final_write;

  always_comb begin
    write_pair         = 1'b0;
    pair_low           = pending;
    pair_high          = '0;
    pending_next       = pending;
    pending_valid_next = pending_valid;
    tail_next          = 1'b0;

    if (tail) begin
      write_pair         = 1'b1;
      pending_valid_next = 1'b0;
    end else begin
      if (pending_valid) begin
        if (survivor_count != 2'd0) begin
          write_pair         = 1'b1;
          pair_high          = first_survivor;
          pending_next       = second_survivor;
          pending_valid_next = survivor_count == 2'd2;
        end
      end else if (survivor_count == 2'd2) begin
        write_pair = 1'b1;
        pair_low   = first_survivor;
        pair_high  = second_survivor;
      end else if (survivor_count == 2'd1) begin
        pending_next       = first_survivor;
        pending_valid_next = 1'b1;
      end

      // A lone even interval at the line end is written with a zero partner
      if (line_end && pending_valid_next) begin
        if (write_pair) begin
          tail_next = 1'b1;
        end else begin
          write_pair         = 1'b1;
          pair_low           = pending_next;
          pending_valid_next = 1'b0;
        end
      end
    end
  end

  assign final_write = tail || (line_end && !tail_next);

  logic [7:0] pair_index;
  logic [9:0] interval_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail           <= 1'b0;
      pending_valid  <= 1'b0;
      pair_index     <= '0;
      interval_total <= '0;
    end else begin
      tail          <= tail_next;
      pending_valid <= pending_valid_next;
      if (final_write) begin
        pair_index <= '0;
      end else if (write_pair) begin
        pair_index <= pair_index + 8'd1;
      end
      if (line_end) begin
        interval_total <= '0;
      end else begin
        interval_total <= interval_total + 10'(survivor_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || line_end) begin
      open_candidate <= '0;
    end else if (take_second) begin
      open_candidate <= head_second;
    end else if (take_first) begin
      open_candidate <= head_first;
    end
  end

  // --------------------------------------------------------------------------
  // Interval writes
  // --------------------------------------------------------------------------
  logic write_clock;

  // Open in reset as well, so that the address leaves reset known
  dnu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_pair || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    int_addr  <= pair_index;
    int_wdata <= {pair_high, pair_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_we <= 1'b0;
    end else begin
      int_we <= write_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (line_end) begin
      count <= interval_total + 10'(survivor_count);
    end
  end

  // --------------------------------------------------------------------------
  // Line done
  // --------------------------------------------------------------------------
  // Done rises in the cycle of the final write, so a swap taken from it at
  // once still sends that write to this buffer.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else if (final_write) begin
      done <= 1'b1;
    end
  end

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
      assert (!(accept && !in_place && row_index == 8'd255))
        else $error("stack row index beyond 255");
      assert (!(write_pair && pair_index == 8'd255 && !final_write))
        else $error("interval write address beyond 255");
      assert (!(start && !done))
        else $error("start while the line is not done");
      assert (!(take && first_record && (cfg_line_words == '0 || cfg_line_words > 10'(MAX_LINE_WORDS))))
        else $error("line length outside 1 to MAX_LINE_WORDS words");
    end
  end

endmodule
