// -----------------------------------------------------------------------------
// trac_coordinate.sv
// Line position, columns and levels of each hit
// -----------------------------------------------------------------------------

module trac_coordinate (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                advance,
  input  logic                sample_valid,
  input  logic [3:0]          sample_flags,
  input  logic                sample_parade,
  input  logic [5:0][9:0]     wave_sample,
  input  logic [9:0]          chroma_cb,
  input  logic [9:0]          chroma_cr,
  input  logic                accumulate,
  input  logic                vector_enable,
  output logic [2:0][1:0]     segment_valid,
  output logic [2:0][5:0]     segment_column,
  output logic [2:0][1:0][6:0] segment_level,
  output logic                vector_valid,
  output logic [6:0]          vector_u,
  output logic [6:0]          vector_v
);

  import trac_pkg::*;

  localparam int FLAG_BASE = FLAG_SOL;

  // ===========================================================================
  // Stage clock
  // ===========================================================================

  logic stage_clk;

  trac_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // ===========================================================================
  // Line position
  // ===========================================================================

  // The registers hold the position of the next beat. Luma columns count
  // beats in fives and parade columns count luma columns in threes, so p / 5
  // and p / 15 need no divider. Both run in either mode, so a mode change
  // takes effect on the next beat. Luma column 192 is p = 960, where the
  // counters stop.
  logic       in_line;
  logic [2:0] luma_phase;
  logic [7:0] luma_count;
  logic [1:0] parade_phase;
  logic [5:0] parade_count;

  logic       line_start;
  logic       line_end;
  logic [2:0] beat_luma_phase;
  logic [7:0] beat_luma_column;
  logic [1:0] beat_parade_phase;
  logic [5:0] beat_parade_column;
  logic       beat_inactive;
  logic       beat_used;

  assign line_start = sample_flags[FLAG_SOL - FLAG_BASE] | sample_flags[FLAG_SOF - FLAG_BASE];
  assign line_end   = sample_flags[FLAG_EOL - FLAG_BASE] | sample_flags[FLAG_EOF - FLAG_BASE];

  assign beat_luma_phase    = line_start ? '0 : luma_phase;
  assign beat_luma_column   = line_start ? '0 : luma_count;
  assign beat_parade_phase  = line_start ? '0 : parade_phase;
  assign beat_parade_column = line_start ? '0 : parade_count;

  assign beat_inactive = beat_luma_column[7] & beat_luma_column[6];
  assign beat_used     = sample_valid & (line_start | in_line) & ~beat_inactive;

  // Position after this beat
  logic       luma_wrap;
  logic       parade_wrap;
  logic       in_line_next;
  logic [2:0] luma_phase_next;
  logic [7:0] luma_count_next;
  logic [1:0] parade_phase_next;
  logic [5:0] parade_count_next;

  assign luma_wrap   = (beat_luma_phase == 3'd4);
  assign parade_wrap = (beat_parade_phase == 2'd2);

  always_comb begin
    in_line_next      = in_line;
    luma_phase_next   = luma_phase;
    luma_count_next   = luma_count;
    parade_phase_next = parade_phase;
    parade_count_next = parade_count;

    if (sample_valid) begin
      in_line_next = (line_start | in_line) & ~line_end;
    end

    if (sample_valid && !beat_inactive) begin
      luma_phase_next = luma_wrap ? 3'd0 : beat_luma_phase + 3'd1;
      luma_count_next = beat_luma_column + 8'(luma_wrap);

      if (luma_wrap) begin
        parade_phase_next = parade_wrap ? 2'd0 : beat_parade_phase + 2'd1;
        parade_count_next = beat_parade_column + 6'(parade_wrap);
      end else begin
        parade_phase_next = beat_parade_phase;
        parade_count_next = beat_parade_column;
      end
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line      <= 1'b0;
      luma_phase   <= '0;
      luma_count   <= '0;
      parade_phase <= '0;
      parade_count <= '0;
    end else begin
      in_line      <= in_line_next;
      luma_phase   <= luma_phase_next;
      luma_count   <= luma_count_next;
      parade_phase <= parade_phase_next;
      parade_count <= parade_count_next;
    end
  end

  // ===========================================================================
  // Stage 5: hits
  // ===========================================================================

  logic       hit;
  logic [2:0] luma_segment;
  logic [2:0] hit_segment;

  assign hit = beat_used & accumulate;

  for (genvar segment = 0; segment < 3; segment++) begin : segment_select
    assign luma_segment[segment] = (beat_luma_column[7:6] == 2'(segment));
    assign hit_segment[segment]  = hit & (sample_parade | luma_segment[segment]);
  end

  // One column register serves all three segments, which always share it
  logic [5:0] column;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= '0;
      vector_valid  <= 1'b0;
    end else begin
      segment_valid[0] <= {2{hit_segment[0]}};
      segment_valid[1] <= {2{hit_segment[1]}};
      segment_valid[2] <= {2{hit_segment[2]}};
      vector_valid     <= hit & vector_enable;
    end
  end

  // Luma puts both pixels in every segment, parade puts R, G and B in segments 0 to 2
  always_ff @(posedge stage_clk) begin
    column              <= sample_parade ? beat_parade_column : beat_luma_column[5:0];
    segment_level[0][0] <= wave_sample[0][9:3];
    segment_level[0][1] <= wave_sample[1][9:3];
    segment_level[1][0] <= sample_parade ? wave_sample[2][9:3] : wave_sample[0][9:3];
    segment_level[1][1] <= sample_parade ? wave_sample[3][9:3] : wave_sample[1][9:3];
    segment_level[2][0] <= sample_parade ? wave_sample[4][9:3] : wave_sample[0][9:3];
    segment_level[2][1] <= sample_parade ? wave_sample[5][9:3] : wave_sample[1][9:3];
    vector_u            <= chroma_cb[9:3];
    vector_v            <= chroma_cr[9:3];
  end

  assign segment_column[0] = column;
  assign segment_column[1] = column;
  assign segment_column[2] = column;

endmodule
