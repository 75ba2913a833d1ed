// -----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.sv
// Quiet simulation model of the 512 x 32 SRAM macro
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  // Input registers
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  always_ff @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // The kit's model writes and reads at the falling edge, in no fixed order. A
  // read of the word written at the same edge therefore returns the inverted old
  // word here, so that any design that depends on it fails its tests.
  logic collide;

  assign collide = !csb0_q && !web0_q && !csb1_q && (addr0_q == addr1_q);

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #3 (collide ? ~memory[addr1_q] : memory[addr1_q]);
    end
  end

  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= #3 memory[addr0_q];
    end
  end

  // Write
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_q[lane]) begin
          memory[addr0_q][lane*8 +: 8] <= din0_q[lane*8 +: 8];
        end
      end
    end
  end

endmodule
