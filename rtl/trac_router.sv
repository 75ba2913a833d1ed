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
  // STUB
endmodule
