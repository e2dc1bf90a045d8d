// ============================================================================
// tonalite_dnu.sv : dose normalizer top with six band partitions
// ============================================================================
module tonalite_dnu
  import dnu_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_reg,
  input  logic                          clk_scan_a,
  input  logic                          clk_scan_b,
  input  logic                          clk_scan_c,
  input  logic                          rst_core_n,
  input  logic                          rst_reg_n,

  // Record input
  input  logic                          rec_valid,
  output logic                          rec_ready,
  input  logic [127:0]                  rec_data,

  // Pixel output
  output logic                          pix_valid,
  output logic [BANDS*WORD_BITS-1:0]    pix_data,
  input  logic                          pix_credit,

  // Register port
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  // Test
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [63:0]                   scan_in,
  output logic [63:0]                   scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // North strip on phase a, south strip on phase b, register domain and the
  // west logic on phase c. In capture the register domain runs on clk_core.
  logic shift_select;
  logic clk_north;
  logic clk_south;
  logic clk_west;
  logic clk_register_capture;
  logic clk_register;
  logic clk_phase [3];

  assign shift_select = test_mode & scan_en;
  assign clk_phase[0] = clk_scan_a;
  assign clk_phase[1] = clk_scan_b;
  assign clk_phase[2] = clk_scan_c;

  dnu_clock_mux u_north_clock_mux (
    .clk_functional (clk_core),
    .clk_shift      (clk_scan_a),
    .select_shift   (shift_select),
    .clk_out        (clk_north)
  );

  dnu_clock_mux u_south_clock_mux (
    .clk_functional (clk_core),
    .clk_shift      (clk_scan_b),
    .select_shift   (shift_select),
    .clk_out        (clk_south)
  );

  dnu_clock_mux u_west_clock_mux (
    .clk_functional (clk_core),
    .clk_shift      (clk_scan_c),
    .select_shift   (shift_select),
    .clk_out        (clk_west)
  );

  dnu_clock_mux u_register_capture_mux (
    .clk_functional (clk_reg),
    .clk_shift      (clk_core),
    .select_shift   (test_mode),
    .clk_out        (clk_register_capture)
  );

  dnu_clock_mux u_register_clock_mux (
    .clk_functional (clk_register_capture),
    .clk_shift      (clk_scan_c),
    .select_shift   (shift_select),
    .clk_out        (clk_register)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic              rst_intake_n;
  logic              rst_west_n;
  logic              rst_north_n;
  logic [BANDS-1:0]  rst_south_n;
  logic [BANDS-1:0]  rst_band_n;
  logic              rst_register_n;

  dnu_reset_sync u_reset_sync (
    .clk_core       (clk_west),
    .clk_register   (clk_register),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .rst_intake_n   (rst_intake_n),
    .rst_west_n     (rst_west_n),
    .rst_north_n    (rst_north_n),
    .rst_south_n    (rst_south_n),
    .rst_band_n     (rst_band_n),
    .rst_register_n (rst_register_n)
  );

  // ==========================================================================
  // Register domain and crossing
  // ==========================================================================
  logic         reg_enable;
  logic [9:0]   reg_line_words;
  logic [7:0]   reg_credit_init;
  logic [9:0]   reg_dose_limit;
  logic [6:0]   reg_clear_pending;
  logic         reg_clear_taken;
  logic [6:0]   reg_clear_in_flight;
  logic [6:0]   reg_sticky;
  logic         reg_busy;
  logic [15:0]  reg_drop_count;
  logic [15:0]  reg_close_count;
  logic [15:0]  reg_step_count;
  logic [8:0]   reg_credit_count;
  logic         reg_core_ready;

  logic         core_enable;
  logic [9:0]   core_line_words;
  logic [7:0]   core_credit_init;
  logic         core_valid;
  logic         core_config_load;
  logic         core_idle;
  logic         core_clear_apply;
  logic [6:0]   core_clear_mask;
  logic [6:0]   core_sticky;
  logic         core_busy;
  logic [15:0]  core_drop_count;
  logic [15:0]  core_close_count;
  logic [15:0]  core_step_count;
  logic [8:0]   core_credit_count;
  logic [9:0]   lower_dose_limit;
  logic [9:0]   upper_dose_limit;

  dnu_reg_file u_reg_file (
    .clk                   (clk_register),
    .rst_n                 (rst_register_n),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .cfg_enable            (reg_enable),
    .cfg_line_words        (reg_line_words),
    .cfg_credit_init       (reg_credit_init),
    .cfg_dose_limit        (reg_dose_limit),
    .clear_pending         (reg_clear_pending),
    .clear_taken           (reg_clear_taken),
    .clear_in_flight       (reg_clear_in_flight),
    .snapshot_sticky       (reg_sticky),
    .snapshot_busy         (reg_busy),
    .snapshot_drop_count   (reg_drop_count),
    .snapshot_close_count  (reg_close_count),
    .snapshot_step_count   (reg_step_count),
    .snapshot_credit_count (reg_credit_count),
    .core_ready            (reg_core_ready)
  );

  dnu_reg_crossing u_reg_crossing (
    .scan_en             (scan_en),
    .clk_register        (clk_register),
    .rst_register_n      (rst_register_n),
    .reg_enable          (reg_enable),
    .reg_line_words      (reg_line_words),
    .reg_credit_init     (reg_credit_init),
    .reg_dose_limit      (reg_dose_limit),
    .reg_clear_pending   (reg_clear_pending),
    .reg_clear_taken     (reg_clear_taken),
    .reg_clear_in_flight (reg_clear_in_flight),
    .reg_sticky          (reg_sticky),
    .reg_busy            (reg_busy),
    .reg_drop_count      (reg_drop_count),
    .reg_close_count     (reg_close_count),
    .reg_step_count      (reg_step_count),
    .reg_credit_count    (reg_credit_count),
    .reg_core_ready      (reg_core_ready),
    .clk_core            (clk_west),
    .rst_core_n          (rst_west_n),
    .core_enable         (core_enable),
    .core_line_words     (core_line_words),
    .core_credit_init    (core_credit_init),
    .core_valid          (core_valid),
    .core_config_load    (core_config_load),
    .core_idle           (core_idle),
    .core_clear_apply    (core_clear_apply),
    .core_clear_mask     (core_clear_mask),
    .core_sticky         (core_sticky),
    .core_busy           (core_busy),
    .core_drop_count     (core_drop_count),
    .core_close_count    (core_close_count),
    .core_step_count     (core_step_count),
    .core_credit_count   (core_credit_count),
    .clk_lanes           (clk_south),
    .rst_lower_n         (rst_south_n[1]),
    .rst_upper_n         (rst_south_n[4]),
    .lower_dose_limit    (lower_dose_limit),
    .upper_dose_limit    (upper_dose_limit)
  );

  // ==========================================================================
  // Record input and steering
  // ==========================================================================
  logic                 next_valid;
  logic [127:0]         next_beat;
  logic                 next_take;
  logic [BANDS-1:0]     credit_return;
  logic [BANDS-1:0]     lane_valid;
  record_t [BANDS-1:0]  lane_record;
  logic                 step_go;
  logic [1:0]           step_drops;
  logic [2:0]           closes;
  logic                 steering_busy;

  dnu_record_input u_record_input (
    .clk           (clk_north),
    .rst_n         (rst_north_n),
    .rst_intake_n  (rst_intake_n),
    .scan_en       (scan_en),
    .intake_enable (core_valid & core_enable),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .next_valid    (next_valid),
    .next_beat     (next_beat),
    .next_take     (next_take)
  );

  dnu_steering u_steering (
    .clk            (clk_north),
    .rst_n          (rst_north_n),
    .scan_en        (scan_en),
    .cfg_line_words (core_line_words),
    .next_valid     (next_valid),
    .next_beat      (next_beat),
    .next_take      (next_take),
    .in_credit      (credit_return),
    .lane_valid     (lane_valid),
    .lane_record    (lane_record),
    .step_go        (step_go),
    .step_drops     (step_drops),
    .closes         (closes),
    .busy           (steering_busy)
  );

  // ==========================================================================
  // Record bus
  // ==========================================================================
  logic [BANDS-1:0]       band_in_valid;
  record_t [BANDS-1:0]    band_in_record;
  logic [BANDS-1:0]       band_step_go;
  logic [BANDS-1:0][9:0]  band_line_words;
  logic [BANDS-1:0]       band_in_credit;
  logic [BANDS-1:0]       band_step_building;
  logic [BANDS-1:0]       band_step_sweeping;
  logic [BANDS-1:0]       building;
  logic [BANDS-1:0]       sweeping;

  dnu_record_bus u_record_bus (
    .clk             (clk_north),
    .rst_n           (rst_north_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_record     (lane_record),
    .step_go         (step_go),
    .cfg_line_words  (core_line_words),
    .band_valid      (band_in_valid),
    .band_record     (band_in_record),
    .band_step_go    (band_step_go),
    .band_line_words (band_line_words),
    .band_credit     (band_in_credit),
    .band_building   (band_step_building),
    .band_sweeping   (band_step_sweeping),
    .credit_return   (credit_return),
    .building        (building),
    .sweeping        (sweeping)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  logic [BANDS-1:0]                 band_order_drop;
  logic [BANDS-1:0]                 band_capacity_drop;
  logic [BANDS-1:0]                 band_overlap_drop;
  logic [BANDS-1:0][WORD_BITS-1:0]  band_out_data;
  logic [BANDS-1:0]                 band_out_word;
  logic [BANDS-1:0]                 band_out_pop;

  // Resolver domain on phase k mod 3, the rest on phase (k + 1) mod 3
  dnu_band u_band0 (
    .clk_core           (clk_core),
    .clk_scan_res       (clk_phase[0]),
    .clk_scan_ctl       (clk_phase[1]),
    .rst_core_n         (rst_band_n[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:0]),
    .scan_out           (scan_out[9:0]),
    .in_valid           (band_in_valid[0]),
    .in_record          (band_in_record[0]),
    .in_credit          (band_in_credit[0]),
    .cfg_line_words     (band_line_words[0]),
    .step_go            (band_step_go[0]),
    .step_building      (band_step_building[0]),
    .step_sweeping      (band_step_sweeping[0]),
    .stat_order_drop    (band_order_drop[0]),
    .stat_capacity_drop (band_capacity_drop[0]),
    .stat_overlap_drop  (band_overlap_drop[0]),
    .out_data           (band_out_data[0]),
    .out_word           (band_out_word[0]),
    .out_pop            (band_out_pop[0])
  );

  dnu_band u_band1 (
    .clk_core           (clk_core),
    .clk_scan_res       (clk_phase[1]),
    .clk_scan_ctl       (clk_phase[2]),
    .rst_core_n         (rst_band_n[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:10]),
    .scan_out           (scan_out[19:10]),
    .in_valid           (band_in_valid[1]),
    .in_record          (band_in_record[1]),
    .in_credit          (band_in_credit[1]),
    .cfg_line_words     (band_line_words[1]),
    .step_go            (band_step_go[1]),
    .step_building      (band_step_building[1]),
    .step_sweeping      (band_step_sweeping[1]),
    .stat_order_drop    (band_order_drop[1]),
    .stat_capacity_drop (band_capacity_drop[1]),
    .stat_overlap_drop  (band_overlap_drop[1]),
    .out_data           (band_out_data[1]),
    .out_word           (band_out_word[1]),
    .out_pop            (band_out_pop[1])
  );

  dnu_band u_band2 (
    .clk_core           (clk_core),
    .clk_scan_res       (clk_phase[2]),
    .clk_scan_ctl       (clk_phase[0]),
    .rst_core_n         (rst_band_n[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[29:20]),
    .scan_out           (scan_out[29:20]),
    .in_valid           (band_in_valid[2]),
    .in_record          (band_in_record[2]),
    .in_credit          (band_in_credit[2]),
    .cfg_line_words     (band_line_words[2]),
    .step_go            (band_step_go[2]),
    .step_building      (band_step_building[2]),
    .step_sweeping      (band_step_sweeping[2]),
    .stat_order_drop    (band_order_drop[2]),
    .stat_capacity_drop (band_capacity_drop[2]),
    .stat_overlap_drop  (band_overlap_drop[2]),
    .out_data           (band_out_data[2]),
    .out_word           (band_out_word[2]),
    .out_pop            (band_out_pop[2])
  );

  dnu_band u_band3 (
    .clk_core           (clk_core),
    .clk_scan_res       (clk_phase[0]),
    .clk_scan_ctl       (clk_phase[1]),
    .rst_core_n         (rst_band_n[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[39:30]),
    .scan_out           (scan_out[39:30]),
    .in_valid           (band_in_valid[3]),
    .in_record          (band_in_record[3]),
    .in_credit          (band_in_credit[3]),
    .cfg_line_words     (band_line_words[3]),
    .step_go            (band_step_go[3]),
    .step_building      (band_step_building[3]),
    .step_sweeping      (band_step_sweeping[3]),
    .stat_order_drop    (band_order_drop[3]),
    .stat_capacity_drop (band_capacity_drop[3]),
    .stat_overlap_drop  (band_overlap_drop[3]),
    .out_data           (band_out_data[3]),
    .out_word           (band_out_word[3]),
    .out_pop            (band_out_pop[3])
  );

  dnu_band u_band4 (
    .clk_core           (clk_core),
    .clk_scan_res       (clk_phase[1]),
    .clk_scan_ctl       (clk_phase[2]),
    .rst_core_n         (rst_band_n[4]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[49:40]),
    .scan_out           (scan_out[49:40]),
    .in_valid           (band_in_valid[4]),
    .in_record          (band_in_record[4]),
    .in_credit          (band_in_credit[4]),
    .cfg_line_words     (band_line_words[4]),
    .step_go            (band_step_go[4]),
    .step_building      (band_step_building[4]),
    .step_sweeping      (band_step_sweeping[4]),
    .stat_order_drop    (band_order_drop[4]),
    .stat_capacity_drop (band_capacity_drop[4]),
    .stat_overlap_drop  (band_overlap_drop[4]),
    .out_data           (band_out_data[4]),
    .out_word           (band_out_word[4]),
    .out_pop            (band_out_pop[4])
  );

  dnu_band u_band5 (
    .clk_core           (clk_core),
    .clk_scan_res       (clk_phase[2]),
    .clk_scan_ctl       (clk_phase[0]),
    .rst_core_n         (rst_band_n[5]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[59:50]),
    .scan_out           (scan_out[59:50]),
    .in_valid           (band_in_valid[5]),
    .in_record          (band_in_record[5]),
    .in_credit          (band_in_credit[5]),
    .cfg_line_words     (band_line_words[5]),
    .step_go            (band_step_go[5]),
    .step_building      (band_step_building[5]),
    .step_sweeping      (band_step_sweeping[5]),
    .stat_order_drop    (band_order_drop[5]),
    .stat_capacity_drop (band_capacity_drop[5]),
    .stat_overlap_drop  (band_overlap_drop[5]),
    .out_data           (band_out_data[5]),
    .out_word           (band_out_word[5]),
    .out_pop            (band_out_pop[5])
  );

  // The top's own four chains are stitched after synthesis
  assign scan_out[63:60] = 4'd0;

  // ==========================================================================
  // Pixel output
  // ==========================================================================
  logic aligner_busy;
  logic credit_error;
  logic credits_home;
  logic word_valid;
  logic [BANDS-1:0] lane_clamped;
  logic word_clamped;

  // The central pop logic resets with a middle lane
  dnu_aligner u_aligner (
    .clk          (clk_south),
    .rst_n        (rst_south_n[BANDS/2]),
    .scan_en      (scan_en),
    .rst_lane_n   (rst_south_n),
    .rst_valid_n  (rst_intake_n),
    .out_word     (band_out_word),
    .out_pop      (band_out_pop),
    .pix_credit   (pix_credit),
    .pix_valid    (word_valid),
    .lane_clamped (lane_clamped),
    .word_clamped (word_clamped),
    .credit_load  (core_config_load),
    .credit_init  (core_credit_init),
    .credit_count (core_credit_count),
    .credit_error (credit_error),
    .credits_home (credits_home),
    .busy         (aligner_busy)
  );

  // Shifting scan data would raise pix_valid at random, so the port is held low
  assign pix_valid = word_valid & !shift_select;

  for (genvar band = 0; band < BANDS; band++) begin : g_lane
    dnu_lane_output u_lane_output (
      .clk        (clk_south),
      .rst_n      (rst_south_n[band]),
      .scan_en    (scan_en),
      .out_pop    (band_out_pop[band]),
      .out_data   (band_out_data[band]),
      .dose_limit (band < BANDS/2 ? lower_dose_limit : upper_dose_limit),
      .pix_lane   (pix_data[WORD_BITS*band +: WORD_BITS]),
      .clamped    (lane_clamped[band])
    );
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  dnu_status u_status (
    .clk                (clk_west),
    .rst_n              (rst_west_n),
    .rst_lane_n         (rst_south_n),
    .rst_step_n         (rst_north_n),
    .band_order_drop    (band_order_drop),
    .band_capacity_drop (band_capacity_drop),
    .band_overlap_drop  (band_overlap_drop),
    .step_drops         (step_drops),
    .closes             (closes),
    .step_go            (step_go),
    .credit_error       (credit_error),
    .dose_clamped       (word_clamped),
    .intake_busy        (steering_busy),
    .building           (building),
    .sweeping           (sweeping),
    .output_busy        (aligner_busy),
    .intake_open        (rec_ready),
    .credits_home       (credits_home),
    .clear_apply        (core_clear_apply),
    .clear_mask         (core_clear_mask),
    .sticky             (core_sticky),
    .drop_count         (core_drop_count),
    .close_count        (core_close_count),
    .step_count         (core_step_count),
    .busy               (core_busy),
    .idle               (core_idle)
  );

endmodule
