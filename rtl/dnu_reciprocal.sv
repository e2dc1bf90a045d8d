// ============================================================================
// dnu_reciprocal.sv : reciprocal table of a normalized coverage
// ============================================================================
module dnu_reciprocal (
  input  logic [6:0]  divisor_fraction,
  output logic [10:0] reciprocal_fraction
);

  // ==========================================================================
  // Table
  // ==========================================================================
  // Entry i holds floor(2^19 / (128 + i)) less its leading one (2^11). Entry 0
  // would be 2^12 exactly, so it is held at 2^12 - 1; the estimate then stays
  // below the quotient.
  function automatic logic [10:0] table_value(input int index);
    int ratio;
    ratio = (1 << 19) / (128 + index);
    if (ratio > 4095) begin
      ratio = 4095;
    end
    return 11'(ratio - 2048);
  endfunction

  logic [10:0] table_entry [128];

  for (genvar index = 0; index < 128; index++) begin : g_entry
    localparam logic [10:0] VALUE = table_value(index);
    assign table_entry[index] = VALUE;
  end

  assign reciprocal_fraction = table_entry[divisor_fraction];

endmodule
