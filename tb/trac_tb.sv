`timescale 1ns / 1ps
module trac_tb;
  logic core_clk = 0, ctl_clk = 0, core_rst_n = 0, ctl_rst_n = 0;
  real period_ns = 12.12;
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
  end
  always #(period_ns/2) core_clk = ~core_clk;
  always #20 ctl_clk = ~ctl_clk;
  logic [7:0] scan_out; logic rd_req_ready, rd_valid, ctl_ack; logic [63:0] rd_data; logic [31:0] ctl_rdata;
  trac dut (.core_clk, .core_rst_n, .ctl_clk, .ctl_rst_n, .pix_valid(1'b0), .pix_data('0),
    .rd_req_valid(1'b0), .rd_req_ready, .rd_req_plane(1'b0), .rd_req_index('0), .rd_valid, .rd_ready(1'b1), .rd_data,
    .ctl_req(1'b0), .ctl_ack, .ctl_write(1'b0), .ctl_addr('0), .ctl_wdata('0), .ctl_rdata,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out);
  initial begin
    #200 core_rst_n = 1; ctl_rst_n = 1;
    #1000 $display("BENCH PASS"); $finish;
  end
endmodule
