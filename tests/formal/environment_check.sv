// -----------------------------------------------------------------------------
// environment_check.sv
// Top-level facts that the unit proofs assume
// -----------------------------------------------------------------------------

module environment_check (
  input logic        core_rst_n,
  input logic        ctl_clk,
  input logic        ctl_rst_n,
  input logic        pix_valid,
  input logic [43:0] pix_data,
  input logic        rd_req_valid,
  input logic        rd_req_plane,
  input logic [10:0] rd_req_index,
  input logic        rd_ready,
  input logic        ctl_req,
  input logic        ctl_write,
  input logic [7:0]  ctl_addr,
  input logic [31:0] ctl_wdata
);

  localparam int BANKS = 10;
  localparam int PAIRS = 5;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  // One solver step is half a core_clk period. ctl_clk is free.
  (* gclk *) logic global_clock;

  logic core_clk   = 1'b0;
  logic first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    core_clk   <= !core_clk;
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) assume (!core_rst_n);
  end

  // ===========================================================================
  // Design in functional mode
  // ===========================================================================

  logic        rd_req_ready;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic [7:0]  scan_out;

  trac u_trac (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_plane (rd_req_plane),
    .rd_req_index (rd_req_index),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .ctl_req      (ctl_req),
    .ctl_ack      (ctl_ack),
    .ctl_write    (ctl_write),
    .ctl_addr     (ctl_addr),
    .ctl_wdata    (ctl_wdata),
    .ctl_rdata    (ctl_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Bank inputs
  // ===========================================================================

  logic [BANKS-1:0][25:0] bank_inputs;
  logic [BANKS-1:0][25:0] past_bank_inputs;
  logic [13:0]            shared_inputs;
  logic [13:0]            past_shared_inputs;
  logic                   past_core_clk;
  logic                   past_core_reset_n;

  for (genvar index = 0; index < BANKS; index++) begin : inputs
    assign bank_inputs[index] = {u_trac.bank_hit_valid[index], u_trac.bank_hit_address[index],
                                 u_trac.bank_hit_nibble[index], u_trac.sweep_go[index / 2]};
  end

  assign shared_inputs = {u_trac.freeze, u_trac.sweep_address, u_trac.sweep_clear, u_trac.sweep_decay};

  always_ff @(posedge global_clock) begin
    past_bank_inputs   <= bank_inputs;
    past_shared_inputs <= shared_inputs;
    past_core_clk      <= core_clk;
    past_core_reset_n  <= u_trac.core_reset_n;
  end

  // Out of reset they change only at a rising edge of core_clk
  always_comb begin
    if (!first_step && !(core_clk && !past_core_clk) && u_trac.core_reset_n && past_core_reset_n) begin
      assert (bank_inputs == past_bank_inputs);
      assert (shared_inputs == past_shared_inputs);
    end
  end

  // In reset they hold the reset values of their sources
  always_comb begin
    if (!u_trac.core_reset_n) begin
      assert (u_trac.bank_hit_valid == '0);
      assert (!u_trac.freeze);
      assert (&u_trac.sweep_go);
      assert (u_trac.sweep_address == '0);
      assert (u_trac.sweep_clear);
      assert (u_trac.sweep_decay == '0);
    end
  end

  // The freeze includes every request, and a pair sweeps only where both
  // banks allow it
  for (genvar pair = 0; pair < PAIRS; pair++) begin : sweep_pair
    always_comb begin
      if (u_trac.sweep_go[pair]) begin
        assert (u_trac.bank_sweep_allow[2*pair] && u_trac.bank_sweep_allow[2*pair+1]);
      end
    end
  end

  always_comb begin
    assert (u_trac.freeze == |u_trac.bank_freeze_request);
  end

  // ===========================================================================
  // Clear
  // ===========================================================================

  // Every bank allows a sweep while the clear runs
  always_comb begin
    if (u_trac.clearing) assert (&u_trac.bank_sweep_allow);
  end

  // Lemmas: nothing is counted while clearing is high, so no hit is in flight
  // and every queue stays empty
  always_comb begin
    assert (!u_trac.u_core_reset_sync.second || u_trac.u_core_reset_sync.first);
    if (u_trac.clearing) begin
      assert (u_trac.u_coordinate.segment_valid == '0);
      assert (!u_trac.u_coordinate.vector_valid);
      assert (u_trac.u_router.launch_valid == '0);
      assert (!u_trac.u_router.launch_vector_valid);
    end
  end

  for (genvar index = 0; index < BANKS; index++) begin : queue
    always_comb begin
      if (u_trac.clearing) begin
        assert (u_trac.bank[index].u_bank.operation_valid == '0);
        assert (u_trac.bank[index].u_bank.entry_valid == '0);
        assert (u_trac.bank[index].u_bank.occupancy == '0);
        assert (u_trac.bank[index].u_bank.queue_empty);
        assert (!u_trac.bank[index].u_bank.freeze_request);
      end
    end
  end

  // ===========================================================================
  // Reach
  // ===========================================================================

  always_comb begin
    cover (u_trac.core_reset_n && u_trac.clearing && u_trac.sweep_address == 9'd4);
  end

endmodule
