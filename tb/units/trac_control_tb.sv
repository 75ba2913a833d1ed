// -----------------------------------------------------------------------------
// trac_control_tb.sv
// Unit testbench of the register port and file
// -----------------------------------------------------------------------------

module trac_control_tb;

  import trac_pkg::*;

  localparam real        CTL_HALF     = 20.003;
  localparam real        CTL_PERIOD   = 2.0 * CTL_HALF;
  localparam real        RESET_LENGTH = 160.0;
  // The shortest resets that the port needs: a control reset must be seen at
  // one ctl_clk edge; a core reset must outlast the two ctl_clk edges at which
  // a done level from before it may still raise ctl_ack, less the core's release
  localparam real        RESET_SHORT       = 25.0;
  localparam real        RESET_SHORT_CORE  = 100.0;
  localparam int         TIMEOUT      = 40;
  localparam logic [7:0] TARGET       = 8'h0A;
  localparam logic [7:0] OTHER        = 8'h13;

  // ===========================================================================
  // Clocks, resets and units
  // ===========================================================================

  logic core_clk   = 1'b0;
  logic ctl_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n  = 1'b1;
  logic scan_mode  = 1'b0;
  logic core_reset_n;
  logic ctl_reset_n;
  real  core_half  = 6.06;

  always #(core_half) core_clk = ~core_clk;

  initial begin
    #(3.7);
    forever #(CTL_HALF) ctl_clk = ~ctl_clk;
  end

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

  logic                        ctl_req   = 1'b0;
  logic                        ctl_ack;
  logic                        ctl_write = 1'b0;
  logic [7:0]                  ctl_addr  = '0;
  logic [31:0]                 ctl_wdata = '0;
  logic [31:0]                 ctl_rdata;
  logic                        access_valid;
  logic                        access_write;
  logic [7:0]                  access_address;
  logic [31:0]                 access_wdata;
  logic [31:0]                 access_rdata;
  logic                        clearing      = 1'b0;
  logic                        frozen        = 1'b0;
  logic [31:0]                 dropped_count = '0;
  logic [5:0]                  fifo_peak     = '0;
  logic                        enable;
  logic                        parade;
  logic                        vector_enable;
  logic [1:0]                  decay;
  logic [COMPONENTS-1:0][9:0]  gain;
  logic [COMPONENTS-1:0][10:0] offset;
  logic                        dropped_clear;
  logic                        peak_clear;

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
    .frozen         (frozen),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  // ===========================================================================
  // Register model
  // ===========================================================================

  logic [5:0]  model_control;
  logic [9:0]  model_gain   [COMPONENTS];
  logic [10:0] model_offset [COMPONENTS];

  function automatic void model_reset();
    model_control = '0;
    for (int component = 0; component < COMPONENTS; component++) begin
      model_gain[component]   = 10'h100;
      model_offset[component] = '0;
    end
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    logic [31:0] data;
    data = '0;
    case (address)
      8'h00:          data[5:0]  = model_control & 6'h37;
      8'h01:          data[1:0]  = {frozen, clearing};
      8'h02:          data       = dropped_count;
      8'h03:          data[5:0]  = fifo_peak;
      8'h04:          data       = 32'h5452_4143;
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D:
                      data[9:0]  = model_gain[3'(address - 8'h08)];
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15:
                      data[10:0] = model_offset[3'(address - 8'h10)];
      default:        data       = '0;
    endcase
    return data;
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      8'h00:                                    model_control = data[5:0] & 6'h37;
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D: model_gain[3'(address - 8'h08)] = data[9:0];
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: model_offset[3'(address - 8'h10)] = data[10:0];
      default:                                  ;
    endcase
  endfunction

  // ===========================================================================
  // Core monitor
  // ===========================================================================

  // Accesses performed by the core, with the data a read returns
  realtime     perform_time    [$];
  bit          perform_write   [$];
  logic [7:0]  perform_address [$];
  logic [31:0] perform_wdata   [$];
  logic [31:0] perform_rdata   [$];

  bit      status_random  = 1'b1;
  int      dropped_pulses = 0;
  int      peak_pulses    = 0;
  realtime core_release   = 0.0;

  initial begin
    model_reset();
  end

  always @(negedge core_reset_n) begin
    model_reset();
  end

  always @(posedge core_reset_n) begin
    core_release = $realtime;
  end

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if ({decay, 1'b0, vector_enable, parade, enable} !== (model_control & 6'h37)) begin
        fail("CONTROL outputs differ from the register model");
      end
      for (int component = 0; component < COMPONENTS; component++) begin
        if (gain[component] !== model_gain[component] || offset[component] !== model_offset[component]) begin
          fail($sformatf("gain or offset %0d differs from the register model", component));
        end
      end
      if (dropped_clear !== (access_valid && access_write && access_address == 8'h02)) begin
        fail("dropped_clear is not the write pulse");
      end
      if (peak_clear !== (access_valid && access_write && access_address == 8'h03)) begin
        fail("peak_clear is not the write pulse");
      end
      dropped_pulses += int'(dropped_clear);
      peak_pulses    += int'(peak_clear);
      if (access_valid) begin
        if (access_rdata !== model_read(access_address)) begin
          fail($sformatf("read mux at %h gives %h", access_address, access_rdata));
        end
        perform_time.push_back($realtime);
        perform_write.push_back(access_write);
        perform_address.push_back(access_address);
        perform_wdata.push_back(access_wdata);
        perform_rdata.push_back(model_read(access_address));
        if (access_write) begin
          model_write(access_address, access_wdata);
        end
      end
    end

    if (status_random && $urandom_range(99) < 5) begin
      clearing      <= 1'($urandom_range(1));
      frozen        <= 1'($urandom_range(1));
      dropped_count <= $urandom;
      fifo_peak     <= 6'($urandom_range(32));
    end
  end

  // ===========================================================================
  // Control clock monitor
  // ===========================================================================

  realtime     ack_rise [$];
  int          ack_rise_edges [$];
  logic        request_at_edge;
  logic        ack_at_negedge;
  logic        request_at_negedge;
  logic [31:0] rdata_at_negedge;
  bit          ctl_reset_seen = 1'b0;

  // ctl_clk edges since core_rst_n last fell.
  // The done level falls at once in a core reset and reaches ctl_clk through
  // two flops, so ctl_ack may still rise at the first two edges after the fall.
  int core_reset_edges = 0;

  always @(negedge core_rst_n) begin
    core_reset_edges = 0;
  end

  always @(posedge ctl_clk) begin
    core_reset_edges = core_reset_edges + 1;
  end

  always @(posedge ctl_ack) begin
    ack_rise.push_back($realtime);
    ack_rise_edges.push_back(core_reset_edges);
    if ((!core_rst_n || !core_reset_n) && core_reset_edges > 2) begin
      fail($sformatf("ctl_ack rose at ctl_clk edge %0d after core_rst_n fell, with the core in reset", core_reset_edges));
    end
  end

  // The master drives less than half a period after the edge
  always @(negedge ctl_ack) begin
    if (ctl_reset_n && request_at_edge) begin
      fail("ctl_ack fell while ctl_req was high");
    end
  end

  always @(negedge ctl_reset_n) begin
    ctl_reset_seen = 1'b1;
    #0.1;
    if (ctl_ack) begin
      fail("ctl_ack high in control reset");
    end
  end

  // Read data holds while acknowledged and while idle
  always @(negedge ctl_clk) begin
    request_at_edge = ctl_req;
    if (!ctl_reset_seen && ctl_reset_n) begin
      if (ack_at_negedge && ctl_ack && ctl_rdata !== rdata_at_negedge) begin
        fail("ctl_rdata changed while acknowledged");
      end
      if (!ack_at_negedge && !ctl_ack && !request_at_negedge && !ctl_req && ctl_rdata !== rdata_at_negedge) begin
        fail("ctl_rdata changed while idle");
      end
    end
    ctl_reset_seen     = 1'b0;
    ack_at_negedge     = ctl_ack;
    request_at_negedge = ctl_req;
    rdata_at_negedge   = ctl_rdata;
  end

  // ===========================================================================
  // Master
  // ===========================================================================

  logic        ack_seen;
  logic [31:0] rdata_seen;
  real         drive_delay = 5.0;

  always @(posedge ctl_clk) begin
    ack_seen   <= ctl_ack;
    rdata_seen <= ctl_rdata;
  end

  task automatic scramble();
    ctl_write = 1'($urandom_range(1));
    ctl_addr  = 8'($urandom);
    ctl_wdata = $urandom;
  endtask

  // One access, given up at a control reset as a master on that reset would.
  // An access called right after another raises ctl_req in the cycle in which
  // the previous ctl_ack was seen low.
  realtime     access_end = -1.0;
  logic [31:0] rdata_at_raise;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output bit completed, output logic [31:0] rdata, output realtime raised);
    int cycles;
    completed = 1'b0;
    rdata     = 'x;
    if ($realtime != access_end || !ctl_rst_n) begin
      drive_delay = 1.0 + 17.0 * real'($urandom_range(1000)) / 1000.0;
      @(posedge ctl_clk);
      #(drive_delay);
      while (!ctl_rst_n) begin
        @(posedge ctl_clk);
        #(drive_delay);
      end
    end
    ctl_write      = write;
    ctl_addr       = address;
    ctl_wdata      = data;
    ctl_req        = 1'b1;
    raised         = $realtime;
    rdata_at_raise = ctl_rdata;

    cycles = 0;
    forever begin
      @(posedge ctl_clk or negedge ctl_rst_n);
      if (ctl_rst_n) begin
        #(drive_delay);
      end
      if (!ctl_rst_n) begin
        ctl_req = 1'b0;
        scramble();
        return;
      end
      if (ack_seen) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        ctl_req = 1'b0;
        return;
      end
    end
    rdata     = rdata_seen;
    completed = 1'b1;

    // Request held a little longer now and then
    repeat ($urandom_range(3) == 0 ? $urandom_range(2, 1) : 0) begin
      @(posedge ctl_clk or negedge ctl_rst_n);
      if (ctl_rst_n) begin
        #(drive_delay);
      end
    end
    ctl_req = 1'b0;
    scramble();
    repeat (2) begin
      @(posedge ctl_clk);
      #(drive_delay);
    end
    if (ack_seen && ctl_rst_n) begin
      fail("ctl_ack did not fall at the edge after ctl_req fell");
    end
    access_end = $realtime;
  endtask

  // ===========================================================================
  // Checks on the performed accesses
  // ===========================================================================

  function automatic int performs(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  input realtime from_time, input realtime to_time);
    int count;
    count = 0;
    for (int index = 0; index < perform_time.size(); index++) begin
      if (perform_time[index] >= from_time && perform_time[index] < to_time &&
          perform_write[index] == write && perform_address[index] == address && perform_wdata[index] == data) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int performs_between(input realtime from_time, input realtime to_time);
    int count;
    count = 0;
    for (int index = 0; index < perform_time.size(); index++) begin
      if (perform_time[index] >= from_time && perform_time[index] < to_time) begin
        count++;
      end
    end
    return count;
  endfunction

  // Read data of the last matching perform earlier a time
  function automatic logic [31:0] performed_rdata(input logic [7:0] address, input logic [31:0] data, input realtime to_time);
    logic [31:0] result;
    result = 'x;
    for (int index = 0; index < perform_time.size(); index++) begin
      if (perform_time[index] < to_time && !perform_write[index] &&
          perform_address[index] == address && perform_wdata[index] == data) begin
        result = perform_rdata[index];
      end
    end
    return result;
  endfunction

  // An access outside resets, performed exactly once
  task automatic checked_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] rdata);
    bit      completed;
    realtime raised;
    int      earlier;
    earlier = perform_time.size();
    access(write, address, data, completed, rdata, raised);
    if (!completed) begin
      fail("access not completed");
      return;
    end
    if (perform_time.size() != earlier + 1 || performs(write, address, data, raised, $realtime) != 1) begin
      fail($sformatf("%s of %h performed %0d times", write ? "write" : "read", address, perform_time.size() - earlier));
    end else if (!write && rdata !== perform_rdata[earlier]) begin
      fail($sformatf("read of %h returned %h, expected %h", address, rdata, perform_rdata[earlier]));
    end
    if (write && rdata !== rdata_at_raise) begin
      fail("ctl_rdata changed by a write");
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    checked_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    checked_access(1'b0, address, $urandom, rdata);
    if (rdata !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, rdata, expected));
    end
  endtask

  // ===========================================================================
  // Reset cases
  // ===========================================================================

  realtime reset_start;
  realtime reset_end;
  bit      reset_over;
  int      outcome_acknowledged = 0;
  int      outcome_early        = 0;
  int      outcome_pending      = 0;
  int      outcome_taken        = 0;
  int      outcome_dropped      = 0;

  task automatic reset_pulse(input int kind, input real length);
    reset_start = $realtime;
    if (kind != 2) begin
      core_rst_n = 1'b0;
    end
    if (kind != 1) begin
      ctl_rst_n = 1'b0;
    end
    #(length);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    reset_end  = $realtime;
    reset_over = 1'b1;
  endtask

  // kind 1 core reset, 2 control reset, 3 both. The reset starts in cycle
  // `slot` of access A (cycle 0 is the one in which ctl_req rises).
  task automatic reset_case(input int kind, input bit write, input int slot, input real phase, input real length);
    logic [5:0]  control_value;
    logic [31:0] first_value;
    logic [31:0] a_data;
    logic [31:0] b_data;
    logic [31:0] a_rdata;
    logic [31:0] b_rdata;
    logic [31:0] unused;
    bit          a_done;
    bit          b_done;
    bit          b_write;
    bit          acknowledged;
    realtime     a_raised;
    realtime     b_raised;
    realtime     a_ack;
    int          a_ack_edges;
    bit          early;
    realtime     start;
    realtime     finish;
    int          a_before;
    int          a_after;
    int          b_count;

    // Non-default state
    control_value = 6'($urandom_range(63)) | 6'h01;
    first_value   = 32'($urandom_range(1023)) & ~32'h100 | 32'h1;
    write_register(8'h00, {26'b0, control_value});
    write_register(TARGET, first_value);
    repeat ($urandom_range(2)) @(posedge ctl_clk);

    a_data  = $urandom;
    b_data  = $urandom;
    b_write = 1'($urandom_range(1));
    a_done  = 1'b0;
    b_done  = 1'b0;
    reset_over = 1'b0;

    @(posedge ctl_clk);
    start = $realtime;
    fork
      begin
        #(CTL_PERIOD * real'(slot + 1) + phase);
        reset_pulse(kind, length);
      end
      begin
        access(write, TARGET, a_data, a_done, a_rdata, a_raised);
        wait (reset_over);
        access(b_write, OTHER, b_data, b_done, b_rdata, b_raised);
      end
    join
    repeat (3) @(posedge ctl_clk);
    finish = $realtime;

    // Acknowledge of A
    a_ack = 0.0;
    a_ack_edges = 0;
    foreach (ack_rise[index]) begin
      if (a_ack == 0.0 && ack_rise[index] > a_raised) begin
        a_ack = ack_rise[index];
        a_ack_edges = ack_rise_edges[index];
      end
    end
    // A core reset lets ctl_ack rise at the first two ctl_clk edges after
    // core_rst_n falls, for an access that the core performed before it
    early        = kind == 1 && a_ack != 0.0 && a_ack > reset_start && a_ack_edges <= 2;
    acknowledged = a_ack != 0.0 && (a_ack < reset_start || early);

    // Performs
    a_before = performs(write, TARGET, a_data, start, reset_start);
    a_after  = performs(write, TARGET, a_data, reset_start, finish);
    b_count  = performs(b_write, OTHER, b_data, b_raised, finish);
    if (performs_between(start, finish) != a_before + a_after + b_count) begin
      fail($sformatf("case %0d/%0d/%0d: an access was performed with other data", kind, write, slot));
    end
    if (!b_done || b_count != 1) begin
      fail($sformatf("case %0d/%0d/%0d: access after the reset done %0d, performed %0d times", kind, write, slot, b_done, b_count));
    end
    if (a_before > 1 || a_after > 1) begin
      fail($sformatf("case %0d/%0d/%0d: access performed %0d times earlier and %0d after the reset", kind, write, slot, a_before, a_after));
    end

    if (kind == 1 && acknowledged) begin
      if (!a_done || a_before != 1 || a_after != 0) begin
        fail($sformatf("case %0d/%0d/%0d: acknowledged access repeated or lost", kind, write, slot));
      end
    end else if (kind == 1) begin
      if (!a_done || performs(write, TARGET, a_data, core_release, finish) != 1) begin
        fail($sformatf("case %0d/%0d/%0d: pending access not performed once after the reset", kind, write, slot));
      end
    end else if (a_done && a_before + a_after != 1) begin
      fail($sformatf("case %0d/%0d/%0d: completed access performed %0d times", kind, write, slot, a_before + a_after));
    end

    if (early) begin
      outcome_early++;
    end else if (acknowledged) begin
      outcome_acknowledged++;
    end else if (a_done) begin
      outcome_pending++;
    end else if (a_before + a_after != 0) begin
      outcome_taken++;
    end else begin
      outcome_dropped++;
    end

    // A read returns post-reset values once performed after a core reset
    if (!write && a_done) begin
      logic [31:0] expected;
      expected = (kind != 2 && a_after != 0) ? 32'h100 : first_value;
      if (a_rdata !== expected || a_rdata !== performed_rdata(TARGET, a_data, finish)) begin
        fail($sformatf("case %0d/%0d/%0d: read returned %h, expected %h", kind, write, slot, a_rdata, expected));
      end
    end
    if (kind != 2 && acknowledged && a_after != 0) begin
      fail($sformatf("case %0d/%0d/%0d: acknowledged access performed after the reset", kind, write, slot));
    end
    if (!b_write && b_done && b_rdata !== performed_rdata(OTHER, b_data, finish)) begin
      fail($sformatf("case %0d/%0d/%0d: read after the reset returned %h", kind, write, slot, b_rdata));
    end

    // Register state after the case
    if (kind == 2) begin
      expect_register(8'h00, {26'b0, control_value & 6'h37});
      expect_register(TARGET, (write && a_before + a_after == 1) ? (a_data & 32'h3FF) : first_value);
    end else begin
      expect_register(8'h00, 32'h0);
      expect_register(TARGET, (write && performs(write, TARGET, a_data, core_release, finish) == 1) ? (a_data & 32'h3FF) : 32'h100);
    end
    checked_access(1'b0, OTHER, $urandom, unused);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [31:0] rdata;
  int          cases = 0;
  real         phases [5] = '{2.0, 12.0, 22.0, 32.0, 38.5};

  initial begin
    // Power-up reset
    #1;
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;

    // Defaults of the register map, with fixed status inputs
    status_random = 1'b0;
    @(negedge core_clk);
    clearing      = 1'b1;
    frozen        = 1'b0;
    dropped_count = 32'hDEAD_BEEF;
    fifo_peak     = 6'd42;
    for (int address = 0; address < 256; address++) begin
      logic [31:0] expected;
      case (8'(address))
        8'h01:                                    expected = 32'h1;
        8'h02:                                    expected = 32'hDEAD_BEEF;
        8'h03:                                    expected = 32'd42;
        8'h04:                                    expected = 32'h5452_4143;
        8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D: expected = 32'h100;
        default:                                  expected = 32'h0;
      endcase
      expect_register(8'(address), expected);
    end

    // Every address written with ones
    dropped_pulses = 0;
    peak_pulses    = 0;
    for (int address = 0; address < 256; address++) begin
      write_register(8'(address), 32'hFFFF_FFFF);
    end
    if (dropped_pulses != 1 || peak_pulses != 1) begin
      fail($sformatf("%0d DROPPED and %0d FIFO_PEAK clear pulses", dropped_pulses, peak_pulses));
    end
    @(negedge core_clk);
    frozen = 1'b1;
    for (int address = 0; address < 256; address++) begin
      logic [31:0] expected;
      case (8'(address))
        8'h00:                                    expected = 32'h37;
        8'h01:                                    expected = 32'h3;
        8'h02:                                    expected = 32'hDEAD_BEEF;
        8'h03:                                    expected = 32'd42;
        8'h04:                                    expected = 32'h5452_4143;
        8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D: expected = 32'h3FF;
        8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: expected = 32'h7FF;
        default:                                  expected = 32'h0;
      endcase
      expect_register(8'(address), expected);
    end
    status_random = 1'b1;

    // Random accesses, back to back or with gaps
    for (int count = 0; count < 400; count++) begin
      logic [7:0] address;
      address = ($urandom_range(3) == 0) ? 8'($urandom) : 8'($urandom_range(21));
      checked_access(1'($urandom_range(1)), address, $urandom, rdata);
      repeat ($urandom_range(3)) @(posedge ctl_clk);
    end

    // A core clock slower than ctl_clk, so that done falls after the next request
    core_half = 16.5;
    for (int count = 0; count < 200; count++) begin
      checked_access(1'($urandom_range(1)), 8'($urandom_range(21)), $urandom, rdata);
    end
    core_half = 6.06;

    // Each reset in every cycle of a read and a write, at the minimum length
    // and at the shortest length the port needs
    foreach (phases[phase]) begin
      for (int kind = 1; kind <= 3; kind++) begin
        for (int write = 0; write < 2; write++) begin
          for (int slot = -1; slot <= 12; slot++) begin
            reset_case(kind, 1'(write), slot, phases[phase], RESET_LENGTH);
            reset_case(kind, 1'(write), slot, phases[phase], (kind == 2) ? RESET_SHORT : RESET_SHORT_CORE);
            cases += 2;
          end
        end
      end
    end

    $display("accesses %0d, reset cases %0d", perform_time.size(), cases);
    $display("access under reset: %0d acknowledged before, %0d acknowledged in the reset's first two ctl_clk edges, %0d completed after, %0d abandoned and performed, %0d abandoned",
             outcome_acknowledged, outcome_early, outcome_pending, outcome_taken, outcome_dropped);
    if (errors != 0) begin
      $fatal(1, "trac_control_tb FAIL with %0d errors", errors);
    end
    $display("trac_control_tb PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "trac_control_tb FAIL: timeout");
  end

endmodule
