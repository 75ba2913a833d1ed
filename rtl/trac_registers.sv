// -----------------------------------------------------------------------------
// trac_registers.sv
// Register file and status
// -----------------------------------------------------------------------------

module trac_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,
  input  logic             clearing,
  input  logic             frozen,
  input  logic [31:0]      dropped_count,
  input  logic [5:0]       fifo_peak,
  output logic             enable,
  output logic             parade,
  output logic             vector_enable,
  output logic [1:0]       decay,
  output logic [5:0][9:0]  gain,
  output logic [5:0][10:0] offset,
  output logic             dropped_clear,
  output logic             peak_clear
);
  // STUB
endmodule
