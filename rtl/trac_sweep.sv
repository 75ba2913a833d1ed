// -----------------------------------------------------------------------------
// trac_sweep.sv
// Readout requests, gather, output buffer and clear
// -----------------------------------------------------------------------------

module trac_sweep (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rd_req_valid,
  output logic             rd_req_ready,
  input  logic             rd_req_plane,
  input  logic [10:0]      rd_req_index,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [63:0]      rd_data,
  input  logic [1:0]       decay,
  input  logic [9:0]       bank_sweep_allow,
  input  logic [9:0]       bank_readout_valid,
  input  logic [9:0][31:0] bank_readout_word,
  output logic [4:0]       sweep_go,
  output logic [8:0]       sweep_address,
  output logic             sweep_clear,
  output logic [1:0]       sweep_decay,
  output logic             clearing
);

  import trac_pkg::*;

  // Output register plus buffer entries. Six beats cover the five accepted
  // requests a full-rate stream keeps in flight and the one accepted next.
  localparam int BUFFER_DEPTH = 5;
  localparam int CREDITS      = BUFFER_DEPTH + 1;

  // ===========================================================================
  // Request decode
  // ===========================================================================

  logic             accept;
  logic [PAIRS-1:0] pin_pair;
  logic             pin_zero;

  assign accept = rd_req_valid & rd_req_ready;

  always_comb begin
    pin_pair = '0;
    if (rd_req_plane) begin
      pin_zero    = rd_req_index[10];
      pin_pair[3] = ~rd_req_index[10] & ~rd_req_index[9];
      pin_pair[4] = ~rd_req_index[10] & rd_req_index[9];
    end else begin
      pin_zero    = rd_req_index[10] & rd_req_index[9];
      pin_pair[0] = ~rd_req_index[10] & ~rd_req_index[9];
      pin_pair[1] = ~rd_req_index[10] & rd_req_index[9];
      pin_pair[2] = rd_req_index[10] & ~rd_req_index[9];
    end
  end

  // ===========================================================================
  // Request register and issue
  // ===========================================================================

  logic [PAIRS-1:0]        request_pair;
  logic                    request_zero;
  logic                    request_clear;
  logic [ADDRESS_BITS-1:0] request_address;
  logic [1:0]              issue_decay;

  logic                    skid_valid;
  logic [PAIRS-1:0]        skid_pair;
  logic                    skid_zero;
  logic [ADDRESS_BITS-1:0] skid_address;

  logic [PAIRS-1:0]        pair_allow;
  logic                    request_valid;
  logic                    clear_step;
  logic                    clear_done;
  logic                    consumed;
  logic                    request_free;
  logic                    skid_load;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : allow
    assign pair_allow[pair] = bank_sweep_allow[2*pair] & bank_sweep_allow[2*pair+1];
  end

  // Issue straight from the registers
  assign sweep_go      = request_pair & pair_allow;
  assign sweep_address = request_address;
  assign sweep_clear   = request_clear;
  assign sweep_decay   = issue_decay;

  // The clear holds every pair bit and advances once all five pairs go together.
  // A pair that went alone repeats the same clear, which writes zero again.
  assign request_valid   = request_zero | (|request_pair);
  assign clear_step      = request_clear & (&pair_allow);
  assign clear_done      = clear_step & (request_address == ADDRESS_BITS'(CLEAR_WORDS - 1));
  assign consumed        = request_clear ? clear_done : (request_zero | (|sweep_go));
  assign request_free    = ~request_valid | consumed;
  assign skid_load       = accept & ~request_free;

  // Reset leaves the clear of address 0 on every pair in the register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pair    <= '1;
      request_zero    <= 1'b0;
      request_clear   <= 1'b1;
      request_address <= '0;
    end else if (request_clear) begin
      if (clear_step) begin
        request_address <= request_address + 1'b1;
      end
      if (clear_done) begin
        request_pair  <= '0;
        request_clear <= 1'b0;
      end
    end else if (skid_valid & request_free) begin
      request_pair    <= skid_pair;
      request_zero    <= skid_zero;
      request_address <= skid_address;
    end else if (accept & request_free) begin
      request_pair    <= pin_pair;
      request_zero    <= pin_zero;
      request_address <= rd_req_index[ADDRESS_BITS-1:0];
    end else if (consumed) begin
      request_pair <= '0;
      request_zero <= 1'b0;
    end
  end

  // Decay copy, placed here to halve the route to the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_decay <= '0;
    end else begin
      issue_decay <= decay;
    end
  end

  // Skid for the request taken while the previous one starts to wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load | (skid_valid & ~request_free);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_pair    <= pin_pair;
      skid_zero    <= pin_zero;
      skid_address <= rd_req_index[ADDRESS_BITS-1:0];
    end
  end

  // ===========================================================================
  // Operations in flight and clear status
  // ===========================================================================

  logic [3:1] stage_beat;
  logic [3:1] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_beat <= '0;
      stage_last <= '0;
      clearing   <= 1'b1;
    end else begin
      stage_beat[1] <= consumed & ~request_clear;
      stage_beat[2] <= stage_beat[1];
      stage_beat[3] <= stage_beat[2];
      stage_last[1] <= clear_done;
      stage_last[2] <= stage_last[1];
      stage_last[3] <= stage_last[2];
      clearing      <= clearing & ~stage_last[3];
    end
  end

  // ===========================================================================
  // Gather
  // ===========================================================================

  logic [63:0] gathered;

  always_comb begin
    gathered = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      gathered[31:0]  |= bank_readout_word[2*pair] & {WORD_BITS{bank_readout_valid[2*pair]}};
      gathered[63:32] |= bank_readout_word[2*pair+1] & {WORD_BITS{bank_readout_valid[2*pair+1]}};
    end
  end

  // ===========================================================================
  // Output register and buffer
  // ===========================================================================

  logic [BUFFER_DEPTH-1:0][63:0] buffer_data;
  logic [2:0]                    buffer_count;
  logic [2:0]                    read_pointer;
  logic [2:0]                    write_pointer;
  logic                          arrive;
  logic                          output_free;
  logic                          buffer_empty;
  logic                          pop;
  logic                          bypass;
  logic                          push;

  assign arrive       = stage_beat[3];
  assign output_free  = ~rd_valid | rd_ready;
  assign buffer_empty = buffer_count == '0;
  assign pop          = output_free & ~buffer_empty;
  assign bypass       = output_free & buffer_empty & arrive;
  assign push         = arrive & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid      <= 1'b0;
      buffer_count  <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (output_free) begin
        rd_valid <= ~buffer_empty | arrive;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
      if (pop) begin
        read_pointer <= (read_pointer == 3'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == 3'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rd_data <= buffer_data[read_pointer];
    end else if (bypass) begin
      rd_data <= gathered;
    end
  end

  // Every arriving beat is written at the write pointer, bypassed or not. The
  // credits keep that entry free, and a bypassed beat leaves the pointer where
  // it is, so rd_ready reaches only the pointers and the output register.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : buffer
    always_ff @(posedge clk) begin
      if (arrive && write_pointer == 3'(entry)) begin
        buffer_data[entry] <= gathered;
      end
    end
  end

  // ===========================================================================
  // Request ready
  // ===========================================================================

  // Every accepted request holds one beat of the output register and buffer
  // until the compositor takes it. Ready also falls for a waiting request, so
  // only the skid can fill behind it.
  logic       deliver;
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;
  logic       clearing_next;

  assign deliver          = rd_valid & rd_ready;
  assign outstanding_next = outstanding + 3'(accept) - 3'(deliver);
  assign clearing_next    = clearing & ~stage_last[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding  <= '0;
      rd_req_ready <= 1'b0;
    end else begin
      outstanding  <= outstanding_next;
      rd_req_ready <= ~clearing_next & ~(request_valid & ~consumed) & (outstanding_next < 3'(CREDITS));
    end
  end

endmodule
