// ============================================================================
// reset_top_tb.sv : four-state reset check of the top
// ============================================================================

`timescale 1ns/1ps

module reset_top_tb;
  import dnu_pkg::*;

  localparam real CORE_PERIOD    = 0.6666;
  localparam real REG_PERIOD     = 10.0;
  localparam int  RESET_CYCLES   = 4;
  localparam int  WATCH_CYCLES   = 900;
  localparam int  REGISTER_COUNT = 9;

  logic                       clk_core   = 1'b0;
  logic                       clk_reg    = 1'b0;
  logic                       clk_scan_a = 1'b0;
  logic                       clk_scan_b = 1'b0;
  logic                       clk_scan_c = 1'b0;
  logic                       rst_core_n = 1'b0;
  logic                       rst_reg_n  = 1'b0;
  logic                       rec_valid  = 1'b0;
  wire                        rec_ready;
  logic [127:0]               rec_data   = 'x;
  wire                        pix_valid;
  wire  [BANDS*WORD_BITS-1:0] pix_data;
  logic                       pix_credit = 1'b0;
  logic                       reg_req    = 1'b0;
  logic                       reg_we     = 1'bx;
  logic [15:0]                reg_addr   = 'x;
  logic [31:0]                reg_wdata  = 'x;
  wire                        reg_ack;
  wire  [31:0]                reg_rdata;
  logic                       test_mode  = 1'b0;
  logic                       scan_en    = 1'b0;
  logic [63:0]                scan_in    = 'x;
  wire  [63:0]                scan_out;

  tonalite_dnu dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2)  clk_reg  = ~clk_reg;

  // Both reset pins low from the start for their minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
  end

  // Control and defined outputs, sampled mid-cycle once both pins are released
  int core_samples;
  int reg_samples;
  int unknown_rec_ready;
  int unknown_pix_valid;
  int unknown_scan_out;
  int unknown_reg_ack;
  int unknown_reg_rdata;
  int acks;

  initial begin
    wait (rst_core_n && rst_reg_n);
    repeat (WATCH_CYCLES) begin
      @(negedge clk_core);
      core_samples++;
      if ($isunknown(rec_ready)) unknown_rec_ready++;
      if ($isunknown(pix_valid)) unknown_pix_valid++;
      if ($isunknown(scan_out))  unknown_scan_out++;
    end
  end

  always @(negedge clk_reg) begin
    if (rst_core_n && rst_reg_n) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown_reg_ack++;
      if (reg_ack === 1'b1) begin
        acks++;
        if ($isunknown(reg_rdata)) unknown_reg_rdata++;
      end
    end
  end

  // A read of every register after reset, so that reg_rdata is seen
  initial begin
    wait (rst_core_n && rst_reg_n);
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      @(posedge clk_reg);
      reg_req  <= 1'b1;
      reg_we   <= 1'b0;
      reg_addr <= 16'(4 * index);
      @(posedge clk_reg);
      while (reg_ack !== 1'b1) @(posedge clk_reg);
      reg_req  <= 1'b0;
      reg_we   <= 1'bx;
      reg_addr <= 'x;
      @(posedge clk_reg);
    end
  end

  initial begin
    wait (rst_core_n && rst_reg_n);
    repeat (WATCH_CYCLES + 2) @(posedge clk_core);
    $display("RESET OUTPUT rec_ready samples %0d unknown %0d", core_samples, unknown_rec_ready);
    $display("RESET OUTPUT pix_valid samples %0d unknown %0d", core_samples, unknown_pix_valid);
    $display("RESET OUTPUT scan_out samples %0d unknown %0d", core_samples, unknown_scan_out);
    $display("RESET OUTPUT reg_ack samples %0d unknown %0d", reg_samples, unknown_reg_ack);
    $display("RESET OUTPUT reg_rdata samples %0d unknown %0d", acks, unknown_reg_rdata);
    $display("RESET READS %0d of %0d", acks, REGISTER_COUNT);
    $display("RESET DONE");
    $finish;
  end

endmodule
