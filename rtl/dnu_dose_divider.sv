// ============================================================================
// dnu_dose_divider.sv : rounds the weighted mean dose of one pixel
// ============================================================================
module dnu_dose_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [18:0] numerator_sum,
  input  logic [18:0] numerator_carry,
  input  logic [7:0]  coverage,
  input  logic [9:0]  max_dose,
  input  logic        weighted,
  output logic        valid,
  output logic [9:0]  dose
);

  // The numerator is 2 * S + C in carry-save form, and the dose is
  // floor((2 * S + C) / (2 * C)), which equals floor((S + floor(C / 2)) / C).
  // The quotient is estimated from a reciprocal of C and then corrected once.

  // ==========================================================================
  // Stage 4 : reciprocal and scaled dividend
  // ==========================================================================
  logic [18:0] numerator;
  logic [17:0] dividend;

  assign numerator = numerator_sum + numerator_carry;
  assign dividend  = numerator[18:1];

  // Leading one of the coverage
  logic [2:0] leading;

  always_comb begin
    leading = '0;
    for (int position = 1; position < 8; position++) begin
      if (coverage[position]) begin
        leading = 3'(position);
      end
    end
  end

  // Coverage normalized to 1.7 bits
  logic [7:0]  normalized;
  logic [10:0] table_fraction;

  assign normalized = coverage << (3'd7 - leading);

  dnu_reciprocal u_reciprocal (
    .divisor_fraction    (normalized[6:0]),
    .reciprocal_fraction (table_fraction)
  );

  // Dividend scaled to 12 bits, one guard bit below 2^leading
  logic [18:0] shifted_dividend;

  assign shifted_dividend = {dividend, 1'b0} >> leading;

  // Max mode passes max_dose through the multiplier as max_dose * 4 times 2^11
  logic [11:0] scaled_next;
  logic [10:0] fraction_next;

  assign scaled_next   = weighted ? shifted_dividend[11:0] : {max_dose, 2'b00};
  assign fraction_next = weighted ? table_fraction : 11'd0;

  // Stage 4 register
  logic        clk_stage4;
  logic        valid4;
  logic [11:0] scaled4;
  logic [10:0] fraction4;
  logic [8:0]  dividend_low4;
  logic [7:0]  coverage4;
  logic        weighted4;

  dnu_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    scaled4       <= scaled_next;
    fraction4     <= fraction_next;
    dividend_low4 <= dividend[8:0];
    coverage4     <= coverage;
    weighted4     <= weighted;
  end

  // ==========================================================================
  // Stage 5 : quotient estimate
  // ==========================================================================
  // Partial products below bit 9 are left out. An exhaustive check over every
  // coverage of 1 to 255 and every S up to 1023 * C shows that the estimate is
  // still the quotient or one below it.
  localparam logic [23:0] KEPT_COLUMNS = ~24'h1FF;

  logic [11:0] reciprocal4;
  logic [23:0] product;

  assign reciprocal4 = {1'b1, fraction4};

  always_comb begin
    product = '0;
    for (int row = 0; row < 12; row++) begin
      product = product + ((24'(scaled4) << row) & KEPT_COLUMNS & {24{reciprocal4[row]}});
    end
  end

  // Stage 5 register
  logic       clk_stage5;
  logic       valid5;
  logic [9:0] estimate5;
  logic [8:0] dividend_low5;
  logic [7:0] coverage5;
  logic       weighted5;

  dnu_clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (clk_stage5)
  );

  always_ff @(posedge clk_stage5) begin
    estimate5     <= product[22:13];
    dividend_low5 <= dividend_low4;
    coverage5     <= coverage4;
    weighted5     <= weighted4;
  end

  // ==========================================================================
  // Stage 6 : correction and output register
  // ==========================================================================
  // The remainder of estimate + 1 lies in [-C, C), so nine bits hold it
  logic [8:0] excess;
  logic       round_up;

  assign excess   = dividend_low5 - estimate5[8:0] * 9'(coverage5) - 9'(coverage5);
  assign round_up = weighted5 && !excess[8];

  logic clk_stage6;

  dnu_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (scan_en),
    .gated_clk   (clk_stage6)
  );

  always_ff @(posedge clk_stage6) begin
    dose <= estimate5 + 10'(round_up);
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid  <= 1'b0;
    end else begin
      valid4 <= start;
      valid5 <= valid4;
      valid  <= valid5;
    end
  end

endmodule
