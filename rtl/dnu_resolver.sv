// ============================================================================
// dnu_resolver.sv : reduces one pixel's dose stack to a dose
// ============================================================================
module dnu_resolver
  import dnu_pkg::*;
#(
  parameter int PIXEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  present_t     present,
  input  logic         first_clear,
  input  first_shape_t first_shape,
  output logic         valid,
  output logic [9:0]   dose
);

  localparam int         ENTRIES     = SLOTS + 1;
  localparam logic [7:0] WINDOW_LOW  = 8'(UNITS_PER_PIXEL * PIXEL);
  localparam logic [7:0] WINDOW_HIGH = 8'(UNITS_PER_PIXEL * PIXEL + UNITS_PER_PIXEL);

  // Sum of (2 * dose + 1) over eight entries, and 2 * S + C for C up to 255
  localparam int WEIGHT_BITS    = 14;
  localparam int NUMERATOR_BITS = 19;

  // ==========================================================================
  // Stage 1 : coverage and top priority set
  // ==========================================================================
  // Position within the pixel window, clamped to 0..16
  function automatic logic [4:0] window_offset(input logic [7:0] position);
    if (position >= WINDOW_HIGH) begin
      return 5'd16;
    end
    if (position <= WINDOW_LOW) begin
      return 5'd0;
    end
    return {1'b0, position[3:0]};
  endfunction

  // Coverage of the pixel by A and B
  logic [4:0] cover_a;
  logic [4:0] cover_b;
  logic       hit_a;
  logic       hit_b;

  assign cover_a = window_offset(present.a_end) - window_offset(present.a_start);
  assign cover_b = window_offset(present.b_end) - window_offset(present.b_start);

  assign hit_a = present.a_valid && present.a_start < WINDOW_HIGH && present.a_end > WINDOW_LOW;
  assign hit_b = present.b_valid && present.b_start < WINDOW_HIGH && present.b_end > WINDOW_LOW;

  // Entries, the replacement last
  entry_t             entry [ENTRIES];
  logic [ENTRIES-1:0] mask_a;
  logic [ENTRIES-1:0] mask_b;
  logic [SLOTS-1:0]   in_a;
  logic [ENTRIES-1:0] in_b;
  logic [ENTRIES-1:0] mode;

  for (genvar e = 0; e < SLOTS; e++) begin : g_base_entry
    logic replaced;

    assign replaced  = present.repl_valid && present.repl_slot == 3'(e);
    assign entry[e]  = present.base_row[16*e +: 16];
    assign mask_a[e] = present.a_mask[e];
    assign mask_b[e] = present.b_mask[e] && !replaced;
  end

  assign entry[SLOTS]  = present.repl_entry;
  assign mask_a[SLOTS] = 1'b0;
  assign mask_b[SLOTS] = present.repl_valid && present.b_mask[present.repl_slot];

  assign in_a = mask_a[SLOTS-1:0] & {SLOTS{hit_a}};
  assign in_b = mask_b & {ENTRIES{hit_b}};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_mode
    assign mode[e] = entry[e].mode;
  end

  // Pairwise priority order
  logic [ENTRIES-1:0] higher [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        higher[e][j] = entry[j].prio > entry[e].prio;
      end
    end
  end

  // Top entries of A alone, of B alone and of both. They do not wait for the
  // pixel hits, which only choose among them at the end.
  logic [ENTRIES-1:0] mask_both;
  logic [ENTRIES-1:0] top_of_a;
  logic [ENTRIES-1:0] top_of_b;
  logic [ENTRIES-1:0] top_of_both;

  assign mask_both = mask_a | mask_b;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      top_of_a[e]    = mask_a[e] && !(|(mask_a & higher[e]));
      top_of_b[e]    = mask_b[e] && !(|(mask_b & higher[e]));
      top_of_both[e] = mask_both[e] && !(|(mask_both & higher[e]));
    end
  end

  // Top set, chosen by the pixel hits
  logic [ENTRIES-1:0] top;

  always_comb begin
    case ({hit_a, hit_b})
      2'b11:   top = top_of_both;
      2'b10:   top = top_of_a;
      2'b01:   top = top_of_b;
      default: top = '0;
    endcase
  end

  // Stage 1 register
  logic               clk_stage1;
  logic               valid1;
  logic               first1;
  logic               last1;
  logic               preloaded1;
  logic [9:0]         dose1 [ENTRIES];
  logic [3:0]         priority1 [ENTRIES];
  logic [ENTRIES-1:0] mode1;
  logic [SLOTS-1:0]   top_a1;
  logic [ENTRIES-1:0] top_b1;
  logic [4:0]         cover_a1;
  logic [4:0]         cover_b1;

  dnu_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (present.valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    first1     <= present.first;
    last1      <= present.last;
    preloaded1 <= present.preloaded;
    mode1      <= mode;
    top_a1     <= top[SLOTS-1:0] & in_a;
    top_b1     <= top & in_b;
    cover_a1   <= cover_a;
    cover_b1   <= cover_b;
    for (int e = 0; e < ENTRIES; e++) begin
      dose1[e]     <= entry[e].dose;
      priority1[e] <= entry[e].prio;
    end
  end

  // ==========================================================================
  // Stage 2 : sums, counts, mode and partial maxima over the top set
  // ==========================================================================
  // Each top entry adds 2 * dose + 1, so that the cover times the weight sums
  // to 2 * S + C
  logic [WEIGHT_BITS-1:0] weight_a;
  logic [WEIGHT_BITS-1:0] weight_b;
  logic [3:0]             count_a;
  logic [3:0]             count_b;

  always_comb begin
    weight_a = '0;
    weight_b = '0;
    count_a  = '0;
    count_b  = '0;
    for (int e = 0; e < SLOTS; e++) begin
      weight_a = weight_a + WEIGHT_BITS'({dose1[e], 1'b1} & {11{top_a1[e]}});
      count_a  = count_a + 4'(top_a1[e]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      weight_b = weight_b + WEIGHT_BITS'({dose1[e], 1'b1} & {11{top_b1[e]}});
      count_b  = count_b + 4'(top_b1[e]);
    end
  end

  // Priority and mode of the top set
  logic [ENTRIES-1:0] top1;
  logic [3:0]         top_priority;
  logic               top_weighted;

  assign top1         = {1'b0, top_a1} | top_b1;
  assign top_weighted = &(mode1 | ~top1);

  always_comb begin
    top_priority = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      top_priority = top_priority | (priority1[e] & {4{top1[e]}});
    end
  end

  // Highest top dose in each group of three entries
  logic [9:0] top_dose  [ENTRIES];
  logic [9:0] group_max [3];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_top_dose
    assign top_dose[e] = dose1[e] & {10{top1[e]}};
  end

  for (genvar g = 0; g < 3; g++) begin : g_group_max
    logic [9:0] first_dose;
    logic [9:0] second_dose;
    logic [9:0] third_dose;

    assign first_dose  = top_dose[3*g];
    assign second_dose = top_dose[3*g+1];
    assign third_dose  = top_dose[3*g+2];

    always_comb begin
      if (first_dose >= second_dose) begin
        group_max[g] = (first_dose >= third_dose) ? first_dose : third_dose;
      end else begin
        group_max[g] = (second_dose >= third_dose) ? second_dose : third_dose;
      end
    end
  end

  // Stage 2 register
  logic                   clk_stage2;
  logic                   valid2;
  logic                   first2;
  logic                   last2;
  logic                   preloaded2;
  logic                   covered2;
  logic [3:0]             priority2;
  logic                   weighted2;
  logic [4:0]             cover_a2;
  logic [4:0]             cover_b2;
  logic [WEIGHT_BITS-1:0] weight_a2;
  logic [WEIGHT_BITS-1:0] weight_b2;
  logic [3:0]             count_a2;
  logic [3:0]             count_b2;
  logic [9:0]             group_max2 [3];

  dnu_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    first2     <= first1;
    last2      <= last1;
    preloaded2 <= preloaded1;
    covered2   <= |top1;
    priority2  <= top_priority;
    weighted2  <= top_weighted;
    cover_a2   <= cover_a1;
    cover_b2   <= cover_b1;
    weight_a2  <= weight_a;
    weight_b2  <= weight_b;
    count_a2   <= count_a;
    count_b2   <= count_b;
    group_max2 <= group_max;
  end

  // ==========================================================================
  // Word 0 totals, merged shape by shape while the line is built
  // ==========================================================================
  // The pixel rule merges shapes in any order, so each accepted shape of
  // word 0 is merged here as it arrives, and word 0 is ready as soon as its
  // line's last record is taken. The totals are cleared when the builder
  // starts a line.
  logic                      first_covered;
  logic [3:0]                first_priority;
  logic                      first_weighted;
  logic [NUMERATOR_BITS-1:0] first_numerator;
  logic [7:0]                first_coverage;
  logic [9:0]                first_max;

  logic                      shape_hit;
  logic [4:0]                shape_cover;
  logic [14:0]               shape_weight;
  entry_t                    shape_entry;

  assign shape_entry = first_shape.entry;
  assign shape_hit   = first_shape.valid && first_shape.pixels[PIXEL];

  always_comb begin
    if (first_shape.head[PIXEL]) begin
      shape_cover  = first_shape.head_cover;
      shape_weight = first_shape.head_weight;
    end else if (first_shape.tail[PIXEL]) begin
      shape_cover  = first_shape.tail_cover;
      shape_weight = first_shape.tail_weight;
    end else begin
      shape_cover  = 5'd16;
      shape_weight = {shape_entry.dose, 1'b1, 4'd0};
    end
  end

  // A higher priority replaces the totals, an equal one adds to them. Only
  // the covered flag is cleared, because an uncovered total is never read.
  logic shape_equal;
  logic shape_take;

  assign shape_equal = first_covered && shape_entry.prio == first_priority;
  assign shape_take  = shape_hit && (!first_covered || shape_equal || shape_entry.prio > first_priority);

  always_ff @(posedge clk) begin
    if (!rst_n || first_clear) begin
      first_covered <= 1'b0;
    end else if (shape_hit) begin
      first_covered <= 1'b1;
    end
  end

  logic first_clock;

  dnu_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (shape_take),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_priority  <= shape_entry.prio;
    first_weighted  <= (!shape_equal || first_weighted) && shape_entry.mode;
    first_numerator <= (shape_equal ? first_numerator : '0) + NUMERATOR_BITS'(shape_weight);
    first_coverage  <= (shape_equal ? first_coverage : 8'd0) + 8'(shape_cover);
    if (!shape_equal || shape_entry.dose > first_max) begin
      first_max <= shape_entry.dose;
    end
  end

  // ==========================================================================
  // Stage 3 : merge into the pixel accumulator
  // ==========================================================================
  logic                      accumulator_covered;
  logic [3:0]                accumulator_priority;
  logic                      accumulator_weighted;
  logic [NUMERATOR_BITS-1:0] accumulator_sum;
  logic [NUMERATOR_BITS-1:0] accumulator_carry;
  logic [7:0]                accumulator_coverage;
  logic [9:0]                accumulator_max;

  // A higher priority replaces, an equal one adds, a lower one is ignored
  logic take_cycle;
  logic keep_accumulator;

  assign take_cycle       = covered2 && (first2 || !accumulator_covered || priority2 >= accumulator_priority);

  // A preloaded word has no entries of its own and takes the word 0 totals
  // in place of the accumulator. It is always the first cycle of its word.
  logic keep_own;
  logic keep_first;

  assign keep_own         = !first2 && accumulator_covered && !(covered2 && priority2 > accumulator_priority);
  assign keep_first       = preloaded2 && first_covered;
  assign keep_accumulator = keep_own || keep_first;

  // Carry-save adder of three rows
  function automatic logic [1:0][NUMERATOR_BITS-1:0] carry_save(
    input logic [NUMERATOR_BITS-1:0] first_row,
    input logic [NUMERATOR_BITS-1:0] second_row,
    input logic [NUMERATOR_BITS-1:0] third_row
  );
    logic [NUMERATOR_BITS-1:0] sum_row;
    logic [NUMERATOR_BITS-1:0] carry_row;
    sum_row   = first_row ^ second_row ^ third_row;
    carry_row = (first_row & second_row) | (first_row & third_row) | (second_row & third_row);
    return {carry_row << 1, sum_row};
  endfunction

  // Rows of cover * weight and cover * count. A cover of 16 has no lower
  // bits, so its row takes the place of bit 3.
  logic [NUMERATOR_BITS-1:0] weight_row [8];
  logic [7:0]                count_row  [8];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      weight_row[position]     = cover_a2[position] ? NUMERATOR_BITS'(weight_a2) << position : '0;
      weight_row[position + 4] = cover_b2[position] ? NUMERATOR_BITS'(weight_b2) << position : '0;
      count_row[position]      = cover_a2[position] ? 8'(count_a2) << position : '0;
      count_row[position + 4]  = cover_b2[position] ? 8'(count_b2) << position : '0;
    end
    if (cover_a2[4]) begin
      weight_row[3] = NUMERATOR_BITS'(weight_a2) << 4;
      count_row[3]  = 8'(count_a2) << 4;
    end
    if (cover_b2[4]) begin
      weight_row[7] = NUMERATOR_BITS'(weight_b2) << 4;
      count_row[7]  = 8'(count_b2) << 4;
    end
  end

  // Products of this cycle reduced to four rows, which the merge decision
  // then gates, so that the decision and the first levels overlap
  logic [1:0][NUMERATOR_BITS-1:0] level1 [2];
  logic [1:0][NUMERATOR_BITS-1:0] level2 [2];
  logic [NUMERATOR_BITS-1:0]      cycle_row [4];

  assign level1[0] = carry_save(weight_row[0], weight_row[1], weight_row[2]);
  assign level1[1] = carry_save(weight_row[3], weight_row[4], weight_row[5]);
  assign level2[0] = carry_save(level1[0][0], level1[0][1], level1[1][0]);
  assign level2[1] = carry_save(level1[1][1], weight_row[6], weight_row[7]);

  assign cycle_row[0] = take_cycle ? level2[0][0] : '0;
  assign cycle_row[1] = take_cycle ? level2[0][1] : '0;
  assign cycle_row[2] = take_cycle ? level2[1][0] : '0;
  assign cycle_row[3] = take_cycle ? level2[1][1] : '0;

  // Merge with the accumulator rows
  logic [NUMERATOR_BITS-1:0]      kept_sum;
  logic [NUMERATOR_BITS-1:0]      kept_carry;
  logic [1:0][NUMERATOR_BITS-1:0] level3 [2];
  logic [1:0][NUMERATOR_BITS-1:0] level4;
  logic [1:0][NUMERATOR_BITS-1:0] level5;

  assign kept_sum   = ({NUMERATOR_BITS{keep_own}} & accumulator_sum) | ({NUMERATOR_BITS{keep_first}} & first_numerator);
  assign kept_carry = {NUMERATOR_BITS{keep_own}} & accumulator_carry;
  assign level3[0]  = carry_save(cycle_row[0], cycle_row[1], cycle_row[2]);
  assign level3[1]  = carry_save(cycle_row[3], kept_sum, kept_carry);
  assign level4     = carry_save(level3[0][0], level3[0][1], level3[1][0]);
  assign level5     = carry_save(level4[0], level4[1], level3[1][1]);

  // Coverage
  logic [7:0] cycle_coverage;
  logic [7:0] merged_coverage;

  always_comb begin
    cycle_coverage = '0;
    for (int row = 0; row < 8; row++) begin
      cycle_coverage = cycle_coverage + count_row[row];
    end
  end

  assign merged_coverage = (({8{keep_own}} & accumulator_coverage) | ({8{keep_first}} & first_coverage))
                           + (take_cycle ? cycle_coverage : 8'd0);

  // Priority and mode
  logic [3:0] merged_priority;
  logic       merged_weighted;

  assign merged_priority = take_cycle ? priority2 : (preloaded2 ? first_priority : accumulator_priority);
  assign merged_weighted = (!keep_own || accumulator_weighted) && (!keep_first || first_weighted)
                           && (!take_cycle || weighted2);

  // Highest dose of the accumulator and the three groups. Every candidate that
  // is at least as high as each other live one is selected, and equal
  // winners give the same value through the OR.
  logic [9:0] candidate      [4];
  logic [3:0] candidate_live;
  logic [3:0] candidate_wins;
  logic [9:0] merged_max;

  assign candidate[0]   = preloaded2 ? first_max : accumulator_max;
  assign candidate[1]   = group_max2[0];
  assign candidate[2]   = group_max2[1];
  assign candidate[3]   = group_max2[2];
  assign candidate_live = {take_cycle, take_cycle, take_cycle, keep_accumulator};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate_wins[i] = candidate_live[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && candidate_live[j] && candidate[i] < candidate[j]) begin
          candidate_wins[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    merged_max = '0;
    for (int i = 0; i < 4; i++) begin
      merged_max = merged_max | (candidate[i] & {10{candidate_wins[i]}});
    end
  end

  // Accumulator, loaded on every presented cycle
  logic clk_stage3;
  logic done3;

  dnu_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    accumulator_covered  <= take_cycle || keep_accumulator;
    accumulator_priority <= merged_priority;
    accumulator_weighted <= merged_weighted;
    accumulator_sum      <= level5[0];
    accumulator_carry    <= level5[1];
    accumulator_coverage <= merged_coverage;
    accumulator_max      <= merged_max;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      done3  <= 1'b0;
    end else begin
      valid1 <= present.valid;
      valid2 <= valid1;
      done3  <= valid2 && last2;
    end
  end

  // ==========================================================================
  // Stages 4 to 6 : division
  // ==========================================================================
  dnu_dose_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (done3),
    .numerator_sum   (accumulator_sum),
    .numerator_carry (accumulator_carry),
    .coverage        (accumulator_coverage),
    .max_dose        (accumulator_max),
    .weighted        (accumulator_covered && accumulator_weighted),
    .valid           (valid),
    .dose            (dose)
  );

endmodule
