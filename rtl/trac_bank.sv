// -----------------------------------------------------------------------------
// trac_bank.sv
// Hit merge, queue and read-modify-write of one bank
// -----------------------------------------------------------------------------

module trac_bank #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            freeze,
  input  logic [1:0]      hit_valid,
  input  logic [1:0][8:0] hit_address,
  input  logic [1:0][2:0] hit_nibble,
  input  logic            sweep_go,
  input  logic [8:0]      sweep_address,
  input  logic            sweep_clear,
  input  logic [1:0]      sweep_decay,
  output logic            freeze_request,
  output logic            sweep_allow,
  output logic            readout_valid,
  output logic [31:0]     readout_word
);
  // STUB
endmodule
