// ============================================================================
// dnu_reg_file.sv : register port and configuration registers
// ============================================================================
module dnu_reg_file
  import dnu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Configuration
  output logic         cfg_enable,
  output logic [9:0]   cfg_line_words,
  output logic [7:0]   cfg_credit_init,
  output logic [9:0]   cfg_dose_limit,

  // Status clear
  output logic [6:0]   clear_pending,
  input  logic         clear_taken,
  input  logic [6:0]   clear_in_flight,

  // Core snapshot
  input  logic [6:0]   snapshot_sticky,
  input  logic         snapshot_busy,
  input  logic [15:0]  snapshot_drop_count,
  input  logic [15:0]  snapshot_close_count,
  input  logic [15:0]  snapshot_step_count,
  input  logic [8:0]   snapshot_credit_count,
  input  logic         core_ready
);

  // Register map
  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL         = 16'h0004;
  localparam logic [15:0] ADDRESS_LINE_WORDS   = 16'h0008;
  localparam logic [15:0] ADDRESS_CREDIT_INIT  = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0010;
  localparam logic [15:0] ADDRESS_DROP_COUNT   = 16'h0014;
  localparam logic [15:0] ADDRESS_CLOSE_COUNT  = 16'h0018;
  localparam logic [15:0] ADDRESS_STEP_COUNT   = 16'h001C;
  localparam logic [15:0] ADDRESS_CREDIT_COUNT = 16'h0020;
  localparam logic [15:0] ADDRESS_DOSE_LIMIT   = 16'h0024;

  localparam logic [31:0] IDENTITY             = 32'h444E_0002 | (32'(RESOLVERS) << 8);
  localparam logic [9:0]  LINE_WORDS_MAX       = 10'(MAX_LINE_WORDS);
  localparam logic [7:0]  CREDIT_INIT_RESET    = 8'd16;
  localparam logic [9:0]  DOSE_LIMIT_RESET     = 10'h3FF;

  // ==========================================================================
  // Request stage
  // ==========================================================================
  // The port pins reach only this stage, and the decode below works from its
  // registers one cycle later, because in capture the register domain runs on
  // clk_core and the pins' hold buffers leave no time for a decode.
  logic         request_taken;
  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_address;
  logic [15:0]  request_data;

  // A request held high is taken again only after its ack cycle, never while
  // the one before it is still in the decode stage
  assign request_taken = reg_req & !request_valid & !reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_taken;
    end
  end

  // Loaded at every edge without an enable, so that each pin meets a D input
  // alone. request_valid marks the edges that carry a request.
  always_ff @(posedge clk) begin
    request_write   <= reg_we;
    request_address <= reg_addr;
    request_data    <= reg_wdata[15:0];
  end

  // ==========================================================================
  // Decode stage
  // ==========================================================================
  logic write;
  logic read;

  assign write = request_valid & request_write;
  assign read  = request_valid & !request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request_valid;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_line_words  <= LINE_WORDS_MAX;
      cfg_credit_init <= CREDIT_INIT_RESET;
      cfg_dose_limit  <= DOSE_LIMIT_RESET;
    end else if (write) begin
      case (request_address)
        ADDRESS_CTRL: begin
          cfg_enable <= request_data[0];
        end
        ADDRESS_LINE_WORDS: begin
          if (request_data == 16'd0) begin
            cfg_line_words <= 10'd1;
          end else if (request_data > 16'(MAX_LINE_WORDS)) begin
            cfg_line_words <= LINE_WORDS_MAX;
          end else begin
            cfg_line_words <= request_data[9:0];
          end
        end
        ADDRESS_CREDIT_INIT: begin
          // A limit of 0 would never send a word and hold rec_ready low
          if (request_data[7:0] == 8'd0) begin
            cfg_credit_init <= 8'd1;
          end else begin
            cfg_credit_init <= request_data[7:0];
          end
        end
        ADDRESS_DOSE_LIMIT: begin
          cfg_dose_limit <= request_data[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Status clear
  // ==========================================================================
  // Cleared bits read as zero at once; the core clears them at the next
  // transfer, whose snapshot then reads cleared too
  logic [6:0] clear_write;
  logic [6:0] status_sticky;

  assign clear_write = (write && request_address == ADDRESS_STATUS) ? request_data[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else if (clear_taken) begin
      clear_pending <= clear_write;
    end else begin
      clear_pending <= clear_pending | clear_write;
    end
  end

  assign status_sticky = snapshot_sticky & ~clear_pending & ~clear_in_flight;

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_ID:           read_value = IDENTITY;
      ADDRESS_CTRL:         read_value = 32'(cfg_enable);
      ADDRESS_LINE_WORDS:   read_value = 32'(cfg_line_words);
      ADDRESS_CREDIT_INIT:  read_value = 32'(cfg_credit_init);
      ADDRESS_STATUS:       read_value = {22'd0, snapshot_busy, core_ready, 1'b0, status_sticky};
      ADDRESS_DROP_COUNT:   read_value = 32'(snapshot_drop_count);
      ADDRESS_CLOSE_COUNT:  read_value = 32'(snapshot_close_count);
      ADDRESS_STEP_COUNT:   read_value = 32'(snapshot_step_count);
      ADDRESS_CREDIT_COUNT: read_value = 32'(snapshot_credit_count);
      ADDRESS_DOSE_LIMIT:   read_value = 32'(cfg_dose_limit);
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule
