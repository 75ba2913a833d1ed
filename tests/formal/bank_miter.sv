// -----------------------------------------------------------------------------
// bank_miter.sv
// Original bank against its mutated copy
// -----------------------------------------------------------------------------

module bank_miter (
  input logic            core_rst_n,
  input logic            next_freeze,
  input logic [1:0]      next_hit_valid,
  input logic [1:0][8:0] next_hit_address,
  input logic [1:0][2:0] next_hit_nibble,
  input logic            next_sweep_go,
  input logic [8:0]      next_sweep_address,
  input logic            next_sweep_clear,
  input logic [1:0]      next_sweep_decay
);

  localparam int QUEUE_DEPTH = 7;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  `include "miter_clock.svh"

  // ===========================================================================
  // Bank inputs
  // ===========================================================================

  // Every input comes from a core_clk register of the router, the sweep unit
  // or the banks, so it changes at a rising edge or when the reset asserts.
  // environment_check.sv proves this and each rule below on the top level.
  logic            held_freeze;
  logic [1:0]      held_hit_valid;
  logic [1:0][8:0] held_hit_address;
  logic [1:0][2:0] held_hit_nibble;
  logic            held_sweep_go;
  logic [8:0]      held_sweep_address;
  logic            held_sweep_clear;
  logic [1:0]      held_sweep_decay;

  always_ff @(posedge clk) begin
    held_freeze        <= next_freeze;
    held_hit_valid     <= next_hit_valid;
    held_hit_address   <= next_hit_address;
    held_hit_nibble    <= next_hit_nibble;
    held_sweep_go      <= next_sweep_go;
    held_sweep_address <= next_sweep_address;
    held_sweep_clear   <= next_sweep_clear;
    held_sweep_decay   <= next_sweep_decay;
  end

  // The freeze includes the bank's own request, a sweep needs the bank's own
  // allow, and in reset every input takes the reset value of its source
  logic            freeze;
  logic [1:0]      hit_valid;
  logic            sweep_go;
  logic [8:0]      sweep_address;
  logic            sweep_clear;
  logic [1:0]      sweep_decay;
  logic            gold_freeze_request;
  logic            gold_sweep_allow;

  assign freeze        = gold_freeze_request | (rst_n & held_freeze);
  assign hit_valid     = rst_n ? held_hit_valid : '0;
  assign sweep_go      = rst_n ? held_sweep_go & gold_sweep_allow : 1'b1;
  assign sweep_address = rst_n ? held_sweep_address : '0;
  assign sweep_clear   = rst_n ? held_sweep_clear : 1'b1;
  assign sweep_decay   = rst_n ? held_sweep_decay : '0;

  // ===========================================================================
  // Units
  // ===========================================================================

  logic        gold_readout_valid;
  logic [31:0] gold_readout_word;
  logic        gate_freeze_request;
  logic        gate_sweep_allow;
  logic        gate_readout_valid;
  logic [31:0] gate_readout_word;

  trac_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .freeze         (freeze),
    .hit_valid      (hit_valid),
    .hit_address    (held_hit_address),
    .hit_nibble     (held_hit_nibble),
    .sweep_go       (sweep_go),
    .sweep_address  (sweep_address),
    .sweep_clear    (sweep_clear),
    .sweep_decay    (sweep_decay),
    .freeze_request (gold_freeze_request),
    .sweep_allow    (gold_sweep_allow),
    .readout_valid  (gold_readout_valid),
    .readout_word   (gold_readout_word)
  );

  trac_bank_mutant #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .freeze         (freeze),
    .hit_valid      (hit_valid),
    .hit_address    (held_hit_address),
    .hit_nibble     (held_hit_nibble),
    .sweep_go       (sweep_go),
    .sweep_address  (sweep_address),
    .sweep_clear    (sweep_clear),
    .sweep_decay    (sweep_decay),
    .freeze_request (gate_freeze_request),
    .sweep_allow    (gate_sweep_allow),
    .readout_valid  (gate_readout_valid),
    .readout_word   (gate_readout_word)
  );

  // ===========================================================================
  // Shared power-up state
  // ===========================================================================

  // Registers without a reset start from the same value in both copies
  always_comb begin
    if (first_step) begin
      assume (gold.operation_address == gate.operation_address);
      assume (gold.operation_nibble  == gate.operation_nibble);
      assume (gold.operation_double  == gate.operation_double);
      assume (gold.read_address      == gate.read_address);
      assume (gold.read_increment    == gate.read_increment);
      assume (gold.read_sweep        == gate.read_sweep);
      assume (gold.read_report       == gate.read_report);
      assume (gold.read_decay        == gate.read_decay);
      assume (gold.memory_word       == gate.memory_word);
      assume (gold.modify_address    == gate.modify_address);
      assume (gold.modify_increment  == gate.modify_increment);
      assume (gold.modify_sweep      == gate.modify_sweep);
      assume (gold.modify_report     == gate.modify_report);
      assume (gold.modify_decay      == gate.modify_decay);
      assume (gold.select_newer      == gate.select_newer);
      assume (gold.select_older      == gate.select_older);
      assume (gold.select_memory     == gate.select_memory);
      assume (gold.written_address   == gate.written_address);
      assume (gold.newer_word        == gate.newer_word);
      assume (gold.older_word        == gate.older_word);
      assume (gold.readout_word      == gate.readout_word);
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : entry
    always_comb begin
      if (first_step) begin
        assume (gold.entry[index].address   == gate.entry[index].address);
        assume (gold.entry[index].increment == gate.entry[index].increment);
        assume (gold.entry[index].u_gate.u_cell.enable_latched
                == gate.entry[index].u_gate.u_cell.enable_latched);
      end
    end
  end

  // One SRAM serves both copies. Its ports are compared below, so the copies
  // write and read the same words up to the first difference.
  always_comb begin
    assume (gold.u_sram.read_data == gate.u_sram.read_data);
  end

  // ===========================================================================
  // Equivalence
  // ===========================================================================

  always_comb begin
    assert (gate_freeze_request == gold_freeze_request);
    assert (gate_sweep_allow    == gold_sweep_allow);
    assert (gate_readout_valid  == gold_readout_valid);
    assert (gate_readout_word   == gold_readout_word);
    assert (gate.u_sram.write_enable  == gold.u_sram.write_enable);
    assert (gate.u_sram.write_address == gold.u_sram.write_address);
    assert (gate.u_sram.write_data    == gold.u_sram.write_data);
    assert (gate.u_sram.read_enable   == gold.u_sram.read_enable);
    assert (gate.u_sram.read_address  == gold.u_sram.read_address);
  end

  // ===========================================================================
  // Register correspondence
  // ===========================================================================

  // Induction needs every register of the two copies related, not only the ports
  always_comb begin
    assert (gate.operation_valid   == gold.operation_valid);
    assert (gate.operation_address == gold.operation_address);
    assert (gate.operation_nibble  == gold.operation_nibble);
    assert (gate.operation_double  == gold.operation_double);
    assert (gate.entry_valid       == gold.entry_valid);
    assert (gate.head              == gold.head);
    assert (gate.tail              == gold.tail);
    assert (gate.occupancy         == gold.occupancy);
    assert (gate.freeze_request    == gold.freeze_request);
    assert (gate.sweep_allow       == gold.sweep_allow);
    assert (gate.read_valid        == gold.read_valid);
    assert (gate.read_address      == gold.read_address);
    assert (gate.read_sweep        == gold.read_sweep);
    assert (gate.read_report       == gold.read_report);
    assert (gate.read_decay        == gold.read_decay);
    assert (gate.modify_valid      == gold.modify_valid);
    assert (gate.memory_word       == gold.memory_word);
    assert (gate.modify_address    == gold.modify_address);
    assert (gate.modify_sweep      == gold.modify_sweep);
    assert (gate.modify_report     == gold.modify_report);
    assert (gate.modify_decay      == gold.modify_decay);
    assert (gate.select_newer      == gold.select_newer);
    assert (gate.select_older      == gold.select_older);
    assert (gate.select_memory     == gold.select_memory);
    assert (gate.written_valid     == gold.written_valid);
    assert (gate.written_address   == gold.written_address);
    assert (gate.newer_word        == gold.newer_word);
    assert (gate.older_word        == gold.older_word);
  end

  // A sweep ignores the increment, so the copies may disagree on it there
  always_comb begin
    assert (gate.read_sweep | (gate.read_increment == gold.read_increment));
    assert (gate.modify_sweep | (gate.modify_increment == gold.modify_increment));
  end

  // ===========================================================================
  // Reach
  // ===========================================================================

  // Cover runs show that the assumptions still allow this traffic
  always_comb begin
    cover (rst_n && gold_readout_valid);
    cover (gold.occupancy == 3'd5);
  end

`ifdef QUEUE_EMPTY_LEMMAS

  // ===========================================================================
  // Lemmas for queue_empty without reset
  // ===========================================================================

  // The mutated register loads 1 at the first rising edge of a reset, which
  // the synchronizer always gives before it releases
  always_comb begin
    if (rst_n) assert (gate.queue_empty == gold.queue_empty);
    if (!rst_n && u_reset_sync.first) assert (gate.queue_empty);
  end

  always_comb begin
    cover (!rst_n && !gate.queue_empty);
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : same_entry
    always_comb begin
      assert (gate.entry[index].address   == gold.entry[index].address);
      assert (gate.entry[index].increment == gold.entry[index].increment);
    end
  end

`endif

`ifdef ENTRY_CLOCK_LEMMAS

  // ===========================================================================
  // Lemmas for the inverted clock of entry 3
  // ===========================================================================

  localparam int EARLY = 3;

  always_comb begin
    assert (gate.queue_empty == gold.queue_empty);
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : same_entry
    if (index != EARLY) begin : other
      always_comb begin
        assert (gate.entry[index].address   == gold.entry[index].address);
        assert (gate.entry[index].increment == gold.entry[index].increment);
      end
    end
  end

  // The early entry loads at the falling edge what the original loads at the
  // next rising edge. Its content counts only while it is valid.
  logic        early_write;
  logic [8:0]  early_address;
  logic [31:0] early_increment;

  assign early_write     = gold.entry_write[EARLY];
  assign early_address   = ({9{gold.entry_write_by[0][EARLY]}} & gold.operation_address[0])
                         | ({9{gold.entry_write_by[1][EARLY]}} & gold.operation_address[1]);
  assign early_increment = ({32{gold.entry_write_by[0][EARLY]}} & gold.entry_result[0])
                         | ({32{gold.entry_write_by[1][EARLY]}} & gold.entry_result[1]);

  always_comb begin
    if (clk && gold.entry_valid[EARLY]) begin
      assert (gate.entry[EARLY].address   == gold.entry[EARLY].address);
      assert (gate.entry[EARLY].increment == gold.entry[EARLY].increment);
    end
    if (!clk && early_write) begin
      assert (gate.entry[EARLY].address   == early_address);
      assert (gate.entry[EARLY].increment == early_increment);
    end
    if (!clk && !early_write && gold.entry_valid[EARLY]) begin
      assert (gate.entry[EARLY].address   == gold.entry[EARLY].address);
      assert (gate.entry[EARLY].increment == gold.entry[EARLY].increment);
    end
  end

  always_comb begin
    cover (!clk && early_write && !gold.entry_valid[EARLY]
           && gate.entry[EARLY].address != gold.entry[EARLY].address);
    cover (!clk && early_write && gold.entry_valid[EARLY]
           && gate.entry[EARLY].increment != gold.entry[EARLY].increment);
  end

  // Queue invariants of the original. The bound on the occupancy keeps the
  // tail off the head that issues, and distinct words keep each operation to
  // one entry.
  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] value, input int count);
    rotate = value;
    for (int step = 0; step < count; step++) begin
      rotate = {rotate[QUEUE_DEPTH-2:0], rotate[QUEUE_DEPTH-1]};
    end
  endfunction

  logic [QUEUE_DEPTH-1:0] span;

  always_comb begin
    span = '0;
    for (int step = 0; step < QUEUE_DEPTH; step++) begin
      if (step < int'(gold.occupancy)) span |= rotate(gold.head, step);
    end
  end

  always_comb begin
    assert (gold.head != '0 && (gold.head & (gold.head - 1'b1)) == '0);
    assert (gold.tail == rotate(gold.head, int'(gold.occupancy)));
    assert (gold.entry_valid == span);
    assert (gold.queue_empty == (gold.occupancy == '0));
    assert (gold.freeze_request == (gold.occupancy > 3'd3));
    assert (gold.sweep_allow == (gold.occupancy < 3'd2));
    assert (gold.occupancy <= 3'd5);
    if (gold.operation_valid != '0) assert (gold.occupancy <= 3'd4);
    if (gold.operation_valid[1]) begin
      assert (gold.operation_valid[0]);
      assert (gold.operation_address[0] != gold.operation_address[1]);
    end
  end

  for (genvar first = 0; first < QUEUE_DEPTH; first++) begin : distinct
    for (genvar second = first + 1; second < QUEUE_DEPTH; second++) begin : pair
      always_comb begin
        if (gold.entry_valid[first] && gold.entry_valid[second]) begin
          assert (gold.entry[first].address != gold.entry[second].address);
        end
      end
    end
  end

`endif

endmodule
