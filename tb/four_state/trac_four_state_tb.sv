// -----------------------------------------------------------------------------
// trac_four_state_tb.sv
// Unknown-output check of a netlist after reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trac_four_state_tb;

  localparam int SYNC_EDGES = 2;

  `include "tb/trac_netlist_tb.svh"

  // ===========================================================================
  // Reset release
  // ===========================================================================

  // Checking starts at the edge at which each reset synchronizer releases
  int core_edges;
  int ctl_edges;
  bit core_checking;
  bit ctl_checking;

  always @(posedge core_clk) begin
    if (core_rst_n && core_edges < SYNC_EDGES) begin
      core_edges++;
    end
    core_checking = core_edges == SYNC_EDGES;
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n && ctl_edges < SYNC_EDGES) begin
      ctl_edges++;
    end
    ctl_checking = ctl_edges == SYNC_EDGES;
  end

  // ===========================================================================
  // Checks, sampled in the middle of each cycle
  // ===========================================================================

  int  core_cycles;
  int  ctl_cycles;
  int  errors;
  int  unknown_req_ready;
  int  unknown_valid;
  int  unknown_data;
  int  unknown_scan;
  int  unknown_ack;
  int  unknown_rdata;
  int  beats;
  int  acks;
  real core_checked_from = -1.0;
  real ctl_checked_from  = -1.0;
  real last_unknown      = -1.0;
  real scan_unknown [8];

  task automatic report_unknown(input string name, input string value);
    if (errors < 10) begin
      $display("unknown %s = %s at %0.2f ns", name, value, $realtime);
    end
    last_unknown = $realtime;
    errors++;
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      if (core_checked_from < 0.0) begin
        core_checked_from = $realtime;
      end
      core_cycles++;
      if ($isunknown(rd_req_ready)) begin
        unknown_req_ready++;
        report_unknown("rd_req_ready", $sformatf("%b", rd_req_ready));
      end
      if ($isunknown(rd_valid)) begin
        unknown_valid++;
        report_unknown("rd_valid", $sformatf("%b", rd_valid));
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
        report_unknown("scan_out", $sformatf("%b", scan_out));
        for (int chain = 0; chain < 8; chain++) begin
          if ($isunknown(scan_out[chain])) begin
            scan_unknown[chain] = $realtime;
          end
        end
      end
      if (rd_valid === 1'b1) begin
        beats++;
        if ($isunknown(rd_data)) begin
          unknown_data++;
          report_unknown("rd_data", $sformatf("%h", rd_data));
        end
      end
    end
  end

  always @(negedge ctl_clk) begin
    if (ctl_checking) begin
      if (ctl_checked_from < 0.0) begin
        ctl_checked_from = $realtime;
      end
      ctl_cycles++;
      if ($isunknown(ctl_ack)) begin
        unknown_ack++;
        report_unknown("ctl_ack", $sformatf("%b", ctl_ack));
      end
      if (ctl_ack === 1'b1) begin
        acks++;
        if ($isunknown(ctl_rdata)) begin
          unknown_rdata++;
          report_unknown("ctl_rdata", $sformatf("%h", ctl_rdata));
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus, driven on falling edges
  // ===========================================================================

  int run_cycles;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge ctl_clk);
    ctl_write = write;
    ctl_addr  = address;
    ctl_wdata = data;
    ctl_req   = 1'b1;
    while (ctl_ack !== 1'b1) begin
      @(negedge ctl_clk);
    end
    ctl_req = 1'b0;
    while (ctl_ack !== 1'b0) begin
      @(negedge ctl_clk);
    end
  endtask

  // Register port: a write of CONTROL, then a read of ID
  initial begin
    wait (core_rst_n);
    access(1'b1, 8'h00, 32'h0000_0005);
    access(1'b0, 8'h04, 32'h0000_0000);
  end

  // Pixel input: a beat every fourth clock, a start flag every 64 beats
  initial begin
    int count;
    wait (core_rst_n);
    forever begin
      @(negedge core_clk);
      pix_valid = 1'b0;
      if (count % 4 == 0) begin
        pix_valid = 1'b1;
        pix_data  = {3'b000, (count / 4) % 64 == 0, 10'(512 + count), 10'(512 - count), 10'(count * 3),
                     10'(count * 5)};
      end
      count++;
    end
  end

  // Readout: one request after another, each held until it is accepted
  initial begin
    int requests;
    wait (core_rst_n);
    @(negedge core_clk);
    rd_req_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (rd_req_ready === 1'b1) begin
        requests++;
        @(negedge core_clk);
        rd_req_plane = requests[0];
        rd_req_index = 11'(requests * 37);
      end
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 700;
    end
    wait (core_checking);
    repeat (run_cycles) @(posedge core_clk);
    $display("reset %0.0f ns, checked from %0d edges after the release", RESET_LENGTH, SYNC_EDGES);
    $display("checked from %0.2f ns core, %0.2f ns ctl, %0d core cycles, %0d ctl cycles", core_checked_from,
             ctl_checked_from, core_cycles, ctl_cycles);
    $display("unknown rd_req_ready %0d rd_valid %0d scan_out %0d ctl_ack %0d", unknown_req_ready, unknown_valid,
             unknown_scan, unknown_ack);
    $display("unknown rd_data %0d of %0d beats, ctl_rdata %0d of %0d acknowledged cycles", unknown_data, beats,
             unknown_rdata, acks);
    $display("last unknown sample at %0.2f ns", last_unknown);
    for (int chain = 0; chain < 8; chain++) begin
      if (scan_unknown[chain] > 0.0) begin
        $display("scan_out[%0d] unknown until %0.2f ns", chain, scan_unknown[chain]);
      end
    end
    if (errors == 0) begin
      $display("PASS trac_four_state_tb");
    end else begin
      $display("FAIL trac_four_state_tb %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
