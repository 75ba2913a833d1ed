// -----------------------------------------------------------------------------
// trac_router.sv
// Launch register, hit bus and freeze
// -----------------------------------------------------------------------------

module trac_router (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [2:0][1:0]       segment_valid,
  input  logic [2:0][5:0]       segment_column,
  input  logic [2:0][1:0][6:0]  segment_level,
  input  logic                  vector_valid,
  input  logic [6:0]            vector_u,
  input  logic [6:0]            vector_v,
  input  logic [9:0]            bank_freeze_request,
  output logic                  freeze,
  output logic                  advance,
  output logic [9:0][1:0]       bank_hit_valid,
  output logic [9:0][1:0][8:0]  bank_hit_address,
  output logic [9:0][1:0][2:0]  bank_hit_nibble
);

  import trac_pkg::*;

  localparam int VECTOR_BANK = 2 * SEGMENTS;

  // ===========================================================================
  // Freeze
  // ===========================================================================

  // Only the OR tree and one inverter sit between the bank requests and the
  // stage clock-gate enables, because this path crosses the whole strip.
  assign freeze  = |bank_freeze_request;
  assign advance = ~freeze;

  // ===========================================================================
  // Stage 6: launch register
  // ===========================================================================

  logic stage_clk;

  trac_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  logic [SEGMENTS-1:0][1:0]      launch_valid;
  logic [SEGMENTS-1:0][5:0]      launch_column;
  logic [SEGMENTS-1:0][1:0][6:0] launch_level;
  logic                          launch_vector_valid;
  logic [6:0]                    launch_u;
  logic [6:0]                    launch_v;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_valid        <= '0;
      launch_vector_valid <= 1'b0;
    end else begin
      launch_valid        <= segment_valid;
      launch_vector_valid <= vector_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    launch_column <= segment_column;
    launch_level  <= segment_level;
    launch_u      <= vector_u;
    launch_v      <= vector_v;
  end

  // ===========================================================================
  // Waveform banks
  // ===========================================================================

  // Bank 2s + b takes the hits of segment s whose level bit 3 equals b
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : waveform
    for (genvar half = 0; half < 2; half++) begin : bank
      for (genvar slot = 0; slot < 2; slot++) begin : hit
        assign bank_hit_valid[2 * segment + half][slot]   = launch_valid[segment][slot]
                                                          & (launch_level[segment][slot][3] == 1'(half));
        assign bank_hit_address[2 * segment + half][slot] = {launch_column[segment],
                                                             launch_level[segment][slot][6:4]};
        assign bank_hit_nibble[2 * segment + half][slot]  = launch_level[segment][slot][2:0];
      end
    end
  end

  // ===========================================================================
  // Vectorscope banks
  // ===========================================================================

  // Bank 6 + 2 u[6] + v[3] takes the vector hit in slot 0
  for (genvar bank = 0; bank < 4; bank++) begin : vector
    assign bank_hit_valid[VECTOR_BANK + bank][0]   = launch_vector_valid
                                                   & (launch_u[6] == 1'(bank / 2))
                                                   & (launch_v[3] == 1'(bank % 2));
    assign bank_hit_address[VECTOR_BANK + bank][0] = {launch_u[5:0], launch_v[6:4]};
    assign bank_hit_nibble[VECTOR_BANK + bank][0]  = launch_v[2:0];
    assign bank_hit_valid[VECTOR_BANK + bank][1]   = 1'b0;
    assign bank_hit_address[VECTOR_BANK + bank][1] = '0;
    assign bank_hit_nibble[VECTOR_BANK + bank][1]  = '0;
  end

endmodule
