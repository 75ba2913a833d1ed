// -----------------------------------------------------------------------------
// miter_clock.svh
// Solver clock and reset of the miters
// -----------------------------------------------------------------------------

// One solver step is half a core_clk period
(* gclk *) logic global_clock;

logic clk        = 1'b0;
logic first_step = 1'b1;

always_ff @(posedge global_clock) begin
  clk        <= !clk;
  first_step <= 1'b0;
end

// The pin may change at any step, and is low at power-up
logic rst_n;

trac_reset_sync u_reset_sync (
  .clk       (clk),
  .rst_n_in  (core_rst_n),
  .scan_mode (1'b0),
  .rst_n_out (rst_n)
);

always_comb begin
  if (first_step) assume (!core_rst_n);
end

// Second stage high only after the first, which induction must be told
always_comb begin
  assert (!u_reset_sync.second || u_reset_sync.first);
end
