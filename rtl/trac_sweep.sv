// -----------------------------------------------------------------------------
// trac_sweep.sv
// Readout requests, gather, output buffer and clear
// -----------------------------------------------------------------------------

module trac_sweep (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rd_req_valid,
  output logic             rd_req_ready,
  input  logic             rd_req_plane,
  input  logic [10:0]      rd_req_index,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [63:0]      rd_data,
  input  logic [1:0]       decay,
  input  logic [9:0]       bank_sweep_allow,
  input  logic [9:0]       bank_readout_valid,
  input  logic [9:0][31:0] bank_readout_word,
  output logic [4:0]       sweep_go,
  output logic [8:0]       sweep_address,
  output logic             sweep_clear,
  output logic [1:0]       sweep_decay,
  output logic             clearing
);
  // STUB
endmodule
