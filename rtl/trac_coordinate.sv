// -----------------------------------------------------------------------------
// trac_coordinate.sv
// Line position, columns and levels of each hit
// -----------------------------------------------------------------------------

module trac_coordinate (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                advance,
  input  logic                sample_valid,
  input  logic [3:0]          sample_flags,
  input  logic                sample_parade,
  input  logic [5:0][9:0]     wave_sample,
  input  logic [9:0]          chroma_cb,
  input  logic [9:0]          chroma_cr,
  input  logic                accumulate,
  input  logic                vector_enable,
  output logic [2:0][1:0]     segment_valid,
  output logic [2:0][5:0]     segment_column,
  output logic [2:0][1:0][6:0] segment_level,
  output logic                vector_valid,
  output logic [6:0]          vector_u,
  output logic [6:0]          vector_v
);
  // STUB
endmodule
