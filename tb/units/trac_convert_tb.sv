// -----------------------------------------------------------------------------
// trac_convert_tb.sv
// Unit testbench of the colour conversion stages
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module trac_convert_tb;

  localparam int EPOCHS          = 400;
  localparam int BEATS_PER_EPOCH = 600;
  localparam int LATENCY         = 3;

  // ===========================================================================
  // Clock, reset and unit
  // ===========================================================================

  localparam string UNIT = "trac_convert";

  `include "tb/units/trac_unit_tb.svh"

  logic             advance;
  logic             beat_valid;
  logic [43:0]      beat_data;
  logic             parade;
  logic [5:0][9:0]  gain;
  logic [5:0][10:0] offset;
  logic             sample_valid;
  logic [3:0]       sample_flags;
  logic             sample_parade;
  logic [5:0][9:0]  wave_sample;
  logic [9:0]       chroma_cb;
  logic [9:0]       chroma_cr;

  trac_convert dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .advance       (advance),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .parade        (parade),
    .gain          (gain),
    .offset        (offset),
    .sample_valid  (sample_valid),
    .sample_flags  (sample_flags),
    .sample_parade (sample_parade),
    .wave_sample   (wave_sample),
    .chroma_cb     (chroma_cb),
    .chroma_cr     (chroma_cr)
  );

  // ===========================================================================
  // Reference arithmetic
  // ===========================================================================

  typedef struct packed {
    logic [3:0]      flags;
    logic            parade;
    logic [5:0][9:0] wave;
    logic [9:0]      cb;
    logic [9:0]      cr;
  } result_t;

  function automatic int gain_product(int value, int factor);
    return (value * factor + 128) >>> 8;
  endfunction

  function automatic logic [9:0] clamp(int value);
    if (value < 0) begin
      return 10'd0;
    end
    if (value > 1023) begin
      return 10'd1023;
    end
    return 10'(value);
  endfunction

  function automatic int signed_offset(logic [10:0] value);
    return int'($signed(value));
  endfunction

  function automatic result_t reference(logic [43:0] data, logic mode, logic [5:0][9:0] gains,
                                        logic [5:0][10:0] offsets);
    result_t result;
    int      luma [2];
    int      cb_signed;
    int      cr_signed;
    int      red;
    int      green;
    int      blue;

    luma[0]   = int'(data[9:0]);
    luma[1]   = int'(data[19:10]);
    cb_signed = int'(data[29:20]) - 512;
    cr_signed = int'(data[39:30]) - 512;

    for (int pixel = 0; pixel < 2; pixel++) begin
      red   = luma[pixel] + ((1577 * cr_signed + 512) >>> 10);
      green = luma[pixel] - ((188 * cb_signed + 469 * cr_signed + 512) >>> 10);
      blue  = luma[pixel] + ((1858 * cb_signed + 512) >>> 10);

      if (mode) begin
        result.wave[pixel] = clamp(gain_product(red, int'(gains[1])) + signed_offset(offsets[1]));
      end else begin
        result.wave[pixel] = clamp(gain_product(luma[pixel], int'(gains[0])) + signed_offset(offsets[0]));
      end
      result.wave[2 + pixel] = clamp(gain_product(green, int'(gains[2])) + signed_offset(offsets[2]));
      result.wave[4 + pixel] = clamp(gain_product(blue, int'(gains[3])) + signed_offset(offsets[3]));
    end

    result.cb     = clamp(gain_product(cb_signed, int'(gains[4])) + 512 + signed_offset(offsets[4]));
    result.cr     = clamp(gain_product(cr_signed, int'(gains[5])) + 512 + signed_offset(offsets[5]));
    result.flags  = data[43:40];
    result.parade = mode;
    return result;
  endfunction

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================

  function automatic logic [9:0] random_sample();
    int choice;

    choice = $urandom_range(0, 9);
    case (choice)
      0:       return 10'd0;
      1:       return 10'd1023;
      2:       return 10'(510 + $urandom_range(0, 4));
      default: return 10'($urandom_range(0, 1023));
    endcase
  endfunction

  function automatic logic [9:0] random_gain();
    int choice;

    choice = $urandom_range(0, 7);
    case (choice)
      0:       return 10'h100;
      1:       return 10'd0;
      2:       return 10'd1023;
      3:       return 10'(64 + $urandom_range(0, 255));
      default: return 10'($urandom_range(0, 1023));
    endcase
  endfunction

  function automatic logic [10:0] random_offset();
    int choice;

    choice = $urandom_range(0, 7);
    case (choice)
      0:       return 11'd0;
      1:       return 11'h400;
      2:       return 11'h3FF;
      3:       return 11'($urandom_range(0, 64) - 32);
      default: return 11'($urandom_range(0, 2047));
    endcase
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  result_t expected_queue [$];
  int      expected_edge  [$];
  int      advance_edges;
  int      checked;
  result_t held;

  function automatic result_t observed();
    result_t result;

    result.flags  = sample_flags;
    result.parade = sample_parade;
    result.wave   = wave_sample;
    result.cb     = chroma_cb;
    result.cr     = chroma_cr;
    return result;
  endfunction

  // Runs at the falling edge, after the rising edge that advanced or froze
  task automatic check_outputs(logic advanced);
    result_t want;
    int      load_edge;

    if (!advanced) begin
      if (observed() != held) begin
        $display("ERROR outputs changed while frozen");
        errors++;
      end
      return;
    end

    advance_edges++;

    if (sample_valid) begin
      if (expected_queue.size() == 0) begin
        $display("ERROR unexpected sample");
        errors++;
      end else begin
        want      = expected_queue.pop_front();
        load_edge = expected_edge.pop_front();
        if (advance_edges - load_edge != LATENCY) begin
          $display("ERROR latency %0d advancing edges", advance_edges - load_edge);
          errors++;
        end
        if (observed() != want) begin
          $display("ERROR sample mismatch: got %h want %h", observed(), want);
          errors++;
        end
        checked++;
      end
    end else if (expected_queue.size() != 0 && advance_edges - expected_edge[0] >= LATENCY) begin
      $display("ERROR sample missing");
      errors++;
    end

    held = observed();
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  logic advanced;
  int   freeze_percent;

  task automatic step(logic load_valid);
    @(negedge clk);
    advanced = advance;
    check_outputs(advanced);

    // Stage 1 stands in for the FIFO output register, so it only changes after an advancing edge
    if (advanced) begin
      beat_valid = load_valid;
      beat_data  = {4'($urandom_range(0, 15)), random_sample(), random_sample(), random_sample(), random_sample()};
      if (load_valid) begin
        expected_queue.push_back(reference(beat_data, parade, gain, offset));
        expected_edge.push_back(advance_edges);
      end
    end

    advance = ($urandom_range(0, 99) >= freeze_percent);
  endtask

  initial begin
    rst_n          = 1'b0;
    advance        = 1'b1;
    beat_valid     = 1'b0;
    beat_data      = '0;
    parade         = 1'b0;
    gain           = {6{10'h100}};
    offset         = '0;
    advance_edges  = 0;
    checked        = 0;
    errors         = 0;
    freeze_percent = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    held = observed();

    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      parade         = 1'($urandom_range(0, 1));
      freeze_percent = (epoch % 3 == 0) ? 0 : $urandom_range(5, 60);
      for (int index = 0; index < 6; index++) begin
        gain[index]   = random_gain();
        offset[index] = random_offset();
      end

      for (int beat = 0; beat < BEATS_PER_EPOCH; beat++) begin
        step($urandom_range(0, 9) != 0);
      end

      // Drain with bubbles before the settings change
      while (expected_queue.size() != 0) begin
        step(1'b0);
      end

      // A reset in mid-run must empty the stages
      if (epoch == EPOCHS / 2) begin
        step(1'b1);
        step(1'b1);
        rst_n = 1'b0;
        @(negedge clk);
        if (sample_valid) begin
          $display("ERROR sample valid during reset");
          errors++;
        end
        expected_queue.delete();
        expected_edge.delete();
        rst_n      = 1'b1;
        beat_valid = 1'b0;
        advance    = 1'b1;
        @(negedge clk);
        held = observed();
        repeat (LATENCY + 1) step(1'b0);
      end
    end

    if (checked < EPOCHS * BEATS_PER_EPOCH / 2) begin
      $display("ERROR only %0d samples checked", checked);
      errors++;
    end

    finish_unit($sformatf("%0d samples checked", checked));
  end

endmodule
