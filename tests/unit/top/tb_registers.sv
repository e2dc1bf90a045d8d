// ============================================================================
// tb_registers.sv : register file, crossing and reset testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_registers;
  import dnu_pkg::*;

  localparam logic [31:0] IDENTITY = 32'h444E_0002 | (32'(RESOLVERS) << 8);

  // ==========================================================================
  // Clocks with unrelated periods
  // ==========================================================================
  real reg_period  = 10.0;
  real core_period = 0.6666;

  logic clk_reg  = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("reg_period=%f", reg_period));
    void'($value$plusargs("core_period=%f", core_period));
    #(reg_period * 0.37);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    #(core_period * 0.71);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic              rst_core_pin_n;
  logic              rst_reg_pin_n;
  logic              rst_top_n;
  logic [BANDS-1:0]  rst_south_n;
  logic [BANDS-1:0]  rst_band_n;
  logic              rst_register_n;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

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

  logic [BANDS-1:0] band_order_drop;
  logic [1:0]       step_drops;
  logic [2:0]       closes;
  logic             step_go;
  logic             credit_error;
  logic             dose_clamped;
  logic             intake_busy;
  logic [BANDS-1:0] band_building;
  logic             intake_open;
  logic             credits_home;

  dnu_reset_sync u_reset_sync (
    .clk_core       (clk_core),
    .clk_register   (clk_reg),
    .rst_core_n     (rst_core_pin_n),
    .rst_reg_n      (rst_reg_pin_n),
    .rst_west_n     (rst_top_n),
    .rst_south_n    (rst_south_n),
    .rst_band_n     (rst_band_n),
    .rst_register_n (rst_register_n)
  );

  dnu_reg_file u_reg_file (
    .clk                   (clk_reg),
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

  dnu_reg_crossing u_crossing (
    .scan_en             (1'b0),
    .clk_register        (clk_reg),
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
    .clk_core            (clk_core),
    .rst_core_n          (rst_top_n),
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
    .clk_lanes           (clk_core),
    .rst_lower_n         (rst_south_n[1]),
    .rst_upper_n         (rst_south_n[4]),
    .lower_dose_limit    (lower_dose_limit),
    .upper_dose_limit    (upper_dose_limit)
  );

  dnu_status u_status (
    .clk                (clk_core),
    .rst_n              (rst_top_n),
    .rst_lane_n         ({BANDS{rst_top_n}}),
    .rst_step_n         (rst_top_n),
    .band_order_drop    (band_order_drop),
    .band_capacity_drop ('0),
    .band_overlap_drop  ('0),
    .step_drops         (step_drops),
    .closes             (closes),
    .step_go            (step_go),
    .credit_error       (credit_error),
    .dose_clamped       (dose_clamped),
    .intake_busy        (intake_busy),
    .building           (band_building),
    .sweeping           ('0),
    .output_busy        (1'b0),
    .intake_open        (intake_open),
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

  int errors;

  // ==========================================================================
  // Core-domain event source
  // ==========================================================================
  // The credit count cycles through values with opposite bit patterns, so a
  // snapshot taken while it changes would read as a value never driven.
  logic [8:0] credit_patterns [4] = '{9'h0F0, 9'h1FF, 9'h155, 9'h0AA};
  int  credit_phase;
  bit  pulse_order;
  bit  pulse_credit_error;
  bit  pulse_clamp;
  int  pulse_step_drops;
  int  pulse_closes;
  int  pulse_steps;

  always @(negedge clk_core) begin
    credit_phase++;
    core_credit_count <= credit_patterns[(credit_phase / 7) % 4];
    band_order_drop   <= pulse_order ? 6'b000101 : 6'b0;
    credit_error      <= pulse_credit_error;
    dose_clamped      <= pulse_clamp;
    step_drops        <= 2'(pulse_step_drops);
    closes            <= 3'(pulse_closes);
    step_go           <= pulse_steps > 0;
    intake_busy       <= 1'b0;
    pulse_order        = 0;
    pulse_credit_error = 0;
    pulse_clamp        = 0;
    pulse_step_drops   = 0;
    pulse_closes       = 0;
    if (pulse_steps > 0) begin
      pulse_steps--;
    end
  end

  // ==========================================================================
  // Block activity
  // ==========================================================================
  // A partition building, credits held by the blanker, and rec_ready, which
  // the top raises one cycle after the intake is enabled
  bit block_building;
  bit block_credits_away;
  bit activity_random;
  int activity_age;

  always @(negedge clk_core) begin
    if (activity_random && $urandom_range(0, 29) == 0) begin
      block_building = !block_building;
    end
    band_building <= {5'd0, block_building};
    credits_home  <= !block_credits_away;
  end

  always @(posedge clk_core) begin
    intake_open <= (rst_top_n === 1'b1) && core_valid && core_enable;
  end


  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Port model: a request is taken at an edge with reg_req high where no
  // request is in the decode stage and reg_ack is low, and reg_ack is high
  // for the cycle that begins at the next edge. reg_ack must follow it in
  // every cycle.
  bit model_valid;
  bit model_ack;
  bit model_known;
  int requests_taken;
  int acks_seen;

  // Checks start after the first edge in the synchronized reset: before that
  // the state is whatever power-up left
  always @(posedge clk_reg) begin
    bit taken;
    if (model_known) begin
      if (reg_ack !== model_ack) begin
        $error("reg_ack %b, the port model expects %b", reg_ack, model_ack);
        errors++;
      end
      if (reg_ack === 1'b1) begin
        acks_seen++;
      end else if (reg_rdata !== 32'h0) begin
        $error("reg_rdata %h outside an ack cycle", reg_rdata);
        errors++;
      end
    end
    if (rst_register_n === 1'b0) begin
      model_known = 1;
      model_valid = 0;
      model_ack   = 0;
    end else if (model_known) begin
      taken       = (reg_req === 1'b1) && !model_valid && !model_ack;
      model_ack   = model_valid;
      model_valid = taken;
      if (taken) begin
        requests_taken++;
      end
    end
  end

  // Every core copy and snapshot holds values that were written or driven
  always @(posedge clk_core) begin
    if (rst_top_n === 1'b1 && core_valid === 1'b1) begin
      if (!(core_line_words inside {10'd512, 10'd1, 10'd170, 10'd341, 10'd511, 10'd300, 10'd16})) begin
        $error("core copy of LINE_WORDS is %0d, never written", core_line_words);
        errors++;
      end
      if (!(core_credit_init inside {8'd16, 8'h55, 8'hAA, 8'hFF, 8'h01, 8'd7})) begin
        $error("core copy of CREDIT_INIT is %h, never written", core_credit_init);
        errors++;
      end
      if (!(lower_dose_limit inside {10'h3FF, 10'h005, 10'h345, 10'h000, 10'h155, 10'h0AA, 10'h2AA, 10'h1C7})) begin
        $error("working dose limit is %h, never written", lower_dose_limit);
        errors++;
      end
    end
  end

  // Working configuration: reset values in a core reset; afterwards a change
  // only while the core's ENABLE was 0 before the transfer, after 16 idle
  // cycles, or at the first transfer after the reset. The upper copy of the
  // dose limit follows the lower one a cycle later.
  logic [9:0] loaded_line_words;
  logic [7:0] loaded_credit_init;
  logic [9:0] loaded_dose_limit;
  int         loads;
  logic [9:0] previous_line_words;
  logic [7:0] previous_credit_init;
  logic [9:0] previous_dose_limit;
  logic       previous_upper_reset_n;
  bit         previous_valid;
  logic       previous_enable;
  int         core_reset_cycles;
  int         activity_age_before;

  always @(posedge clk_core) begin
    if (rst_top_n === 1'b0) begin
      core_reset_cycles++;
      if (core_reset_cycles > 1 &&
          (core_line_words !== 10'(MAX_LINE_WORDS) || core_credit_init !== 8'd16 ||
           lower_dose_limit !== 10'h3FF || upper_dose_limit !== 10'h3FF ||
           core_enable !== 1'b0 || core_valid !== 1'b0 || core_config_load !== 1'b0)) begin
        $error("core configuration %0d, %h, limits %h and %h, enable %b not at its reset values in core reset",
               core_line_words, core_credit_init, lower_dose_limit, upper_dose_limit, core_enable);
        errors++;
      end
    end else begin
      core_reset_cycles = 0;
      if (core_config_load === 1'b1) begin
        loaded_line_words  = core_line_words;
        loaded_credit_init = core_credit_init;
        loaded_dose_limit  = lower_dose_limit;
        loads++;
      end
      if (previous_valid && (core_line_words !== previous_line_words || core_credit_init !== previous_credit_init ||
                             lower_dose_limit !== previous_dose_limit)) begin
        if (previous_enable !== 1'b0) begin
          $error("working configuration changed to %0d, %h, %h while the core had ENABLE = 1",
                 core_line_words, core_credit_init, lower_dose_limit);
          errors++;
        end
        if (activity_age_before < 16) begin
          $error("working configuration changed to %0d, %h, %h after only %0d idle cycles",
                 core_line_words, core_credit_init, lower_dose_limit, activity_age_before);
          errors++;
        end
      end
    end
    if (previous_upper_reset_n === 1'b1 && upper_dose_limit !== previous_dose_limit) begin
      $error("upper dose limit %h, a cycle after the lower one was %h", upper_dose_limit, previous_dose_limit);
      errors++;
    end

    // Idle cycles counted up to the edge before the load edge
    activity_age_before = activity_age;
    if (band_building != '0 || credits_home !== 1'b1 || intake_open !== 1'b0) begin
      activity_age = 0;
    end else begin
      activity_age++;
    end

    previous_line_words    = core_line_words;
    previous_credit_init   = core_credit_init;
    previous_dose_limit    = lower_dose_limit;
    previous_upper_reset_n = rst_south_n[4];
    previous_valid       = (rst_top_n === 1'b1) && (core_valid === 1'b1);
    previous_enable      = core_enable;
  end

  // A snapshot is stable for two register periods when the register side
  // takes it, and a request held through a core reset is answered no earlier
  // than two register periods plus the synchronizer after the reset
  realtime snapshot_time;
  realtime core_release_time;
  int      answers_after_reset;

  always @(posedge rst_top_n) begin
    core_release_time = $realtime;
  end

  always @(posedge clk_core) begin
    if (rst_top_n === 1'b1 && u_crossing.take === 1'b1) begin
      if ($realtime - core_release_time < 4.0 * reg_period) begin
        $error("request answered %0.2f ns after the core reset ended", $realtime - core_release_time);
        errors++;
      end
      if ($realtime - core_release_time < 8.0 * reg_period) begin
        answers_after_reset++;
      end
      snapshot_time = $realtime;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_register_n === 1'b1 && u_crossing.request_drop === 1'b1 &&
        $realtime - snapshot_time < 2.0 * reg_period) begin
      $error("snapshot taken %0.2f ns after it changed", $realtime - snapshot_time);
      errors++;
    end
  end

  // Register side in its reset: no ack, no pending clear, a zero snapshot
  int register_reset_cycles;

  always @(posedge clk_reg) begin
    if (rst_register_n === 1'b0) begin
      register_reset_cycles++;
      if (register_reset_cycles > 1 &&
          (reg_ack !== 1'b0 || reg_clear_pending !== '0 || reg_sticky !== '0 || reg_busy !== 1'b0 ||
           reg_drop_count !== '0 || reg_close_count !== '0 || reg_step_count !== '0 || reg_credit_count !== '0)) begin
        $error("register side not at its reset values in register reset");
        errors++;
      end
    end else begin
      register_reset_cycles = 0;
    end
  end

  // The register side reads zero until its first snapshot after its reset
  bit snapshot_taken;

  always @(posedge clk_reg) begin
    if (rst_register_n !== 1'b1) begin
      snapshot_taken = 0;
    end else if (u_crossing.request_drop) begin
      snapshot_taken = 1;
    end
  end

  always @(negedge clk_reg) begin
    if (rst_register_n === 1'b1 && (snapshot_taken || reg_credit_count !== 9'h000)) begin
      if (!(reg_credit_count inside {9'h0F0, 9'h1FF, 9'h155, 9'h0AA})) begin
        $error("snapshot of CREDIT_COUNT is %h, never driven", reg_credit_count);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Register master
  // ==========================================================================
  realtime last_reg_negedge;

  always @(negedge clk_reg) begin
    last_reg_negedge = $realtime;
  end

  // A request is taken at the first edge that is neither in an ack cycle nor
  // in reset, and its ack is seen at the negative edge two cycles later. A
  // request held on from an ack is taken one cycle later.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    int since_reset;
    bit saw_reset;
    bit after_ack;
    if ($realtime != last_reg_negedge) begin
      @(negedge clk_reg);
    end

    // A request held on from the last access may have been taken again: it
    // is acked at the next edge, and only then may the request change
    if (model_valid) begin
      @(negedge clk_reg);
    end
    after_ack = (reg_ack === 1'b1);
    saw_reset = (rst_register_n !== 1'b1);
    since_reset = 0;
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (rst_register_n !== 1'b1) begin
        saw_reset   = 1;
        since_reset = 0;
      end else begin
        since_reset++;
      end
    end while (reg_ack !== 1'b1 && waited < 1000);
    if (waited >= 1000) begin
      $error("no ack for address %h", address);
      errors++;
    end else if (saw_reset && since_reset != 3) begin
      $error("ack %0d cycles after the reset ended, expected 3", since_reset);
      errors++;
    end else if (!saw_reset && waited != (after_ack ? 3 : 2)) begin
      $error("ack %0d cycles after the request, expected %0d", waited, after_ack ? 3 : 2);
      errors++;
    end
    read_data = reg_rdata;
  endtask

  task automatic idle();
    reg_req <= 1'b0;
    @(negedge clk_reg);
  endtask

  // Waits until no request is in the port, reg_req low
  task automatic port_empty();
    reg_req <= 1'b0;
    do begin
      @(negedge clk_reg);
    end while (model_valid || reg_ack !== 1'b0);
  endtask

  // A request held high for the edge that takes it only, with every request
  // pin changed right after that edge: it is acked all the same, two cycles
  // later, with the values of the edge that took it
  task automatic short_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    port_empty();
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(negedge clk_reg);
    reg_req   <= 1'b0;
    reg_we    <= !write;
    reg_addr  <= ~address;
    reg_wdata <= ~data;
    @(negedge clk_reg);
    if (reg_ack !== 1'b1) begin
      $error("no ack two cycles after a short request to %h", address);
      errors++;
    end
    read_data = reg_rdata;
    port_empty();
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] got;
    access(1'b0, address, 32'h0, got);
    if (got !== want) begin
      $error("%s: address %h read %h, expected %h", what, address, got, want);
      errors++;
    end
  endtask

  // Waits until a register reads the wanted value, through the crossing
  task automatic wait_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want,
                               input string what);
    logic [31:0] got;
    int tries;
    tries = 0;
    do begin
      access(1'b0, address, 32'h0, got);
      tries++;
    end while ((got & mask) !== want && tries < 200);
    if ((got & mask) !== want) begin
      $error("%s: address %h reads %h, expected %h under mask %h", what, address, got, want, mask);
      errors++;
    end
  endtask

  task automatic wait_core(input logic [9:0] line_words, input logic enable, input string what);
    int waited;
    waited = 0;
    while (!(core_valid === 1'b1 && core_line_words === line_words && core_enable === enable) && waited < 100000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 100000) begin
      $error("%s: core copy never reached %0d, enable %0d", what, line_words, enable);
      errors++;
    end
  endtask

  task automatic wait_limit(input logic [9:0] dose_limit, input string what);
    int waited;
    waited = 0;
    while (lower_dose_limit !== dose_limit && waited < 100000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 100000) begin
      $error("%s: working dose limit never reached %h", what, dose_limit);
      errors++;
    end
  endtask

  // Waits for a load of the working configuration with the given values
  task automatic wait_load(input logic [9:0] line_words, input logic [7:0] credit_init, input logic [9:0] dose_limit,
                           input string what);
    int waited;
    waited = 0;
    while (!(loaded_line_words === line_words && loaded_credit_init === credit_init &&
             loaded_dose_limit === dose_limit && core_line_words === line_words &&
             core_credit_init === credit_init && lower_dose_limit === dose_limit) && waited < 100000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 100000) begin
      $error("%s: no load of %0d, %h, %h; last load %0d, %h, %h", what, line_words, credit_init, dose_limit,
             loaded_line_words, loaded_credit_init, loaded_dose_limit);
      errors++;
    end
  endtask

  // The working configuration keeps its values over a number of transfers
  task automatic hold_configuration(input logic [9:0] line_words, input logic [7:0] credit_init,
                                    input logic [9:0] dose_limit, input int transfers, input string what);
    repeat (transfers) begin
      @(posedge u_crossing.request);
      @(negedge u_crossing.request);
    end
    if (core_line_words !== line_words || core_credit_init !== credit_init || lower_dose_limit !== dose_limit ||
        loaded_line_words !== line_words || loaded_credit_init !== credit_init || loaded_dose_limit !== dose_limit) begin
      $error("%s: working configuration %0d, %h, %h (loaded %0d, %h, %h), expected %0d, %h, %h", what,
             core_line_words, core_credit_init, lower_dose_limit, loaded_line_words, loaded_credit_init,
             loaded_dose_limit, line_words, credit_init, dose_limit);
      errors++;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset();
    @(negedge clk_core);
    rst_core_pin_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_pin_n = 1'b1;
  endtask

  task automatic register_reset();
    @(negedge clk_reg);
    rst_reg_pin_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_pin_n = 1'b1;
  endtask

  // Waits for the register side to raise a request, then a number of cycles
  task automatic at_transfer_offset(input bit core_clock, input int offset);
    @(posedge u_crossing.request);
    if (core_clock) begin
      repeat (offset) @(negedge clk_core);
    end else begin
      repeat (offset) @(negedge clk_reg);
    end
  endtask

  // After any reset the loop must carry a new configuration and new status
  task automatic check_loop(input string what, input int round);
    logic [9:0] words;
    logic [9:0] limit;
    words = (round % 2) ? 10'd170 : 10'd341;
    limit = (round % 2) ? 10'h0AA : 10'h155;
    write_register(16'h0004, 32'h0);
    write_register(16'h0008, 32'(words));
    write_register(16'h0024, 32'(limit));
    idle();
    wait_core(words, 1'b0, what);
    wait_limit(limit, what);
    write_register(16'h0004, 32'h1);
    wait_core(words, 1'b1, what);
    pulse_steps = 1;
    wait_register(16'h001C, 32'hFFFF, 32'(core_step_count), what);
    wait_register(16'h0010, 32'h100, 32'h100, what);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;
    int acks_before;
    int taken_before;
    int transfer_core_cycles;
    int transfer_reg_cycles;
    int clamp_edges;

    errors         = 0;
    rst_core_pin_n = 1'b0;
    rst_reg_pin_n  = 1'b0;
    reg_req        = 1'b0;
    reg_we         = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    pulse_order        = 0;
    pulse_credit_error = 0;
    pulse_step_drops   = 0;
    pulse_closes       = 0;
    pulse_steps        = 0;
    repeat (6) @(negedge clk_reg);

    // Access in the first cycle after both resets: the request is held
    // through the reset and must be acked once the reset is over
    rst_core_pin_n = 1'b1;
    rst_reg_pin_n  = 1'b1;
    access(1'b0, 16'h0000, 32'h0, value);
    if (value !== IDENTITY) begin
      $error("ID read %h in the first cycle after reset", value);
      errors++;
    end
    idle();

    // Reset values
    expect_register(16'h0000, IDENTITY, "reset");
    expect_register(16'h0004, 32'h0, "reset");
    expect_register(16'h0008, 32'(MAX_LINE_WORDS), "reset");
    expect_register(16'h000C, 32'd16, "reset");
    expect_register(16'h0014, 32'h0, "reset");
    expect_register(16'h0018, 32'h0, "reset");
    expect_register(16'h001C, 32'h0, "reset");
    expect_register(16'h0024, 32'h3FF, "reset");
    wait_register(16'h0010, 32'hFFFF_FFFF, 32'h0000_0100, "reset status");

    // Read-write registers, back to back, and their limits
    write_register(16'h0004, 32'hFFFF_FFFF);
    expect_register(16'h0004, 32'h1, "CTRL");
    write_register(16'h0004, 32'hFFFF_FFFE);
    expect_register(16'h0004, 32'h0, "CTRL");
    write_register(16'h0008, 32'h0);
    expect_register(16'h0008, 32'h1, "LINE_WORDS zero");
    write_register(16'h0008, 32'd1000);
    expect_register(16'h0008, 32'(MAX_LINE_WORDS), "LINE_WORDS above maximum");
    write_register(16'h0008, 32'h400);
    expect_register(16'h0008, 32'(MAX_LINE_WORDS), "LINE_WORDS 0x400");
    write_register(16'h0008, 32'h8001);
    expect_register(16'h0008, 32'(MAX_LINE_WORDS), "LINE_WORDS 0x8001");
    write_register(16'h0008, 32'h0001_0000);
    expect_register(16'h0008, 32'h1, "LINE_WORDS zero in bits 15:0");
    write_register(16'h0008, 32'(MAX_LINE_WORDS - 1));
    expect_register(16'h0008, 32'(MAX_LINE_WORDS - 1), "LINE_WORDS below maximum");
    write_register(16'h0008, 32'(MAX_LINE_WORDS));
    expect_register(16'h0008, 32'(MAX_LINE_WORDS), "LINE_WORDS maximum");
    write_register(16'h0008, 32'hFFFF_0000 | 32'd300);
    expect_register(16'h0008, 32'd300, "LINE_WORDS upper bits");
    write_register(16'h000C, 32'h0);
    expect_register(16'h000C, 32'h1, "CREDIT_INIT zero");
    write_register(16'h000C, 32'h100);
    expect_register(16'h000C, 32'h1, "CREDIT_INIT zero in bits 7:0");
    write_register(16'h000C, 32'h1234_56AA);
    expect_register(16'h000C, 32'hAA, "CREDIT_INIT");
    write_register(16'h000C, 32'h55);
    expect_register(16'h000C, 32'h55, "CREDIT_INIT");
    write_register(16'h0024, 32'hFFFF_FC05);
    expect_register(16'h0024, 32'h005, "DOSE_LIMIT upper bits");
    write_register(16'h0024, 32'h0001_2345);
    expect_register(16'h0024, 32'h345, "DOSE_LIMIT");
    write_register(16'h0024, 32'h0);
    expect_register(16'h0024, 32'h0, "DOSE_LIMIT zero");
    write_register(16'h0024, 32'h3FF);
    expect_register(16'h0024, 32'h3FF, "DOSE_LIMIT maximum");
    write_register(16'h0024, 32'h155);
    expect_register(16'h0024, 32'h155, "DOSE_LIMIT");

    // Read-only and unmapped addresses
    write_register(16'h0000, 32'h0);
    write_register(16'h0014, 32'hFFFF);
    write_register(16'h0028, 32'h1);
    write_register(16'h0006, 32'h1);
    write_register(16'h8004, 32'h1);
    write_register(16'h8024, 32'h2);
    expect_register(16'h0000, IDENTITY, "ID after write");
    expect_register(16'h0004, 32'h0, "CTRL after aliased writes");
    expect_register(16'h0024, 32'h155, "DOSE_LIMIT after aliased writes");
    expect_register(16'h0014, 32'h0, "DROP_COUNT after write");
    expect_register(16'h0028, 32'h0, "unmapped");
    expect_register(16'h0001, 32'h0, "unaligned");
    expect_register(16'hFFFC, 32'h0, "unmapped");

    // A request held high is taken every third cycle: never at the decode
    // edge, never in its ack cycle, and again at the edge after that
    port_empty();
    acks_before   = acks_seen;
    taken_before  = requests_taken;
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= 16'h0000;
    repeat (30) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1 && reg_rdata !== IDENTITY) begin
        $error("held read of ID returned %h", reg_rdata);
        errors++;
      end
    end
    port_empty();
    if (acks_seen - acks_before != 10 || requests_taken - taken_before != 10) begin
      $error("request held for 30 cycles: %0d acks, %0d taken by the port model, expected 10",
             acks_seen - acks_before, requests_taken - taken_before);
      errors++;
    end

    // A write held across three acks lands, and the read after it sees it
    reg_req   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= 16'h000C;
    reg_wdata <= 32'hAA;
    repeat (9) @(negedge clk_reg);
    expect_register(16'h000C, 32'hAA, "CREDIT_INIT after a held write");
    write_register(16'h000C, 32'h55);
    expect_register(16'h000C, 32'h55, "CREDIT_INIT");

    // Short requests, their pins changed right after the taking edge
    short_request(1'b1, 16'h000C, 32'hAA, value);
    expect_register(16'h000C, 32'hAA, "CREDIT_INIT after a short write");
    short_request(1'b0, 16'h0000, 32'h0, value);
    if (value !== IDENTITY) begin
      $error("short read of ID returned %h", value);
      errors++;
    end
    short_request(1'b0, 16'h000C, 32'h0, value);
    if (value !== 32'hAA) begin
      $error("short read of CREDIT_INIT returned %h", value);
      errors++;
    end
    write_register(16'h000C, 32'h55);
    expect_register(16'h000C, 32'h55, "CREDIT_INIT");
    idle();

    // Configuration reaches the core: the first transfer after both resets
    // took the reset values, and the written ones follow while idle
    wait_core(10'd300, 1'b0, "configuration copy");
    wait_load(10'd300, 8'h55, 10'h155, "written configuration while idle");
    if (core_credit_init !== 8'h55) begin
      $error("core copy of CREDIT_INIT is %h", core_credit_init);
      errors++;
    end

    // Working configuration held while a partition builds, through a write
    // and a register reset, and loaded once the block is idle
    block_building = 1;
    write_register(16'h0008, 32'd170);
    write_register(16'h000C, 32'hAA);
    write_register(16'h0024, 32'h0AA);
    idle();
    hold_configuration(10'd300, 8'h55, 10'h155, 5, "write while building");
    register_reset();
    expect_register(16'h0024, 32'h3FF, "DOSE_LIMIT after register reset");
    idle();
    hold_configuration(10'd300, 8'h55, 10'h155, 5, "register reset while building");
    if (core_enable !== 1'b0) begin
      $error("ENABLE still %b in the core after a register reset", core_enable);
      errors++;
    end
    block_building = 0;
    wait_load(10'(MAX_LINE_WORDS), 8'd16, 10'h3FF, "reset values once idle");

    // Held while ENABLE is 1 in the core, loaded after it returns to 0
    write_register(16'h0004, 32'h1);
    idle();
    wait_core(10'(MAX_LINE_WORDS), 1'b1, "ENABLE reaches the core");
    write_register(16'h0008, 32'd341);
    write_register(16'h000C, 32'hFF);
    write_register(16'h0024, 32'h2AA);
    idle();
    hold_configuration(10'(MAX_LINE_WORDS), 8'd16, 10'h3FF, 5, "write with ENABLE = 1");
    write_register(16'h0004, 32'h0);
    idle();
    wait_load(10'd341, 8'hFF, 10'h2AA, "write loaded after ENABLE = 0");

    // Held while the blanker holds credits
    block_credits_away = 1;
    write_register(16'h0008, 32'd170);
    idle();
    hold_configuration(10'd341, 8'hFF, 10'h2AA, 5, "write with credits away");
    block_credits_away = 0;
    wait_load(10'd170, 8'hFF, 10'h2AA, "write loaded with credits home");

    // Short bursts of activity around the transfers: every load must come
    // after 16 idle cycles (checked by the monitor)
    activity_random = 1;
    for (int i = 0; i < 12; i++) begin
      write_register(16'h0008, (i % 2) ? 32'd300 : 32'd511);
      idle();
      repeat (40) @(negedge clk_reg);
    end
    activity_random = 0;
    block_building  = 0;
    wait_load(10'd300, 8'hFF, 10'h2AA, "write loaded after the bursts");
    write_register(16'h000C, 32'h55);
    idle();
    wait_load(10'd300, 8'h55, 10'h2AA, "configuration restored");

    // Status bits, counters and write-one-to-clear
    pulse_order        = 1;
    pulse_credit_error = 1;
    pulse_clamp        = 1;
    pulse_step_drops   = 2;
    pulse_closes       = 5;
    pulse_steps        = 3;
    wait_register(16'h0010, 32'hFF, 32'h73, "sticky bits");
    wait_register(16'h0014, 32'hFFFF_FFFF, 32'd4, "DROP_COUNT");
    expect_register(16'h0018, 32'd5, "CLOSE_COUNT");
    expect_register(16'h001C, 32'd3, "STEP_COUNT");
    write_register(16'h0010, 32'h0000_0011);
    expect_register(16'h0010, 32'h0000_0162, "STATUS right after the clear");
    repeat (20) expect_register(16'h0010, 32'h0000_0162, "STATUS after the clear");
    write_register(16'h0010, 32'hFFFF_FFFF);
    expect_register(16'h0010, 32'h0000_0100, "STATUS all cleared");
    repeat (20) expect_register(16'h0010, 32'h0000_0100, "STATUS stays cleared");

    // A clamp flag reaches the sticky bit at the fourth core edge after it,
    // through two stages and the event register
    pulse_clamp = 1;
    @(posedge dose_clamped);
    clamp_edges = 0;
    do begin
      @(posedge clk_core);
      #0.01;
      clamp_edges++;
    end while (core_sticky[6] !== 1'b1 && clamp_edges < 20);
    if (clamp_edges != 4) begin
      $error("DOSE_CLAMPED set %0d core edges after its flag, expected 4", clamp_edges);
      errors++;
    end
    wait_register(16'h0010, 32'h7F, 32'h40, "DOSE_CLAMPED set");
    write_register(16'h0010, 32'h40);
    idle();
    pulse_order = 1;
    wait_register(16'h0010, 32'h3F, 32'h02, "ORDER_DROP set again");
    write_register(16'h0010, 32'h02);
    idle();

    // A clear written in each cycle of a transfer reads 0 until a transfer
    // that carried it has returned, also when an older one is in flight
    for (int offset = 0; offset < 16; offset++) begin
      repeat (2) @(negedge u_crossing.request);
      pulse_order = 1;
      pulse_clamp = 1;
      wait_register(16'h0010, 32'h42, 32'h42, "ORDER_DROP and DOSE_CLAMPED set before their clear");
      idle();
      at_transfer_offset(1'b0, offset);
      write_register(16'h0010, 32'h42);
      repeat (12) begin
        access(1'b0, 16'h0010, 32'h0, value);
        if (value[1] !== 1'b0 || value[6] !== 1'b0) begin
          $error("STATUS reads %h after the clear of ORDER_DROP and DOSE_CLAMPED at offset %0d", value, offset);
          errors++;
        end
      end
      idle();
    end

    // Saturation of the drop count
    for (int i = 0; i < 33000; i++) begin
      pulse_step_drops = 2;
      @(negedge clk_core);
      @(negedge clk_core);
    end
    wait_register(16'h0014, 32'hFFFF_FFFF, 32'hFFFF, "DROP_COUNT saturates");
    write_register(16'h0010, 32'h10);
    idle();

    // Core reset alone: old snapshot stays, CORE_READY falls and returns
    value = {16'd0, core_step_count};
    rst_core_pin_n = 1'b0;
    wait_register(16'h0010, 32'h100, 32'h0, "CORE_READY falls");
    expect_register(16'h001C, value, "snapshot kept in core reset");
    expect_register(16'h0014, 32'hFFFF, "snapshot kept in core reset");
    expect_register(16'h0024, 32'h2AA, "DOSE_LIMIT kept in core reset");
    rst_core_pin_n = 1'b1;
    wait_register(16'h0010, 32'h100, 32'h100, "CORE_READY returns");
    wait_register(16'h0014, 32'hFFFF_FFFF, 32'h0, "counters restart after core reset");
    wait_core(10'd300, 1'b0, "copy after core reset");
    wait_load(10'd300, 8'h55, 10'h2AA, "first load after core reset");

    // Register access in the first cycle after a core reset
    @(negedge clk_core);
    rst_core_pin_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_pin_n = 1'b1;
    @(posedge rst_top_n);
    @(negedge clk_reg);
    expect_register(16'h0008, 32'd300, "first cycle after core reset");
    idle();

    // Register reset alone: values return, the core takes them once idle
    write_register(16'h0008, 32'd511);
    idle();
    wait_core(10'd511, 1'b0, "before register reset");
    write_register(16'h0004, 32'h1);
    wait_core(10'd511, 1'b1, "before register reset");
    reg_req        <= 1'b1;
    reg_we         <= 1'b0;
    reg_addr       <= 16'h0004;
    register_reset();
    access(1'b0, 16'h0004, 32'h0, value);
    if (value !== 32'h0) begin
      $error("CTRL read %h in the first cycle after register reset", value);
      errors++;
    end
    expect_register(16'h0008, 32'(MAX_LINE_WORDS), "LINE_WORDS after register reset");
    expect_register(16'h0024, 32'h3FF, "DOSE_LIMIT after register reset");
    idle();
    wait_core(10'(MAX_LINE_WORDS), 1'b0, "reset values reach the core");
    if (core_credit_init !== 8'd16 || lower_dose_limit !== 10'h3FF) begin
      $error("core copies of CREDIT_INIT and the dose limit are %h and %h after register reset", core_credit_init,
             lower_dose_limit);
      errors++;
    end

    // Length of one transfer in each clock
    @(posedge u_crossing.request);
    transfer_core_cycles = 0;
    transfer_reg_cycles  = 0;
    fork
      begin
        @(posedge u_crossing.request);
      end
      forever begin
        @(negedge clk_core);
        transfer_core_cycles++;
      end
      forever begin
        @(negedge clk_reg);
        transfer_reg_cycles++;
      end
    join_any
    disable fork;
    $display("one transfer: %0d core cycles, %0d register cycles", transfer_core_cycles, transfer_reg_cycles);
    answers_after_reset = 0;

    // Reset in every cycle of a transfer: core alone, register alone, both
    for (int offset = 0; offset <= transfer_core_cycles; offset++) begin
      at_transfer_offset(1'b1, offset);
      core_reset();
      check_loop("core reset in a transfer", offset);
    end
    $display("core reset in each cycle of a transfer: %0d requests answered within %0d ns of the reset",
             answers_after_reset, int'(8.0 * reg_period));
    for (int offset = 0; offset <= transfer_reg_cycles; offset++) begin
      at_transfer_offset(1'b0, offset);
      register_reset();
      check_loop("register reset in a transfer", offset);
    end
    for (int offset = 0; offset <= transfer_reg_cycles; offset++) begin
      at_transfer_offset(1'b0, offset);
      fork
        core_reset();
        register_reset();
      join
      check_loop("both resets in a transfer", offset);
    end
    idle();

    // Start-up: the configuration and ENABLE are written while the core is
    // in reset, so the first transfer after it carries the values from
    // before the writes; the transfer that first carries ENABLE = 1 loads
    // the written ones
    write_register(16'h0004, 32'h0);
    idle();
    wait_core(10'd341, 1'b0, "before start-up");
    @(negedge clk_core);
    rst_core_pin_n = 1'b0;
    wait_register(16'h0010, 32'h100, 32'h0, "CORE_READY falls before start-up");
    write_register(16'h0008, 32'd16);
    write_register(16'h000C, 32'd7);
    write_register(16'h0024, 32'h1C7);
    write_register(16'h0004, 32'h1);
    idle();
    rst_core_pin_n = 1'b1;
    wait_load(10'd16, 8'd7, 10'h1C7, "start-up configuration");
    wait_core(10'd16, 1'b1, "start-up configuration");
    hold_configuration(10'd16, 8'd7, 10'h1C7, 3, "start-up configuration");

    if (errors == 0) begin
      $display("PASS tb_registers (register clock %0.4f ns, core clock %0.4f ns)", reg_period, core_period);
    end else begin
      $error("FAIL tb_registers with %0d errors", errors);
    end
    $finish;
  end

endmodule
