// ============================================================================
// tb_resolver.sv : word-level check of the eight pixel resolvers
// ============================================================================
`timescale 1ns / 1ps

module tb_resolver;
  import dnu_pkg::*;

  logic                 clk;
  logic                 rst_n;
  logic                 scan_en;
  present_t             present;
  logic                 first_clear;
  first_shape_t         first_shape;
  logic [RESOLVERS-1:0] valid;
  logic [9:0]           dose [RESOLVERS];

  for (genvar pixel = 0; pixel < RESOLVERS; pixel++) begin : g_resolver
    dnu_resolver #(
      .PIXEL (pixel)
    ) u_resolver (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .present     (present),
      .first_clear (first_clear),
      .first_shape (first_shape),
      .valid       (valid[pixel]),
      .dose        (dose[pixel])
    );
  end

  initial begin
    clk = 1'b0;
  end

  always #1 clk = ~clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // The pixel rule of the specification, applied to every entry of every
  // cycle of one word with its coverage of the pixel, and a true division
  function automatic int overlap(input int start, input int stop, input int pixel);
    int low;
    int high;
    low  = (start > 16 * pixel) ? start : 16 * pixel;
    high = (stop < 16 * pixel + 16) ? stop : 16 * pixel + 16;
    return (high > low) ? high - low : 0;
  endfunction

  function automatic logic [9:0] reference_dose(input present_t word [$], input int pixel);
    int     top;
    longint sum;
    longint coverage;
    int     highest;
    bit     weighted;
    top      = -1;
    sum      = 0;
    coverage = 0;
    highest  = 0;
    weighted = 1'b1;
    foreach (word[c]) begin
      int cover_a;
      int cover_b;
      cover_a = word[c].a_valid ? overlap(word[c].a_start, word[c].a_end, pixel) : 0;
      cover_b = word[c].b_valid ? overlap(word[c].b_start, word[c].b_end, pixel) : 0;
      for (int e = 0; e <= SLOTS; e++) begin
        entry_t item;
        int     entry_cover;
        bit     replaced;
        replaced = word[c].repl_valid && word[c].repl_slot == 3'(e);
        if (e < SLOTS) begin
          item  = word[c].base_row[16*e +: 16];
          entry_cover = cover_a * word[c].a_mask[e] + cover_b * word[c].b_mask[e] * !replaced;
        end else begin
          item  = word[c].repl_entry;
          entry_cover = word[c].repl_valid ? cover_b * word[c].b_mask[word[c].repl_slot] : 0;
        end
        if (entry_cover > 0) begin
          if (int'(item.prio) > top) begin
            top      = item.prio;
            sum      = 0;
            coverage = 0;
            highest  = 0;
            weighted = 1'b1;
          end
          if (int'(item.prio) == top) begin
            sum      = sum + item.dose * entry_cover;
            coverage = coverage + entry_cover;
            highest  = (item.dose > highest) ? item.dose : highest;
            weighted = weighted && item.mode;
          end
        end
      end
    end
    if (top < 0) begin
      return 10'd0;
    end
    if (!weighted) begin
      return 10'(highest);
    end
    return 10'((2 * sum + coverage) / (2 * coverage));
  endfunction

  // ==========================================================================
  // Driver and expected results
  // ==========================================================================
  typedef struct {
    longint     cycle;
    int         word;
    logic [9:0] dose [RESOLVERS];
  } expectation_t;

  expectation_t expected [$];
  longint       cycle;
  longint       checks;
  longint       errors;
  int           words;

  // One call per clock edge. Inputs change a little after the edge, as from
  // the fan-out register.
  task automatic drive(input present_t bundle);
    @(posedge clk);
    #0.1;
    cycle   = cycle + 1;
    present = bundle;
  endtask

  // Idle cycle, with the bundle fields left at random
  task automatic idle();
    present_t bundle;
    bundle       = random_bundle();
    bundle.valid = 1'b0;
    drive(bundle);
  endtask

  // Word of several cycles, with optional idle cycles inside it
  task automatic send_word(input present_t word [$], input int gap_percent);
    expectation_t entry;
    foreach (word[c]) begin
      present_t bundle;
      bundle       = word[c];
      bundle.valid = 1'b1;
      bundle.first = (c == 0);
      bundle.last  = (c == word.size() - 1);
      if (c > 0) begin
        while (int'($urandom_range(0, 99)) < gap_percent) begin
          idle();
        end
      end
      drive(bundle);
    end
    entry.cycle = cycle + RESOLVER_DEPTH;
    entry.word  = words;
    for (int pixel = 0; pixel < RESOLVERS; pixel++) begin
      entry.dose[pixel] = reference_dose(word, pixel);
    end
    expected.push_back(entry);
    words = words + 1;
  endtask

  // ==========================================================================
  // Checker
  // ==========================================================================
  always @(negedge clk) begin
    if (expected.size() > 0 && expected[0].cycle == cycle) begin
      for (int pixel = 0; pixel < RESOLVERS; pixel++) begin
        checks = checks + 1;
        if (valid[pixel] !== 1'b1) begin
          errors = errors + 1;
          $error("cycle %0d word %0d pixel %0d: no result", cycle, expected[0].word, pixel);
        end else if (dose[pixel] !== expected[0].dose[pixel]) begin
          errors = errors + 1;
          $error("cycle %0d word %0d pixel %0d: dose %0d, expected %0d", cycle, expected[0].word,
                 pixel, dose[pixel], expected[0].dose[pixel]);
        end
      end
      void'(expected.pop_front());
    end else if (valid !== '0) begin
      errors = errors + 1;
      $error("cycle %0d: result with none due (valid %b)", cycle, valid);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int priority_low;
  int priority_high;
  int mode_zero_percent;
  int mask_full_percent;

  function automatic logic [15:0] random_entry();
    entry_t item;
    int     choice;
    choice     = int'($urandom_range(0, 9));
    item.zero  = 1'b0;
    item.mode  = (int'($urandom_range(0, 99)) >= mode_zero_percent);
    item.prio  = 4'($urandom_range(priority_low, priority_high));
    if (choice < 2) begin
      item.dose = 10'd1023;
    end else if (choice < 3) begin
      item.dose = 10'd0;
    end else if (choice < 4) begin
      item.dose = 10'($urandom_range(0, 3));
    end else begin
      item.dose = 10'($urandom);
    end
    return item;
  endfunction

  function automatic logic [7:0] random_mask();
    int choice;
    choice = int'($urandom_range(0, 99));
    if (choice < mask_full_percent) begin
      return 8'hFF;
    end
    if (choice < mask_full_percent + 5) begin
      return 8'h00;
    end
    return 8'($urandom);
  endfunction

  function automatic present_t random_bundle();
    present_t bundle;
    bundle = '0;
    for (int e = 0; e < SLOTS; e++) begin
      bundle.base_row[16*e +: 16] = random_entry();
    end
    bundle.repl_valid = 1'($urandom_range(0, 1));
    bundle.repl_slot  = 3'($urandom);
    bundle.repl_entry = random_entry();
    bundle.a_mask     = random_mask();
    bundle.b_mask     = random_mask();
    bundle.a_start    = 8'($urandom);
    bundle.a_end      = 8'($urandom);
    bundle.b_start    = 8'($urandom);
    bundle.b_end      = 8'($urandom);
    bundle.a_valid    = 1'($urandom);
    bundle.b_valid    = 1'($urandom);
    bundle.first      = 1'($urandom);
    bundle.last       = 1'($urandom);
    return bundle;
  endfunction

  // Cut point inside the word, often on a pixel edge
  function automatic int random_cut();
    if ($urandom_range(0, 2) == 0) begin
      return 16 * int'($urandom_range(0, 8));
    end
    return int'($urandom_range(0, WORD_UNITS));
  endfunction

  // A word whose intervals tile the window as the sweep presents them: A and
  // B of one cycle are neighbours, and later cycles go on to the right.
  // Some intervals are not presented, to leave pixels uncovered.
  task automatic random_word(output present_t word [$], input int most_cycles);
    int cuts [$];
    int count;
    int position;
    int cycles;
    word  = {};
    count = int'($urandom_range(1, 2 * most_cycles));
    for (int i = 0; i < count - 1; i++) begin
      cuts.push_back(random_cut());
    end
    cuts.push_back(0);
    cuts.push_back(WORD_UNITS);
    cuts.sort();
    cuts = cuts.unique();
    position = 0;
    cycles   = 0;
    while (position < cuts.size() - 1 && cycles < most_cycles) begin
      present_t bundle;
      bundle         = random_bundle();
      bundle.a_valid = ($urandom_range(0, 9) != 0);
      bundle.a_start = 8'(cuts[position]);
      bundle.a_end   = 8'(cuts[position + 1]);
      position       = position + 1;
      bundle.b_valid = 1'b0;
      if (position < cuts.size() - 1 && $urandom_range(0, 3) != 0) begin
        bundle.b_valid = ($urandom_range(0, 9) != 0);
        bundle.b_start = 8'(cuts[position]);
        bundle.b_end   = 8'(cuts[position + 1]);
        position       = position + 1;
      end
      word.push_back(bundle);
      cycles = cycles + 1;
    end
  endtask

  // Entry built from its fields
  function automatic logic [15:0] make_entry(input int value, input int level, input bit mode);
    entry_t item;
    item.zero = 1'b0;
    item.mode = mode;
    item.prio = 4'(level);
    item.dose = 10'(value);
    return item;
  endfunction

  function automatic present_t plain_bundle(input int a_start, input int a_end, input logic [7:0] a_mask,
                                            input int b_start, input int b_end, input logic [7:0] b_mask);
    present_t bundle;
    bundle         = '0;
    bundle.a_valid = (a_end > a_start);
    bundle.a_start = 8'(a_start);
    bundle.a_end   = 8'(a_end);
    bundle.a_mask  = a_mask;
    bundle.b_valid = (b_end > b_start);
    bundle.b_start = 8'(b_start);
    bundle.b_end   = 8'(b_end);
    bundle.b_mask  = b_mask;
    return bundle;
  endfunction

  // ==========================================================================
  // Directed words
  // ==========================================================================
  task automatic directed_words();
    present_t word [$];
    present_t bundle;

    // Full stacks at the largest doses, A and B with a replacement
    bundle = plain_bundle(0, 56, 8'hFF, 56, 128, 8'hFF);
    for (int e = 0; e < SLOTS; e++) begin
      bundle.base_row[16*e +: 16] = make_entry(1023, 5, 1'b1);
    end
    bundle.repl_valid = 1'b1;
    bundle.repl_slot  = 3'd3;
    bundle.repl_entry = make_entry(1023, 5, 1'b1);
    word = {bundle};
    send_word(word, 0);

    // Full stack over one interval, doses near the top
    bundle = plain_bundle(0, 128, 8'hFF, 0, 0, 8'h00);
    for (int e = 0; e < SLOTS; e++) begin
      bundle.base_row[16*e +: 16] = make_entry(1016 + e, 2, 1'b1);
    end
    word = {bundle};
    send_word(word, 0);

    // Half-way means round up, just below half rounds down
    bundle = plain_bundle(0, 128, 8'h03, 0, 0, 8'h00);
    bundle.base_row[15:0]  = make_entry(0, 1, 1'b1);
    bundle.base_row[31:16] = make_entry(1, 1, 1'b1);
    word = {bundle};
    send_word(word, 0);
    bundle = plain_bundle(0, 128, 8'h07, 0, 0, 8'h00);
    bundle.base_row[15:0]  = make_entry(0, 1, 1'b1);
    bundle.base_row[31:16] = make_entry(0, 1, 1'b1);
    bundle.base_row[47:32] = make_entry(1, 1, 1'b1);
    word = {bundle};
    send_word(word, 0);

    // Replacement on a slot that B holds: the new entry outranks the rest in B
    bundle = plain_bundle(0, 40, 8'h0F, 40, 128, 8'h0F);
    for (int e = 0; e < SLOTS; e++) begin
      bundle.base_row[16*e +: 16] = make_entry(100 + e, 3, 1'b1);
    end
    bundle.repl_valid = 1'b1;
    bundle.repl_slot  = 3'd2;
    bundle.repl_entry = make_entry(900, 6, 1'b1);
    word = {bundle};
    send_word(word, 0);

    // Replacement on a slot that B does not hold: it takes no part, and the
    // old entry stays in A only
    bundle.b_mask = 8'h0B;
    word = {bundle};
    send_word(word, 0);

    // The replaced entry outranks all in A but is gone from B
    bundle = plain_bundle(0, 40, 8'h07, 40, 128, 8'h07);
    for (int e = 0; e < SLOTS; e++) begin
      bundle.base_row[16*e +: 16] = make_entry(200 + e, 1, 1'b1);
    end
    bundle.base_row[31:16] = make_entry(777, 9, 1'b1);
    bundle.repl_valid      = 1'b1;
    bundle.repl_slot       = 3'd1;
    bundle.repl_entry      = make_entry(333, 1, 1'b1);
    word = {bundle};
    send_word(word, 0);

    // Equal priorities across three cycles, cuts inside pixels
    word = {};
    for (int c = 0; c < 3; c++) begin
      bundle = plain_bundle(43 * c, 43 * c + 21, 8'hFF, 43 * c + 21, (c == 2) ? 128 : 43 * c + 43, 8'h3C);
      for (int e = 0; e < SLOTS; e++) begin
        bundle.base_row[16*e +: 16] = make_entry(100 * c + 37 * e, 4, 1'b1);
      end
      word.push_back(bundle);
    end
    send_word(word, 0);

    // Higher priority in a later cycle replaces, lower is ignored
    word = {};
    for (int c = 0; c < 4; c++) begin
      int level;
      level  = (c == 2) ? 12 : (c == 3) ? 1 : 5 + c;
      bundle = plain_bundle(30 * c, 30 * c + 13, 8'h81, 30 * c + 13, (c == 3) ? 128 : 30 * c + 30, 8'h18);
      for (int e = 0; e < SLOTS; e++) begin
        bundle.base_row[16*e +: 16] = make_entry(50 + 111 * c + e, level, 1'b1);
      end
      word.push_back(bundle);
    end
    send_word(word, 0);

    // Max mode from one top entry, weighted when the max-mode entry is lower
    bundle = plain_bundle(0, 72, 8'h0F, 72, 128, 8'hF0);
    for (int e = 0; e < SLOTS; e++) begin
      bundle.base_row[16*e +: 16] = make_entry(10 * e + 3, 7, 1'b1);
    end
    bundle.base_row[31:16]   = make_entry(15, 7, 1'b0);
    bundle.base_row[111:96]  = make_entry(999, 2, 1'b0);
    word = {bundle};
    send_word(word, 0);

    // Uncovered pixels: nothing presented, empty masks, a short interval
    bundle = plain_bundle(0, 0, 8'hFF, 0, 0, 8'hFF);
    word = {bundle, bundle};
    send_word(word, 0);
    bundle = plain_bundle(0, 64, 8'h00, 64, 128, 8'h00);
    bundle.repl_valid = 1'b1;
    bundle.repl_slot  = 3'd4;
    bundle.repl_entry = make_entry(512, 15, 1'b1);
    word = {bundle};
    send_word(word, 0);
    bundle = plain_bundle(37, 42, 8'h11, 0, 0, 8'h00);
    bundle.base_row[15:0]  = make_entry(600, 3, 1'b1);
    bundle.base_row[79:64] = make_entry(601, 3, 1'b1);
    word = {bundle};
    send_word(word, 0);

    // Full stacks over eight cycles, the largest sum a word can hold
    word = {};
    for (int c = 0; c < 8; c++) begin
      bundle = plain_bundle(16 * c, 16 * c + 7, 8'hFF, 16 * c + 7, 16 * c + 16, 8'hFF);
      for (int e = 0; e < SLOTS; e++) begin
        bundle.base_row[16*e +: 16] = make_entry(1023 - c, 15, 1'b1);
      end
      bundle.repl_valid = 1'b1;
      bundle.repl_slot  = 3'(c);
      bundle.repl_entry = make_entry(1023, 15, 1'b1);
      word.push_back(bundle);
    end
    send_word(word, 30);
  endtask

  // ==========================================================================
  // Word 0 totals from shapes
  // ==========================================================================
  // Shapes of word 0, as the builder passes them, while other words go
  // through; then a preloaded bundle that must give the pixel rule over the
  // shapes alone.
  typedef struct {
    int x0;
    int x1;
    int dose;
    int prio;
    bit mode;
  } shape_t;

  int preloaded_words;
  bit shapes_done;

  function automatic logic [9:0] shape_dose(input shape_t shapes [$], input int pixel);
    int     top;
    longint sum;
    longint coverage;
    int     highest;
    bit     weighted;
    top      = -1;
    sum      = 0;
    coverage = 0;
    highest  = 0;
    weighted = 1'b1;
    foreach (shapes[k]) begin
      int shape_cover;
      shape_cover = overlap(shapes[k].x0, shapes[k].x1, pixel);
      if (shape_cover > 0) begin
        if (shapes[k].prio > top) begin
          top      = shapes[k].prio;
          sum      = 0;
          coverage = 0;
          highest  = 0;
          weighted = 1'b1;
        end
        if (shapes[k].prio == top) begin
          sum      = sum + shapes[k].dose * shape_cover;
          coverage = coverage + shape_cover;
          highest  = (shapes[k].dose > highest) ? shapes[k].dose : highest;
          weighted = weighted && shapes[k].mode;
        end
      end
    end
    if (top < 0) begin
      return 10'd0;
    end
    if (!weighted) begin
      return 10'(highest);
    end
    return 10'((2 * sum + coverage) / (2 * coverage));
  endfunction

  // Shapes in order of start, never more than eight over one position, ends
  // within word 0
  function automatic void random_shapes(output shape_t shapes [$], input int count);
    int ends [$];
    int start;
    shapes = {};
    start  = int'($urandom_range(0, 20));
    for (int k = 0; k < count && start < WORD_UNITS; k++) begin
      shape_t shape;
      ends = ends.find(x) with (x > start);
      if (ends.size() < SLOTS) begin
        shape.x0   = start;
        shape.x1   = start + 1 + int'($urandom_range(0, ($urandom_range(0, 3) == 0) ? 127 : 20));
        shape.x1   = (shape.x1 > WORD_UNITS) ? WORD_UNITS : shape.x1;
        shape.dose = int'(random_entry() & 16'h03FF);
        shape.prio = int'($urandom_range(priority_low, priority_high));
        shape.mode = (int'($urandom_range(0, 99)) >= mode_zero_percent);
        shapes.push_back(shape);
        ends.push_back(shape.x1);
      end
      start = start + int'($urandom_range(0, 12));
    end
  endfunction

  // The shape as the builder registers it: head and tail pixels, covers and
  // weights
  function automatic first_shape_t split_shape(input shape_t shape);
    first_shape_t split;
    int           head;
    int           tail;
    int           head_cover;
    int           tail_cover;
    head       = shape.x0 / UNITS_PER_PIXEL;
    tail       = (shape.x1 - 1) / UNITS_PER_PIXEL;
    head_cover = (head == tail) ? shape.x1 - shape.x0 : UNITS_PER_PIXEL * (head + 1) - shape.x0;
    tail_cover = shape.x1 - UNITS_PER_PIXEL * tail;
    split             = '0;
    split.valid       = 1'b1;
    split.head        = RESOLVERS'(1) << head;
    split.tail        = RESOLVERS'(1) << tail;
    split.head_cover  = 5'(head_cover);
    split.head_weight = 15'(head_cover * (2 * shape.dose + 1));
    split.tail_cover  = 5'(tail_cover);
    split.tail_weight = 15'(tail_cover * (2 * shape.dose + 1));
    split.entry.dose  = 10'(shape.dose);
    split.entry.prio  = 4'(shape.prio);
    split.entry.mode  = shape.mode;
    for (int pixel = head; pixel <= tail; pixel++) begin
      split.pixels[pixel] = 1'b1;
    end
    return split;
  endfunction

  task automatic drive_shape(input first_shape_t split);
    @(posedge clk);
    #0.1;
    first_shape = split;
  endtask

  // Clear, then the shapes, some cycles apart, while random words go through;
  // the preloaded bundle follows once both are done. The resolvers read the
  // totals two cycles after the bundle, so the clear waits that long, as the
  // partition's swap does.
  task automatic preloaded_word(input int count);
    shape_t       shapes [$];
    expectation_t entry;
    present_t     bundle;
    random_shapes(shapes, count);
    first_shape = '0;
    idle();
    idle();
    first_clear = 1'b1;
    idle();
    first_clear = 1'b0;
    shapes_done = 1'b0;
    fork
      begin
        foreach (shapes[k]) begin
          while ($urandom_range(0, 2) == 0) begin
            drive_shape('0);
          end
          drive_shape(split_shape(shapes[k]));
        end
        drive_shape('0);
        shapes_done = 1'b1;
      end
      begin
        for (int i = int'($urandom_range(0, 4)); i > 0; i--) begin
          present_t word [$];
          random_word(word, 3);
          send_word(word, 10);
        end
        while (!shapes_done) begin
          idle();
        end
      end
    join
    bundle           = random_bundle();
    bundle.valid     = 1'b1;
    bundle.first     = 1'b1;
    bundle.last      = 1'b1;
    bundle.preloaded = 1'b1;
    bundle.a_valid   = 1'b1;
    bundle.a_start   = 8'd0;
    bundle.a_end     = 8'(WORD_UNITS);
    bundle.a_mask    = '0;
    bundle.b_valid   = 1'b0;
    bundle.repl_valid = 1'b0;
    drive(bundle);
    entry.cycle = cycle + RESOLVER_DEPTH;
    entry.word  = words;
    for (int pixel = 0; pixel < RESOLVERS; pixel++) begin
      entry.dose[pixel] = shape_dose(shapes, pixel);
    end
    expected.push_back(entry);
    words           = words + 1;
    preloaded_words = preloaded_words + 1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int random_words;

  initial begin
    present_t word [$];

    checks            = 0;
    errors            = 0;
    cycle             = 0;
    words             = 0;
    priority_low      = 0;
    priority_high     = 15;
    mode_zero_percent = 10;
    mask_full_percent = 30;
    random_words      = 20000;
    void'($value$plusargs("words=%d", random_words));
    rst_n   = 1'b0;
    scan_en = 1'b0;
    present = '0;
    first_clear = 1'b0;
    first_shape = '0;
    preloaded_words = 0;

    repeat (4) begin
      idle();
    end
    rst_n = 1'b1;
    idle();

    directed_words();

    // Random words under several mixes of priority, mode and mask
    for (int i = 0; i < random_words; i++) begin
      if (i % 500 == 0) begin
        int mix;
        mix = i / 500 % 4;
        priority_low      = (mix == 1) ? 7 : 0;
        priority_high     = (mix == 0) ? 15 : (mix == 1) ? 8 : (mix == 2) ? 0 : 2;
        mode_zero_percent = (mix == 3) ? 40 : (mix == 2) ? 0 : 10;
        mask_full_percent = (mix == 2) ? 70 : 30;
      end
      random_word(word, (i % 7 == 0) ? 6 : 3);
      send_word(word, (i % 3 == 0) ? 20 : 0);
      if ($urandom_range(0, 9) == 0) begin
        idle();
      end
    end

    // Preloaded words 0, with words between the shapes and the bundle
    for (int i = 0; i < 2000; i++) begin
      if (i % 500 == 0) begin
        priority_low      = (i == 500) ? 7 : 0;
        priority_high     = (i == 1000) ? 0 : (i == 1500) ? 2 : 15;
        mode_zero_percent = (i == 1500) ? 40 : 10;
      end
      preloaded_word((i % 10 == 0) ? 0 : int'($urandom_range(1, 40)));
      if ($urandom_range(0, 3) == 0) begin
        present_t word [$];
        random_word(word, 3);
        send_word(word, 0);
      end
    end

    // A reset in the middle of traffic drops every result due after its
    // first edge
    random_word(word, 3);
    send_word(word, 0);
    random_word(word, 3);
    send_word(word, 0);
    repeat (2) begin
      idle();
    end
    rst_n = 1'b0;
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].cycle > cycle) begin
        expected.delete(i);
      end
    end
    repeat (3) begin
      idle();
    end
    rst_n = 1'b1;
    for (int i = 0; i < 200; i++) begin
      random_word(word, 3);
      send_word(word, 10);
    end

    repeat (RESOLVER_DEPTH + 2) begin
      idle();
    end

    if (expected.size() != 0) begin
      errors = errors + 1;
      $error("%0d words never came out", expected.size());
    end
    $display("tb_resolver: %0d words (%0d preloaded), %0d pixel checks, %0d errors", words, preloaded_words,
             checks, errors);
    if (errors == 0) begin
      $display("tb_resolver: PASS");
    end else begin
      $error("tb_resolver: FAIL");
    end
    $finish;
  end

endmodule
