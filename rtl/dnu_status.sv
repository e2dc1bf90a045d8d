// ============================================================================
// dnu_status.sv : core-domain sticky status bits and counters
// ============================================================================
module dnu_status
  import dnu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [BANDS-1:0]  rst_lane_n,
  input  logic              rst_step_n,

  // Partition drop pulses
  input  logic [BANDS-1:0]  band_order_drop,
  input  logic [BANDS-1:0]  band_capacity_drop,
  input  logic [BANDS-1:0]  band_overlap_drop,

  // Top events
  input  logic [1:0]        step_drops,
  input  logic [2:0]        closes,
  input  logic              step_go,
  input  logic              credit_error,
  input  logic              dose_clamped,

  // Activity
  input  logic              intake_busy,
  input  logic [BANDS-1:0]  building,
  input  logic [BANDS-1:0]  sweeping,
  input  logic              output_busy,
  input  logic              intake_open,
  input  logic              credits_home,

  // Clear from the register domain
  input  logic              clear_apply,
  input  logic [6:0]        clear_mask,

  output logic [6:0]        sticky,
  output logic [15:0]       drop_count,
  output logic [15:0]       close_count,
  output logic [15:0]       step_count,
  output logic              busy,
  output logic              idle
);

  // Sticky bit positions
  localparam int CREDIT_ERROR  = 0;
  localparam int ORDER_DROP    = 1;
  localparam int OVERLAP_DROP  = 2;
  localparam int CAPACITY_DROP = 3;
  localparam int STEP_DROP     = 4;
  localparam int LINE_CLOSED   = 5;
  localparam int DOSE_CLAMPED  = 6;

  localparam int QUIET_CYCLES  = 16;

  // ==========================================================================
  // Partition pulses, four stages along the south strip
  // ==========================================================================
  // The first two stages of each lane reset with that lane, so that no reset
  // or pulse crosses the die in one cycle
  logic [BANDS-1:0][2:0]  lane_stage;
  logic [BANDS-1:0][2:0]  lane_arrive;
  logic [3*BANDS-1:0]     drop_stage;
  logic [3*BANDS-1:0]     drop_arrive;

  for (genvar band = 0; band < BANDS; band++) begin : g_lane_pulse
    always_ff @(posedge clk) begin
      if (!rst_lane_n[band]) begin
        lane_stage[band]  <= '0;
        lane_arrive[band] <= '0;
      end else begin
        lane_stage[band]  <= {band_overlap_drop[band], band_capacity_drop[band], band_order_drop[band]};
        lane_arrive[band] <= lane_stage[band];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_stage  <= '0;
      drop_arrive <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        drop_stage[b]           <= lane_arrive[b][0];
        drop_stage[BANDS + b]   <= lane_arrive[b][1];
        drop_stage[2*BANDS + b] <= lane_arrive[b][2];
      end
      drop_arrive <= drop_stage;
    end
  end

  // ==========================================================================
  // Steering events, two stages from the north strip
  // ==========================================================================
  logic [1:0]  step_drops_stage;
  logic [2:0]  closes_stage;
  logic        step_go_stage;
  logic [1:0]  step_drops_arrive;
  logic [2:0]  closes_arrive;
  logic        step_go_arrive;

  always_ff @(posedge clk) begin
    if (!rst_step_n) begin
      step_drops_stage  <= '0;
      closes_stage      <= '0;
      step_go_stage     <= 1'b0;
      step_drops_arrive <= '0;
      closes_arrive     <= '0;
      step_go_arrive    <= 1'b0;
    end else begin
      step_drops_stage  <= step_drops;
      closes_stage      <= closes;
      step_go_stage     <= step_go;
      step_drops_arrive <= step_drops_stage;
      closes_arrive     <= closes_stage;
      step_go_arrive    <= step_go_stage;
    end
  end

  // ==========================================================================
  // Clamp flag, two stages from the aligner
  // ==========================================================================
  logic clamp_stage;
  logic clamp_arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_stage  <= 1'b0;
      clamp_arrive <= 1'b0;
    end else begin
      clamp_stage  <= dose_clamped;
      clamp_arrive <= clamp_stage;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  logic [4:0]  band_drop_sum;
  logic [4:0]  drop_increment;
  logic [2:0]  close_increment;
  logic        step_increment;
  logic [6:0]  events;

  always_comb begin
    band_drop_sum = 5'd0;
    for (int i = 0; i < 3 * BANDS; i++) begin
      band_drop_sum = band_drop_sum + 5'(drop_arrive[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_increment  <= 5'd0;
      close_increment <= 3'd0;
      step_increment  <= 1'b0;
      events          <= '0;
    end else begin
      drop_increment                <= band_drop_sum + 5'(step_drops_arrive);
      close_increment               <= closes_arrive;
      step_increment                <= step_go_arrive;
      events[CREDIT_ERROR]          <= credit_error;
      events[ORDER_DROP]            <= |drop_arrive[0 +: BANDS];
      events[CAPACITY_DROP]         <= |drop_arrive[BANDS +: BANDS];
      events[OVERLAP_DROP]          <= |drop_arrive[2*BANDS +: BANDS];
      events[STEP_DROP]             <= step_drops_arrive != 2'd0;
      events[LINE_CLOSED]           <= closes_arrive != 3'd0;
      events[DOSE_CLAMPED]          <= clamp_arrive;
    end
  end

  // ==========================================================================
  // Sticky bits
  // ==========================================================================
  // An event in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else if (clear_apply) begin
      sticky <= (sticky & ~clear_mask) | events;
    end else begin
      sticky <= sticky | events;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [16:0] drop_sum;
  logic [16:0] close_sum;

  assign drop_sum  = {1'b0, drop_count} + 17'(drop_increment);
  assign close_sum = {1'b0, close_count} + 17'(close_increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count  <= '0;
      close_count <= '0;
      step_count  <= '0;
    end else begin
      drop_count  <= drop_sum[16]  ? 16'hFFFF : drop_sum[15:0];
      close_count <= close_sum[16] ? 16'hFFFF : close_sum[15:0];
      step_count  <= step_count + 16'(step_increment);
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================
  logic       active;
  logic       quiet;
  logic [4:0] quiet_count;

  assign active = intake_busy | (|building) | (|sweeping) | output_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= active;
    end
  end

  // Idle for a configuration load
  //
  // The partition flags arrive here three cycles late, and a line can show
  // neither building nor sweeping for a few cycles between its last write and
  // its swap, so the block counts as idle only after 16 quiet cycles.
  assign quiet = !active & !intake_open & credits_home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      idle        <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_count <= '0;
      end else if (!idle) begin
        quiet_count <= quiet_count + 5'd1;
      end
      idle <= quiet & (quiet_count >= 5'(QUIET_CYCLES - 1));
    end
  end

endmodule
