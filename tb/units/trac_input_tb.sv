// -----------------------------------------------------------------------------
// trac_input_tb.sv
// Unit testbench of the pixel input and FIFO
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module trac_input_tb;

  localparam int DEPTH      = 32;
  localparam int SOL        = 40;
  localparam int EOL        = 41;
  localparam int SOF        = 42;
  localparam int EOF        = 43;
  localparam int RANDOM_RUN = 200000;

  // ===========================================================================
  // Clock, reset and unit
  // ===========================================================================

  localparam string UNIT = "trac_input";

  `include "tb/units/trac_unit_tb.svh"

  logic        clearing;
  logic        pix_valid;
  logic [43:0] pix_data;
  logic        advance;
  logic        beat_valid;
  logic [43:0] beat_data;
  logic        dropped_clear;
  logic        peak_clear;
  logic [31:0] dropped_count;
  logic [5:0]  fifo_peak;

  trac_input dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .clearing      (clearing),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .advance       (advance),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .dropped_clear (dropped_clear),
    .peak_clear    (peak_clear),
    .dropped_count (dropped_count),
    .fifo_peak     (fifo_peak)
  );

  // ===========================================================================
  // Reference model, stepped once per rising edge
  // ===========================================================================

  logic [43:0] queue [$];
  logic        pin_valid;
  logic [43:0] pin_data;
  logic        kept_sol;
  logic        kept_sof;
  logic        stage_valid;
  logic [43:0] stage_data;
  int unsigned dropped;
  int          peak;
  int          drops_seen;
  int          carried_starts;
  int          full_reads;

  task automatic model_reset();
    queue.delete();
    pin_valid   = 1'b0;
    kept_sol    = 1'b0;
    kept_sof    = 1'b0;
    stage_valid = 1'b0;
    dropped     = 0;
    peak        = 0;
  endtask

  // Inputs are the values held at the rising edge just passed
  task automatic model_edge(logic in_valid, logic [43:0] in_data);
    int   occupancy;
    logic offered;
    logic drop;

    occupancy = queue.size();
    offered   = pin_valid & ~clearing;
    drop      = offered && (occupancy == DEPTH);

    if (advance) begin
      stage_valid = (occupancy != 0);
      if (occupancy != 0) begin
        stage_data = queue.pop_front();
        if (occupancy == DEPTH) begin
          full_reads++;
        end
      end
    end

    if (offered && !drop) begin
      logic [43:0] entry;

      entry      = pin_data;
      entry[SOL] = entry[SOL] | kept_sol;
      entry[SOF] = entry[SOF] | kept_sof;
      if ((kept_sol && !pin_data[SOL]) || (kept_sof && !pin_data[SOF])) begin
        carried_starts++;
      end
      kept_sol = 1'b0;
      kept_sof = 1'b0;
      queue.push_back(entry);
    end

    if (drop) begin
      kept_sol = kept_sol | pin_data[SOL];
      kept_sof = kept_sof | pin_data[SOF];
      drops_seen++;
    end

    if (dropped_clear) begin
      dropped = drop ? 1 : 0;
    end else if (drop && dropped != 32'hFFFF_FFFF) begin
      dropped++;
    end

    if (peak_clear || occupancy > peak) begin
      peak = occupancy;
    end

    pin_valid = in_valid;
    pin_data  = in_data;
  endtask

  task automatic compare(string where);
    if (beat_valid !== stage_valid || (stage_valid && beat_data !== stage_data)) begin
      $display("ERROR %s: stage 1 valid %b data %h, expected %b %h", where, beat_valid, beat_data,
               stage_valid, stage_data);
      errors++;
    end
    if (dropped_count !== dropped) begin
      $display("ERROR %s: dropped %0d, expected %0d", where, dropped_count, dropped);
      errors++;
    end
    if (fifo_peak !== 6'(peak)) begin
      $display("ERROR %s: peak %0d, expected %0d", where, fifo_peak, peak);
      errors++;
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int sequence_number;

  function automatic logic [43:0] make_beat(logic [3:0] flags);
    sequence_number++;
    return {flags, 8'h00, 32'(sequence_number)};
  endfunction

  // One clock: drive at the falling edge, step the model at the rising edge
  task automatic cycle(logic valid, logic [43:0] data, logic run, string where = "random");
    pix_valid = valid;
    pix_data  = data;
    advance   = run;
    @(posedge clk);
    model_edge(valid, data);
    @(negedge clk);
    compare(where);
    dropped_clear = 1'b0;
    peak_clear    = 1'b0;
  endtask

  task automatic wait_output(int limit, output logic [43:0] data);
    for (int count = 0; count < limit; count++) begin
      cycle(1'b0, '0, 1'b1, "drain");
      if (beat_valid) begin
        data = beat_data;
        return;
      end
    end
    $display("ERROR no beat left the FIFO");
    errors++;
    data = '0;
  endtask

  task automatic drain();
    repeat (DEPTH + 4) cycle(1'b0, '0, 1'b1, "drain");
  endtask

  task automatic fill();
    repeat (DEPTH + 1) cycle(1'b1, make_beat(4'b0000), 1'b0, "fill");
  endtask

  // ===========================================================================
  // Directed cases
  // ===========================================================================

  task automatic directed_flags();
    logic [43:0] data;

    // Dropped EOL and SOL: only SOL reaches the next accepted beat
    fill();
    cycle(1'b1, make_beat(4'b0010), 1'b0, "flags");
    cycle(1'b1, make_beat(4'b0001), 1'b0, "flags");
    cycle(1'b1, make_beat(4'b0000), 1'b0, "flags");
    drain();
    cycle(1'b1, make_beat(4'b0000), 1'b1, "flags");
    wait_output(8, data);
    if (data[43:40] != 4'b0001) begin
      $display("ERROR flags after dropped EOL and SOL: %b", data[43:40]);
      errors++;
    end

    // Dropped EOF and SOF
    fill();
    cycle(1'b1, make_beat(4'b1000), 1'b0, "flags");
    cycle(1'b1, make_beat(4'b0100), 1'b0, "flags");
    drain();
    cycle(1'b1, make_beat(4'b0010), 1'b1, "flags");
    wait_output(8, data);
    if (data[43:40] != 4'b0110) begin
      $display("ERROR flags after dropped EOF and SOF: %b", data[43:40]);
      errors++;
    end

    // The kept flag is used once
    cycle(1'b1, make_beat(4'b0000), 1'b1, "flags");
    wait_output(8, data);
    if (data[43:40] != 4'b0000) begin
      $display("ERROR start flag applied twice: %b", data[43:40]);
      errors++;
    end
  endtask

  task automatic directed_counts();
    logic [31:0] previous;

    // Clear in the clock of a drop leaves one
    fill();
    cycle(1'b1, make_beat(4'b0000), 1'b0, "count");
    if (dropped_count < 2) begin
      $display("ERROR no drops at a full FIFO");
      errors++;
    end
    dropped_clear = 1'b1;
    cycle(1'b1, make_beat(4'b0000), 1'b0, "count");
    cycle(1'b1, make_beat(4'b0000), 1'b0, "count");
    if (dropped_count != 2) begin
      $display("ERROR count after clear with drop: %0d", dropped_count);
      errors++;
    end

    // Reads in the same clock do not make room
    previous = dropped_count;
    cycle(1'b1, make_beat(4'b0000), 1'b1, "count");
    if (dropped_count != previous + 1) begin
      $display("ERROR a read made room for a beat in the same clock");
      errors++;
    end
    drain();

    if (fifo_peak != 6'(DEPTH)) begin
      $display("ERROR peak %0d after a full FIFO", fifo_peak);
      errors++;
    end
    peak_clear = 1'b1;
    cycle(1'b0, '0, 1'b1, "peak");
    if (fifo_peak != 0) begin
      $display("ERROR peak %0d after clear", fifo_peak);
      errors++;
    end
    dropped_clear = 1'b1;
    cycle(1'b0, '0, 1'b1, "count");

    // Saturation at all ones
    dropped = 32'hFFFF_FFFD;
    force dut.dropped_count = 32'hFFFF_FFFD;
    cycle(1'b0, '0, 1'b1, "saturate");
    release dut.dropped_count;
    fill();
    repeat (4) cycle(1'b1, make_beat(4'b0000), 1'b0, "saturate");
    if (dropped_count != 32'hFFFF_FFFF) begin
      $display("ERROR count did not saturate: %h", dropped_count);
      errors++;
    end
    dropped_clear = 1'b1;
    cycle(1'b0, '0, 1'b1, "saturate");
    drain();
  endtask

  task automatic directed_clearing();
    logic [43:0] data;
    logic [31:0] previous;

    // Beats during the clear are neither kept, counted nor flagged
    fill();
    previous   = dropped_count;
    clearing = 1'b1;
    cycle(1'b1, make_beat(4'b0101), 1'b0, "clearing");
    cycle(1'b1, make_beat(4'b0101), 1'b1, "clearing");
    drain();
    repeat (4) cycle(1'b1, make_beat(4'b0101), 1'b1, "clearing");
    clearing = 1'b0;
    cycle(1'b0, '0, 1'b1, "clearing");
    if (dropped_count != previous) begin
      $display("ERROR beats counted during the clear");
      errors++;
    end
    if (beat_valid) begin
      $display("ERROR beat accepted during the clear");
      errors++;
    end
    cycle(1'b1, make_beat(4'b0000), 1'b1, "clearing");
    wait_output(8, data);
    if (data[43:40] != 4'b0000) begin
      $display("ERROR flags kept from the clear: %b", data[43:40]);
      errors++;
    end
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin
    rst_n           = 1'b0;
    clearing        = 1'b0;
    pix_valid       = 1'b0;
    pix_data        = '0;
    advance         = 1'b1;
    dropped_clear   = 1'b0;
    peak_clear      = 1'b0;
    errors          = 0;
    drops_seen      = 0;
    carried_starts  = 0;
    full_reads      = 0;
    sequence_number = 0;
    model_reset();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    compare("reset");

    directed_flags();
    directed_counts();
    directed_clearing();

    // Random traffic with bursts of freeze, flags, clears and a reset
    begin
      int freeze_left;
      int clear_left;

      freeze_left = 0;
      clear_left  = 0;
      for (int count = 0; count < RANDOM_RUN; count++) begin
        logic [3:0] flags;

        if (freeze_left == 0 && $urandom_range(0, 99) < 3) begin
          freeze_left = $urandom_range(1, 80);
        end
        if (clear_left == 0 && $urandom_range(0, 9999) < 5) begin
          clear_left = $urandom_range(1, 40);
        end
        clearing = (clear_left != 0);

        flags = '0;
        for (int flag = 0; flag < 4; flag++) begin
          flags[flag] = ($urandom_range(0, 99) < 8);
        end
        dropped_clear = ($urandom_range(0, 999) < 2);
        peak_clear    = ($urandom_range(0, 999) < 2);

        cycle($urandom_range(0, 99) < 90, make_beat(flags), freeze_left == 0 && $urandom_range(0, 99) < 92);

        if (freeze_left != 0) begin
          freeze_left--;
        end
        if (clear_left != 0) begin
          clear_left--;
        end

        if (count == RANDOM_RUN / 2) begin
          rst_n = 1'b0;
          @(negedge clk);
          model_reset();
          compare("reset");
          rst_n = 1'b1;
        end
      end
    end

    if (drops_seen < 1000 || carried_starts < 50 || full_reads < 100) begin
      $display("ERROR weak run: %0d drops, %0d carried start flags, %0d reads of a full FIFO",
               drops_seen, carried_starts, full_reads);
      errors++;
    end

    finish_unit($sformatf("%0d drops, %0d carried start flags", drops_seen, carried_starts));
  end

endmodule
