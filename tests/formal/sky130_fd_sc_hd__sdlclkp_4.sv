// -----------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_4.sv
// Clock gate cell for the proofs
// -----------------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // The latch of the testbench model, held as its value one solver step
  // earlier. While CLK is high the latch is closed, so GCLK never sees the
  // enable in the same step, which keeps the solver model free of loops
  // through an entry and its own enable.
  (* gclk *) logic global_clock;

  logic enable_latched;
  logic enable_next;

  assign enable_next = CLK ? enable_latched : (GATE | SCE);

  always_ff @(posedge global_clock) begin
    enable_latched <= enable_next;
  end

  assign GCLK = CLK & enable_latched;

endmodule
