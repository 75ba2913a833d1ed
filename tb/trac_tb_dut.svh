// -----------------------------------------------------------------------------
// trac_tb_dut.svh
// Top-level port signals and design instance
// -----------------------------------------------------------------------------

logic        core_clk;
logic        core_rst_n;
logic        ctl_clk;
logic        ctl_rst_n;
logic        pix_valid;
logic [43:0] pix_data;
logic        rd_req_valid;
logic        rd_req_ready;
logic        rd_req_plane;
logic [10:0] rd_req_index;
logic        rd_valid;
logic        rd_ready;
logic [63:0] rd_data;
logic        ctl_req;
logic        ctl_ack;
logic        ctl_write;
logic [7:0]  ctl_addr;
logic [31:0] ctl_wdata;
logic [31:0] ctl_rdata;
logic        scan_en;
logic        scan_mode;
logic [7:0]  scan_in;
logic [7:0]  scan_out;

trac dut (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .ctl_clk      (ctl_clk),
  .ctl_rst_n    (ctl_rst_n),
  .pix_valid    (pix_valid),
  .pix_data     (pix_data),
  .rd_req_valid (rd_req_valid),
  .rd_req_ready (rd_req_ready),
  .rd_req_plane (rd_req_plane),
  .rd_req_index (rd_req_index),
  .rd_valid     (rd_valid),
  .rd_ready     (rd_ready),
  .rd_data      (rd_data),
  .ctl_req      (ctl_req),
  .ctl_ack      (ctl_ack),
  .ctl_write    (ctl_write),
  .ctl_addr     (ctl_addr),
  .ctl_wdata    (ctl_wdata),
  .ctl_rdata    (ctl_rdata),
  .scan_en      (scan_en),
  .scan_mode    (scan_mode),
  .scan_in      (scan_in),
  .scan_out     (scan_out)
);
