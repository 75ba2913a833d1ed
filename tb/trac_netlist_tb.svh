// -----------------------------------------------------------------------------
// trac_netlist_tb.svh
// Design, clocks and reset of the netlist testbenches
// -----------------------------------------------------------------------------

localparam real CORE_PERIOD  = 12.12;
localparam real CTL_PERIOD   = 40.0;
localparam real RESET_LENGTH = 160.0;

`include "tb/trac_tb_dut.svh"

// Idle inputs, both resets held from time 0
initial begin
  core_clk     = 1'b0;
  ctl_clk      = 1'b0;
  core_rst_n   = 1'b0;
  ctl_rst_n    = 1'b0;
  pix_valid    = 1'b0;
  pix_data     = '0;
  rd_req_valid = 1'b0;
  rd_req_plane = 1'b0;
  rd_req_index = '0;
  rd_ready     = 1'b1;
  ctl_req      = 1'b0;
  ctl_write    = 1'b0;
  ctl_addr     = '0;
  ctl_wdata    = '0;
  scan_en      = 1'b0;
  scan_mode    = 1'b0;
  scan_in      = '0;

  #(RESET_LENGTH);
  core_rst_n = 1'b1;
  ctl_rst_n  = 1'b1;
end

always #(CORE_PERIOD / 2) core_clk = ~core_clk;
always #(CTL_PERIOD / 2)  ctl_clk  = ~ctl_clk;
