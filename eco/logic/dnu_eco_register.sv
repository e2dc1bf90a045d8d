// ============================================================================
// dnu_eco_register.sv : register-side logic of the dose limit ECO
// ============================================================================
module dnu_eco_register (
  // Existing registers, inverted outputs
  input  logic         rst_register_qn,
  input  logic         request_valid_qn,
  input  logic         request_write_qn,
  input  logic [15:0]  request_address_qn,
  input  logic [9:0]   request_data_qn,
  input  logic         request_qn,
  input  logic         clear_taken,
  input  logic [9:0]   read_old,

  // New registers, inverted outputs
  input  logic [9:0]   dose_limit_qn,
  input  logic         clear_pending_qn,
  input  logic         copy_clear_qn,
  input  logic         snapshot_sticky_qn,
  input  logic         core_snapshot_qn,

  // Next states
  output logic [9:0]   dose_limit_d,
  output logic         clear_pending_d,
  output logic [10:0]  copy_d,
  output logic         snapshot_sticky_d,
  output logic [9:0]   read_new
);

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0010;
  localparam logic [15:0] ADDRESS_DOSE_LIMIT = 16'h0024;

  logic         rst_n;
  logic [15:0]  address;
  logic [9:0]   data;
  logic [9:0]   dose_limit;
  logic         write;
  logic         read;
  logic         clear_write;
  logic         sticky_visible;

  assign rst_n      = !rst_register_qn;
  assign address    = ~request_address_qn;
  assign data       = ~request_data_qn;
  assign dose_limit = ~dose_limit_qn;
  assign write      = !request_valid_qn & !request_write_qn;
  assign read       = !request_valid_qn & request_write_qn;

  // Configuration register and status clear
  assign dose_limit_d = !rst_n ? 10'h3FF : (write && address == ADDRESS_DOSE_LIMIT) ? data : dose_limit;

  assign clear_write     = write & (address == ADDRESS_STATUS) & data[6];
  assign clear_pending_d = rst_n & (clear_write | (!clear_taken & !clear_pending_qn));

  // Transfer copy and snapshot
  assign copy_d            = {dose_limit, !clear_pending_qn};
  assign snapshot_sticky_d = rst_n & !core_snapshot_qn;

  // Read data
  //
  // The old read data gives 0 at the new address and in STATUS bit 6, and
  // revision 1 in ID bits 1:0
  logic select_id;
  logic select_status;
  logic select_limit;

  assign select_id      = rst_n & read & (address == ADDRESS_ID);
  assign select_status  = rst_n & read & (address == ADDRESS_STATUS);
  assign select_limit   = rst_n & read & (address == ADDRESS_DOSE_LIMIT);
  assign sticky_visible = !snapshot_sticky_qn & clear_pending_qn & (request_qn | copy_clear_qn);

  always_comb begin
    read_new    = read_old | (select_limit ? dose_limit : 10'd0);
    read_new[0] = read_new[0] & !select_id;
    read_new[1] = read_new[1] | select_id;
    read_new[6] = read_new[6] | (select_status & sticky_visible);
  end

endmodule
