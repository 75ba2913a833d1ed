// -----------------------------------------------------------------------------
// trac_input.sv
// Pixel input register, FIFO and drop counter
// -----------------------------------------------------------------------------

module trac_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clearing,
  input  logic        pix_valid,
  input  logic [43:0] pix_data,
  input  logic        advance,
  output logic        beat_valid,
  output logic [43:0] beat_data,
  input  logic        dropped_clear,
  input  logic        peak_clear,
  output logic [31:0] dropped_count,
  output logic [5:0]  fifo_peak
);
  // STUB
endmodule
