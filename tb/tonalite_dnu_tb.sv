// ============================================================================
// tonalite_dnu_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns / 1ps

module tonalite_dnu_tb;

  import dnu_pkg::*;
  import dnu_tb_pkg::*;

  // ==========================================================================
  // Bench settings
  // ==========================================================================
  localparam int  LANE_BITS         = PIXEL_BITS * RESOLVERS;
  localparam real REG_HALF_NS       = 5.0;
  localparam real SCAN_HALF_NS      = 2.5;
  localparam real SCAN_PHASE_B_NS   = 1.667;
  localparam real SCAN_PHASE_C_NS   = 3.333;
  localparam real DRIVE_NS          = 0.05;
  localparam int  RESET_GRACE       = 10;
  localparam int  CROSSING_WAIT     = 10;
  localparam int  ACK_PATIENCE      = 64;
  localparam int  READY_PATIENCE    = 200;
  localparam int  DRAIN_PATIENCE    = 40000;
  localparam int  LATENCY_LIMIT     = 24;
  localparam int  WORKLOAD_STEPS    = 6;
  localparam int  WORKLOAD_SPACING  = 416;
  localparam int  SHIFT_PERIODS     = 400;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                         clk_core;
  logic                         clk_reg;
  logic                         clk_scan_a;
  logic                         clk_scan_b;
  logic                         clk_scan_c;
  logic                         rst_core_n;
  logic                         rst_reg_n;
  logic                         rec_valid  = 0;
  logic                         rec_ready;
  logic [127:0]                 rec_data   = 0;
  logic                         pix_valid;
  logic [BANDS*LANE_BITS-1:0]   pix_data;
  logic                         pix_credit = 0;
  logic                         reg_req;
  logic                         reg_we;
  logic [15:0]                  reg_addr;
  logic [31:0]                  reg_wdata;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;
  logic                         test_mode;
  logic                         scan_en;
  logic [63:0]                  scan_in;
  logic [63:0]                  scan_out;

  tonalite_dnu dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .clk_scan_a (clk_scan_a),
    .clk_scan_b (clk_scan_b),
    .clk_scan_c (clk_scan_c),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_credit (pix_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string    test_name = "workload";
  int       seed      = 1;
  int       errors    = 0;
  real      core_period_ns = 0.6666;
  real      watchdog_ns    = 200000.0;
  dnu_model       model;
  stimulus_source stimulus;
  longint   cycle = 0;
  bit       checks_on = 0;

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAILED [%s] at %0.3f ns, core cycle %0d: %s", test_name, $realtime, cycle, message);
    $error("%s", message);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    model    = new();
    stimulus = new(model);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit core_clock_on  = 1;
  bit reg_clock_on   = 1;
  bit scan_clocks_on = 0;

  initial begin
    clk_core = 0;
    #0.001;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = core_clock_on ? ~clk_core : 1'b0;
    end
  end

  initial begin
    clk_reg = 0;
    forever begin
      #(REG_HALF_NS);
      clk_reg = reg_clock_on ? ~clk_reg : 1'b0;
    end
  end

  // Scan phases a, b, c, toggled only in the shift run
  initial begin
    clk_scan_a = 0;
    forever begin
      clk_scan_a = scan_clocks_on;
      #(SCAN_HALF_NS);
      clk_scan_a = 0;
      #(SCAN_HALF_NS);
    end
  end

  initial begin
    clk_scan_b = 0;
    #(SCAN_PHASE_B_NS);
    forever begin
      clk_scan_b = scan_clocks_on;
      #(SCAN_HALF_NS);
      clk_scan_b = 0;
      #(SCAN_HALF_NS);
    end
  end

  initial begin
    clk_scan_c = 0;
    #(SCAN_PHASE_C_NS);
    forever begin
      clk_scan_c = scan_clocks_on;
      #(SCAN_HALF_NS);
      clk_scan_c = 0;
      #(SCAN_HALF_NS);
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Core-side bench state
  // ==========================================================================
  // Record source
  bit          random_inputs   = 0;
  int          source_wait     = 0;
  longint      take_cycles[$];

  // Blanker
  longint      credit_due[$];
  int          credit_delay_min = 0;
  int          credit_delay_max = 0;
  bit          blanker_stall    = 0;
  int          stall_on_permille  = 0;
  int          stall_off_permille = 50;
  int          extra_credits    = 0;
  int          words_seen       = 0;
  int          credits_sampled  = 0;
  int          credit_limit     = 16;
  int          outstanding_peak = 0;
  longint      credit_release_cycle = -1;
  longint      held_credit_edges[$];
  longint      extra_credit_edges[$];

  // Pixel link checks at the pins
  bit          link_checks_on     = 0;
  int          port_outstanding   = 0;
  int          illegal_credits    = 0;
  bit          new_stream_started = 0;
  longint      rise_edge          = -1;

  // Output checker
  int          out_word         = 0;
  int          words_checked    = 0;
  int          steps_checked    = 0;
  int          pixel_mismatches = 0;
  longint      grace_until      = 0;
  longint      step_first_cycle[$];
  longint      step_last_cycle[$];
  int          step_latency[$];
  bit          step_free[$];
  int          step_word_offsets[$];
  int          worst_free_latency = 0;

  // Dose ceiling: DOSE_LIMIT, the core's working limit, and a second limit
  // whose output the words are also compared with, to show that they differ
  int          expected_dose_limit = DOSE_LIMIT_RESET;
  int          working_dose_limit  = DOSE_LIMIT_RESET;
  int          compare_dose_limit  = DOSE_LIMIT_RESET;
  int          words_clamped       = 0;
  int          words_limit_differ  = 0;
  int          pixels_at_limit     = 0;
  int          lanes_mixed [BANDS] = '{default: 0};
  longint      last_word_cycle     = -1;
  bit          last_word_clamped   = 0;
  bit          last_word_differs   = 0;
  bit          first_word_pending  = 0;
  bit          first_word_differs  = 0;

  // Reference vectors
  logic [BANDS*LANE_BITS-1:0] vector_expected[$];
  int                         vector_mismatches = 0;

  // Reset tracking
  int          core_low_count   = 0;
  int          core_since_rise  = 1000;
  int          reg_low_count    = 0;
  int          reg_since_rise   = 1000;

  // ==========================================================================
  // Core clock processes, in a fixed order each edge
  // ==========================================================================
  task automatic track_core_reset();
    if (!rst_core_n) begin
      if (core_low_count == 0) begin
        // The blanker clears its buffer and the source drops its beat on the same reset
        model.reset_core();
        stimulus.clear_beats();
        credit_due.delete();
        words_seen      = 0;
        credits_sampled = 0;
        out_word        = 0;
        grace_until     = link_checks_on ? cycle : cycle + RESET_GRACE;
        rec_valid      <= 0;
      end

      // No word leaves before the first load, which takes DOSE_LIMIT
      working_dose_limit = expected_dose_limit;
      core_low_count++;
      core_since_rise = 0;
      model.reset_core();
    end else begin
      if (core_low_count > 0)
        core_since_rise = 1;
      else if (core_since_rise < 1000)
        core_since_rise++;
      core_low_count = 0;
    end
  endtask

  task automatic check_core_ports();
    bit in_reset;
    in_reset = (core_low_count >= 4) || (core_since_rise <= 3 && core_since_rise > 0);
    if (!checks_on)
      return;
    if ($isunknown(rec_ready) || $isunknown(pix_valid))
      fail($sformatf("control output unknown: rec_ready %b pix_valid %b", rec_ready, pix_valid));
    if (in_reset && rec_ready === 1'b1)
      fail($sformatf("rec_ready high while the core is in reset (%0d cycles low, %0d since release)",
                     core_low_count, core_since_rise));
    if (core_low_count >= RESET_GRACE && pix_valid === 1'b1)
      fail("pix_valid high while the core is in reset");
  endtask

  task automatic run_source();
    beat_t beat;
    if (random_inputs) begin
      rec_valid <= 1'($urandom);
      rec_data  <= {$urandom, $urandom, $urandom, $urandom};
      return;
    end

    // Beat taken at this edge, else held
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      if (rst_core_n === 1'b1)
        model.take_beat(rec_data, cycle);
      take_cycles.push_back(cycle);
      source_wait = 0;
    end else if (rec_valid === 1'b1) begin
      return;
    end

    // Next beat after its gap
    if (stimulus.beat_count() > 0 && source_wait >= stimulus.next_gap()) begin
      beat       = stimulus.next_beat();
      rec_valid <= 1;
      rec_data  <= beat.data;
    end else begin
      rec_valid <= 0;
      if (stimulus.beat_count() > 0)
        source_wait++;
    end
  endtask

  task automatic run_blanker();
    int outstanding;
    if (random_inputs) begin
      pix_credit <= 1'($urandom);
      return;
    end
    // A credit that meets the core reset is lost with the words it answers
    if (pix_credit === 1'b1 && rst_core_n)
      credits_sampled++;
    pix_credit <= 0;
    if (!rst_core_n)
      return;

    // Words taken into the buffer
    if (pix_valid === 1'b1 && cycle >= grace_until) begin
      words_seen++;
      credit_due.push_back(cycle + $urandom_range(credit_delay_min, credit_delay_max));
      outstanding = words_seen - credits_sampled;
      if (outstanding > outstanding_peak)
        outstanding_peak = outstanding;
      if (checks_on && !link_checks_on && outstanding > credit_limit)
        fail($sformatf("%0d words held by the blanker, credit limit %0d", outstanding, credit_limit));
    end

    // Credits at set edges
    if (held_credit_edges.size() > 0 && held_credit_edges[0] == cycle + 1) begin
      void'(held_credit_edges.pop_front());
      if (credit_due.size() > 0) begin
        pix_credit <= 1;
        void'(credit_due.pop_front());
        return;
      end
      fail("bench fault: a held credit was due with no word held");
    end
    if (extra_credit_edges.size() > 0 && extra_credit_edges[0] == cycle + 1) begin
      void'(extra_credit_edges.pop_front());
      pix_credit <= 1;
      return;
    end

    // One held credit at a set cycle, stalled or not
    if (cycle == credit_release_cycle && credit_due.size() > 0) begin
      pix_credit <= 1;
      void'(credit_due.pop_front());
      return;
    end

    // Stalls
    if (stall_on_permille > 0) begin
      if (!blanker_stall && $urandom_range(0, 999) < stall_on_permille)
        blanker_stall = 1;
      else if (blanker_stall && $urandom_range(0, 999) < stall_off_permille)
        blanker_stall = 0;
    end

    // Credit return, one a cycle
    if (extra_credits > 0) begin
      pix_credit   <= 1;
      extra_credits--;
    end else if (!blanker_stall && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      pix_credit <= 1;
      void'(credit_due.pop_front());
    end
  endtask

  // The blanker clears its buffer while rst_core_n is low and counts every
  // word after it. A credit is accepted only while a word is held, one sent
  // in the same cycle included.
  task automatic track_link_port();
    bit word;
    bit credit;
    if (!link_checks_on || !checks_on)
      return;

    // Blanker in reset
    if (!rst_core_n) begin
      port_outstanding   = 0;
      new_stream_started = 0;
      rise_edge          = cycle + 1;
      return;
    end
    word   = (pix_valid === 1'b1);
    credit = (pix_credit === 1'b1);

    // Quiet link after a reset
    if (word && !new_stream_started) begin
      if (model.finished.size() == 0)
        fail($sformatf("pix_valid at edge %0d after rst_core_n rose, before any step of the new stream is complete",
                       cycle - rise_edge + 1));
      else
        new_stream_started = 1;
    end

    // Credit count at the port
    if (word)
      port_outstanding++;
    if (credit && port_outstanding > 0)
      port_outstanding--;
    else if (credit)
      illegal_credits++;
    if (word && port_outstanding > credit_limit)
      fail($sformatf("%0d words sent and not credited, credit limit %0d", port_outstanding, credit_limit));
  endtask

  task automatic check_output();
    step_model   step;
    int unsigned resolved;
    int unsigned expected;
    int unsigned observed;
    int          latency;
    int          bad_in_word;
    int          clamped_in_lane;
    int          kept_in_lane;
    bit          clamped_in_word;
    bit          differs_in_word;
    string       line_text;

    if (pix_valid !== 1'b1 || !rst_core_n || cycle < grace_until || !checks_on)
      return;
    if (model.finished.size() == 0) begin
      fail("pix_valid with no completed step waiting");
      return;
    end
    step = model.finished[0];

    // First word of a step
    if (out_word == 0) begin
      step_word_offsets.delete();
      for (int b = 1; b < BANDS; b++)
        if (step.lines[b].words != step.words)
          fail($sformatf("bench fault: step %0d has lines of different lengths", step.step));
      latency = cycle - step.complete_cycle;
      step_first_cycle.push_back(cycle);
      step_latency.push_back(latency);
      step_free.push_back(step.buffer_free);
      if (step.buffer_free && latency > worst_free_latency)
        worst_free_latency = latency;
      line_text = "";
      for (int b = 0; b < BANDS; b++)
        line_text = {line_text, $sformatf(" %0d", cycle - step.lines[b].last_cycle)};
      $display("latency step %0d: %0d cycles from the completing beat (other buffer %s), lines%s",
               step.step, latency, step.buffer_free ? "free" : "busy", line_text);
    end

    // Every pixel of the six lanes, each at most the working limit
    bad_in_word     = 0;
    clamped_in_word = 0;
    differs_in_word = 0;
    for (int b = 0; b < BANDS; b++) begin
      clamped_in_lane = 0;
      kept_in_lane    = 0;
      for (int i = 0; i < RESOLVERS; i++) begin
        resolved = step.lines[b].pixels[out_word * RESOLVERS + i];
        expected = (resolved > working_dose_limit) ? working_dose_limit : resolved;
        observed = pix_data[b * LANE_BITS + i * PIXEL_BITS +: PIXEL_BITS];
        if (resolved > working_dose_limit)
          clamped_in_lane++;
        else
          kept_in_lane++;
        if (resolved == working_dose_limit && resolved != 0)
          pixels_at_limit++;
        if (((resolved > compare_dose_limit) ? compare_dose_limit : resolved) != expected)
          differs_in_word = 1;
        if (pix_data[b * LANE_BITS + i * PIXEL_BITS +: PIXEL_BITS] !== expected[PIXEL_BITS-1:0]) begin
          pixel_mismatches++;
          bad_in_word++;
          if (bad_in_word == 1)
            fail($sformatf("step %0d line %0d word %0d pixel %0d: observed %0d, expected %0d (resolved %0d, limit %0d)",
                           step.step, step.lines[b].line, out_word, i, observed, expected, resolved,
                           working_dose_limit));
        end
      end
      if (clamped_in_lane > 0 && kept_in_lane > 0)
        lanes_mixed[b]++;
      if (clamped_in_lane > 0)
        clamped_in_word = 1;
    end
    words_checked++;
    step_word_offsets.push_back(cycle - step.complete_cycle);

    // Clamp flag of the word, for DOSE_CLAMPED
    last_word_cycle   = cycle;
    last_word_clamped = clamped_in_word;
    last_word_differs = differs_in_word;
    if (clamped_in_word) begin
      words_clamped++;
      model.sticky[STATUS_DOSE_CLAMPED] = 1;
    end
    if (differs_in_word)
      words_limit_differ++;
    if (first_word_pending) begin
      first_word_pending = 0;
      first_word_differs = differs_in_word;
    end

    // Same word in the reference vectors
    if (vector_expected.size() > 0) begin
      if (pix_data !== vector_expected[0]) begin
        vector_mismatches++;
        fail($sformatf("step %0d word %0d differs from the reference vectors", step.step, out_word));
      end
      void'(vector_expected.pop_front());
    end

    // Step finished
    out_word++;
    if (out_word == step.words) begin
      step_last_cycle.push_back(cycle);
      void'(model.finished.pop_front());
      out_word = 0;
      steps_checked++;
    end
  endtask

  // Core edge times and the first rec_ready after it was low
  bit     ready_previous   = 0;
  longint ready_rise_cycle = -1;
  longint last_edge_cycle  = 0;
  longint last_edge_ps     = 0;
  longint core_period_ps   = 1;

  // The time goes through a real variable, because the compiled simulator
  // rounds $realtime to whole nanoseconds inside a cast
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic track_timing();
    core_period_ps  = now_ps() - last_edge_ps;
    last_edge_ps    = now_ps();
    last_edge_cycle = cycle;
    if (rec_ready === 1'b1 && !ready_previous)
      ready_rise_cycle = cycle;
    ready_previous = (rec_ready === 1'b1);
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    track_timing();
    track_core_reset();
    check_core_ports();
    track_link_port();
    check_output();
    run_blanker();
    run_source();
  end

  // ==========================================================================
  // Register clock monitor
  // ==========================================================================
  bit ack_previous     = 0;
  bit request_previous = 0;

  // Port model from the pins. The register domain sees rst_reg_n two edges
  // late, through its synchronizer. A request is taken at an edge with reg_req
  // high, no request in the port and reg_ack low, and reg_ack is high for the
  // cycle that begins at the next edge.
  logic reset_pin_1;
  logic reset_pin_2;
  bit   port_known = 0;
  bit   port_valid = 0;
  bit   port_ack   = 0;

  always @(posedge clk_reg) begin
    bit taken;
    if (checks_on && port_known && reg_ack !== port_ack)
      fail($sformatf("reg_ack %b where the port model expects %b", reg_ack, port_ack));
    if (!checks_on) begin
      port_known = 0;
    end else if (reset_pin_2 === 1'b0) begin
      port_known = 1;
      port_valid = 0;
      port_ack   = 0;
    end else if (port_known) begin
      taken      = (reg_req === 1'b1) && !port_valid && !port_ack;
      port_ack   = port_valid;
      port_valid = taken;
    end
    reset_pin_2 = reset_pin_1;
    reset_pin_1 = rst_reg_n;
  end

  always @(posedge clk_reg) begin
    bit in_reset;
    if (!rst_reg_n) begin
      reg_low_count++;
      reg_since_rise = 0;
    end else begin
      if (reg_low_count > 0)
        reg_since_rise = 1;
      else if (reg_since_rise < 1000)
        reg_since_rise++;
      reg_low_count = 0;
    end
    in_reset = (reg_low_count >= 4) || (reg_since_rise <= 3 && reg_since_rise > 0);
    if (checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && in_reset)
        fail("reg_ack while the register domain is in reset");
      if (reg_ack === 1'b1 && ack_previous)
        fail("reg_ack high for two cycles");
      if (reg_ack === 1'b1 && !request_previous)
        fail("reg_ack without a request");
    end
    ack_previous     = (reg_ack === 1'b1);
    request_previous = (reg_req === 1'b1);
  end

  // ==========================================================================
  // Register master
  // ==========================================================================
  logic [31:0] expected_ctrl        = 0;
  int          expected_line_words  = MAX_LINE_WORDS;
  int          expected_credit_init = 16;
  int unsigned base_model_drop      = 0;
  int unsigned base_model_close     = 0;
  int unsigned base_model_step      = 0;
  int unsigned base_register_drop   = 0;
  int unsigned base_register_close  = 0;
  int unsigned base_register_step   = 0;
  bit [6:0]    expected_sticky      = 0;

  // Accesses are queued and served in order by one bus master
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    int          ack_limit;
    bit          at_edge;
    bit          abort_on_reset;
  } reg_request_t;

  reg_request_t reg_requests[$];
  logic [31:0]  reg_results[int];
  int           reg_tickets   = 0;
  int           reg_completed = 0;
  event         reg_request_event;
  event         reg_done_event;
  real          last_ack_time = 0.0;

  // A request marked at_edge is driven in the current cycle
  initial begin : register_master
    reg_request_t request;
    int           waited;
    bit           aborted;
    bit           acknowledged;
    logic [31:0]  read_data;
    forever begin
      while (reg_requests.size() == 0)
        @(reg_request_event);
      request = reg_requests.pop_front();
      if (!request.at_edge)
        @(posedge clk_reg);
      #(DRIVE_NS);
      reg_req   = 1;
      reg_we    = request.write;
      reg_addr  = request.address;
      reg_wdata = request.data;
      waited    = 0;
      aborted   = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        acknowledged = (reg_ack === 1'b1);
        aborted      = request.abort_on_reset && rst_reg_n !== 1'b1;
      end while (!acknowledged && waited < ACK_PATIENCE && !aborted);
      read_data = reg_rdata;
      if (acknowledged)
        last_ack_time = $realtime;
      #(DRIVE_NS);
      reg_req = 0;
      reg_we  = 0;
      if (aborted)
        ;
      else if (!acknowledged)
        fail($sformatf("no reg_ack for %s of 0x%02h", request.write ? "write" : "read",
                       request.address));
      else if (waited > request.ack_limit)
        fail($sformatf("reg_ack for 0x%02h after %0d cycles, expected %0d", request.address,
                       waited, request.ack_limit));
      reg_completed++;
      reg_results[reg_completed] = read_data;
      ->reg_done_event;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int ack_limit = 3,
                            input bit at_edge = 0, input bit abort_on_reset = 0);
    reg_request_t request;
    int           ticket;
    request.write          = write;
    request.address        = address;
    request.data           = data;
    request.ack_limit      = ack_limit;
    request.at_edge        = at_edge;
    request.abort_on_reset = abort_on_reset;
    reg_requests.push_back(request);
    reg_tickets++;
    ticket = reg_tickets;
    ->reg_request_event;
    while (reg_completed < ticket)
      @(reg_done_event);
    read_data = reg_results[ticket];
    reg_results.delete(ticket);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, value, expected, mask));
  endtask

  // A read returns core values three to nine register cycles old, and a
  // write reaches the core within one six-cycle loop and three core cycles
  // of its ack, so ten register cycles cover both
  task automatic wait_crossing();
    repeat (CROSSING_WAIT) @(posedge clk_reg);
  endtask

  task automatic wait_core_ready(input string where);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[STATUS_CORE_READY] !== 1'b1 && polls < READY_PATIENCE);
    if (status[STATUS_CORE_READY] !== 1'b1)
      fail($sformatf("%s: CORE_READY never rose", where));
  endtask

  // The core loads its working copy only while ENABLE is 0 and the block is idle
  task automatic reload_configuration();
    reg_write(ADDRESS_CTRL, 0);
    wait_crossing();
    reg_write(ADDRESS_CTRL, 1);
    wait_crossing();
    expected_ctrl      = 1;
    credit_limit       = expected_credit_init;
    working_dose_limit = expected_dose_limit;
  endtask

  task automatic set_line_words(input int words);
    reg_write(ADDRESS_LINE_WORDS, words);
    expected_line_words = words;
    model.line_words    = words;
    reload_configuration();
  endtask

  // Counters since the last base, checked against the model
  task automatic rebase_counters(input bit absolute_zero);
    logic [31:0] value;
    wait_crossing();
    base_model_drop  = model.drop_count;
    base_model_close = model.close_count;
    base_model_step  = model.step_count;
    if (absolute_zero) begin
      base_register_drop  = 0;
      base_register_close = 0;
      base_register_step  = 0;
      check_register(ADDRESS_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT after reset");
      check_register(ADDRESS_CLOSE_COUNT, 0, 32'hFFFF_FFFF, "CLOSE_COUNT after reset");
      check_register(ADDRESS_STEP_COUNT, 0, 32'hFFFF_FFFF, "STEP_COUNT after reset");
    end else begin
      reg_read(ADDRESS_DROP_COUNT, value);
      base_register_drop = value[15:0];
      reg_read(ADDRESS_CLOSE_COUNT, value);
      base_register_close = value[15:0];
      reg_read(ADDRESS_STEP_COUNT, value);
      base_register_step = value[15:0];
    end
  endtask

  // Counters restart from zero with a core reset
  task automatic count_from_reset();
    base_model_drop     = model.drop_count;
    base_model_close    = model.close_count;
    base_model_step     = model.step_count;
    base_register_drop  = 0;
    base_register_close = 0;
    base_register_step  = 0;
    model.sticky        = 0;
    expected_sticky     = 0;
  endtask

  task automatic check_counters(input string where);
    int unsigned drop_expected;
    int unsigned close_expected;
    int unsigned step_expected;
    wait_crossing();
    drop_expected  = base_register_drop + model.drop_count - base_model_drop;
    close_expected = base_register_close + model.close_count - base_model_close;
    step_expected  = (base_register_step + model.step_count - base_model_step) & 32'hFFFF;
    drop_expected  = (drop_expected > 65535) ? 65535 : drop_expected;
    close_expected = (close_expected > 65535) ? 65535 : close_expected;
    check_register(ADDRESS_DROP_COUNT, drop_expected, 32'hFFFF_FFFF, {where, ": DROP_COUNT"});
    check_register(ADDRESS_CLOSE_COUNT, close_expected, 32'hFFFF_FFFF, {where, ": CLOSE_COUNT"});
    check_register(ADDRESS_STEP_COUNT, step_expected, 32'hFFFF_FFFF, {where, ": STEP_COUNT"});
  endtask

  task automatic check_status(input string where);
    logic [31:0] expected;
    expected = 32'h0;
    expected[6:0] = model.sticky | expected_sticky;
    expected[STATUS_CORE_READY] = 1'b1;
    wait_crossing();
    check_register(ADDRESS_STATUS, expected, 32'h0000_01FF, {where, ": STATUS"});
  endtask

  task automatic clear_status(input logic [6:0] bits);
    logic [31:0] value;
    reg_write(ADDRESS_STATUS, {25'h0, bits});
    reg_read(ADDRESS_STATUS, value);
    if ((value[6:0] & bits) != 0)
      fail($sformatf("STATUS reads 0x%08h right after clearing 0x%02h", value, bits));
    wait_crossing();
    model.sticky    = model.sticky & ~bits;
    expected_sticky = expected_sticky & ~bits;
  endtask

  task automatic check_credit_count(input int expected, input string where);
    wait_crossing();
    check_register(ADDRESS_CREDIT_COUNT, expected, 32'h0000_01FF, {where, ": CREDIT_COUNT"});
  endtask

  // ==========================================================================
  // Resets and start-up
  // ==========================================================================
  task automatic random_start(input int cycles);
    random_inputs = 1;
    repeat (cycles) begin
      @(posedge clk_core);
      #(DRIVE_NS);
      reg_req   = 1'($urandom);
      reg_we    = 1'($urandom);
      reg_addr  = 16'($urandom);
      reg_wdata = $urandom;
      scan_in   = {$urandom, $urandom};
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 0;
    repeat (cycles) @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge clk_reg);
    #(DRIVE_NS);
    rst_reg_n = 0;
    repeat (cycles) @(posedge clk_reg);
    #(DRIVE_NS);
    rst_reg_n = 1;
  endtask

  task automatic check_reset_values(input string where);
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, {where, ": ID"});
    check_register(ADDRESS_CTRL, 0, 32'hFFFF_FFFF, {where, ": CTRL"});
    check_register(ADDRESS_LINE_WORDS, MAX_LINE_WORDS, 32'hFFFF_FFFF, {where, ": LINE_WORDS"});
    check_register(ADDRESS_CREDIT_INIT, 16, 32'hFFFF_FFFF, {where, ": CREDIT_INIT"});
    check_register(ADDRESS_DOSE_LIMIT, DOSE_LIMIT_RESET, 32'hFFFF_FFFF, {where, ": DOSE_LIMIT"});
  endtask

  // Both resets, registers set while the core is held, then the core released
  task automatic start_design(input int line_words, input int credit_init, input bit random_state,
                              input bit reload = 1);
    logic [31:0] value;
    rst_core_n = 1;
    rst_reg_n  = 1;
    test_mode  = 0;
    scan_en    = 0;
    scan_in    = 0;
    reg_req    = 0;
    reg_we     = 0;
    reg_addr   = 0;
    reg_wdata  = 0;
    if (random_state)
      random_start(40 + $urandom_range(0, 40));
    else
      repeat (4) @(posedge clk_core);

    // Both resets at once
    @(posedge clk_reg);
    #(DRIVE_NS);
    rst_reg_n     = 0;
    rst_core_n    = 0;
    random_inputs = 0;
    reg_req       = 0;
    reg_we        = 0;
    repeat (4) @(posedge clk_reg);
    checks_on = 1;
    count_from_reset();
    #(DRIVE_NS);
    rst_reg_n = 1;

    // Access in the first cycle after the register reset
    reg_access(0, ADDRESS_ID, 0, value, 8, 1);
    if (value !== ID_VALUE)
      fail($sformatf("ID in the first cycle after reset reads 0x%08h", value));
    check_reset_values("after reset");

    // Configuration, then the core
    expected_ctrl        = 1;
    expected_line_words  = line_words;
    expected_credit_init = credit_init;
    expected_dose_limit  = DOSE_LIMIT_RESET;
    working_dose_limit   = DOSE_LIMIT_RESET;
    reg_write(ADDRESS_LINE_WORDS, line_words);
    reg_write(ADDRESS_CREDIT_INIT, credit_init);
    reg_write(ADDRESS_CTRL, 1);
    model.line_words = line_words;
    credit_limit     = credit_init;
    @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1;
    wait_core_ready("start");
    if (reload)
      reload_configuration();
    rebase_counters(1);
    check_status("start");
    check_credit_count(credit_init, "limit written while the core was held in reset");
  endtask

  // Idle until every beat is sent and every completed step has left
  task automatic drain(input string where);
    int waited;
    waited = 0;
    while ((stimulus.beat_count() > 0 || rec_valid === 1'b1 || model.finished.size() > 0
            || credit_due.size() > 0 || extra_credits > 0) && waited < DRAIN_PATIENCE) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= DRAIN_PATIENCE)
      fail($sformatf("%s: not drained, %0d beats and %0d steps left, word %0d",
                     where, stimulus.beat_count(), model.finished.size(), out_word));
    repeat (30) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Latency cases, each with the other buffer free
  // ==========================================================================
  int case_latency_worst = 0;

  // A latency miss fails the run only at its end, so that the run still
  // checks every word and prints its figures first
  string latency_misses[$];

  task automatic expect_latency(input string name);
    int latency;
    if (step_latency.size() == 0 || !step_free[step_free.size() - 1]) begin
      fail($sformatf("%s: no latency sample with the other buffer free", name));
      return;
    end
    latency = step_latency[step_latency.size() - 1];
    $display("latency case %s: %0d cycles", name, latency);
    if (latency > case_latency_worst)
      case_latency_worst = latency;
    if (latency > LATENCY_LIMIT)
      latency_misses.push_back($sformatf("%s: latency %0d cycles, limit %0d", name, latency, LATENCY_LIMIT));
  endtask

  task automatic report_latency_misses();
    foreach (latency_misses[i])
      fail(latency_misses[i]);
    latency_misses.delete();
  endtask

  task automatic latency_cases();
    logic [63:0] held[$];
    int          line;

    // Last beat with two records of one band
    drain("before latency cases");
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++) begin
      line = stimulus.line_of(stimulus.next_step, b);
      for (int r = 0; r < 4; r++)
        stimulus.add_record(b, make_record(line, 100 * r + b, 100 * r + 300, stimulus.random_dose(), 2, 1,
                                  b != BANDS - 1 && r == 3));
    end
    line = stimulus.line_of(stimulus.next_step, BANDS - 1);
    held.delete();
    held.push_back(make_record(line, 500, 700, stimulus.random_dose(), 2, 1, 0));
    held.push_back(make_record(line, 520, 800, stimulus.random_dose(), 2, 1, 1));
    stimulus.interleave(ORDER_ROUND_ROBIN);
    if (stimulus.flat_size() % 2 == 1)
      stimulus.flat_push(stimulus.empty_slot());
    foreach (held[h])
      stimulus.flat_push(held[h]);
    stimulus.queue_flat();
    stimulus.next_step++;
    drain("latency, two records of one band in the last beat");
    expect_latency("two records of one band in the last beat");

    // Eight ends pending at the last record, ten intervals in its flush
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++) begin
      line = stimulus.line_of(stimulus.next_step, b);
      for (int j = 0; j < SLOTS; j++)
        stimulus.add_record(b, make_record(line, 16 * j + 3 + b, 1900 - 20 * j, stimulus.random_dose(), 1, 1,
                                  j == SLOTS - 1));
    end
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("latency, eight pending ends");
    expect_latency("eight pending ends");

    // One record a line
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_single_line(stimulus.next_step, b, 40 + b, 1200, 0, 1);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("latency, one-record lines");
    expect_latency("one-record lines");

    // No shapes at all, the pipeline alone without any wait
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_last_only(stimulus.next_step, b);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("latency, empty lines");
    expect_latency("empty lines");
  endtask

  // ==========================================================================
  // Lines closed ahead of the completing beat
  // ==========================================================================
  // A partition swaps only on its step's step_go, so each word must leave at
  // the same cycle from the completing beat however early the other lines
  // closed. The aligner waits for all six lanes, so only slow lanes that
  // start early would show it.
  localparam int SHORT_HOLD = 24;
  localparam int LONG_HOLD  = 200;

  // Five lines with a short shape in every pixel, then band 5's line alone in
  // the last beat
  task automatic queue_held_step(input int hold);
    int    line;
    int    shapes;
    beat_t beat;
    shapes = (RESOLVERS * model.line_words > MAX_SHAPES) ? MAX_SHAPES : RESOLVERS * model.line_words;
    stimulus.clear_lines();
    for (int b = 0; b < BANDS - 1; b++) begin
      line = stimulus.line_of(stimulus.next_step, b);
      for (int k = 0; k < shapes; k++)
        stimulus.add_record(b, make_record(line, UNITS_PER_PIXEL * k + b, UNITS_PER_PIXEL * k + b + 9,
                                           40 + 7 * k + b, 1, 1, k == shapes - 1));
    end
    stimulus.interleave(ORDER_ROUND_ROBIN);
    if (stimulus.flat_size() % 2 == 1)
      stimulus.flat_push(stimulus.empty_slot());
    stimulus.queue_flat();
    beat.data[63:0]   = make_record(stimulus.line_of(stimulus.next_step, BANDS - 1), 30, 1500, 600, 1, 1, 1);
    beat.data[127:64] = stimulus.empty_slot();
    beat.gap          = hold;
    stimulus.push_beat(beat);
    stimulus.next_step++;
  endtask

  task automatic held_step_cases();
    int short_offsets[$];
    int words;

    // Same lines twice, the last beat after a short and a long hold
    drain("before the held steps");
    queue_held_step(SHORT_HOLD);
    drain("held step, short hold");
    expect_latency($sformatf("last beat %0d cycles after the other lines", SHORT_HOLD));
    short_offsets = step_word_offsets;
    queue_held_step(LONG_HOLD);
    drain("held step, long hold");
    expect_latency($sformatf("last beat %0d cycles after the other lines", LONG_HOLD));

    // Every word at the same cycle from the completing beat
    words = short_offsets.size();
    if (words != model.line_words || step_word_offsets.size() != words) begin
      fail($sformatf("held steps: %0d and %0d words seen, %0d expected", words, step_word_offsets.size(),
                     model.line_words));
      return;
    end
    $display("held steps: words leave %0d to %0d cycles after the completing beat with a %0d-cycle hold, %0d to %0d with a %0d-cycle hold",
             short_offsets[0], short_offsets[words - 1], SHORT_HOLD,
             step_word_offsets[0], step_word_offsets[words - 1], LONG_HOLD);
    if (short_offsets[words - 1] - short_offsets[0] < 2 * (words - 1))
      fail($sformatf("held steps: the slow lines took %0d cycles for %0d words, so no lane was slow",
                     short_offsets[words - 1] - short_offsets[0], words));
    foreach (short_offsets[w])
      if (step_word_offsets[w] != short_offsets[w]) begin
        fail($sformatf("held steps: word %0d leaves %0d cycles after the completing beat with a %0d-cycle hold, %0d with a %0d-cycle hold",
                       w, step_word_offsets[w], LONG_HOLD, short_offsets[w], SHORT_HOLD));
        break;
      end
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================
  task automatic run_workload();
    int     first_index;
    int     last_index;
    longint window_cycles;
    longint window_pixels;
    real    pixels_per_cycle;
    int     worst;

    credit_delay_min = 0;
    credit_delay_max = 0;
    start_design(MAX_LINE_WORDS, 16, 0);
    stimulus.next_step = 100;

    // Back-to-back steps, every stack full in weighted mode
    for (int s = 0; s < WORKLOAD_STEPS; s++) begin
      stimulus.clear_lines();
      for (int b = 0; b < BANDS; b++)
        stimulus.add_full_stack_line(stimulus.next_step, b, 1 + (3 * b + 5 * s) % 15, WORKLOAD_SPACING, 0,
                            (b + s) % 16, 1);
      stimulus.next_step++;
      stimulus.queue_step(ORDER_ROUND_ROBIN);
    end
    drain("workload steps");

    // Throughput over the steady window, step 1 to the last
    first_index = step_first_cycle.size() - WORKLOAD_STEPS + 1;
    last_index  = step_last_cycle.size() - 1;
    if (steps_checked < WORKLOAD_STEPS || first_index < 0) begin
      fail($sformatf("workload: %0d of %0d steps out, %0d beats taken, %0d steps waiting",
                     steps_checked, WORKLOAD_STEPS, model.beats_taken, model.finished.size()));
    end else begin
      window_cycles    = step_last_cycle[last_index] - step_first_cycle[first_index] + 1;
      window_pixels    = longint'(WORKLOAD_STEPS - 1) * MAX_LINE_WORDS * BANDS * RESOLVERS;
      pixels_per_cycle = real'(window_pixels) / real'(window_cycles);
      $display("workload: %0d pixels in %0d cycles of the steady window", window_pixels, window_cycles);
      $display("FIGURE pixels_per_cycle %0.2f", pixels_per_cycle);
      $display("FIGURE steady_from_ns %0.1f", step_first_cycle[first_index] * core_period_ns);
      $display("FIGURE steady_to_ns %0.1f", step_last_cycle[last_index] * core_period_ns);
      if (pixels_per_cycle < 6.0 * RESOLVERS)
        fail($sformatf("workload: %0.2f pixels a cycle, at least %0d expected", pixels_per_cycle,
                       6 * RESOLVERS));
    end

    // One more full step with the other buffer free
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_full_stack_line(stimulus.next_step, b, 9 + b, WORKLOAD_SPACING, 0, 3, 1);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("workload, free step");

    // Latency cases on short lines
    set_line_words(16);
    latency_cases();
    worst = (worst_free_latency > case_latency_worst) ? worst_free_latency : case_latency_worst;
    $display("FIGURE line_latency_cycles %0d", worst);
    if (worst_free_latency > LATENCY_LIMIT)
      latency_misses.push_back($sformatf("workload: latency %0d cycles with the other buffer free",
                                         worst_free_latency));
    check_counters("workload");
    check_status("workload");
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================
  task automatic run_random();
    int words_choice[5] = '{4, 8, 16, 32, 12};
    int steps;
    int prio_max;
    int policy;

    start_design(16, 16, 0);
    stimulus.next_step = $urandom_range(0, STRIPE_STEPS - 1);
    for (int phase = 0; phase < 4; phase++) begin
      set_line_words(words_choice[$urandom_range(0, 4)]);
      credit_delay_min   = $urandom_range(0, 3);
      credit_delay_max   = credit_delay_min + $urandom_range(0, 12);
      stall_on_permille  = (phase % 2 == 1) ? 20 : 0;
      steps = 10;
      for (int s = 0; s < steps; s++) begin
        stimulus.clear_lines();
        prio_max = ($urandom_range(0, 1) == 0) ? 3 : 15;
        for (int b = 0; b < BANDS; b++) begin
          policy = $urandom_range(0, 2);
          stimulus.add_random_line(stimulus.next_step, b, $urandom_range(0, 3 * model.line_words + 4),
                          $urandom_range(8, 6 * WORD_UNITS), prio_max, policy, 3);
        end
        stimulus.next_step++;
        stimulus.queue_step(ORDER_RANDOM, 10, 15, 5);
      end
      drain($sformatf("random phase %0d", phase));
      stall_on_permille = 0;
      blanker_stall     = 0;
      check_counters($sformatf("random phase %0d", phase));
    end
    check_status("random");
  endtask

  // ==========================================================================
  // Run: directed review cases
  // ==========================================================================
  // A core reset clears the core's sticky bits and counters
  task automatic core_reset_alone(input int cycles, input string where);
    pulse_core_reset(cycles);
    model.sticky    = 0;
    expected_sticky = 0;
    wait_core_ready(where);
    rebase_counters(1);
    check_status({where, ", after a core reset"});
  endtask

  task automatic run_directed();
    int          line;
    int          first_take;
    int          span;
    logic [63:0] held[$];

    start_design(16, 16, 0);
    stimulus.next_step = 2000;

    // DR-8: three closes in one cycle
    stimulus.clear_lines();
    line = stimulus.line_of(stimulus.next_step, 0);
    stimulus.add_record(0, make_record(line, 0, 32, 100, 4, 1, 0));
    stimulus.add_record(0, make_record(line, 16, 48, 600, 4, 1, 0));
    stimulus.add_record(0, make_record(line, 64, 80, 300, 4, 1, 1));
    for (int b = 1; b < BANDS; b++)
      stimulus.add_single_line(stimulus.next_step, b, 5 * b, 100 + 7 * b, 1, 1);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("DR-8");

    // Two slots change between neighbouring intervals
    stimulus.clear_lines();
    line = stimulus.line_of(stimulus.next_step, 1);
    for (int j = 0; j < SLOTS; j++)
      stimulus.add_record(1, make_record(line, 0, 160, 50 + 100 * j, 2, 1, 0));
    stimulus.add_record(1, make_record(line, 160, 320, 900, 2, 1, 0));
    stimulus.add_record(1, make_record(line, 160, 320, 20, 2, 1, 1));
    for (int b = 0; b < BANDS; b++)
      if (b != 1)
        stimulus.add_single_line(stimulus.next_step, b, 3, 500, 0, 1);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("two slots changing");

    // DR-1: full stacks at sub-pixel offsets, 255 shapes, a 256th dropped
    set_line_words(64);
    stimulus.clear_lines();
    stimulus.add_full_stack_line(stimulus.next_step, 0, 7, 32, 247, 5, 1);
    stimulus.add_full_stack_line(stimulus.next_step, 1, 11, 32, 247, 5, 0);
    line = stimulus.line_of(stimulus.next_step, 1);
    stimulus.add_record(1, make_record(line, 8100, 8150, 333, 5, 1, 1));
    for (int b = 2; b < BANDS; b++)
      stimulus.add_full_stack_line(stimulus.next_step, b, b, 64, 0, 5, 1);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("DR-1");
    if (model.capacity_drops != 1)
      fail($sformatf("DR-1: bench expected one capacity drop, model has %0d", model.capacity_drops));
    set_line_words(16);

    // 256 separate shapes, the 256th dropped
    stimulus.clear_lines();
    line = stimulus.line_of(stimulus.next_step, 5);
    for (int k = 0; k < MAX_SHAPES + 1; k++)
      stimulus.add_record(5, make_record(line, 8 * k, 8 * k + 6, stimulus.random_dose(), 1, 1, k == MAX_SHAPES));
    for (int b = 0; b < BANDS - 1; b++)
      stimulus.add_single_line(stimulus.next_step, b, 10, 90, 0, 0);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("256 separate shapes");
    check_counters("capacity");

    // DR-2 latency cases
    latency_cases();

    // DR-3: interleaved lines, each line's latency
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_random_line(stimulus.next_step, b, 30, 300, 3, 2, 0);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_RANDOM);
    drain("DR-3");
    expect_latency("interleaved lines");

    // Lines closed long before the completing beat wait for its step_go
    held_step_cases();

    // DR-4: one band with dense edges
    stimulus.clear_lines();
    line = stimulus.line_of(stimulus.next_step, 2);
    for (int k = 0; k < 250; k++)
      stimulus.add_record(2, make_record(line, 8 * k + (k % 3), 8 * k + 5, stimulus.random_dose(), k % 4, k % 2,
                                k == 249));
    line = stimulus.line_of(stimulus.next_step, 4);
    for (int k = 0; k < 60; k++)
      stimulus.add_record(4, make_record(line, 30 * k, 30 * k + 70, stimulus.random_dose(), 1, 1, k == 59));
    for (int b = 0; b < BANDS; b++)
      if (b != 2 && b != 4)
        stimulus.add_single_line(stimulus.next_step, b, 1, 2047, 0, 1);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    stimulus.queue_simple_step();
    drain("DR-4");

    // DR-6: out-of-order last record, a line left out, then normal traffic
    stimulus.clear_lines();
    line = stimulus.line_of(stimulus.next_step, 1);
    stimulus.add_record(1, make_record(line, 100, 300, 500, 1, 1, 0));
    stimulus.add_record(1, make_record(line, 200, 400, 700, 1, 1, 0));
    stimulus.add_record(1, make_record(line, 50, 600, 900, 1, 1, 1));
    for (int b = 0; b < BANDS; b++)
      if (b != 1 && b != 4)
        stimulus.add_single_line(stimulus.next_step, b, 20, 700, 2, 1);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    stimulus.queue_simple_step();
    stimulus.queue_simple_step();
    drain("DR-6");
    check_counters("DR-6");
    check_status("DR-6");
    clear_status(7'h3F);

    // DR-9: a line packed two records a beat
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      if (b != 3)
        stimulus.add_single_line(stimulus.next_step, b, 64, 640, 0, 1);
    stimulus.interleave(ORDER_ROUND_ROBIN);
    if (stimulus.flat_size() % 2 == 1)
      stimulus.flat_push(stimulus.empty_slot());
    stimulus.queue_flat();
    line = stimulus.line_of(stimulus.next_step, 3);
    for (int k = 0; k < 64; k++)
      stimulus.add_record(3, make_record(line, 30 * k + 2, 30 * k + 90, stimulus.random_dose(), 2, 1, k == 63));
    stimulus.interleave(ORDER_SEQUENTIAL);
    stimulus.queue_flat();
    stimulus.next_step++;
    take_cycles.delete();
    drain("DR-9");
    if (take_cycles.size() != 35) begin
      fail($sformatf("DR-9: %0d beats taken, expected 35", take_cycles.size()));
    end else begin
      first_take = take_cycles[3];
      span       = take_cycles[34] - first_take + 1;
      $display("DR-9: 64 records of one line in 32 beats taken over %0d cycles", span);
      if (span > 2 * 32 + 6)
        fail($sformatf("DR-9: intake of one band took %0d cycles for 64 records", span));
    end

    // Two step_go before the first swap after a reset
    core_reset_alone(4, "two step_go");
    stimulus.next_step = 500;
    stimulus.clear_lines();
    line = stimulus.line_of(stimulus.next_step, 0);
    for (int k = 0; k < 56; k++)
      stimulus.add_record(0, make_record(line, 20 * k, 20 * k + 30, stimulus.random_dose(), 1, 1, 0));
    for (int j = 0; j < SLOTS; j++)
      stimulus.add_record(0, make_record(line, 1200 + 2 * j, 1990 - 9 * j, stimulus.random_dose(), 1, 1,
                                j == SLOTS - 1));
    for (int b = 1; b < BANDS; b++)
      stimulus.add_single_line(stimulus.next_step, b, 100, 300, 0, 1);
    stimulus.interleave(ORDER_ROUND_ROBIN);
    if (stimulus.flat_size() % 2 == 0)
      stimulus.flat_insert(stimulus.flat_size() - 1, stimulus.empty_slot());
    stimulus.next_step++;
    for (int b = 0; b < BANDS; b++)
      stimulus.flat_push(make_record(stimulus.line_of(stimulus.next_step, b), 5, 5, 0, 0, 0, 1));
    stimulus.next_step++;
    stimulus.queue_flat();
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_random_line(stimulus.next_step, b, 6, 200, 2, 0, 0);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("two step_go before the first swap");

    // Line 65531 followed by line 0, with late and invalid records after it
    core_reset_alone(4, "stripe wrap");
    stimulus.next_step = STRIPE_STEPS - 1;
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_random_line(stimulus.next_step, b, 5, 300, 2, 0, 0);
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    stimulus.next_step = 0;
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_random_line(stimulus.next_step, b, 5, 300, 2, 0, 0);
    stimulus.interleave(ORDER_ROUND_ROBIN);
    stimulus.flat_insert(2, make_record(65520, 10, 90, 400, 1, 1, 1));
    stimulus.flat_insert(3, make_record(65533, 10, 90, 400, 1, 1, 0));
    stimulus.flat_insert(4, make_record(65535, 0, 0, 0, 0, 0, 1));
    stimulus.queue_flat();
    stimulus.next_step = 1;
    stimulus.queue_simple_step();
    drain("stripe wrap");
    check_counters("stripe wrap");
    check_status("stripe wrap");
    clear_status(7'h3F);

    // DR-5: a 512-word step followed by a three-record step
    set_line_words(MAX_LINE_WORDS);
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_random_line(stimulus.next_step, b, 40, 4000, 3, 2, 0);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_random_line(stimulus.next_step, b, 3, 900, 1, 0, 0);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    repeat (400) @(posedge clk_core);
    check_register(ADDRESS_STATUS, 1 << STATUS_BUSY, 1 << STATUS_BUSY, "STATUS.BUSY during a 512-word step");
    drain("DR-5");
    wait_crossing();
    check_register(ADDRESS_STATUS, 0, 1 << STATUS_BUSY, "STATUS.BUSY when idle");
    check_counters("directed");
  endtask

  // ==========================================================================
  // Run: error streams and counters through the register port
  // ==========================================================================
  task automatic run_errors();
    int line;

    start_design(16, 16, 0);

    // Register map
    check_register(ADDRESS_DOSE_LIMIT, DOSE_LIMIT_RESET, 32'hFFFF_FFFF, "DOSE_LIMIT at 0x24");
    check_register(16'h0028, 0, 32'hFFFF_FFFF, "unused address 0x28");
    check_register(16'h0100, 0, 32'hFFFF_FFFF, "unused address 0x100");
    reg_write(16'h0040, 32'hDEAD_BEEF);
    check_register(16'h0040, 0, 32'hFFFF_FFFF, "written unused address");
    reg_write(ADDRESS_ID, 32'h1234_5678);
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(ADDRESS_DROP_COUNT, 32'h0000_1234);
    reg_write(ADDRESS_STEP_COUNT, 32'h0000_0077);
    check_counters("read-only counters after writes");
    reg_write(ADDRESS_LINE_WORDS, 0);
    check_register(ADDRESS_LINE_WORDS, 1, 32'hFFFF_FFFF, "LINE_WORDS after writing 0");
    reg_write(ADDRESS_LINE_WORDS, 1023);
    check_register(ADDRESS_LINE_WORDS, MAX_LINE_WORDS, 32'hFFFF_FFFF, "LINE_WORDS after writing 1023");
    reg_write(ADDRESS_LINE_WORDS, 513);
    check_register(ADDRESS_LINE_WORDS, MAX_LINE_WORDS, 32'hFFFF_FFFF, "LINE_WORDS after writing 513");
    reg_write(ADDRESS_LINE_WORDS, 32'h0001_0005);
    check_register(ADDRESS_LINE_WORDS, 5, 32'hFFFF_FFFF, "LINE_WORDS after writing 0x10005");
    reg_write(ADDRESS_LINE_WORDS, 32'hFFFF_0007);
    check_register(ADDRESS_LINE_WORDS, 7, 32'hFFFF_FFFF, "LINE_WORDS after writing 0xFFFF0007");
    reg_write(ADDRESS_LINE_WORDS, 32'h0000_0400);
    check_register(ADDRESS_LINE_WORDS, MAX_LINE_WORDS, 32'hFFFF_FFFF, "LINE_WORDS after writing 0x400");
    reg_write(ADDRESS_LINE_WORDS, 32'h0000_0020);
    check_register(ADDRESS_LINE_WORDS, 32, 32'hFFFF_FFFF, "LINE_WORDS after writing 32");
    reg_write(ADDRESS_CREDIT_INIT, 32'h0000_0123);
    check_register(ADDRESS_CREDIT_INIT, 32'h23, 32'hFFFF_FFFF, "CREDIT_INIT after writing 0x123");
    reg_write(ADDRESS_CREDIT_INIT, 0);
    check_register(ADDRESS_CREDIT_INIT, 1, 32'hFFFF_FFFF, "CREDIT_INIT after writing 0");
    reg_write(ADDRESS_CREDIT_INIT, 16);
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    check_register(ADDRESS_CTRL, 1, 32'h0000_0001, "CTRL after writing all ones");

    // One-word lines
    set_line_words(1);
    stimulus.next_step = 7000;
    for (int s = 0; s < 3; s++) begin
      stimulus.clear_lines();
      for (int b = 0; b < BANDS; b++)
        stimulus.add_random_line(stimulus.next_step, b, 4, 100, 3, 2, 0);
      stimulus.next_step++;
      stimulus.queue_step(ORDER_RANDOM, 20, 0, 1);
    end
    drain("one-word lines");
    check_register(ADDRESS_LINE_WORDS, 1, 32'hFFFF_FFFF, "LINE_WORDS");
    set_line_words(16);

    // Clipping at the line end and records beyond it
    stimulus.clear_lines();
    line = stimulus.line_of(stimulus.next_step, 0);
    stimulus.add_record(0, make_record(line, 2000, 65535, 800, 3, 1, 0));
    stimulus.add_record(0, make_record(line, 2040, 3000, 200, 3, 1, 1));
    line = stimulus.line_of(stimulus.next_step, 1);
    stimulus.add_record(1, make_record(line, 100, 200, 300, 1, 0, 0));
    stimulus.add_record(1, make_record(line, 2048, 4000, 300, 1, 0, 1));
    for (int b = 2; b < BANDS; b++)
      stimulus.add_random_line(stimulus.next_step, b, 6, 300, 2, 2, 0);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    drain("clipping");

    // Order, overlap and step drops in one step
    stimulus.clear_lines();
    line = stimulus.line_of(stimulus.next_step, 2);
    stimulus.add_record(2, make_record(line, 500, 900, 100, 1, 1, 0));
    stimulus.add_record(2, make_record(line, 400, 600, 200, 1, 1, 0));
    stimulus.add_record(2, make_record(line, 700, 800, 300, 1, 1, 1));
    line = stimulus.line_of(stimulus.next_step, 3);
    for (int j = 0; j < SLOTS + 2; j++)
      stimulus.add_record(3, make_record(line, 100 + j, 1000, 100 + 50 * j, 2, 1, j == SLOTS + 1));
    line = stimulus.line_of(stimulus.next_step, 1);
    stimulus.add_record(1, make_record(line, 10, 50, 600, 0, 0, 1));
    stimulus.add_record(1, make_record(line, 60, 90, 600, 0, 0, 0));
    stimulus.add_record(1, make_record(line, 95, 95, 0, 0, 0, 1));
    stimulus.add_record(0, make_record(65535, 10, 90, 900, 1, 1, 0));
    stimulus.add_record(0, make_record(65534, 0, 0, 0, 0, 0, 1));
    stimulus.add_record(0, make_record(65532, 10, 10, 0, 0, 0, 0));
    stimulus.add_single_line(stimulus.next_step, 0, 33, 99, 0, 1);
    line = stimulus.line_of(stimulus.next_step, 4);
    for (int k = 0; k < MAX_SHAPES + 1; k++)
      stimulus.add_record(4, make_record(line, 8 * k, 8 * k + 4, stimulus.random_dose(), 0, 1, k == MAX_SHAPES));
    stimulus.add_random_line(stimulus.next_step, 5, 5, 300, 2, 2, 0);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN, 10, 0, 1);
    drain("drops");
    check_counters("drops");
    check_status("drops");

    // Clear one sticky bit, then the rest
    clear_status(7'h02);
    check_status("order drop cleared");
    clear_status(7'h3F);
    check_status("all cleared");

    // A record of an earlier step and a line left out
    stimulus.clear_lines();
    for (int b = 0; b < BANDS - 1; b++)
      stimulus.add_random_line(stimulus.next_step, b, 4, 300, 2, 2, 0);
    stimulus.interleave(ORDER_ROUND_ROBIN);
    stimulus.flat_insert(3, make_record(stimulus.line_of(stimulus.next_step - 1, 2), 10, 90, 100, 1, 1, 1));
    stimulus.flat_insert(5, make_record(stimulus.line_of(stimulus.next_step - 3, 0), 10, 90, 100, 1, 1, 0));
    stimulus.queue_flat();
    stimulus.next_step += 3;

    // The next step closes band 5, then is itself left with four lines open
    stimulus.clear_lines();
    stimulus.add_random_line(stimulus.next_step, 0, 3, 300, 2, 2, 0);
    stimulus.add_random_line(stimulus.next_step, 1, 3, 300, 2, 2, 0);
    line = stimulus.line_of(stimulus.next_step, 2);
    stimulus.add_record(2, make_record(line, 100, 300, 500, 1, 1, 0));
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
    stimulus.queue_simple_step();
    stimulus.queue_simple_step();
    drain("closing");
    check_counters("closing");
    check_status("closing");
    if (model.close_count != 5)
      fail($sformatf("bench fault: closing stream gave %0d closes", model.close_count));
    clear_status(7'h3F);

    // Normal traffic after the errors
    for (int s = 0; s < 4; s++) begin
      stimulus.clear_lines();
      for (int b = 0; b < BANDS; b++)
        stimulus.add_random_line(stimulus.next_step, b, 10, 400, 3, 2, 0);
      stimulus.next_step++;
      stimulus.queue_step(ORDER_RANDOM, 10, 10, 3);
    end
    drain("after errors");
    check_counters("after errors");
    check_status("after errors");
  endtask

  // ==========================================================================
  // Run: credit starvation
  // ==========================================================================
  task automatic stall_test(input int limit, input string where);
    blanker_stall = 1;
    for (int s = 0; s < 3; s++) begin
      stimulus.clear_lines();
      for (int b = 0; b < BANDS; b++)
        stimulus.add_random_line(stimulus.next_step, b, 8, 300, 2, 2, 0);
      stimulus.next_step++;
      stimulus.queue_step(ORDER_ROUND_ROBIN);
    end
    repeat (200) @(posedge clk_core);
    if (words_seen - credits_sampled != limit)
      fail($sformatf("%s: %0d words out with the blanker stalled, credit limit %0d", where,
                     words_seen - credits_sampled, limit));
    if (pix_valid === 1'b1)
      fail($sformatf("%s: pix_valid with no credit", where));
    check_credit_count(0, where);
    blanker_stall = 0;
    drain(where);
    check_credit_count(limit, {where, ", idle"});
  endtask

  task automatic run_credits();
    start_design(16, 16, 0);
    stimulus.next_step = 300;
    credit_delay_min   = 2;
    credit_delay_max   = 2;

    // Starved, then resumed
    stall_test(16, "limit 16");

    // A new CREDIT_INIT waits for the next core reset
    reg_write(ADDRESS_CREDIT_INIT, 4);
    expected_credit_init = 4;
    wait_crossing();
    check_credit_count(16, "CREDIT_INIT changed");
    stall_test(16, "limit 16 after CREDIT_INIT changed");
    credit_limit = 4;
    core_reset_alone(4, "credit limit reload");
    check_credit_count(4, "after core reset");
    stall_test(4, "limit 4");

    // A credit above the limit is ignored and flagged
    extra_credits = 1;
    repeat (4) @(posedge clk_core);
    credits_sampled--;
    expected_sticky[STATUS_CREDIT_ERROR] = 1;
    check_status("extra credit");
    check_credit_count(4, "extra credit");
    stall_test(4, "limit 4 after an extra credit");
    clear_status(7'h01);
    check_status("credit error cleared");

    // A new limit is also taken with ENABLE 0 and the block idle
    reg_write(ADDRESS_CREDIT_INIT, 6);
    expected_credit_init = 6;
    wait_crossing();
    check_credit_count(4, "CREDIT_INIT changed with ENABLE 1");
    reload_configuration();
    check_credit_count(6, "CREDIT_INIT taken with ENABLE 0");
    stall_test(6, "limit 6");

    // Random delays and stalls
    credit_delay_min  = 0;
    credit_delay_max  = 25;
    stall_on_permille = 30;
    outstanding_peak  = 0;
    for (int s = 0; s < 12; s++) begin
      stimulus.clear_lines();
      for (int b = 0; b < BANDS; b++)
        stimulus.add_random_line(stimulus.next_step, b, 10, 500, 3, 2, 0);
      stimulus.next_step++;
      stimulus.queue_step(ORDER_RANDOM, 5, 10, 3);
    end
    drain("random stalls");
    stall_on_permille = 0;
    blanker_stall     = 0;
    repeat (40) @(posedge clk_core);
    check_credit_count(6, "after random stalls");
    if (outstanding_peak != 6)
      fail($sformatf("credits: peak of %0d words held, limit 6", outstanding_peak));
    check_counters("credits");
    check_status("credits");

    // Start-up as the integration notes give it: configuration written while the core is held
    $display("credits: start-up with LINE_WORDS and CREDIT_INIT written while the core is in reset");
    credit_delay_min = 2;
    credit_delay_max = 2;
    start_design(16, 7, 0, 0);
    stall_test(7, "limit written before the core left reset");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] snapshot;
    int          offset;
    int          steps_before;
    int          beats_before;
    real         release_time;
    real         write_ack_time;
    int          expected_words;

    start_design(16, 16, 1);
    stimulus.next_step = 40;
    credit_delay_min   = 0;
    credit_delay_max   = 6;
    reg_write(ADDRESS_CREDIT_INIT, 12);
    expected_credit_init = 12;
    wait_crossing();

    // Core reset alone, mid-traffic, a beat and a register access right after it
    stimulus.queue_steps(6);
    repeat (150) @(posedge clk_core);
    @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 0;
    repeat (2) @(posedge clk_core);
    stimulus.next_step = 900;
    stimulus.queue_steps(3);
    repeat (2) @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n   = 1;
    credit_limit = 12;
    count_from_reset();
    if (rec_valid !== 1'b1)
      fail("bench fault: no beat offered in the first cycle after the core reset");
    reg_access(0, ADDRESS_CTRL, 0, value, 3, 0);
    if (value !== 1)
      fail($sformatf("CTRL after a core reset reads 0x%08h", value));
    wait_core_ready("core reset alone");
    drain("after core reset alone");
    check_counters("after core reset alone");
    check_status("after core reset alone");
    check_credit_count(12, "after core reset alone");

    // A long core reset, seen from the register side
    reg_read(ADDRESS_DROP_COUNT, snapshot);
    @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 0;
    repeat (40) @(posedge clk_reg);
    check_register(ADDRESS_STATUS, 0, 32'h0000_0100, "CORE_READY during a core reset");
    check_register(ADDRESS_DROP_COUNT, snapshot, 32'hFFFF_FFFF, "DROP_COUNT during a core reset");
    check_register(ADDRESS_CREDIT_INIT, 12, 32'hFFFF_FFFF, "CREDIT_INIT during a core reset");
    @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1;
    count_from_reset();
    wait_core_ready("long core reset");
    stimulus.queue_steps(2);
    drain("after long core reset");
    check_counters("after long core reset");

    // Register reset alone, mid-traffic, at the reset line length, blanker stalled
    set_line_words(MAX_LINE_WORDS);
    credit_delay_max = 0;
    stimulus.queue_steps(2);
    repeat (60) @(posedge clk_core);
    blanker_stall = 1;
    pulse_reg_reset(4);
    reg_access(0, ADDRESS_CTRL, 0, value, 8, 1);
    if (value !== 0)
      fail($sformatf("CTRL in the first cycle after a register reset reads 0x%08h", value));
    check_reset_values("after register reset");
    expected_ctrl        = 0;
    expected_line_words  = MAX_LINE_WORDS;
    expected_credit_init = 16;
    expected_dose_limit  = DOSE_LIMIT_RESET;
    wait_crossing();

    // Limit kept while words are out, intake stopped, accepted steps still leave
    if (words_seen - credits_sampled != 12)
      fail($sformatf("register reset: %0d words out with the blanker stalled, limit 12 kept",
                     words_seen - credits_sampled));
    steps_before = steps_checked;
    beats_before = model.beats_taken;
    stimulus.queue_steps(1);
    blanker_stall = 0;
    repeat (2000) @(posedge clk_core);
    if (model.beats_taken != beats_before)
      fail($sformatf("register reset: %0d beats taken with ENABLE reset to 0",
                     model.beats_taken - beats_before));
    if (rec_valid !== 1'b1 || rec_ready === 1'b1)
      fail($sformatf("register reset: rec_valid %b rec_ready %b with ENABLE 0", rec_valid, rec_ready));
    $display("register reset: %0d steps came out while intake was stopped", steps_checked - steps_before);
    if (model.finished.size() != 0 || steps_checked == steps_before)
      fail($sformatf("register reset: %0d accepted steps did not come out", model.finished.size()));
    check_counters("after register reset");

    // Idle with every credit home, the core takes the reset limit
    credit_limit       = 16;
    working_dose_limit = DOSE_LIMIT_RESET;
    check_credit_count(16, "after register reset, idle");
    reg_write(ADDRESS_CTRL, 1);
    expected_ctrl = 1;
    drain("after register reset");
    credit_delay_max = 6;

    // Both resets together at their minimum lengths, mid-traffic
    set_line_words(16);
    stimulus.queue_steps(4);
    repeat (120) @(posedge clk_core);
    @(posedge clk_reg);
    #(DRIVE_NS);
    rst_reg_n  = 0;
    rst_core_n = 0;
    fork
      begin
        repeat (4) @(posedge clk_core);
        #(DRIVE_NS);
        rst_core_n = 1;
      end
      begin
        repeat (4) @(posedge clk_reg);
        #(DRIVE_NS);
        rst_reg_n = 1;
        reg_access(0, ADDRESS_LINE_WORDS, 0, value, 8, 1);
        if (value !== MAX_LINE_WORDS)
          fail($sformatf("LINE_WORDS right after both resets reads 0x%08h", value));
      end
    join
    check_reset_values("after both resets");
    credit_limit         = 16;
    expected_credit_init = 16;
    expected_dose_limit  = DOSE_LIMIT_RESET;
    working_dose_limit   = DOSE_LIMIT_RESET;
    model.line_words     = MAX_LINE_WORDS;
    model.sticky         = 0;
    wait_core_ready("both resets");
    rebase_counters(1);
    set_line_words(16);
    stimulus.queue_steps(2);
    drain("after both resets");
    check_credit_count(16, "after both resets");

    // Core reset swept over the core cycles of a crossing transfer
    for (offset = 0; offset < 90; offset++) begin
      fork
        reg_write(ADDRESS_LINE_WORDS, 16);
        begin
          @(posedge clk_reg);
          repeat (offset) @(posedge clk_core);
          #(DRIVE_NS);
          rst_core_n = 0;
          repeat (4) @(posedge clk_core);
          #(DRIVE_NS);
          rst_core_n = 1;
        end
      join
      model.sticky = 0;
      wait_core_ready("core reset sweep");
      if (offset % 8 == 7) begin
        stimulus.queue_simple_step();
        drain($sformatf("core reset at offset %0d", offset));
      end
    end
    rebase_counters(1);
    check_credit_count(16, "after the core reset sweep");

    // Register reset swept over one crossing transfer, the write held through it
    for (offset = 0; offset < 10; offset++) begin
      fork
        begin
          reg_access(1, ADDRESS_LINE_WORDS, 8, snapshot, ACK_PATIENCE);
          write_ack_time = last_ack_time;
        end
        begin
          @(posedge clk_reg);
          repeat (offset) @(posedge clk_reg);
          #(DRIVE_NS);
          rst_reg_n = 0;
          repeat (4) @(posedge clk_reg);
          #(DRIVE_NS);
          rst_reg_n    = 1;
          release_time = $realtime;
          reg_access(0, ADDRESS_LINE_WORDS, 0, value, 8, 1);
        end
      join

      // A write acknowledged before the reset is lost to it, a held one lands after it
      expected_words = (write_ack_time > release_time) ? 8 : MAX_LINE_WORDS;
      if (write_ack_time > release_time + 5 * REG_HALF_NS * 2)
        fail($sformatf("write held through a register reset served %0.1f ns after its end",
                       write_ack_time - release_time));
      if (value !== expected_words)
        fail($sformatf("LINE_WORDS after a register reset at offset %0d reads %0d, expected %0d",
                       offset, value, expected_words));
      wait_crossing();
      if (rec_ready === 1'b1)
        fail("rec_ready high after a register reset");
      expected_credit_init = 16;
      set_line_words(8 + 4 * (offset % 3));
      stimulus.queue_simple_step();
      drain($sformatf("register reset at offset %0d", offset));
    end
    check_counters("resets");
  endtask

  // ==========================================================================
  // Run: reference vectors of tests/cases
  // ==========================================================================
  logic [127:0]               vector_beats  [0:4095];
  logic [BANDS*LANE_BITS-1:0] vector_words  [0:4095];
  logic [31:0]                vector_config [0:16];

  // Case files and the bench model against them
  task automatic read_case(input string name, output bit usable);
    string                      path;
    dnu_model                   reference;
    step_model                  done;
    logic [BANDS*LANE_BITS-1:0] predicted;
    int                         word_index;
    int                         differences;

    usable = 0;
    path   = {"tests/cases/", name};
    $readmemh({path, "_config.hex"}, vector_config);
    $readmemh({path, ".hex"}, vector_beats);
    $readmemh({path, "_expected.hex"}, vector_words);
    if (vector_config[1] != RESOLVERS || vector_config[2] > 4096 || vector_config[3] > 4096) begin
      fail($sformatf("%s: vectors for %0d resolvers, %0d beats, %0d words", name,
                     vector_config[1], vector_config[2], vector_config[3]));
      return;
    end

    reference            = new();
    reference.line_words = vector_config[0];
    for (int i = 0; i < vector_config[2]; i++)
      reference.take_beat(vector_beats[i], 0);
    word_index  = 0;
    differences = 0;
    while (reference.finished.size() > 0) begin
      done = reference.finished.pop_front();
      for (int w = 0; w < done.words; w++) begin
        for (int b = 0; b < BANDS; b++)
          for (int i = 0; i < RESOLVERS; i++)
            predicted[b * LANE_BITS + i * PIXEL_BITS +: PIXEL_BITS] = done.lines[b].pixels[w * RESOLVERS + i];
        if (word_index >= vector_config[3] || predicted !== vector_words[word_index])
          differences++;
        word_index++;
      end
    end
    if (differences != 0 || word_index != vector_config[3])
      fail($sformatf("%s: bench model gives %0d words, %0d of them differ from the %0d reference words",
                     name, word_index, differences, vector_config[3]));
    usable = 1;
  endtask

  // Beats of the case back to back, every word against the case and the bench model
  task automatic play_case(input string name);
    beat_t beat;
    for (int i = 0; i < vector_config[2]; i++) begin
      beat.data = vector_beats[i];
      beat.gap  = 0;
      stimulus.push_beat(beat);
    end
    for (int i = 0; i < vector_config[3]; i++)
      vector_expected.push_back(vector_words[i]);
    drain(name);
    if (vector_expected.size() != 0)
      fail($sformatf("%s: %0d words of the reference vectors never came out", name,
                     vector_expected.size()));
    vector_expected.delete();

    // Counters of the bench model and of the design against the vectors
    if (model.drop_count - base_model_drop != vector_config[13]
        || model.close_count - base_model_close != vector_config[14]
        || model.step_count - base_model_step != vector_config[15]
        || model.sticky[5:0] != vector_config[16][5:0])
      fail($sformatf("%s: bench model counts %0d drops, %0d closes, %0d steps, status 0x%02h; vectors %0d, %0d, %0d, 0x%02h",
                     name, model.drop_count - base_model_drop, model.close_count - base_model_close,
                     model.step_count - base_model_step, model.sticky, vector_config[13],
                     vector_config[14], vector_config[15], vector_config[16]));
    check_counters(name);
    check_status(name);
    $display("vectors %s: %0d beats, %0d words compared", name, vector_config[2], vector_config[3]);
  endtask

  task automatic run_vectors();
    string names[4] = '{"directed", "random_weighted", "random_mixed", "full_stack"};
    bit    usable;

    start_design(16, 16, 0);
    foreach (names[n]) begin
      read_case(names[n], usable);
      if (!usable)
        continue;

      // Fresh steering state for each case
      set_line_words(vector_config[0]);
      core_reset_alone(4, names[n]);
      play_case(names[n]);
    end
  endtask

  // ==========================================================================
  // Run: latency of the fullest first word
  // ==========================================================================
  // Word 0 spans 16N = 128 units and no interval is shorter than one unit, so
  // 128 intervals is the most that word 0 can hold. The case reaches it with
  // 127 shapes a line, below the 255 that a line accepts, never more than
  // eight deep, and on 120 of the 256 rows. All but the first interval are off
  // row 0, and the first interval beyond word 0 is in the last write of the
  // last record's flush, so word 0 is left to the sweep pipe.
  task automatic run_first_word();
    bit usable;
    int latency;

    start_design(16, 16, 0);
    read_case("first_word", usable);
    if (!usable)
      return;
    set_line_words(vector_config[0]);

    // A swept step ahead, so that the other buffer is free but not fresh
    stimulus.next_step = 690;
    stimulus.queue_steps(3);
    drain("steps ahead of the first word");
    rebase_counters(0);

    play_case("first_word");
    expect_latency("128 intervals in word 0, deciding write last");
    if (step_latency.size() > 0) begin
      latency = step_latency[step_latency.size() - 1];
      $display("FIGURE first_word_latency_cycles %0d", latency);
    end
  endtask

  // ==========================================================================
  // Crossing phase
  // ==========================================================================
  // The crossing's loop is six register cycles, so one transfer placed in
  // time places every later one until the next reset. A copy edge of the
  // register side reaches the core through a two-flop synchronizer, and the
  // core takes the transfer at its third edge after the copy edge. rec_ready
  // is a register behind the core's ENABLE, so a transfer that sets ENABLE
  // shows its take edge as rec_ready, first seen high two edges later.
  localparam longint REG_PERIOD_PS    = 10000;
  localparam longint REG_EDGE_ZERO_PS = 5000;
  localparam int     LOOP_REG_CYCLES  = 6;
  localparam longint TAKE_AFTER_COPY  = 3;
  localparam longint READY_AFTER_TAKE = 2;

  // The lanes load a word and their clamp flags at edge w - 1, and the bench
  // sees the word at edge w. The aligner ORs the flags at edge w, the status
  // unit's two stages take them at w + 1 and w + 2, its event register at
  // w + 3, and the sticky register takes the event at edge w + 4. A transfer
  // taken at edge w + 4 therefore applies its clear in the cycle of that
  // event.
  localparam longint CLAMP_EVENT_AFTER_WORD = 4;

  // The block counts as idle after 16 quiet cycles. The last credit makes the
  // block quiet four edges after the pin takes it (two return stages, the
  // credit count and the home flag), so a transfer loads only if its take
  // edge comes at least 16 + 4 edges after the edge that took that credit.
  localparam longint IDLE_AFTER_CREDIT = 20;

  longint copy_edge_ps    = -1;
  longint credit_to_word  = 0;

  // Edges and times counted from the last core edge at the present period
  function automatic longint floor_divide(input longint numerator, input longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if (quotient * denominator > numerator)
      quotient--;
    return quotient;
  endfunction

  function automatic longint core_edge_time(input longint edge_cycle);
    return last_edge_ps + (edge_cycle - last_edge_cycle) * core_period_ps;
  endfunction

  function automatic longint core_edge_after(input longint time_ps);
    return last_edge_cycle + floor_divide(time_ps - last_edge_ps, core_period_ps) + 1;
  endfunction

  function automatic longint take_of_copy(input longint edge_ps);
    return core_edge_after(edge_ps) + TAKE_AFTER_COPY - 1;
  endfunction

  // Copy edge of the next transfer at least margin register cycles ahead
  function automatic longint next_copy_edge(input int margin);
    longint edge_ps;
    edge_ps = copy_edge_ps;
    while (edge_ps < now_ps() + margin * REG_PERIOD_PS)
      edge_ps += LOOP_REG_CYCLES * REG_PERIOD_PS;
    return edge_ps;
  endfunction

  task automatic wait_register_edge(input longint edge_ps);
    while (now_ps() < edge_ps)
      @(posedge clk_reg);
    if (now_ps() != edge_ps)
      fail($sformatf("bench fault: register edge at %0d ps missed", edge_ps));
  endtask

  // ENABLE cleared and set again with the block idle, which loads the
  // working configuration, then the copy edge of the transfer behind the
  // first rec_ready
  task automatic find_crossing_phase();
    longint take;
    longint take_ps;
    reg_write(ADDRESS_CTRL, 0);
    wait_transfer();
    ready_rise_cycle = -1;
    reg_write(ADDRESS_CTRL, 1);
    wait_transfer();
    take         = ready_rise_cycle - READY_AFTER_TAKE;
    take_ps      = core_edge_time(take);
    copy_edge_ps = REG_EDGE_ZERO_PS
                   + REG_PERIOD_PS * floor_divide(take_ps - 2 * core_period_ps - REG_EDGE_ZERO_PS, REG_PERIOD_PS);
    if (ready_rise_cycle < 0 || take_of_copy(copy_edge_ps) != take)
      fail($sformatf("bench fault: no copy edge found for the transfer taken at edge %0d", take));
    $display("crossing: transfer taken at core edge %0d, copied at %0d ps", take, copy_edge_ps);
    expected_ctrl      = 1;
    credit_limit       = expected_credit_init;
    working_dose_limit = expected_dose_limit;
  endtask

  // Every beat taken, then time for the words to reach the credits
  task automatic wait_words_out(input string where);
    int waited;
    waited = 0;
    while ((stimulus.beat_count() > 0 || rec_valid === 1'b1) && waited < DRAIN_PATIENCE) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= DRAIN_PATIENCE)
      fail($sformatf("%s: beats still waiting", where));
    repeat (120) @(posedge clk_core);
  endtask

  // A transfer taken after the last write's ack: a copy edge within six
  // register cycles and the core's take three core edges after it
  task automatic wait_transfer();
    repeat (LOOP_REG_CYCLES + 1) @(posedge clk_reg);
  endtask

  // The reload with the block idle, each step waiting for one transfer
  task automatic set_dose_limit(input int limit);
    reg_write(ADDRESS_DOSE_LIMIT, limit);
    expected_dose_limit = limit;
    reg_write(ADDRESS_CTRL, 0);
    wait_transfer();
    reg_write(ADDRESS_CTRL, 1);
    wait_transfer();
    expected_ctrl      = 1;
    credit_limit       = expected_credit_init;
    working_dose_limit = expected_dose_limit;
  endtask

  // ==========================================================================
  // Run: dose ceiling
  // ==========================================================================
  // The transfer that carries a DOSE_CLAMPED clear also sets ENABLE, which
  // shows its take edge. One clamped word leaves at an offset from the edge
  // before it: offset 0 puts its event in the cycle that applies the clear.
  task automatic clear_trial(input longint offset);
    logic [31:0] value;
    longint      edge_ps;
    longint      take;
    longint      word_cycle;
    bit          kept;

    // Intake stopped, DOSE_CLAMPED set by one word
    reg_write(ADDRESS_CTRL, 0);
    wait_transfer();
    credit_release_cycle = cycle + 2;
    wait_crossing();
    check_register(ADDRESS_STATUS, 1 << STATUS_DOSE_CLAMPED, 1 << STATUS_DOSE_CLAMPED,
                   "DOSE_CLAMPED before the clear");

    // Clear and ENABLE in one transfer, the word placed against its take edge
    edge_ps = next_copy_edge(8);
    take    = take_of_copy(edge_ps);
    credit_release_cycle = take - CLAMP_EVENT_AFTER_WORD + offset - credit_to_word;
    wait_register_edge(edge_ps - LOOP_REG_CYCLES * REG_PERIOD_PS);
    ready_rise_cycle = -1;
    reg_access(1, ADDRESS_STATUS, 1 << STATUS_DOSE_CLAMPED, value, 3, 1);
    reg_access(1, ADDRESS_CTRL, 1, value, 3, 1);
    reg_read(ADDRESS_STATUS, value);
    if (value[STATUS_DOSE_CLAMPED] !== 1'b0)
      fail($sformatf("clear at offset %0d: STATUS reads 0x%08h right after the clear", offset, value));
    wait_crossing();
    word_cycle = last_word_cycle;

    // The event is kept if it is not older than the clear
    if (ready_rise_cycle - READY_AFTER_TAKE != take || word_cycle != take - CLAMP_EVENT_AFTER_WORD + offset)
      fail($sformatf("bench fault: clear at offset %0d, take %0d (rec_ready at %0d), word at %0d",
                     offset, take, ready_rise_cycle, word_cycle));
    kept = (word_cycle + CLAMP_EVENT_AFTER_WORD >= take);
    $display("clear trial: word at edge %0d, clear applied at edge %0d, DOSE_CLAMPED %s", word_cycle, take,
             kept ? "kept" : "cleared");
    model.sticky[STATUS_DOSE_CLAMPED] = kept;
    check_register(ADDRESS_STATUS, 32'(kept) << STATUS_DOSE_CLAMPED, 1 << STATUS_DOSE_CLAMPED,
                   $sformatf("DOSE_CLAMPED after a clear with a clamped word at offset %0d", offset));
  endtask

  // The blanker holds its credits until the sweep is held back by full
  // output queues, so that it finds its intervals queued and presents them
  // in pairs
  task automatic limit_step(input int limit, input bit at_most);
    blanker_stall = 1;
    stimulus.queue_limit_step(limit, at_most);
    wait_words_out("limit step");
    repeat (100) @(posedge clk_core);
    blanker_stall = 0;
    drain($sformatf("limit %0d", limit));
  endtask

  task automatic run_limits();
    logic [31:0] value;
    int          limits[4] = '{'h3FF, 0, 1, 517};
    int          clamped_before;
    int          weighted_before;
    int          max_before;
    int          at_limit_before;
    int          differ_before;
    int          words_at_stop;
    longint      release_edge;

    start_design(32, 2, 0);
    stimulus.next_step = 1200;

    // Identifier of release 1.3, then DOSE_LIMIT keeps bits 9:0 of any write
    check_register(ADDRESS_ID, 32'h444E_0802, 32'hFFFF_FFFF, "ID of revision 2");
    reg_write(ADDRESS_DOSE_LIMIT, 32'hFFFF_FC05);
    check_register(ADDRESS_DOSE_LIMIT, 5, 32'hFFFF_FFFF, "DOSE_LIMIT after writing 0xFFFFFC05");
    reg_write(ADDRESS_DOSE_LIMIT, 32'h0001_2345);
    check_register(ADDRESS_DOSE_LIMIT, 'h345, 32'hFFFF_FFFF, "DOSE_LIMIT after writing 0x12345");
    reg_write(ADDRESS_DOSE_LIMIT, 0);
    check_register(ADDRESS_DOSE_LIMIT, 0, 32'hFFFF_FFFF, "DOSE_LIMIT after writing 0");
    reg_write(ADDRESS_DOSE_LIMIT, 32'h0000_03FF);
    check_register(ADDRESS_DOSE_LIMIT, 'h3FF, 32'hFFFF_FFFF, "DOSE_LIMIT after writing 0x3FF");

    // Each limit over weighted and max lines, clamped and kept pixels in one word
    foreach (limits[l]) begin
      set_dose_limit(limits[l]);
      clamped_before  = words_clamped;
      weighted_before = lanes_mixed[0];
      max_before      = lanes_mixed[1];
      at_limit_before = pixels_at_limit;
      limit_step(limits[l], 0);
        $display("limit %0d: %0d words clamped, %0d weighted and %0d max lane words with clamped and kept pixels, %0d pixels at the limit",
               limits[l], words_clamped - clamped_before, lanes_mixed[0] - weighted_before,
               lanes_mixed[1] - max_before, pixels_at_limit - at_limit_before);
      if (limits[l] == DOSE_LIMIT_RESET) begin
        if (words_clamped != clamped_before || pixels_at_limit == at_limit_before)
          fail("limit 0x3FF: bench expected doses of 1023 and no clamp");
      end else if (lanes_mixed[0] == weighted_before || lanes_mixed[1] == max_before) begin
        fail($sformatf("limit %0d: bench gave no word with clamped and kept pixels in both modes", limits[l]));
      end
      check_status($sformatf("limit %0d", limits[l]));
      clear_status(1 << STATUS_DOSE_CLAMPED);
      if (l == 1)
        check_status($sformatf("limit %0d, DOSE_CLAMPED cleared", limits[l]));
    end

    // Doses at the limit and below leave DOSE_CLAMPED clear
    at_limit_before = pixels_at_limit;
    clamped_before  = words_clamped;
    limit_step(limits[3], 1);
    if (pixels_at_limit == at_limit_before || words_clamped != clamped_before)
      fail("doses at the limit: bench expected pixels at the limit and no clamp");
    check_status("doses at the limit");

    // DOSE_LIMIT written with ENABLE 1 in mid-traffic, read back at once and
    // held until ENABLE is 0 and the block is idle
    reg_write(ADDRESS_CREDIT_INIT, 16);
    expected_credit_init = 16;
    set_dose_limit(700);
    credit_delay_min = 40;
    credit_delay_max = 40;
    stimulus.queue_steps(4);
    repeat (60) @(posedge clk_core);
    reg_write(ADDRESS_DOSE_LIMIT, 300);
    expected_dose_limit = 300;
    compare_dose_limit  = 300;
    differ_before       = words_limit_differ;
    check_register(ADDRESS_DOSE_LIMIT, 300, 32'hFFFF_FFFF, "DOSE_LIMIT right after a write in traffic");
    reg_write(ADDRESS_LINE_WORDS, 8);
    expected_line_words = 8;
    while (stimulus.beat_count() > 0 || rec_valid === 1'b1)
      @(posedge clk_core);
    reg_write(ADDRESS_CTRL, 0);
    expected_ctrl = 0;
    words_at_stop = words_checked;
    drain("traffic after a DOSE_LIMIT write");
    $display("limit written in traffic: %0d words after the write that 300 would change, %0d after ENABLE 0",
             words_limit_differ - differ_before, words_checked - words_at_stop);
    if (words_limit_differ == differ_before)
      fail("limit written in traffic: no word after the write that the new limit would change");
    if (words_checked == words_at_stop)
      fail("limit written in traffic: no word left after ENABLE was cleared");
    wait_transfer();
    check_register(ADDRESS_DOSE_LIMIT, 300, 32'hFFFF_FFFF, "DOSE_LIMIT after the load");

    // The new limit from the first word after the load
    working_dose_limit = 300;
    model.line_words   = 8;
    compare_dose_limit = 700;
    credit_delay_min   = 0;
    credit_delay_max   = 0;
    reg_write(ADDRESS_CTRL, 1);
    expected_ctrl = 1;
    wait_transfer();
    first_word_pending = 1;
    stimulus.queue_limit_step(300, 0);
    drain("first step after the load");
    if (!first_word_differs)
      fail("first word after the load: no pixel that the old limit would keep");
    compare_dose_limit = DOSE_LIMIT_RESET;
    check_counters("limit written in traffic");
    check_status("limit written in traffic");

    // Words held behind two credits, every one of them clamped
    reg_write(ADDRESS_CREDIT_INIT, 2);
    expected_credit_init = 2;
    reg_write(ADDRESS_DOSE_LIMIT, 0);
    expected_dose_limit = 0;
    reg_write(ADDRESS_LINE_WORDS, 4);
    expected_line_words = 4;
    model.line_words    = 4;
    find_crossing_phase();
    blanker_stall = 1;
    stimulus.queue_limit_step(0, 0);
    stimulus.queue_limit_step(0, 0);
    wait_words_out("words behind two credits");
    release_edge = cycle + 2;
    credit_release_cycle = release_edge;
    repeat (40) @(posedge clk_core);
    credit_to_word = last_word_cycle - release_edge;
    $display("clear trials: a credit at edge %0d gives a word at edge %0d", release_edge, last_word_cycle);

    // A clamp one cycle before the clear is cleared, one in its cycle kept
    clear_trial(-1);
    clear_trial(0);
    blanker_stall = 0;
    drain("clear trials");
    if (model.finished.size() != 0 || words_seen - credits_sampled != 0)
      fail("clear trials: words left");
    check_counters("dose ceiling");
    check_status("dose ceiling");
  endtask

  // ==========================================================================
  // Run: dose ceiling across resets and the idle rule
  // ==========================================================================
  // The transfer that sets ENABLE follows the last credit by a set number of
  // edges, with the intake stopped and CREDIT_INIT changed. It loads the new
  // limit only if the block has counted 16 idle cycles by then.
  task automatic idle_trial(input longint distance);
    longint edge_ps;
    longint take;
    int     old_init;
    int     new_init;
    bit     loaded;

    // One word out, its credit held, the intake stopped, a new CREDIT_INIT
    old_init      = credit_limit;
    new_init      = (old_init == 3) ? 5 : 3;
    blanker_stall = 1;
    stimulus.queue_simple_step();
    wait_words_out("idle trial");
    reg_write(ADDRESS_CTRL, 0);
    wait_transfer();
    reg_write(ADDRESS_CREDIT_INIT, new_init);
    expected_credit_init = new_init;

    // The credit, then the transfer that sets ENABLE
    edge_ps = next_copy_edge(8);
    take    = take_of_copy(edge_ps);
    credit_release_cycle = take - distance - 1;
    wait_register_edge(edge_ps - 4 * REG_PERIOD_PS);
    ready_rise_cycle = -1;
    reg_write(ADDRESS_CTRL, 1);
    wait_transfer();
    if (ready_rise_cycle - READY_AFTER_TAKE != take || credit_due.size() != 0)
      fail($sformatf("bench fault: idle trial %0d, take %0d (rec_ready at %0d), %0d credits held",
                     distance, take, ready_rise_cycle, credit_due.size()));

    // Loaded or kept, as the idle count says
    loaded = (distance >= IDLE_AFTER_CREDIT);
    $display("idle trial: credit taken %0d edges before the transfer, configuration %s", distance,
             loaded ? "loaded" : "kept");
    credit_limit  = loaded ? new_init : old_init;
    blanker_stall = 0;
    check_credit_count(credit_limit, $sformatf("transfer %0d edges after the last credit", distance));
  endtask

  task automatic run_limit_resets();
    logic [31:0] value;
    int          differ_before;

    start_design(16, 16, 0);
    stimulus.next_step = 3000;
    credit_delay_min   = 0;
    credit_delay_max   = 4;

    // Working limit 400, then 250 written with ENABLE 1 and held
    set_dose_limit(400);
    reg_write(ADDRESS_DOSE_LIMIT, 250);
    expected_dose_limit = 250;
    compare_dose_limit  = 250;
    differ_before       = words_limit_differ;

    // Core reset alone, mid-traffic, a beat and a register access right after it
    stimulus.queue_steps(4);
    repeat (150) @(posedge clk_core);
    if (words_limit_differ == differ_before)
      fail("core reset: no word before it that the held limit would change");
    @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 0;
    repeat (2) @(posedge clk_core);
    stimulus.queue_limit_step(250, 0);
    repeat (2) @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1;
    count_from_reset();
    if (rec_valid !== 1'b1)
      fail("bench fault: no beat offered in the first cycle after the core reset");
    reg_access(0, ADDRESS_DOSE_LIMIT, 0, value, 3, 0);
    if (value !== 250)
      fail($sformatf("DOSE_LIMIT right after a core reset reads 0x%08h", value));
    compare_dose_limit = 400;
    differ_before      = words_limit_differ;
    wait_core_ready("core reset alone");
    drain("after core reset alone");
    if (working_dose_limit != 250 || words_limit_differ == differ_before)
      fail("core reset: no word after it that the old working limit would change");
    check_counters("after core reset alone");
    check_status("after core reset alone");

    // Register reset alone, mid-traffic, words held behind the credits
    blanker_stall = 1;
    stimulus.queue_limit_step(250, 0);
    stimulus.queue_limit_step(250, 0);
    while (stimulus.beat_count() > 0 || rec_valid === 1'b1)
      @(posedge clk_core);
    repeat (40) @(posedge clk_core);
    pulse_reg_reset(4);
    reg_access(0, ADDRESS_DOSE_LIMIT, 0, value, 8, 1);
    if (value !== DOSE_LIMIT_RESET)
      fail($sformatf("DOSE_LIMIT in the first cycle after a register reset reads 0x%08h", value));
    check_reset_values("after register reset");
    expected_ctrl        = 0;
    expected_line_words  = MAX_LINE_WORDS;
    expected_credit_init = 16;
    expected_dose_limit  = DOSE_LIMIT_RESET;
    compare_dose_limit   = DOSE_LIMIT_RESET;
    differ_before        = words_limit_differ;
    wait_transfer();
    blanker_stall = 0;
    drain("after register reset");
    if (words_limit_differ == differ_before)
      fail("register reset: no word after it that the reset limit would change");

    // Idle with every credit home, the core takes the reset values
    wait_transfer();
    working_dose_limit = DOSE_LIMIT_RESET;
    credit_limit       = 16;
    model.line_words   = MAX_LINE_WORDS;
    check_register(ADDRESS_DOSE_LIMIT, DOSE_LIMIT_RESET, 32'hFFFF_FFFF, "DOSE_LIMIT after the load");
    check_credit_count(16, "after register reset, idle");
    compare_dose_limit = 250;
    differ_before      = words_limit_differ;
    reg_write(ADDRESS_LINE_WORDS, 16);
    expected_line_words = 16;
    model.line_words    = 16;
    reg_write(ADDRESS_CTRL, 1);
    expected_ctrl = 1;
    wait_transfer();
    stimulus.queue_limit_step(250, 0);
    drain("reset limit after a register reset");
    if (words_limit_differ == differ_before)
      fail("register reset: no word after the load that the old limit would change");
    check_counters("after register reset");

    // Both resets together at their minimum lengths, mid-traffic
    set_dose_limit(600);
    stimulus.queue_steps(3);
    repeat (120) @(posedge clk_core);
    @(posedge clk_reg);
    #(DRIVE_NS);
    rst_reg_n  = 0;
    rst_core_n = 0;
    fork
      begin
        repeat (4) @(posedge clk_core);
        #(DRIVE_NS);
        rst_core_n = 1;
      end
      begin
        repeat (4) @(posedge clk_reg);
        #(DRIVE_NS);
        rst_reg_n = 1;
        reg_access(0, ADDRESS_DOSE_LIMIT, 0, value, 8, 1);
        if (value !== DOSE_LIMIT_RESET)
          fail($sformatf("DOSE_LIMIT right after both resets reads 0x%08h", value));
      end
    join
    check_reset_values("after both resets");
    expected_ctrl        = 0;
    expected_line_words  = MAX_LINE_WORDS;
    expected_credit_init = 16;
    expected_dose_limit  = DOSE_LIMIT_RESET;
    working_dose_limit   = DOSE_LIMIT_RESET;
    credit_limit         = 16;
    model.line_words     = MAX_LINE_WORDS;
    model.sticky         = 0;
    wait_core_ready("both resets");
    rebase_counters(1);
    reg_write(ADDRESS_LINE_WORDS, 16);
    expected_line_words = 16;
    model.line_words    = 16;
    reg_write(ADDRESS_CTRL, 1);
    expected_ctrl = 1;
    wait_transfer();
    compare_dose_limit = 600;
    differ_before      = words_limit_differ;
    stimulus.queue_limit_step(600, 0);
    drain("after both resets");
    if (words_limit_differ == differ_before)
      fail("both resets: no word after them that the old limit would change");
    compare_dose_limit = DOSE_LIMIT_RESET;

    // A transfer one edge short of the idle count keeps the configuration,
    // one at the count loads it
    reg_write(ADDRESS_LINE_WORDS, 1);
    expected_line_words = 1;
    model.line_words    = 1;
    find_crossing_phase();
    idle_trial(IDLE_AFTER_CREDIT - 1);
    idle_trial(IDLE_AFTER_CREDIT);
    check_counters("dose ceiling across resets");
    check_status("dose ceiling across resets");
  endtask

  // ==========================================================================
  // Run: scan shift
  // ==========================================================================
  task automatic run_shift();
    real shift_from;

    start_design(16, 16, 0);
    stimulus.next_step = 60;
    stimulus.queue_steps(2);
    drain("before shift");

    // Clocks stopped while the mode changes
    @(posedge clk_core);
    checks_on     = 0;
    core_clock_on = 0;
    reg_clock_on  = 0;
    #20.0;
    test_mode = 1;
    #5.0;
    scan_en   = 1;
    #5.0;
    shift_from     = $realtime;
    scan_clocks_on = 1;
    repeat (SHIFT_PERIODS) begin
      #0.8;
      scan_in = {$urandom, $urandom};
      if (pix_valid !== 1'b0)
        fail("pix_valid in shift");
      if ($isunknown(rec_ready) || $isunknown(reg_ack) || $isunknown(pix_valid))
        fail("control output unknown in shift");
      #4.2;
    end
    scan_clocks_on = 0;
    $display("FIGURE shift_from_ns %0.1f", shift_from);
    $display("FIGURE shift_to_ns %0.1f", $realtime);
    #20.0;
    scan_en = 0;
    #5.0;
    test_mode = 0;
    #5.0;

    // Back to functional mode through both resets
    core_clock_on = 1;
    reg_clock_on  = 1;
    start_design(16, 16, 0);
    stimulus.next_step = 80;
    stimulus.queue_steps(4);
    drain("after shift");
    check_counters("after shift");
    check_status("after shift");
  endtask

  // ==========================================================================
  // Run: pixel link across a minimum core reset
  // ==========================================================================
  localparam int LINK_WORDS   = 32;
  localparam int LINK_CREDITS = 32;
  localparam int LINK_STEPS   = 4;
  localparam int LINK_SETTLE  = 60;

  // Steps for the link runs
  task automatic queue_indexed_step();
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_indexed_line(stimulus.next_step, b);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
  endtask

  task automatic queue_dense_step(input int count, input int max_length);
    stimulus.clear_lines();
    for (int b = 0; b < BANDS; b++)
      stimulus.add_random_line(stimulus.next_step, b, count, max_length, 3, 2, 0);
    stimulus.next_step++;
    stimulus.queue_step(ORDER_ROUND_ROBIN);
  endtask

  // Waits until every credit is used, then long enough for a word past the
  // limit to show
  task automatic wait_credits_used(input int limit, input string where);
    int waited;
    waited = 0;
    while (port_outstanding < limit && waited < DRAIN_PATIENCE) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= DRAIN_PATIENCE)
      fail($sformatf("%s: %0d words sent against %0d credits", where, port_outstanding, limit));
    repeat (LINK_SETTLE) @(posedge clk_core);
  endtask

  // The pin falls right after the edge that shows the chosen word of the
  // second step and rises four edges later
  task automatic link_reset_case(input int reset_word);
    string where;
    int    words_before;
    int    waited;
    int    run_length;

    where = $sformatf("reset after word %0d", reset_word);

    // Stream at full rate
    blanker_stall    = 0;
    credit_delay_min = 0;
    credit_delay_max = 0;
    for (int s = 0; s < LINK_STEPS; s++)
      stimulus.queue_simple_step();
    words_before = words_checked;
    waited       = 0;
    run_length   = 0;
    do begin
      @(posedge clk_core);
      #(DRIVE_NS);
      waited++;
      run_length = (last_word_cycle == cycle - 1) ? run_length + 1 : 0;
    end while (words_checked - words_before < LINK_WORDS + reset_word + 1 && waited < DRAIN_PATIENCE);
    if (waited >= DRAIN_PATIENCE || run_length < 3) begin
      fail($sformatf("bench fault: %s, stream not at full rate (%0d words in a row)", where, run_length));
      return;
    end
    $display("link reset: pin falls after word %0d of a line, the edge ending a run of %0d words",
             reset_word, run_length);

    // Minimum core reset, credits held
    rst_core_n    = 0;
    blanker_stall = 1;
    repeat (4) @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1;
    count_from_reset();
    wait_core_ready(where);
    rebase_counters(1);
    check_status({where, ", new stream not started"});

    // New stream to the limit
    queue_indexed_step();
    queue_dense_step(3 * LINK_WORDS, 60);
    wait_credits_used(LINK_CREDITS, where);
    if (port_outstanding != LINK_CREDITS || pix_valid === 1'b1)
      fail($sformatf("%s: %0d words held with the blanker stalled, credit limit %0d", where,
                     port_outstanding, LINK_CREDITS));
    check_credit_count(0, {where, ", blanker stalled"});
    blanker_stall = 0;
    drain(where);
    check_credit_count(LINK_CREDITS, {where, ", idle"});
    check_counters(where);
    check_status(where);
  endtask

  // After words 26 and 27 the word that would follow the rise is the line's
  // last or the next line's first, and after word 31 the pin falls on the
  // line boundary
  task automatic run_link_reset();
    int reset_words[5] = '{3, 15, 26, 27, 31};

    link_checks_on = 1;
    start_design(LINK_WORDS, LINK_CREDITS, 0);
    stimulus.next_step = 1500;
    foreach (reset_words[r])
      link_reset_case(reset_words[r]);
  endtask

  // ==========================================================================
  // Run: credits above the limit while a word is on its way
  // ==========================================================================
  localparam int EXTRA_WORDS     = 64;
  localparam int EXTRA_DISTANCES = 7;
  localparam int EXTRA_WINDOW    = 40;

  // The blanker holds every word that the limit allows, returns their
  // credits on consecutive edges up to edge R, and gives one more credit at
  // R + distance
  task automatic extra_credit_case(input int limit, input int distance);
    string  where;
    longint return_edge;
    int     illegal_before;
    bit     above_limit;

    where = $sformatf("limit %0d, extra credit %0d edges after the last", limit, distance);

    // Fresh count and status
    blanker_stall    = 1;
    credit_delay_min = 0;
    credit_delay_max = 0;
    reg_write(ADDRESS_CREDIT_INIT, limit);
    expected_credit_init = limit;
    credit_limit         = limit;
    core_reset_alone(4, where);
    check_credit_count(limit, where);

    // Words held to the limit
    queue_indexed_step();
    wait_credits_used(limit, where);
    if (port_outstanding != limit || pix_valid === 1'b1) begin
      fail($sformatf("%s: %0d words held before the credits, %0d expected", where, port_outstanding, limit));
      return;
    end

    // Held credits, then one more
    @(posedge clk_core);
    #(DRIVE_NS);
    return_edge = cycle + 4;
    for (int c = limit - 1; c >= 0; c--)
      held_credit_edges.push_back(return_edge - c);
    extra_credit_edges.push_back(return_edge + distance);
    illegal_before = illegal_credits;
    repeat (EXTRA_WINDOW) @(posedge clk_core);
    above_limit = (illegal_credits != illegal_before);
    $display("extra credit: %s, %s", where, above_limit ? "above the limit" : "met a word, legal");

    // Refilled to the limit
    if (port_outstanding != limit || pix_valid === 1'b1)
      fail($sformatf("%s: %0d words held after the credits, %0d expected", where, port_outstanding, limit));
    expected_sticky[STATUS_CREDIT_ERROR] = above_limit;
    check_status({where, ", after the extra credit"});

    // Cleared, then drained
    clear_status(1 << STATUS_CREDIT_ERROR);
    check_status({where, ", CREDIT_ERROR cleared"});
    illegal_before = illegal_credits;
    blanker_stall  = 0;
    drain(where);
    expected_sticky[STATUS_CREDIT_ERROR] = (illegal_credits != illegal_before);
    check_credit_count(limit, {where, ", idle"});
    check_counters(where);
    check_status({where, ", step drained"});
  endtask

  task automatic run_extra_credits();
    int illegal_before;

    link_checks_on = 1;
    start_design(EXTRA_WORDS, 1, 0);
    stimulus.next_step = 2500;
    for (int limit = 1; limit <= 2; limit++) begin
      illegal_before = illegal_credits;
      for (int distance = 1; distance <= EXTRA_DISTANCES; distance++)
        extra_credit_case(limit, distance);
      if (illegal_credits == illegal_before)
        fail($sformatf("bench fault: no credit above the limit %0d was given", limit));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Nothing left behind, then the verdict
  task automatic finish_run();
    check_register(ADDRESS_CTRL, expected_ctrl, 32'h0000_0001, "CTRL at the end");
    check_register(ADDRESS_LINE_WORDS, expected_line_words, 32'hFFFF_FFFF, "LINE_WORDS at the end");
    check_register(ADDRESS_CREDIT_INIT, expected_credit_init, 32'hFFFF_FFFF, "CREDIT_INIT at the end");
    check_register(ADDRESS_DOSE_LIMIT, expected_dose_limit, 32'hFFFF_FFFF, "DOSE_LIMIT at the end");
    repeat (20) @(posedge clk_core);
    if (model.finished.size() != 0 || out_word != 0)
      fail($sformatf("%0d steps still expected at the end", model.finished.size()));
    if (words_checked == 0)
      fail("no pixel word checked");
    report_latency_misses();
    $display("SUMMARY %s seed %0d: %0d steps and %0d words checked, %0d records and %0d beats taken, %0d drops, %0d closes, %0d pixel and %0d vector mismatches, %0d errors",
             test_name, seed, steps_checked, words_checked, model.records_taken, model.beats_taken,
             model.drop_count, model.close_count, pixel_mismatches, vector_mismatches, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Runs, one initial block each so that each compiles on its own
  initial begin
    void'($urandom(seed));
    #0.002;
    if (!(test_name inside {"workload", "random", "directed", "errors", "credits", "resets", "vectors",
                            "shift", "first_word", "limits", "link"})) begin
      fail($sformatf("unknown run %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #0.002;
    if (test_name == "workload") begin
      watchdog_ns = 60000.0;
      run_workload();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "random") begin
      watchdog_ns = 80000.0;
      run_random();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "directed") begin
      watchdog_ns = 80000.0;
      run_directed();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "errors") begin
      watchdog_ns = 60000.0;
      run_errors();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "credits") begin
      watchdog_ns = 60000.0;
      run_credits();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "resets") begin
      watchdog_ns = 120000.0;
      run_resets();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "vectors") begin
      watchdog_ns = 60000.0;
      run_vectors();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "first_word") begin
      watchdog_ns = 40000.0;
      run_first_word();
      finish_run();
    end
  end

  // The dose limit's cases, then its resets, each from both resets
  initial begin
    #0.002;
    if (test_name == "limits") begin
      watchdog_ns = 80000.0;
      run_limits();
      run_limit_resets();
      finish_run();
    end
  end

  // The pixel link's minimum core resets, then credits above the limit,
  // each from both resets
  initial begin
    #0.002;
    if (test_name == "link") begin
      watchdog_ns = 100000.0;
      run_link_reset();
      run_extra_credits();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "shift") begin
      watchdog_ns = 40000.0;
      run_shift();
      finish_run();
    end
  end

endmodule
