// ============================================================================
// dnu_record_bus.sv : north strip stages between steering and partitions
// ============================================================================
module dnu_record_bus
  import dnu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // From the steering (stage 1)
  input  logic [BANDS-1:0]       lane_valid,
  input  record_t [BANDS-1:0]    lane_record,
  input  logic                   step_go,
  input  logic [9:0]             cfg_line_words,

  // To the partitions (stage 2)
  output logic [BANDS-1:0]       band_valid,
  output record_t [BANDS-1:0]    band_record,
  output logic [BANDS-1:0]       band_step_go,
  output logic [BANDS-1:0][9:0]  band_line_words,

  // From the partitions
  input  logic [BANDS-1:0]       band_credit,
  input  logic [BANDS-1:0]       band_building,
  input  logic [BANDS-1:0]       band_sweeping,

  // Back to the steering and status (stage 2)
  output logic [BANDS-1:0]       credit_return,
  output logic [BANDS-1:0]       building,
  output logic [BANDS-1:0]       sweeping
);

  // ==========================================================================
  // Records and step go
  // ==========================================================================
  for (genvar band = 0; band < BANDS; band++) begin : g_lane
    logic     record_clk;
    record_t  record;

    dnu_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (lane_valid[band]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= lane_record[band];
    end

    assign band_record[band] = record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid   <= '0;
      band_step_go <= '0;
    end else begin
      band_valid   <= lane_valid;
      band_step_go <= {BANDS{step_go}};
    end
  end

  // ==========================================================================
  // Line length
  // ==========================================================================
  // Quasi-static, so it takes the same two stages without a reset
  logic [9:0] line_words_centre;

  always_ff @(posedge clk) begin
    line_words_centre <= cfg_line_words;
    for (int band = 0; band < BANDS; band++) begin
      band_line_words[band] <= line_words_centre;
    end
  end

  // ==========================================================================
  // Return stages
  // ==========================================================================
  logic [BANDS-1:0] credit_stage;
  logic [BANDS-1:0] building_stage;
  logic [BANDS-1:0] sweeping_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage   <= '0;
      credit_return  <= '0;
      building_stage <= '0;
      building       <= '0;
      sweeping_stage <= '0;
      sweeping       <= '0;
    end else begin
      credit_stage   <= band_credit;
      credit_return  <= credit_stage;
      building_stage <= band_building;
      building       <= building_stage;
      sweeping_stage <= band_sweeping;
      sweeping       <= sweeping_stage;
    end
  end

endmodule
