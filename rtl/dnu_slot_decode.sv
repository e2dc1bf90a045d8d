// ============================================================================
// dnu_slot_decode.sv : band, line range and shape test of one slot
// ============================================================================
module dnu_slot_decode
  import dnu_pkg::*;
(
  input  record_t      record,
  input  logic [16:0]  line_length,
  output logic [5:0]   band,
  output logic         meaningful,
  output logic         invalid_line
);

  // ==========================================================================
  // Line modulo 6
  // ==========================================================================
  // The residue modulo 3 is the sum of the base-4 digits modulo 3 (4 = 1 mod 3),
  // carried one-hot through a tree of three levels.
  function automatic logic [2:0] residue_add(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    sum[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
    return sum;
  endfunction

  logic [2:0] digit_residue [8];
  logic [2:0] pair_residue  [4];
  logic [2:0] quad_residue  [2];
  logic [2:0] line_residue;
  logic       line_odd;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      digit_residue[i][0] = (record.line[2*i +: 2] == 2'd0) | (record.line[2*i +: 2] == 2'd3);
      digit_residue[i][1] = (record.line[2*i +: 2] == 2'd1);
      digit_residue[i][2] = (record.line[2*i +: 2] == 2'd2);
    end
    for (int i = 0; i < 4; i++) begin
      pair_residue[i] = residue_add(digit_residue[2*i], digit_residue[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_residue[i] = residue_add(pair_residue[2*i], pair_residue[2*i+1]);
    end
    line_residue = residue_add(quad_residue[0], quad_residue[1]);
  end

  assign line_odd = record.line[0];

  // Band b has residue b mod 3 and parity b mod 2
  assign band[0] = line_residue[0] & !line_odd;
  assign band[1] = line_residue[1] &  line_odd;
  assign band[2] = line_residue[2] & !line_odd;
  assign band[3] = line_residue[0] &  line_odd;
  assign band[4] = line_residue[1] & !line_odd;
  assign band[5] = line_residue[2] &  line_odd;

  // ==========================================================================
  // Line range and shape
  // ==========================================================================
  // Lines 65532 to 65535 are outside the stripe
  assign invalid_line = &record.line[15:2];

  // A slot with no shape after clipping to the line and no last flag is empty
  assign meaningful = record.last | ((record.x1 > record.x0) & ({1'b0, record.x0} < line_length));

endmodule
