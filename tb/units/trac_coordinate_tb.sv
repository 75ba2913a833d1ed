// -----------------------------------------------------------------------------
// trac_coordinate_tb.sv
// Unit testbench of the line position and hit coordinates
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module trac_coordinate_tb;

  localparam int ACTIVE = 960;
  localparam int LINES  = 400;

  // Flag positions within sample_flags
  localparam int SOL = 0;
  localparam int EOL = 1;
  localparam int SOF = 2;
  localparam int EOF = 3;

  // Line boundaries of the random lines, none on one line in six
  localparam logic [3:0] START_CHOICE [6] = '{4'b0000, 4'b0001, 4'b0001, 4'b0001, 4'b0100, 4'b0101};
  localparam logic [3:0] END_CHOICE   [6] = '{4'b0000, 4'b0010, 4'b0010, 4'b0010, 4'b1000, 4'b1010};

  // ===========================================================================
  // Clock, reset and unit
  // ===========================================================================

  localparam string UNIT = "trac_coordinate";

  `include "tb/units/trac_unit_tb.svh"

  logic                 advance;
  logic                 sample_valid;
  logic [3:0]           sample_flags;
  logic                 sample_parade;
  logic [5:0][9:0]      wave_sample;
  logic [9:0]           chroma_cb;
  logic [9:0]           chroma_cr;
  logic                 accumulate;
  logic                 vector_enable;
  logic [2:0][1:0]      segment_valid;
  logic [2:0][5:0]      segment_column;
  logic [2:0][1:0][6:0] segment_level;
  logic                 vector_valid;
  logic [6:0]           vector_u;
  logic [6:0]           vector_v;

  trac_coordinate dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .advance        (advance),
    .sample_valid   (sample_valid),
    .sample_flags   (sample_flags),
    .sample_parade  (sample_parade),
    .wave_sample    (wave_sample),
    .chroma_cb      (chroma_cb),
    .chroma_cr      (chroma_cr),
    .accumulate     (accumulate),
    .vector_enable  (vector_enable),
    .segment_valid  (segment_valid),
    .segment_column (segment_column),
    .segment_level  (segment_level),
    .vector_valid   (vector_valid),
    .vector_u       (vector_u),
    .vector_v       (vector_v)
  );

  // ===========================================================================
  // Reference model
  // ===========================================================================

  logic                 in_line;
  int                   next_position;
  logic [2:0][1:0]      want_valid;
  logic [2:0][5:0]      want_column;
  logic [2:0][1:0][6:0] want_level;
  logic                 want_vector;
  logic [6:0]           want_u;
  logic [6:0]           want_v;

  int hits;
  int cut_beats;
  int dropped_after_reset;
  int dropped_after_end;
  int idle_hits;
  int parade_hits;
  int luma_hits;
  int last_luma_column;
  int last_parade_column;

  // Called at a rising edge that advances, with the values held at that edge
  task automatic model_edge();
    logic start;
    logic finish;
    logic used;
    logic hit;
    int   position;
    int   column;

    want_valid  = '0;
    want_vector = 1'b0;
    if (!sample_valid) begin
      return;
    end

    start    = sample_flags[SOL] | sample_flags[SOF];
    finish   = sample_flags[EOL] | sample_flags[EOF];
    position = start ? 0 : next_position;
    used     = (start || in_line) && position < ACTIVE;
    hit      = used && accumulate;

    if (!start && !in_line) begin
      dropped_after_end++;
    end
    if ((start || in_line) && position >= ACTIVE) begin
      cut_beats++;
    end
    if (used && !accumulate) begin
      idle_hits++;
    end

    if (hit) begin
      hits++;
      if (sample_parade) begin
        column = position / 15;
        parade_hits++;
        last_parade_column = (column > last_parade_column) ? column : last_parade_column;
        for (int segment = 0; segment < 3; segment++) begin
          want_valid[segment]    = 2'b11;
          want_column[segment]   = 6'(column);
          want_level[segment][0] = wave_sample[2 * segment][9:3];
          want_level[segment][1] = wave_sample[2 * segment + 1][9:3];
        end
      end else begin
        column = position / 5;
        luma_hits++;
        last_luma_column = (column > last_luma_column) ? column : last_luma_column;
        want_valid[column / 64]    = 2'b11;
        want_column[column / 64]   = 6'(column % 64);
        want_level[column / 64][0] = wave_sample[0][9:3];
        want_level[column / 64][1] = wave_sample[1][9:3];
      end
      want_vector = vector_enable;
      want_u      = chroma_cb[9:3];
      want_v      = chroma_cr[9:3];
    end

    in_line       = (start || in_line) && !finish;
    next_position = position + 1;
  endtask

  task automatic compare();
    if (segment_valid !== want_valid) begin
      $display("ERROR segment valid %b, expected %b", segment_valid, want_valid);
      errors++;
    end
    for (int segment = 0; segment < 3; segment++) begin
      if (want_valid[segment] != 2'b00) begin
        if (segment_column[segment] !== want_column[segment] || segment_level[segment] !== want_level[segment]) begin
          $display("ERROR segment %0d column %0d levels %h, expected %0d %h", segment, segment_column[segment],
                   segment_level[segment], want_column[segment], want_level[segment]);
          errors++;
        end
      end
    end
    if (vector_valid !== want_vector || (want_vector && (vector_u !== want_u || vector_v !== want_v))) begin
      $display("ERROR vector %b %h %h, expected %b %h %h", vector_valid, vector_u, vector_v, want_vector, want_u,
               want_v);
      errors++;
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int freeze_percent;
  int bubble_percent;

  // One beat into stage 4, held there through any frozen clocks
  task automatic send(logic [3:0] flags);
    sample_valid = ($urandom_range(0, 99) >= bubble_percent);
    sample_flags = flags;
    for (int index = 0; index < 6; index++) begin
      wave_sample[index] = 10'($urandom_range(0, 1023));
    end
    chroma_cb = 10'($urandom_range(0, 1023));
    chroma_cr = 10'($urandom_range(0, 1023));

    forever begin
      advance = ($urandom_range(0, 99) >= freeze_percent);
      if ($urandom_range(0, 99) < 2) begin
        accumulate = ~accumulate;
      end
      if ($urandom_range(0, 99) < 2) begin
        vector_enable = ~vector_enable;
      end
      @(posedge clk);
      if (advance) begin
        model_edge();
      end
      @(negedge clk);
      compare();
      if (advance) begin
        break;
      end
    end
  endtask

  // A line of the given length with optional start and end flags
  task automatic line(int length, logic [3:0] first_flags, logic [3:0] last_flags);
    for (int beat = 0; beat < length; beat++) begin
      logic [3:0] flags;

      flags = '0;
      if (beat == 0) begin
        flags = flags | first_flags;
      end
      if (beat == length - 1) begin
        flags = flags | last_flags;
      end
      send(flags);
    end
  endtask

  task automatic blanking(int length);
    repeat (length) send(4'b0000);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    @(negedge clk);
    in_line    = 1'b0;
    want_valid = '0;
    want_vector = 1'b0;
    compare();
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin
    rst_n              = 1'b0;
    advance            = 1'b1;
    sample_valid       = 1'b0;
    sample_flags       = '0;
    sample_parade      = 1'b0;
    wave_sample        = '0;
    chroma_cb          = '0;
    chroma_cr          = '0;
    accumulate         = 1'b1;
    vector_enable      = 1'b1;
    in_line            = 1'b0;
    next_position      = 0;
    want_valid         = '0;
    want_vector        = 1'b0;
    errors             = 0;
    hits               = 0;
    cut_beats          = 0;
    dropped_after_reset = 0;
    dropped_after_end  = 0;
    idle_hits          = 0;
    parade_hits        = 0;
    luma_hits          = 0;
    last_luma_column   = 0;
    last_parade_column = 0;
    freeze_percent     = 0;
    bubble_percent     = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // After reset nothing is used until a start flag, even in mid-line
    blanking(20);
    line(300, 4'b0000, 4'b0010);
    dropped_after_reset = dropped_after_end;

    // Full lines in each mode, then a long one cut at the active width
    sample_parade = 1'b0;
    line(ACTIVE, 4'b0001, 4'b0010);
    sample_parade = 1'b1;
    line(ACTIVE, 4'b0100, 4'b1000);
    blanking(10);
    sample_parade = 1'b0;
    line(ACTIVE + 100, 4'b0001, 4'b0000);
    sample_parade = 1'b1;
    line(ACTIVE + 100, 4'b0100, 4'b0000);

    for (int count = 0; count < LINES; count++) begin
      int         length;
      logic [3:0] first_flags;
      logic [3:0] last_flags;

      freeze_percent = (count % 4 == 0) ? 0 : $urandom_range(0, 50);
      bubble_percent = (count % 3 == 0) ? 0 : $urandom_range(0, 30);
      length         = $urandom_range(0, 3) == 0 ? $urandom_range(1, 80) : $urandom_range(900, 1100);
      first_flags    = START_CHOICE[$urandom_range(0, 5)];
      last_flags     = END_CHOICE[$urandom_range(0, 5)];

      if ($urandom_range(0, 4) == 0) begin
        sample_parade = ~sample_parade;
      end

      // Flags on odd beats inside the line, and a core reset in mid-line
      if ($urandom_range(0, 19) == 0) begin
        line(length / 2, first_flags, 4'($urandom_range(0, 15)));
        core_reset();
        line(length / 2, 4'b0000, last_flags);
      end else begin
        line(length, first_flags, last_flags);
      end

      blanking($urandom_range(0, 30));
    end

    if (dropped_after_reset < 300 || cut_beats < 1000 || dropped_after_end < 1000 || idle_hits < 100 ||
        last_luma_column != 191 || last_parade_column != 63 || parade_hits < 10000 || luma_hits < 10000) begin
      $display("ERROR weak run: %0d after reset, %0d cut, %0d after end, %0d idle, columns %0d %0d, hits %0d %0d",
               dropped_after_reset, cut_beats, dropped_after_end, idle_hits, last_luma_column,
               last_parade_column, luma_hits, parade_hits);
      errors++;
    end

    finish_unit($sformatf("%0d hit beats, %0d beats past the active width", hits, cut_beats));
  end

endmodule
