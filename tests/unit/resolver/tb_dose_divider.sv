// ============================================================================
// tb_dose_divider.sv : exhaustive check of the dose division
// ============================================================================
`timescale 1ns / 1ps

module tb_dose_divider;

  localparam int LATENCY = 3;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        start;
  logic [18:0] numerator_sum;
  logic [18:0] numerator_carry;
  logic [7:0]  coverage;
  logic [9:0]  max_dose;
  logic        weighted;
  logic        valid;
  logic [9:0]  dose;

  dnu_dose_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .numerator_sum   (numerator_sum),
    .numerator_carry (numerator_carry),
    .coverage        (coverage),
    .max_dose        (max_dose),
    .weighted        (weighted),
    .valid           (valid),
    .dose            (dose)
  );

  initial begin
    clk = 1'b0;
  end

  always #1 clk = ~clk;

  // ==========================================================================
  // Expected results
  // ==========================================================================
  typedef struct {
    longint      cycle;
    logic [9:0]  dose;
    int          sum;
    int          coverage;
    logic        weighted;
  } expectation_t;

  expectation_t expected [$];
  longint       cycle;
  longint       checks;
  longint       errors;

  // ==========================================================================
  // Driver
  // ==========================================================================
  // One call per clock edge. Inputs change a little after the edge, as from
  // a register. The numerator 2 * S + C is split at random between its sum
  // and carry rows.
  task automatic drive(input logic active, input int sum, input int coverage_value, input logic mode,
                       input logic [9:0] highest);
    expectation_t entry;
    logic [18:0]  numerator;
    logic [18:0]  split;
    @(posedge clk);
    #0.1;
    cycle           = cycle + 1;
    numerator       = 19'(2 * sum + coverage_value);
    split           = 19'($urandom);
    start           = active;
    numerator_sum   = split;
    numerator_carry = numerator - split;
    coverage        = 8'(coverage_value);
    max_dose        = highest;
    weighted        = mode;
    if (active) begin
      entry.cycle    = cycle + LATENCY;
      entry.sum      = sum;
      entry.coverage = coverage_value;
      entry.weighted = mode;
      if (mode) begin
        entry.dose = 10'((2 * sum + coverage_value) / (2 * coverage_value));
      end else begin
        entry.dose = highest;
      end
      expected.push_back(entry);
    end
  endtask

  // ==========================================================================
  // Checker
  // ==========================================================================
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.size() > 0 && expected[0].cycle == cycle) begin
        checks = checks + 1;
        if (!valid) begin
          errors = errors + 1;
          $error("cycle %0d: no result for S %0d C %0d", cycle, expected[0].sum, expected[0].coverage);
        end else if (dose !== expected[0].dose) begin
          errors = errors + 1;
          if (errors < 20) begin
            $error("cycle %0d: S %0d C %0d weighted %0b gave %0d, expected %0d", cycle,
                   expected[0].sum, expected[0].coverage, expected[0].weighted, dose, expected[0].dose);
          end
        end
        void'(expected.pop_front());
      end else if (valid !== 1'b0) begin
        errors = errors + 1;
        $error("cycle %0d: result with none due", cycle);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int     coverage_first;
  int     coverage_last;
  longint weighted_cases;

  initial begin
    checks          = 0;
    errors          = 0;
    cycle           = 0;
    weighted_cases  = 0;
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    start           = 1'b0;
    numerator_sum   = '0;
    numerator_carry = '0;
    coverage        = '0;
    max_dose        = '0;
    weighted        = 1'b0;
    coverage_first  = 1;
    coverage_last   = 255;
    void'($value$plusargs("coverage_first=%d", coverage_first));
    void'($value$plusargs("coverage_last=%d", coverage_last));

    repeat (3) begin
      drive(1'b0, 0, 1, 1'b1, '0);
    end
    rst_n = 1'b1;

    // Every coverage and every sum S <= 1023 * C
    for (int coverage_value = coverage_first; coverage_value <= coverage_last; coverage_value++) begin
      for (int sum = 0; sum <= 1023 * coverage_value; sum++) begin
        drive(1'b1, sum, coverage_value, 1'b1, 10'($urandom));
        weighted_cases = weighted_cases + 1;
      end
    end

    // Max mode passes the highest dose, whatever the sums
    for (int highest = 0; highest < 1024; highest++) begin
      drive(1'b1, int'($urandom_range(0, 255 * 1023)), int'($urandom_range(0, 255)), 1'b0, 10'(highest));
    end

    // Gaps between results
    for (int i = 0; i < 2000; i++) begin
      int coverage_value;
      coverage_value = int'($urandom_range(1, 255));
      drive(1'($urandom_range(0, 1)), int'($urandom_range(0, 1023 * coverage_value)), coverage_value, 1'b1, '0);
    end

    repeat (LATENCY + 2) begin
      drive(1'b0, 0, 1, 1'b1, '0);
    end

    if (expected.size() != 0) begin
      errors = errors + 1;
      $error("%0d results never came", expected.size());
    end
    $display("tb_dose_divider: coverage %0d..%0d, %0d weighted cases, %0d checks, %0d errors",
             coverage_first, coverage_last, weighted_cases, checks, errors);
    if (errors == 0) begin
      $display("tb_dose_divider: PASS");
    end else begin
      $error("tb_dose_divider: FAIL");
    end
    $finish;
  end

endmodule
