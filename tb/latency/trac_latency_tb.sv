// -----------------------------------------------------------------------------
// trac_latency_tb.sv
// Uncontended readout latency at the ports
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trac_latency_tb;

  localparam real CORE_PERIOD  = 12.12;
  localparam real CTL_PERIOD   = 40.0;
  localparam real RESET_LENGTH = 160.0;
  localparam int  TIMEOUT      = 2000;
  localparam int  IDLE         = 8;
  localparam int  REQUESTS     = 8;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        core_clk     = 1'b0;
  logic        ctl_clk      = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        ctl_rst_n    = 1'b0;
  logic        rd_req_valid = 1'b0;
  logic        rd_req_plane = 1'b0;
  logic [10:0] rd_req_index = '0;
  logic        rd_ready     = 1'b1;
  logic        rd_req_ready;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic [7:0]  scan_out;

  trac dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_n),
    .pix_valid    (1'b0),
    .pix_data     (44'd0),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_plane (rd_req_plane),
    .rd_req_index (rd_req_index),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .ctl_req      (1'b0),
    .ctl_ack      (ctl_ack),
    .ctl_write    (1'b0),
    .ctl_addr     (8'd0),
    .ctl_wdata    (32'd0),
    .ctl_rdata    (ctl_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CTL_PERIOD / 2)  ctl_clk  = ~ctl_clk;

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
  end

  // ===========================================================================
  // Requests
  // ===========================================================================

  // Both planes, every pair, and one out-of-range index in each plane
  logic [11:0] request [REQUESTS] = '{
    {1'b0, 11'd0},
    {1'b0, 11'd517},
    {1'b0, 11'd1029},
    {1'b0, 11'd1600},
    {1'b1, 11'd3},
    {1'b1, 11'd700},
    {1'b1, 11'd1100},
    {1'b0, 11'd511}
  };

  int accepted;
  int waited;
  int latency;
  int failures;

  initial begin
    wait (core_rst_n);

    for (int number = 0; number < REQUESTS; number++) begin
      @(negedge core_clk);
      rd_req_valid = 1'b1;
      {rd_req_plane, rd_req_index} = request[number];

      // E0 is the edge that samples valid and ready high
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (rd_req_ready !== 1'b1 && waited < TIMEOUT);
      if (waited >= TIMEOUT) begin
        $display("request %0d plane %0d index %0d not accepted within %0d cycles", number, rd_req_plane,
                 rd_req_index, TIMEOUT);
        failures++;
        break;
      end
      accepted = $rtoi(($realtime - CORE_PERIOD / 2) / CORE_PERIOD + 0.5) + 1;
      @(negedge core_clk);
      rd_req_valid = 1'b0;

      // The beat is taken at the first edge that samples rd_valid with rd_ready high
      latency = 0;
      do begin
        @(posedge core_clk);
        latency++;
      end while (rd_valid !== 1'b1 && latency < TIMEOUT);
      if (latency >= TIMEOUT) begin
        $display("request %0d plane %0d index %0d returned no beat within %0d cycles", number,
                 request[number][11], request[number][10:0], TIMEOUT);
        failures++;
        break;
      end
      if ($isunknown(rd_data)) begin
        $display("request %0d returned unknown data %h", number, rd_data);
        failures++;
      end
      $display("request %0d plane %0d index %0d accepted at edge %0d taken at edge %0d latency %0d", number,
               request[number][11], request[number][10:0], accepted, accepted + latency, latency);

      repeat (IDLE) @(posedge core_clk);
      if (rd_valid !== 1'b0) begin
        $display("request %0d returned more than one beat", number);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS trac_latency_tb");
    end else begin
      $display("FAIL trac_latency_tb %0d failures", failures);
    end
    $finish;
  end

endmodule
