// -----------------------------------------------------------------------------
// trac_control_port.sv
// Register port handshake and clock crossing
// -----------------------------------------------------------------------------

module trac_control_port (
  input  logic        ctl_clk,
  // ctl_reset_n clears the port's outputs at once and is sampled by port_run
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ctl_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_clk,
  input  logic        core_reset_n,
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
  //
  // Every input of the front end's decisions (start, finish and the loads of
  // the launch registers and ctl_rdata) changes only at ctl_clk edges. The
  // state that decides (request_state, ack_state, port_run, done_sync) is held
  // in flops without an asynchronous reset. The control reset reaches it
  // through port_run, which samples ctl_reset_n at two edges, on assertion as
  // well as on release. The core reset reaches it only as the fall of the
  // core's done level through the done synchronizer. The flops that the
  // control reset clears at once (request_level, ctl_ack, ctl_rdata) feed only
  // the core's request synchronizer and the ports.

  logic [1:0]  port_run;
  logic        port_up;
  logic        request_state;
  logic        ack_state;
  logic        request_next;
  logic        ack_next;
  logic        request_level;
  logic        done_level;
  logic        done_first;
  logic        done_sync;
  logic        start;
  logic        finish;
  logic        launch_write;
  logic [7:0]  launch_address;
  logic [31:0] launch_wdata;
  logic [31:0] read_data;

  // Control reset seen in ctl_clk: the port stops two edges after ctl_reset_n
  // falls and starts again two edges after it rises
  always_ff @(posedge ctl_clk) begin
    port_run <= {port_run[0], ctl_reset_n};
  end

  assign port_up = port_run[1];

  // Done synchronizer without reset. A core reset clears done_level at once,
  // and done_sync follows it at ctl_clk edges.
  always_ff @(posedge ctl_clk) begin
    done_first <= done_level;
    done_sync  <= done_first;
  end

  assign start        = port_up & ~request_state & ~ack_state & ctl_req & ~done_sync;
  assign finish       = request_state & ~ack_state & done_sync;
  assign request_next = port_up & (start | (request_state & ~ack_state & ~done_sync));
  assign ack_next     = port_up & (finish | (ack_state & ctl_req));

  always_ff @(posedge ctl_clk) begin
    request_state <= request_next;
    ack_state     <= ack_next;
  end

  // Copies of the state for the core and the master, low at once in a
  // control reset. The request level drops at the edge at which ctl_ack rises.
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      request_level <= 1'b0;
      ctl_ack       <= 1'b0;
    end else begin
      request_level <= request_next;
      ctl_ack       <= ack_next;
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
