// -----------------------------------------------------------------------------
// trac_control_port.sv
// Register port handshake and clock crossing
// -----------------------------------------------------------------------------

module trac_control_port (
  input  logic        ctl_clk,
  input  logic        ctl_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        ctl_req,
  output logic        ctl_ack,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic [31:0] ctl_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);
  // STUB
endmodule
