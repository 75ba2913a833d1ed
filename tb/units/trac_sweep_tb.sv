// -----------------------------------------------------------------------------
// trac_sweep_tb.sv
// Unit testbench of the sweep unit
// -----------------------------------------------------------------------------

module trac_sweep_tb;

  import trac_pkg::*;

  localparam int    LATENCY      = 5;
  localparam int    CLEAR_CYCLES = CLEAR_WORDS + 3;
  localparam int    MAXIMUM      = 1 << 16;
  localparam real   HALF_PERIOD  = 6.06;

  // ===========================================================================
  // Clock, reset and unit
  // ===========================================================================

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b1;
  logic                     rd_req_valid = 1'b0;
  logic                     rd_req_ready;
  logic                     rd_req_plane = 1'b0;
  logic [10:0]              rd_req_index = '0;
  logic                     rd_valid;
  logic                     rd_ready = 1'b0;
  logic [63:0]              rd_data;
  logic [1:0]               decay = '0;
  logic [BANKS-1:0]         bank_sweep_allow = '0;
  logic [BANKS-1:0]         bank_readout_valid;
  logic [BANKS-1:0][31:0]   bank_readout_word;
  logic [PAIRS-1:0]         sweep_go;
  logic [ADDRESS_BITS-1:0]  sweep_address;
  logic                     sweep_clear;
  logic [1:0]               sweep_decay;
  logic                     clearing;

  always #(HALF_PERIOD) clk = ~clk;

  trac_sweep u_sweep (
    .clk                (clk),
    .rst_n              (rst_n),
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

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns cycle %0d: %s", $time, cycle, message);
    end
  endtask

  function automatic logic [31:0] decayed(input logic [31:0] word, input logic [1:0] mode);
    logic [31:0] result;
    for (int nibble = 0; nibble < NIBBLES; nibble++) begin
      case (mode)
        2'd0:    result[4*nibble +: 4] = word[4*nibble +: 4];
        2'd1:    result[4*nibble +: 4] = (word[4*nibble +: 4] == 4'd0) ? 4'd0 : word[4*nibble +: 4] - 4'd1;
        2'd2:    result[4*nibble +: 4] = word[4*nibble +: 4] >> 1;
        default: result[4*nibble +: 4] = 4'd0;
      endcase
    end
    return result;
  endfunction

  // ===========================================================================
  // Bank stand-ins
  // ===========================================================================

  // Issue at E1, read at E2, old word registered and new word written at E3
  logic [31:0]             memory [BANKS][CLEAR_WORDS];
  logic [BANKS-1:0]        stage1_valid;
  logic [BANKS-1:0]        stage2_valid;
  logic [BANKS-1:0]        stage1_clear;
  logic [BANKS-1:0]        stage2_clear;
  logic [ADDRESS_BITS-1:0] stage1_address [BANKS];
  logic [ADDRESS_BITS-1:0] stage2_address [BANKS];
  logic [1:0]              stage1_decay [BANKS];
  logic [1:0]              stage2_decay [BANKS];
  bit                      valid_on_clear = 1'b0;
  realtime                 last_clear_write = 0.0;

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      stage1_valid[bank]   <= rst_n & sweep_go[bank/2];
      stage1_clear[bank]   <= sweep_clear;
      stage1_address[bank] <= sweep_address;
      stage1_decay[bank]   <= sweep_decay;
      stage2_valid[bank]   <= rst_n & stage1_valid[bank];
      stage2_clear[bank]   <= stage1_clear[bank];
      stage2_address[bank] <= stage1_address[bank];
      stage2_decay[bank]   <= stage1_decay[bank];

      bank_readout_valid[bank] <= rst_n & stage2_valid[bank] & (~stage2_clear[bank] | valid_on_clear);
      if (rst_n && stage2_valid[bank]) begin
        bank_readout_word[bank] <= memory[bank][stage2_address[bank]];
        if (stage2_clear[bank]) begin
          memory[bank][stage2_address[bank]] <= '0;
          last_clear_write <= $realtime;
        end else begin
          memory[bank][stage2_address[bank]] <= decayed(memory[bank][stage2_address[bank]], stage2_decay[bank]);
        end
      end else begin
        bank_readout_word[bank] <= $urandom;
      end
    end
  end

  task automatic fill_memory();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < CLEAR_WORDS; address++) begin
        memory[bank][address] = $urandom | 32'h1;
      end
    end
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  typedef enum int {ALLOW_ALL, ALLOW_RANDOM, ALLOW_BURSTS} allow_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_NEVER} ready_mode_t;
  typedef enum int {REQUEST_NONE, REQUEST_EVERY, REQUEST_RANDOM, REQUEST_SPARSE} request_mode_t;

  allow_mode_t   allow_mode   = ALLOW_ALL;
  ready_mode_t   ready_mode   = READY_ALWAYS;
  request_mode_t request_mode = REQUEST_NONE;
  bit            out_of_range = 1'b0;
  int            burst_length [BANKS];

  // Allow bits change at clock edges, as the banks' registers do
  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      case (allow_mode)
        ALLOW_ALL: begin
          bank_sweep_allow[bank] <= 1'b1;
        end
        ALLOW_RANDOM: begin
          bank_sweep_allow[bank] <= ($urandom_range(99) < 75);
        end
        default: begin
          if (burst_length[bank] > 0) begin
            burst_length[bank]     <= burst_length[bank] - 1;
            bank_sweep_allow[bank] <= 1'b0;
          end else begin
            burst_length[bank]     <= ($urandom_range(99) < 4) ? $urandom_range(30, 1) : 0;
            bank_sweep_allow[bank] <= 1'b1;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rd_ready <= 1'b1;
      READY_RANDOM: rd_ready <= ($urandom_range(99) < 60);
      default:      rd_ready <= 1'b0;
    endcase
  end

  // A request is held until it is taken
  always @(posedge clk) begin
    if (!rd_req_valid || rd_req_ready) begin
      case (request_mode)
        REQUEST_EVERY:  rd_req_valid <= 1'b1;
        REQUEST_RANDOM: rd_req_valid <= ($urandom_range(99) < 60);
        REQUEST_SPARSE: rd_req_valid <= ($urandom_range(99) < 8);
        default:        rd_req_valid <= 1'b0;
      endcase
      rd_req_plane <= 1'($urandom_range(1));
      rd_req_index <= 11'($urandom);
      if (!out_of_range) begin
        rd_req_index[10] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Checker
  // ===========================================================================

  // Requests by sequence number, in order of acceptance
  bit                      request_zero    [MAXIMUM];
  int                      request_pair    [MAXIMUM];
  logic [ADDRESS_BITS-1:0] request_address [MAXIMUM];
  int                      accept_cycle    [MAXIMUM];
  bit                      expected_known  [MAXIMUM];
  logic [63:0]             expected_data   [MAXIMUM];
  logic [31:0]             model [BANKS][CLEAR_WORDS];

  int          accepted      = 0;
  int          total         = 0;
  int          delivered     = 0;
  int          issued_pairs  = 0;
  int          waiting       [$];
  int          head_since    = 0;
  bit          expect_busy   = 1'b0;
  bit          check_latency = 1'b0;
  int          worst_latency = 0;
  bit          stalled       = 1'b0;
  logic [63:0] stalled_data;
  int          clear_cycles  = 0;
  bit          ready_seen    = 1'b0;
  bit          clear_seen    = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      waiting.delete();
      accepted    = 0;
      delivered   = 0;
      expect_busy = 1'b0;
      stalled     = 1'b0;
      if (rd_req_ready || rd_valid || !clearing) begin
        fail("ports active in reset");
      end
    end else begin
      // A request that waited a whole cycle holds ready low in the next one
      if (expect_busy && rd_req_ready) begin
        fail("ready high while a request waits for its pair");
      end
      expect_busy = 1'b0;

      // Reset and clear
      if (clearing) begin
        clear_cycles++;
        if (rd_req_ready || rd_valid) begin
          fail("ports active during the clear");
        end
        if (!sweep_clear && sweep_go != '0) begin
          fail("readout issued during the clear");
        end
      end
      if (sweep_clear) begin
        clear_seen = 1'b1;
        for (int pair = 0; pair < PAIRS; pair++) begin
          if (sweep_go[pair] && !(bank_sweep_allow[2*pair] && bank_sweep_allow[2*pair+1])) begin
            fail($sformatf("clear issued to pair %0d without allow", pair));
          end
        end
        if (!clearing) begin
          fail("clear issued after clearing fell");
        end
      end

      // Delivery and output protocol
      if (stalled && (!rd_valid || rd_data !== stalled_data)) begin
        fail("beat changed under backpressure");
      end
      if (rd_valid && rd_ready) begin
        if (delivered >= accepted) begin
          fail("beat without a request");
        end else if (!expected_known[delivered]) begin
          fail($sformatf("beat %0d delivered before its issue", delivered));
        end else begin
          if (rd_data !== expected_data[delivered]) begin
            fail($sformatf("beat %0d data %h, expected %h", delivered, rd_data, expected_data[delivered]));
          end
          if (cycle - accept_cycle[delivered] > worst_latency) begin
            worst_latency = cycle - accept_cycle[delivered];
          end
          if (check_latency && cycle - accept_cycle[delivered] != LATENCY) begin
            fail($sformatf("beat %0d latency %0d", delivered, cycle - accept_cycle[delivered]));
          end
        end
        delivered++;
      end
      stalled      = rd_valid && !rd_ready;
      stalled_data = rd_data;

      // Issue of the request register, which is the oldest request waiting
      if (!sweep_clear) begin
        if (waiting.size() == 0) begin
          if (sweep_go != '0) begin
            fail("go without a request");
          end
        end else begin
          int entry;
          int pair;
          bit pair_allowed;
          entry        = waiting[0];
          pair         = request_pair[entry];
          pair_allowed = bank_sweep_allow[2*pair] && bank_sweep_allow[2*pair+1];
          if (request_zero[entry]) begin
            if (sweep_go != '0) begin
              fail("go for an out-of-range request");
            end
            void'(waiting.pop_front());
            head_since = cycle;
          end else if (sweep_go != '0) begin
            if (sweep_go != PAIRS'(1 << pair) || sweep_address != request_address[entry]) begin
              fail($sformatf("go %b address %0d, expected pair %0d address %0d", sweep_go, sweep_address, pair, request_address[entry]));
            end
            if (!pair_allowed) begin
              fail("go without allow");
            end
            if (sweep_decay != decay) begin
              fail("decay not passed on");
            end
            expected_data[entry][31:0]  = model[2*pair][request_address[entry]];
            expected_data[entry][63:32] = model[2*pair+1][request_address[entry]];
            expected_known[entry]       = 1'b1;
            model[2*pair][request_address[entry]]   = decayed(model[2*pair][request_address[entry]], decay);
            model[2*pair+1][request_address[entry]] = decayed(model[2*pair+1][request_address[entry]], decay);
            issued_pairs++;
            void'(waiting.pop_front());
            head_since = cycle;
          end else begin
            if (pair_allowed) begin
              fail("request held although its pair allowed");
            end
            expect_busy = head_since < cycle;
          end
        end
      end

      // Ready rule and acceptance
      if (rd_req_ready) begin
        ready_seen = 1'b1;
      end
      if (rd_req_valid && rd_req_ready) begin
        if (accepted >= MAXIMUM) begin
          fail("too many requests for the testbench");
        end else begin
          request_address[accepted] = rd_req_index[ADDRESS_BITS-1:0];
          accept_cycle[accepted]    = cycle;
          expected_known[accepted]  = 1'b0;
          if (rd_req_plane) begin
            request_zero[accepted] = rd_req_index[10];
            request_pair[accepted] = 3 + int'(rd_req_index[9]);
          end else begin
            request_zero[accepted] = (rd_req_index[10:9] == 2'd3);
            request_pair[accepted] = int'(rd_req_index[10:9]);
          end
          if (request_zero[accepted]) begin
            expected_data[accepted]  = '0;
            expected_known[accepted] = 1'b1;
          end
          if (waiting.size() == 0) begin
            head_since = cycle;
          end
          waiting.push_back(accepted);
          accepted++;
          total++;
        end
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic reset_unit(input bit random_allow);
    @(negedge clk);
    rst_n = 1'b0;
    allow_mode = random_allow ? ALLOW_RANDOM : ALLOW_ALL;
    repeat (3) @(negedge clk);
    fill_memory();
    clear_cycles = 0;
    clear_seen   = 1'b0;
    rst_n = 1'b1;
    wait (!clearing);
    @(negedge clk);
    allow_mode = ALLOW_ALL;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < CLEAR_WORDS; address++) begin
        if (memory[bank][address] != '0) begin
          fail($sformatf("bank %0d address %0d not cleared", bank, address));
          return;
        end
      end
    end
    if (!clear_seen) begin
      fail("no clear operation seen");
    end

    // Counts as if hits had been accumulated
    fill_memory();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < CLEAR_WORDS; address++) begin
        model[bank][address] = memory[bank][address];
      end
    end
  endtask

  task automatic drain();
    request_mode = REQUEST_NONE;
    ready_mode   = READY_ALWAYS;
    allow_mode   = ALLOW_ALL;
    for (int count = 0; count < 2000 && (delivered != accepted || rd_req_valid); count++) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (delivered != accepted) begin
      fail($sformatf("%0d of %0d beats delivered", delivered, accepted));
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  int start_accepted;
  int start_cycle;
  int ready_cycle;

  initial begin
    #1;
    rst_n = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      burst_length[bank] = 0;
    end

    // Clear after reset, with a request waiting from the first cycle
    rd_req_valid = 1'b1;
    request_mode = REQUEST_EVERY;
    reset_unit(1'b0);
    if (clear_cycles != CLEAR_CYCLES) begin
      fail($sformatf("clear took %0d cycles, expected %0d", clear_cycles, CLEAR_CYCLES));
    end
    if (last_clear_write >= $realtime - HALF_PERIOD) begin
      fail("clearing fell before the last clear write");
    end
    ready_cycle = cycle;
    @(posedge clk);
    #1;
    if (accepted != 1 || accept_cycle[0] != ready_cycle + 1) begin
      fail("request not taken in the first cycle after the clear");
    end
    $display("clear: %0d cycles from reset to ready", clear_cycles);
    drain();

    // Latency, one request at a time
    check_latency = 1'b1;
    request_mode  = REQUEST_SPARSE;
    run(3000);
    drain();

    // Full rate without contention
    request_mode   = REQUEST_EVERY;
    run(20);
    start_accepted = accepted;
    start_cycle    = cycle;
    run(500);
    if (accepted - start_accepted != cycle - start_cycle) begin
      fail($sformatf("%0d requests taken in %0d cycles", accepted - start_accepted, cycle - start_cycle));
    end
    drain();

    // Out-of-range requests at full rate
    out_of_range = 1'b1;
    request_mode = REQUEST_EVERY;
    issued_pairs = 0;
    start_accepted = accepted;
    run(2000);
    drain();
    check_latency = 1'b0;
    out_of_range  = 1'b0;
    begin
      int zeros;
      zeros = 0;
      for (int index = start_accepted; index < accepted; index++) begin
        zeros += request_zero[index];
      end
      if (zeros == 0 || issued_pairs + zeros != accepted - start_accepted) begin
        fail($sformatf("%0d out-of-range and %0d issued of %0d", zeros, issued_pairs, accepted - start_accepted));
      end
    end

    // Contention
    allow_mode   = ALLOW_BURSTS;
    request_mode = REQUEST_EVERY;
    run(3000);
    allow_mode   = ALLOW_RANDOM;
    request_mode = REQUEST_RANDOM;
    run(3000);
    drain();

    // Backpressure, with and without contention
    out_of_range = 1'b1;
    request_mode = REQUEST_EVERY;
    ready_mode   = READY_NEVER;
    run(100);
    if (accepted - delivered != 6) begin
      fail($sformatf("%0d beats taken behind a stall", accepted - delivered));
    end
    ready_mode = READY_RANDOM;
    run(3000);
    allow_mode = ALLOW_BURSTS;
    run(3000);
    allow_mode   = ALLOW_RANDOM;
    request_mode = REQUEST_RANDOM;
    run(3000);
    drain();

    // Decay modes
    for (int mode = 1; mode < 4; mode++) begin
      decay = 2'(mode);
      repeat (2) @(negedge clk);
      request_mode = REQUEST_EVERY;
      allow_mode   = ALLOW_RANDOM;
      ready_mode   = READY_RANDOM;
      run(2000);
      drain();
    end
    decay        = '0;
    out_of_range = 1'b0;

    // Reset in traffic, then a clear that meets contention
    request_mode = REQUEST_EVERY;
    ready_mode   = READY_RANDOM;
    allow_mode   = ALLOW_RANDOM;
    run(777);
    valid_on_clear = 1'b1;
    reset_unit(1'b1);
    if (clear_cycles <= CLEAR_CYCLES) begin
      fail("clear under contention was not longer");
    end
    request_mode = REQUEST_RANDOM;
    ready_mode   = READY_RANDOM;
    run(3000);
    drain();

    $display("requests %0d, worst latency %0d", total, worst_latency);
    if (!ready_seen || accepted == 0) begin
      fail("no traffic");
    end
    if (errors != 0) begin
      $fatal(1, "trac_sweep_tb FAIL with %0d errors", errors);
    end
    $display("trac_sweep_tb PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "trac_sweep_tb FAIL: timeout");
  end

endmodule
