// -----------------------------------------------------------------------------
// trac_scan_tb.sv
// Scan shift testbench of the stitched netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trac_scan_tb;

  localparam int CHAINS = 8;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        core_clk   = 1'b0;
  logic        ctl_clk    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;
  logic        rd_req_ready;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;

  trac dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (1'b1),
    .pix_valid    (1'b0),
    .pix_data     (44'd0),
    .rd_req_valid (1'b0),
    .rd_req_ready (rd_req_ready),
    .rd_req_plane (1'b0),
    .rd_req_index (11'd0),
    .rd_valid     (rd_valid),
    .rd_ready     (1'b1),
    .rd_data      (rd_data),
    .ctl_req      (1'b0),
    .ctl_ack      (ctl_ack),
    .ctl_write    (1'b0),
    .ctl_addr     (8'd0),
    .ctl_wdata    (32'd0),
    .ctl_rdata    (ctl_rdata),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Register state of every chain, in chain order (generated from the
  // stitching report)
  `include "trac_scan_state.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both at the shift period, ctl_clk 13 ns behind so that the domains differ
  always #20 core_clk = ~core_clk;

  initial begin
    #13;
    forever #20 ctl_clk = ~ctl_clk;
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  int       length [CHAINS];
  int       extra;
  bit [7:0] ctl_chains;
  int       failures;
  int       finished;

  task automatic next_cycle(input int chain);
    if (ctl_chains[chain]) begin
      @(negedge ctl_clk);
    end else begin
      @(negedge core_clk);
    end
  endtask

  // The pattern is twice the chain length plus some, so that every register
  // holds both values and the whole first load comes out at scan_out. The
  // output is sampled at the falling edge, where observed[k] = pattern[k - length].
  task automatic shift_chain(input int chain);
    int cycles;
    int errors;
    int misplaced;
    int measured;
    string clock_name;
    bit pattern [];
    bit observed [];
    bit wrong [];

    cycles   = 2 * length[chain] + extra;
    pattern  = new[cycles];
    observed = new[cycles + 1];
    foreach (pattern[index]) begin
      pattern[index] = 1'($urandom_range(1, 0));
    end

    // Once the chain is full, the register at position p holds the bit
    // shifted in p + 1 cycles earlier. Every cycle is checked, so that two
    // registers in each other's place are found whatever their bits.
    wrong = new[length[chain]];
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      next_cycle(chain);
      observed[cycle] = scan_out[chain];
      if (cycle >= length[chain]) begin
        for (int position = 0; position < length[chain]; position++) begin
          if (chain_state(chain, position) !== pattern[cycle - 1 - position]) begin
            wrong[position] = 1'b1;
          end
        end
      end
      if (cycle < cycles) begin
        scan_in[chain] = pattern[cycle];
      end
    end

    misplaced = 0;
    foreach (wrong[position]) begin
      if (wrong[position]) begin
        if (misplaced < 4) begin
          $display("chain %0d position %0d out of place", chain, position);
        end
        misplaced++;
      end
    end

    errors = 0;
    for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
      if (observed[cycle] !== pattern[cycle - length[chain]]) begin
        errors++;
      end
    end

    // Shortest delay at which the output repeats the input, for the log
    measured = -1;
    for (int delay = 1; delay + 32 <= cycles && measured < 0; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle <= cycles && match; cycle++) begin
        match = observed[cycle] == pattern[cycle - delay];
      end
      if (match) begin
        measured = delay;
      end
    end

    clock_name = ctl_chains[chain] ? "ctl_clk" : "core_clk";
    $display("chain %0d clock %s length %0d measured %0d errors %0d misplaced %0d",
             chain, clock_name, length[chain], measured, errors, misplaced);
    if (errors != 0 || misplaced != 0 || measured != length[chain]) begin
      failures++;
    end
    finished++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
    end
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 64;
    end
    if (!$value$plusargs("ctl_chains=%h", ctl_chains)) begin
      $fatal(1, "no ctl_chains mask");
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int forked = chain;
        shift_chain(forked);
      join_none
    end
    wait (finished == CHAINS);

    if (failures == 0) begin
      $display("PASS trac_scan_tb");
    end else begin
      $display("FAIL trac_scan_tb: %0d chains", failures);
    end
    $finish;
  end

endmodule
