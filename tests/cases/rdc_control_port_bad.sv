// -----------------------------------------------------------------------------
// rdc_control_port_bad.sv
// The register port before its reset-crossing mend (RTL of commit 5fbe714), a
// failing input of scripts/check_reset_crossings.py (make reset-crossings):
// the core reset clears the done synchronizer, whose output reaches ctl_ack,
// ctl_rdata and the launch registers, and the control reset clears
// request_level, which reaches the launch registers' load
// -----------------------------------------------------------------------------

module trac_control_port (
  input  logic        ctl_clk,
  input  logic        ctl_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        ctl_req,
  output logic        ctl_ack,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic [31:0] ctl_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ===========================================================================
  // Control clock side
  // ===========================================================================

  logic        request_level;
  logic        done_level;
  logic        done_sync;
  logic        core_ready;
  logic        start;
  logic        finish;
  logic        launch_write;
  logic [7:0]  launch_address;
  logic [31:0] launch_wdata;
  logic [31:0] read_data;

  // Core reset seen in ctl_clk, asserted at once and released after two edges
  trac_reset_sync u_core_state_sync (
    .clk       (ctl_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_ready)
  );

  // The done synchronizer is reset with the core and not by the control reset.
  // done_sync therefore stays low from the start of a core reset until the core
  // has performed an access after it, and after a control reset the port waits
  // for the core to drop done before it starts again.
  trac_sync u_done_sync (
    .clk   (ctl_clk),
    .rst_n (core_ready),
    .d     (done_level),
    .q     (done_sync)
  );

  assign start  = ~request_level & ~ctl_ack & ctl_req & ~done_sync;
  assign finish = request_level & ~ctl_ack & done_sync;

  // A core reset clears done_sync asynchronously. The request level drops one
  // edge after ctl_ack rises, from ctl_ack, so that a reset arriving at an edge
  // cannot leave the acknowledge and the request level disagreeing.
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      request_level <= 1'b0;
      ctl_ack       <= 1'b0;
    end else begin
      request_level <= start | (request_level & ~ctl_ack);
      ctl_ack       <= finish | (ctl_ack & ctl_req);
    end
  end

  // Launch registers keep their value through a control reset, so a write the
  // core has already taken lands with its own address and data.
  always_ff @(posedge ctl_clk) begin
    if (start) begin
      launch_write   <= ctl_write;
      launch_address <= ctl_addr;
      launch_wdata   <= ctl_wdata;
    end
  end

  // Read data is held in the core while done is high
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      ctl_rdata <= '0;
    end else if (finish & ~launch_write) begin
      ctl_rdata <= read_data;
    end
  end

  // ===========================================================================
  // Core clock side
  // ===========================================================================

  logic request_sync;

  trac_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (request_level),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
      done_level   <= 1'b0;
    end else begin
      access_valid <= request_sync & ~done_level & ~access_valid;
      done_level   <= request_sync & (done_level | access_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_data <= access_rdata;
    end
  end

  // Launch registers are stable from two core edges before access_valid
  assign access_write   = launch_write;
  assign access_address = launch_address;
  assign access_wdata   = launch_wdata;

endmodule
