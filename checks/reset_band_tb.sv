// ============================================================================
// reset_band_tb.sv : four-state reset check of the partition
// ============================================================================

`timescale 1ns/1ps

module reset_band_tb;
  import dnu_pkg::*;

  localparam real CORE_PERIOD  = 0.6666;
  localparam int  RESET_CYCLES = 4;
  localparam int  WATCH_CYCLES = 200;

  logic                   clk_core       = 1'b0;
  logic                   clk_scan_res   = 1'b0;
  logic                   clk_scan_ctl   = 1'b0;
  logic                   rst_core_n     = 1'b0;
  logic                   test_mode      = 1'b0;
  logic                   scan_en        = 1'b0;
  logic [9:0]             scan_in        = 'x;
  wire  [9:0]             scan_out;
  logic                   in_valid       = 1'b0;
  logic [63:0]            in_record      = 'x;
  wire                    in_credit;
  logic [9:0]             cfg_line_words = 10'(MAX_LINE_WORDS);
  logic                   step_go        = 1'b0;
  wire                    step_building;
  wire                    step_sweeping;
  wire                    stat_order_drop;
  wire                    stat_capacity_drop;
  wire                    stat_overlap_drop;
  wire  [WORD_BITS-1:0]   out_data;
  wire                    out_word;
  logic                   out_pop        = 1'b0;

  dnu_band dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // The partition's reset is synchronous and arrives already synchronized
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
  end

  // Control outputs, sampled mid-cycle once the reset is released
  int samples;
  int unknown [8];
  string names [8] = '{"in_credit", "step_building", "step_sweeping", "stat_order_drop",
                       "stat_capacity_drop", "stat_overlap_drop", "out_word", "scan_out"};

  initial begin
    wait (rst_core_n);
    repeat (WATCH_CYCLES) begin
      @(negedge clk_core);
      samples++;
      if ($isunknown(in_credit))          unknown[0]++;
      if ($isunknown(step_building))      unknown[1]++;
      if ($isunknown(step_sweeping))      unknown[2]++;
      if ($isunknown(stat_order_drop))    unknown[3]++;
      if ($isunknown(stat_capacity_drop)) unknown[4]++;
      if ($isunknown(stat_overlap_drop))  unknown[5]++;
      if ($isunknown(out_word))           unknown[6]++;
      if ($isunknown(scan_out))           unknown[7]++;
    end
    for (int index = 0; index < 8; index++)
      $display("RESET OUTPUT %s samples %0d unknown %0d", names[index], samples, unknown[index]);
    $display("RESET DONE");
    $finish;
  end

endmodule
