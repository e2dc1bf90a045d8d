// ============================================================================
// dnu_in_fifo.sv : shape records waiting for the builder
// ============================================================================
module dnu_in_fifo
  import dnu_pkg::*;
#(
  parameter int WIDTH = $bits(record_t),
  parameter int DEPTH = IN_FIFO_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             incoming,
  input  logic [WIDTH-1:0] incoming_data,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic             full,
  output logic [WIDTH-1:0] head,
  output logic             credit
);

  // The head register holds one record, the ring the rest
  localparam int RING_DEPTH   = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING_DEPTH);
  localparam int COUNT_BITS   = $clog2(RING_DEPTH + 1);

  logic [WIDTH-1:0]        ring [RING_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   ring_count;
  logic                    ring_empty;
  logic                    head_free;
  logic                    bypass;
  logic                    bypassed;
  logic                    late_push;
  logic                    head_from_input;
  logic                    head_from_ring;
  logic                    ring_write;
  logic                    head_load;
  logic                    head_clk;

  // A record with nothing queued ahead of it loads the head from the
  // partition input, a cycle ahead of its registered copy (push), and that
  // copy is then dropped.
  assign ring_empty      = ring_count == '0;
  assign head_free       = !valid || pop;
  assign late_push       = push && !bypassed;
  assign bypass          = incoming && ring_empty && !late_push && head_free;
  assign head_from_input = late_push && ring_empty && head_free;
  assign head_from_ring  = pop && !ring_empty;
  assign ring_write      = late_push && !head_from_input;
  assign head_load       = bypass || head_from_input || head_from_ring;
  assign full            = valid && ring_count == COUNT_BITS'(RING_DEPTH);

  function automatic logic [POINTER_BITS-1:0] ring_next(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RING_DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // Ring entries
  for (genvar k = 0; k < RING_DEPTH; k++) begin : ring_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    dnu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ring_write && write_pointer == POINTER_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign ring[k] = entry;
  end

  // Head register
  dnu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_ring) begin
      head <= ring[read_pointer];
    end else if (head_from_input) begin
      head <= push_data;
    end else begin
      head <= incoming_data;
    end
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid         <= 1'b0;
      bypassed      <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      ring_count    <= '0;
    end else begin
      bypassed <= bypass;
      if (head_load) begin
        valid <= 1'b1;
      end else if (pop) begin
        valid <= 1'b0;
      end
      if (ring_write) begin
        write_pointer <= ring_next(write_pointer);
      end
      if (head_from_ring) begin
        read_pointer <= ring_next(read_pointer);
      end
      ring_count <= ring_count + COUNT_BITS'(ring_write) - COUNT_BITS'(head_from_ring);
    end
  end

  // One credit back to the sender for each record taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop && valid;
    end
  end

  // Checks
  logic checks_armed;

  dnu_reset_seen u_checks_armed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seen    (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(bypassed && !push))
        else $error("bypassed record without its registered copy");
    end
  end

endmodule
