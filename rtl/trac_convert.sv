// -----------------------------------------------------------------------------
// trac_convert.sv
// BT.709 matrix, gain, offset and clamp
// -----------------------------------------------------------------------------

module trac_convert (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             advance,
  input  logic             beat_valid,
  input  logic [43:0]      beat_data,
  input  logic             parade,
  input  logic [5:0][9:0]  gain,
  input  logic [5:0][10:0] offset,
  output logic             sample_valid,
  output logic [3:0]       sample_flags,
  output logic             sample_parade,
  output logic [5:0][9:0]  wave_sample,
  output logic [9:0]       chroma_cb,
  output logic [9:0]       chroma_cr
);
  // STUB
endmodule
