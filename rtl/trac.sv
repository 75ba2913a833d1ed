// -----------------------------------------------------------------------------
// trac.sv
// Trace accumulator top level
// -----------------------------------------------------------------------------

module trac #(
  parameter int QUEUE_DEPTH = 7
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        pix_valid,
  input  logic [43:0] pix_data,

  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic        rd_req_plane,
  input  logic [10:0] rd_req_index,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,

  input  logic        ctl_req,
  output logic        ctl_ack,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic [31:0] ctl_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import trac_pkg::*;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic ctl_reset_n;

  trac_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  trac_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctl_reset_n)
  );

  // ===========================================================================
  // Register port and register file
  // ===========================================================================

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic                             enable;
  logic                             parade;
  logic                             vector_enable;
  logic [1:0]                       decay;
  logic [COMPONENTS-1:0][9:0]       gain;
  logic [COMPONENTS-1:0][10:0]      offset;
  logic                             dropped_clear;
  logic                             peak_clear;
  logic [31:0]                      dropped_count;
  logic [5:0]                       fifo_peak;
  logic                             clearing;
  logic                             freeze;

  trac_control_port u_control_port (
    .ctl_clk        (ctl_clk),
    .ctl_reset_n    (ctl_reset_n),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .ctl_req        (ctl_req),
    .ctl_ack        (ctl_ack),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_rdata      (ctl_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  trac_registers u_registers (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .clearing       (clearing),
    .frozen         (freeze),
    .dropped_count  (dropped_count),
    .fifo_peak      (fifo_peak),
    .enable         (enable),
    .parade         (parade),
    .vector_enable  (vector_enable),
    .decay          (decay),
    .gain           (gain),
    .offset         (offset),
    .dropped_clear  (dropped_clear),
    .peak_clear     (peak_clear)
  );

  // ===========================================================================
  // Front pipeline
  // ===========================================================================

  logic advance;

  // Stage 1: FIFO output
  logic        beat_valid;
  logic [43:0] beat_data;

  trac_input u_input (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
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

  // Stages 2 to 4: matrix, gain, offset and clamp
  logic                       sample_valid;
  logic [3:0]                 sample_flags;
  logic                       sample_parade;
  logic [5:0][9:0]            wave_sample;
  logic [9:0]                 chroma_cb;
  logic [9:0]                 chroma_cr;

  trac_convert u_convert (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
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

  // Stage 5: columns and levels
  logic                             accumulate;
  logic [SEGMENTS-1:0][1:0]         segment_valid;
  logic [SEGMENTS-1:0][5:0]         segment_column;
  logic [SEGMENTS-1:0][1:0][6:0]    segment_level;
  logic                             vector_valid;
  logic [6:0]                       vector_u;
  logic [6:0]                       vector_v;

  assign accumulate = enable & ~clearing;

  trac_coordinate u_coordinate (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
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

  // Stage 6: launch register and hit bus
  logic [BANKS-1:0]                          bank_freeze_request;
  logic [BANKS-1:0][1:0]                     bank_hit_valid;
  logic [BANKS-1:0][1:0][ADDRESS_BITS-1:0]   bank_hit_address;
  logic [BANKS-1:0][1:0][2:0]                bank_hit_nibble;

  trac_router u_router (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .segment_valid       (segment_valid),
    .segment_column      (segment_column),
    .segment_level       (segment_level),
    .vector_valid        (vector_valid),
    .vector_u            (vector_u),
    .vector_v            (vector_v),
    .bank_freeze_request (bank_freeze_request),
    .freeze              (freeze),
    .advance             (advance),
    .bank_hit_valid      (bank_hit_valid),
    .bank_hit_address    (bank_hit_address),
    .bank_hit_nibble     (bank_hit_nibble)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [PAIRS-1:0]                    sweep_go;
  logic [ADDRESS_BITS-1:0]             sweep_address;
  logic                                sweep_clear;
  logic [1:0]                          sweep_decay;
  logic [BANKS-1:0]                    bank_sweep_allow;
  logic [BANKS-1:0]                    bank_readout_valid;
  logic [BANKS-1:0][WORD_BITS-1:0]     bank_readout_word;

  for (genvar index = 0; index < BANKS; index++) begin : bank
    trac_bank #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .test_enable    (scan_en),
      .freeze         (freeze),
      .hit_valid      (bank_hit_valid[index]),
      .hit_address    (bank_hit_address[index]),
      .hit_nibble     (bank_hit_nibble[index]),
      .sweep_go       (sweep_go[index / 2]),
      .sweep_address  (sweep_address),
      .sweep_clear    (sweep_clear),
      .sweep_decay    (sweep_decay),
      .freeze_request (bank_freeze_request[index]),
      .sweep_allow    (bank_sweep_allow[index]),
      .readout_valid  (bank_readout_valid[index]),
      .readout_word   (bank_readout_word[index])
    );
  end

  // ===========================================================================
  // Sweep unit
  // ===========================================================================

  trac_sweep u_sweep (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_plane       (rd_req_plane),
    .rd_req_index       (rd_req_index),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_data            (rd_data),
    .decay              (decay),
    .bank_sweep_allow   (bank_sweep_allow),
    .bank_readout_valid (bank_readout_valid),
    .bank_readout_word  (bank_readout_word),
    .sweep_go           (sweep_go),
    .sweep_address      (sweep_address),
    .sweep_clear        (sweep_clear),
    .sweep_decay        (sweep_decay),
    .clearing           (clearing)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched after placement, which rewires these outputs
  assign scan_out = '0;

endmodule
