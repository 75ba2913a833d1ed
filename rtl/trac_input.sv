// -----------------------------------------------------------------------------
// trac_input.sv
// Pixel input register, FIFO and drop counter
// -----------------------------------------------------------------------------

module trac_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clearing,
  input  logic        pix_valid,
  input  logic [43:0] pix_data,
  input  logic        advance,
  output logic        beat_valid,
  output logic [43:0] beat_data,
  input  logic        dropped_clear,
  input  logic        peak_clear,
  output logic [31:0] dropped_count,
  output logic [5:0]  fifo_peak
);

  import trac_pkg::*;

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  // ===========================================================================
  // Input register
  // ===========================================================================

  // Nothing may sit between the pins and these flops, because the pixel bus
  // arrives 4.85 ns into the cycle.
  logic                 pin_valid;
  logic [BEAT_BITS-1:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_data;
  end

  // ===========================================================================
  // Accept or drop
  // ===========================================================================

  logic [POINTER_BITS:0] occupancy;
  logic                  full;
  logic                  filled;
  logic                  offered;
  logic                  write;
  logic                  drop;
  logic                  read;

  // A beat that finds 32 entries is dropped even if one leaves in the same clock
  assign full    = occupancy[POINTER_BITS];
  assign filled  = (occupancy != '0);
  assign offered = pin_valid & ~clearing;
  assign write   = offered & ~full;
  assign drop    = offered & full;
  assign read    = advance & filled;

  // Start flags of dropped beats go to the next accepted beat, so the line
  // position restarts. End flags of dropped beats are discarded.
  logic                 kept_sol;
  logic                 kept_sof;
  logic [BEAT_BITS-1:0] entry_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_sol <= 1'b0;
      kept_sof <= 1'b0;
    end else if (drop) begin
      kept_sol <= kept_sol | pin_data[FLAG_SOL];
      kept_sof <= kept_sof | pin_data[FLAG_SOF];
    end else if (write) begin
      kept_sol <= 1'b0;
      kept_sof <= 1'b0;
    end
  end

  always_comb begin
    entry_data           = pin_data;
    entry_data[FLAG_SOL] = pin_data[FLAG_SOL] | kept_sol;
    entry_data[FLAG_SOF] = pin_data[FLAG_SOF] | kept_sof;
  end

  // ===========================================================================
  // FIFO entries
  // ===========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FIFO_DEPTH-1:0]   entry_write;
  logic [FIFO_DEPTH-1:0]   entry_clk;
  logic [BEAT_BITS-1:0]    entry [FIFO_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write);
      occupancy     <= occupancy + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
    end
  end

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : fifo_entry
    logic [BEAT_BITS-1:0] stored;

    assign entry_write[index] = write & (write_pointer == POINTER_BITS'(index));

    trac_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= entry_data;
    end

    assign entry[index] = stored;
  end

  // ===========================================================================
  // Stage 1 output register
  // ===========================================================================

  logic stage_clk;

  trac_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      read_pointer <= '0;
    end else begin
      beat_valid   <= filled;
      read_pointer <= read_pointer + POINTER_BITS'(filled);
    end
  end

  always_ff @(posedge stage_clk) begin
    beat_data <= entry[read_pointer];
  end

  // ===========================================================================
  // Drop counter and occupancy peak
  // ===========================================================================

  // The count saturates at all ones. A drop in the clock of a clearing write
  // is counted after the clear, so the count ends at one.
  logic        count_clk;
  logic        count_enable;
  logic [31:0] count_next;

  assign count_enable = dropped_clear | (drop & ~(&dropped_count));
  assign count_next   = dropped_clear ? 32'(drop) : dropped_count + 32'd1;

  trac_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= count_next;
    end
  end

  // A clear restarts the peak from the occupancy of that clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_peak <= '0;
    end else if (peak_clear || (occupancy > fifo_peak)) begin
      fifo_peak <= occupancy;
    end
  end

endmodule
