// -----------------------------------------------------------------------------
// trac_latency_tb.sv
// Uncontended readout latency at the ports
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trac_latency_tb;

  localparam int TIMEOUT  = 2000;
  localparam int IDLE     = 8;
  localparam int REQUESTS = 8;

  `include "tb/trac_netlist_tb.svh"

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
