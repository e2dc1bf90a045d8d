// ============================================================================
// tb_in_fifo.sv : input FIFO testbench against a reference queue
// ============================================================================
`timescale 1ns / 1ps

module tb_in_fifo;

  import dnu_pkg::*;

  localparam int WIDTH  = 64;
  localparam int CYCLES = 200000;

  // --------------------------------------------------------------------------
  // Clock, reset and the FIFO, fed like the partition feeds it
  // --------------------------------------------------------------------------
  logic             clk = 1'b0;
  logic             rst_n;
  logic             incoming;
  logic [WIDTH-1:0] incoming_data;
  logic             push;
  logic [WIDTH-1:0] push_data;
  logic             pop;
  logic             valid;
  logic             full;
  logic [WIDTH-1:0] head;
  logic             credit;

  always #0.5 clk = !clk;

  // Registered copy of the input, as the partition's input register
  always @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= incoming;
    end
    push_data <= incoming_data;
  end

  dnu_in_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (IN_FIFO_DEPTH)
  ) u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .incoming      (incoming),
    .incoming_data (incoming_data),
    .push          (push),
    .push_data     (push_data),
    .pop           (pop),
    .valid         (valid),
    .full          (full),
    .head          (head),
    .credit        (credit)
  );

  // --------------------------------------------------------------------------
  // Reference queue, the sender's credits and the checks
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] model[$];
  int               credits;
  int               errors;
  int               sent;
  int               taken;
  int               head_loads[3];
  int               send_percent;
  int               pop_percent;
  logic             credit_expected;

  always @(posedge clk) begin
    if (rst_n) begin
      if (valid != (model.size() != 0)) begin
        $error("valid %0d with %0d records held", valid, model.size());
        errors++;
      end
      if (valid && head !== model[0]) begin
        $error("head %h, expected %h", head, model[0]);
        errors++;
      end
      if (full && model.size() != IN_FIFO_DEPTH) begin
        $error("full with %0d records held", model.size());
        errors++;
      end
      if (credit != credit_expected) begin
        $error("credit %0d, expected %0d", credit, credit_expected);
        errors++;
      end
      head_loads[0] += int'(u_fifo.bypass);
      head_loads[1] += int'(u_fifo.head_from_input);
      head_loads[2] += int'(u_fifo.head_from_ring);

      // Take and send at this edge
      credit_expected <= pop && valid;
      if (pop && valid) begin
        void'(model.pop_front());
        taken++;
      end
      if (incoming) begin
        model.push_back(incoming_data);
        sent++;
      end
      credits <= credits - int'(incoming) + int'(credit);
    end
  end

  // Pop and send on the falling edge, from the registered state
  always @(negedge clk) begin
    if (!rst_n) begin
      incoming = 1'b0;
      pop      = 1'b0;
    end else begin
      incoming      = credits > 0 && $urandom_range(0, 99) < send_percent;
      incoming_data = {$urandom(), $urandom()};
      pop           = valid && $urandom_range(0, 99) < pop_percent;
    end
  end

  // --------------------------------------------------------------------------
  // Phases of send and pop rates
  // --------------------------------------------------------------------------
  initial begin
    errors          = 0;
    sent            = 0;
    taken           = 0;
    head_loads      = '{0, 0, 0};
    credits         = IN_FIFO_DEPTH;
    credit_expected = 1'b0;
    send_percent    = 100;
    pop_percent     = 100;
    rst_n           = 1'b0;
    // Ten cycles, because the checks count reset cycles only from the seventh edge
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    for (int phase = 0; phase < CYCLES / 500; phase++) begin
      send_percent = $urandom_range(0, 4) * 25;
      pop_percent  = $urandom_range(0, 4) * 25;
      repeat (500) @(negedge clk);
    end

    $display("records %0d sent, %0d taken; head loads %0d from the input, %0d from its register, %0d from the ring",
             sent, taken, head_loads[0], head_loads[1], head_loads[2]);
    if (head_loads[0] == 0 || head_loads[1] == 0 || head_loads[2] == 0) begin
      $error("a head source was never used");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "input FIFO test FAILED with %0d errors", errors);
    end
    $display("input FIFO test PASSED");
    $finish;
  end

endmodule
