// -----------------------------------------------------------------------------
// trac_router_tb.sv
// Unit testbench of the launch register, bank decode and freeze
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module trac_router_tb;

  localparam int CYCLES = 200000;

  // ===========================================================================
  // Clock, reset and unit
  // ===========================================================================

  localparam string UNIT = "trac_router";

  `include "tb/units/trac_unit_tb.svh"

  logic [2:0][1:0]      segment_valid;
  logic [2:0][5:0]      segment_column;
  logic [2:0][1:0][6:0] segment_level;
  logic                 vector_valid;
  logic [6:0]           vector_u;
  logic [6:0]           vector_v;
  logic [9:0]           bank_freeze_request;
  logic                 freeze;
  logic                 advance;
  logic [9:0][1:0]      bank_hit_valid;
  logic [9:0][1:0][8:0] bank_hit_address;
  logic [9:0][1:0][2:0] bank_hit_nibble;

  trac_router dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .segment_valid       (segment_valid),
    .segment_column      (segment_column),
    .segment_level       (segment_level),
    .vector_valid        (vector_valid),
    .vector_u            (vector_u),
    .vector_v            (vector_v),
    .bank_freeze_request (bank_freeze_request),
    .freeze              (freeze),
    .advance             (advance),
    .bank_hit_valid      (bank_hit_valid),
    .bank_hit_address    (bank_hit_address),
    .bank_hit_nibble     (bank_hit_nibble)
  );

  // ===========================================================================
  // Reference model
  // ===========================================================================

  // Launch register contents
  logic [2:0][1:0]      launch_valid;
  logic [2:0][5:0]      launch_column;
  logic [2:0][1:0][6:0] launch_level;
  logic                 launch_vector;
  logic [6:0]           launch_u;
  logic [6:0]           launch_v;

  int checked_hits;
  int frozen_edges;
  int bank_hits [10];

  task automatic expect_hit(int bank, int slot, logic valid, logic [8:0] address, logic [2:0] nibble);
    if (bank_hit_valid[bank][slot] !== valid) begin
      $display("ERROR bank %0d slot %0d valid %b, expected %b", bank, slot, bank_hit_valid[bank][slot], valid);
      errors++;
    end else if (valid) begin
      checked_hits++;
      bank_hits[bank]++;
      if (bank_hit_address[bank][slot] !== address || bank_hit_nibble[bank][slot] !== nibble) begin
        $display("ERROR bank %0d slot %0d address %h nibble %0d, expected %h %0d", bank, slot,
                 bank_hit_address[bank][slot], bank_hit_nibble[bank][slot], address, nibble);
        errors++;
      end
    end
  endtask

  task automatic compare_banks();
    for (int segment = 0; segment < 3; segment++) begin
      for (int half = 0; half < 2; half++) begin
        for (int slot = 0; slot < 2; slot++) begin
          expect_hit(2 * segment + half, slot,
                     launch_valid[segment][slot] && launch_level[segment][slot][3] == 1'(half),
                     {launch_column[segment], launch_level[segment][slot][6:4]},
                     launch_level[segment][slot][2:0]);
        end
      end
    end
    for (int bank = 6; bank < 10; bank++) begin
      expect_hit(bank, 0, launch_vector && bank == 6 + 2 * launch_u[6] + launch_v[3],
                 {launch_u[5:0], launch_v[6:4]}, launch_v[2:0]);
      expect_hit(bank, 1, 1'b0, '0, '0);
    end
  endtask

  task automatic compare_freeze();
    if (freeze !== (bank_freeze_request != '0) || advance !== ~freeze) begin
      $display("ERROR freeze %b advance %b for requests %b", freeze, advance, bank_freeze_request);
      errors++;
    end
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin
    rst_n               = 1'b0;
    segment_valid       = '0;
    segment_column      = '0;
    segment_level       = '0;
    vector_valid        = 1'b0;
    vector_u            = '0;
    vector_v            = '0;
    bank_freeze_request = '0;
    launch_valid        = '0;
    launch_vector       = 1'b0;
    errors              = 0;
    checked_hits        = 0;
    frozen_edges        = 0;
    bank_hits           = '{default: 0};

    repeat (3) @(negedge clk);
    compare_banks();
    rst_n = 1'b1;

    for (int count = 0; count < CYCLES; count++) begin
      logic frozen;

      // New stage 5 outputs and freeze requests, driven mid-cycle
      for (int segment = 0; segment < 3; segment++) begin
        segment_valid[segment]    = 2'($urandom_range(0, 3));
        segment_column[segment]   = 6'($urandom_range(0, 63));
        segment_level[segment][0] = 7'($urandom_range(0, 127));
        segment_level[segment][1] = 7'($urandom_range(0, 127));
      end
      vector_valid = ($urandom_range(0, 3) != 0);
      vector_u     = 7'($urandom_range(0, 127));
      vector_v     = 7'($urandom_range(0, 127));

      bank_freeze_request = '0;
      if ($urandom_range(0, 99) < 40) begin
        bank_freeze_request[$urandom_range(0, 9)] = 1'b1;
        if ($urandom_range(0, 3) == 0) begin
          bank_freeze_request = bank_freeze_request | 10'($urandom_range(0, 1023));
        end
      end

      #1;
      compare_freeze();
      frozen = freeze;

      @(posedge clk);
      if (!frozen) begin
        launch_valid  = segment_valid;
        launch_column = segment_column;
        launch_level  = segment_level;
        launch_vector = vector_valid;
        launch_u      = vector_u;
        launch_v      = vector_v;
      end else begin
        frozen_edges++;
      end

      @(negedge clk);
      compare_banks();
    end

    for (int bank = 0; bank < 10; bank++) begin
      if (bank_hits[bank] < 1000) begin
        $display("ERROR bank %0d received only %0d hits", bank, bank_hits[bank]);
        errors++;
      end
    end
    if (frozen_edges < CYCLES / 4) begin
      $display("ERROR only %0d frozen edges", frozen_edges);
      errors++;
    end

    finish_unit($sformatf("%0d hits checked, %0d frozen edges", checked_hits, frozen_edges));
  end

endmodule
