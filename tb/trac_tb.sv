// -----------------------------------------------------------------------------
// trac_tb.sv
// Top-level testbench of the trace accumulator
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trac_tb;

  import trac_tb_pkg::*;

  // ===========================================================================
  // Design
  // ===========================================================================

  `include "trac_tb_dut.svh"

  `include "trac_tb_ports.svh"
  `include "trac_tb_tests.svh"

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    string test;
    int    seed;
    real   watchdog_us;

    init_bench();
    core_rst_n   = 1;
    ctl_rst_n    = 1;
    pix_valid    = 0;
    pix_data     = '0;
    rd_req_valid = 0;
    rd_req_plane = 0;
    rd_req_index = '0;
    rd_ready     = 1;
    ctl_req      = 0;
    ctl_write    = 0;
    ctl_addr     = '0;
    ctl_wdata    = '0;
    scan_en      = 0;
    scan_mode    = 0;
    scan_in      = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    end
    test_name = test;
    load_cases();
    check_scoreboard();

    // Resets are released high at time 0 and asserted after 2 ns, so that
    // their falling edges reach every flop
    #2;
    fork
      begin
        watchdog_us = test == "reset_random" ? 1600.0 : 1000.0;
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
      end
    join_none

    case (test)
      "workload":        test_workload();
      "capacity":        test_capacity();
      "luma":            test_luma();
      "readout":         test_readout();
      "hazards":         test_hazards();
      "overflow":        test_overflow();
      "reset_core":      test_reset_core();
      "reset_ctl":       test_reset_ctl();
      "reset_handshake": test_reset_handshake();
      "reset_random":    test_reset_random();
      default:           fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
