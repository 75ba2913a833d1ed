// -----------------------------------------------------------------------------
// sweep_miter.sv
// Original sweep unit against its mutated copy
// -----------------------------------------------------------------------------

module sweep_miter (
  input logic             core_rst_n,
  input logic             rd_req_valid,
  input logic             rd_req_plane,
  input logic [10:0]      rd_req_index,
  input logic             rd_ready,
  input logic [1:0]       decay,
  input logic [9:0]       bank_sweep_allow,
  input logic [9:0]       bank_readout_valid,
  input logic [9:0][31:0] bank_readout_word
);

  localparam int BUFFER_DEPTH = 5;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  `include "miter_clock.svh"

  // ===========================================================================
  // Units
  // ===========================================================================

  logic             gold_rd_req_ready;
  logic             gold_rd_valid;
  logic [63:0]      gold_rd_data;
  logic [4:0]       gold_sweep_go;
  logic [8:0]       gold_sweep_address;
  logic             gold_sweep_clear;
  logic [1:0]       gold_sweep_decay;
  logic             gold_clearing;
  logic             gate_rd_req_ready;
  logic             gate_rd_valid;
  logic [63:0]      gate_rd_data;
  logic [4:0]       gate_sweep_go;
  logic [8:0]       gate_sweep_address;
  logic             gate_sweep_clear;
  logic [1:0]       gate_sweep_decay;
  logic             gate_clearing;

  trac_sweep gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (gold_rd_req_ready),
    .rd_req_plane       (rd_req_plane),
    .rd_req_index       (rd_req_index),
    .rd_valid           (gold_rd_valid),
    .rd_ready           (rd_ready),
    .rd_data            (gold_rd_data),
    .decay              (decay),
    .bank_sweep_allow   (bank_sweep_allow),
    .bank_readout_valid (bank_readout_valid),
    .bank_readout_word  (bank_readout_word),
    .sweep_go           (gold_sweep_go),
    .sweep_address      (gold_sweep_address),
    .sweep_clear        (gold_sweep_clear),
    .sweep_decay        (gold_sweep_decay),
    .clearing           (gold_clearing)
  );

  trac_sweep_mutant gate (
    .clk                (clk),
    .rst_n              (rst_n),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (gate_rd_req_ready),
    .rd_req_plane       (rd_req_plane),
    .rd_req_index       (rd_req_index),
    .rd_valid           (gate_rd_valid),
    .rd_ready           (rd_ready),
    .rd_data            (gate_rd_data),
    .decay              (decay),
    .bank_sweep_allow   (bank_sweep_allow),
    .bank_readout_valid (bank_readout_valid),
    .bank_readout_word  (bank_readout_word),
    .sweep_go           (gate_sweep_go),
    .sweep_address      (gate_sweep_address),
    .sweep_clear        (gate_sweep_clear),
    .sweep_decay        (gate_sweep_decay),
    .clearing           (gate_clearing)
  );

  // ===========================================================================
  // Environment
  // ===========================================================================

  // Every bank allows a sweep while the clear runs, proven in environment_check.sv
  always_comb begin
    if (gold_clearing) assume (&bank_sweep_allow);
  end

  // Registers without a reset start from the same value in both copies
  always_comb begin
    if (first_step) begin
      assume (gold.skid_pair    == gate.skid_pair);
      assume (gold.skid_zero    == gate.skid_zero);
      assume (gold.skid_address == gate.skid_address);
      assume (gold.rd_data      == gate.rd_data);
      assume (gold.buffer_data  == gate.buffer_data);
    end
  end

  // ===========================================================================
  // Equivalence
  // ===========================================================================

  always_comb begin
    assert (gate_rd_req_ready  == gold_rd_req_ready);
    assert (gate_rd_valid      == gold_rd_valid);
    assert (gate_rd_data       == gold_rd_data);
    assert (gate_sweep_go      == gold_sweep_go);
    assert (gate_sweep_address == gold_sweep_address);
    assert (gate_sweep_clear   == gold_sweep_clear);
    assert (gate_sweep_decay   == gold_sweep_decay);
    assert (gate_clearing      == gold_clearing);
  end

  // ===========================================================================
  // Register correspondence
  // ===========================================================================

  always_comb begin
    assert (gate.request_pair    == gold.request_pair);
    assert (gate.request_zero    == gold.request_zero);
    assert (gate.request_clear   == gold.request_clear);
    assert (gate.request_address == gold.request_address);
    assert (gate.issue_decay     == gold.issue_decay);
    assert (gate.skid_valid      == gold.skid_valid);
    assert (gate.skid_pair       == gold.skid_pair);
    assert (gate.skid_zero       == gold.skid_zero);
    assert (gate.skid_address    == gold.skid_address);
    assert (gate.stage_beat      == gold.stage_beat);
    assert (gate.buffer_count    == gold.buffer_count);
    assert (gate.read_pointer    == gold.read_pointer);
    assert (gate.write_pointer   == gold.write_pointer);
    assert (gate.buffer_data     == gold.buffer_data);
    assert (gate.outstanding     == gold.outstanding);
  end

  // Pointers past the last entry would read undefined data in each copy
  always_comb begin
    assert (gold.read_pointer < 3'(BUFFER_DEPTH));
    assert (gold.write_pointer < 3'(BUFFER_DEPTH));
  end

  // ===========================================================================
  // Lemmas for clear_step stuck at 1
  // ===========================================================================

  // During the walk every step is taken, so the walk ends at the same edge.
  // After it the request register holds nothing and ready stays low, so the
  // extra term of the mutated clear_done cannot fire before clearing falls.
  always_comb begin
    if (gold.request_clear) begin
      assert (gold_clearing);
      assert (gold.stage_last == '0);
      assert (!gold.request_zero);
      assert (!gold.skid_valid);
      assert (!gold_rd_req_ready);
    end
    if (gold_clearing && !gold.request_clear) begin
      assert (gold.request_address == '0);
      assert (gold.request_pair == '0);
      assert (!gold.request_zero);
      assert (!gold.skid_valid);
      assert (!gold_rd_req_ready);
    end
    if (gold_clearing) assert (gate.stage_last == gold.stage_last);
  end

  // ===========================================================================
  // Reach
  // ===========================================================================

  always_comb begin
    cover (rst_n && gold.request_clear && gold.request_address == 9'd4);
  end

endmodule
