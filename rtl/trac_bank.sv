// -----------------------------------------------------------------------------
// trac_bank.sv
// Hit merge, queue and read-modify-write of one bank
// -----------------------------------------------------------------------------

module trac_bank #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            freeze,
  input  logic [1:0]      hit_valid,
  input  logic [1:0][8:0] hit_address,
  input  logic [1:0][2:0] hit_nibble,
  input  logic            sweep_go,
  input  logic [8:0]      sweep_address,
  input  logic            sweep_clear,
  input  logic [1:0]      sweep_decay,
  output logic            freeze_request,
  output logic            sweep_allow,
  output logic            readout_valid,
  output logic [31:0]     readout_word
);

  localparam int COUNT_BITS       = $clog2(QUEUE_DEPTH + 1);
  localparam int RESERVED_ENTRIES = 4;

  // ===========================================================================
  // Input register
  // ===========================================================================

  // Two hits to one word are merged on the way in. Operation 0 is always the
  // first valid one, so that the issue mux has a single input-register leg.
  logic            hits_same_word;
  logic [1:0]      operation_valid;
  logic [1:0][8:0] operation_address;
  logic [1:0][2:0] operation_nibble;
  logic            operation_double;

  assign hits_same_word = hit_address[0] == hit_address[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_valid <= 2'b00;
    end else begin
      operation_valid[0] <= (hit_valid[0] | hit_valid[1]) & ~freeze;
      operation_valid[1] <= hit_valid[0] & hit_valid[1] & ~hits_same_word & ~freeze;
    end
  end

  always_ff @(posedge clk) begin
    operation_address[0] <= hit_valid[0] ? hit_address[0] : hit_address[1];
    operation_nibble[0]  <= hit_valid[0] ? hit_nibble[0] : hit_nibble[1];
    operation_address[1] <= hit_address[1];
    operation_nibble[1]  <= hit_nibble[1];
    operation_double     <= hit_valid[0] & hit_valid[1] & hits_same_word;
  end

  // Increments per nibble
  logic [1:0][31:0] operation_increment;

  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      logic first;
      logic second;
      first  = operation_nibble[0] == nibble[2:0];
      second = operation_double & (operation_nibble[1] == nibble[2:0]);
      operation_increment[0][4*nibble +: 4] = {2'b00, first & second, first ^ second};
      operation_increment[1][4*nibble +: 4] = {3'b000, operation_nibble[1] == nibble[2:0]};
    end
  end

  // ===========================================================================
  // Queue
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0]        entry_valid;
  logic [QUEUE_DEPTH-1:0][8:0]   entry_address;
  logic [QUEUE_DEPTH-1:0][31:0]  entry_increment;
  logic [QUEUE_DEPTH-1:0]        head;
  logic [QUEUE_DEPTH-1:0]        tail;
  logic [COUNT_BITS-1:0]         occupancy;
  logic                          queue_empty;

  // Head entry
  logic [8:0]  head_address;
  logic [31:0] head_increment;

  always_comb begin
    head_address   = '0;
    head_increment = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      head_address   |= {9{head[index]}} & entry_address[index];
      head_increment |= {32{head[index]}} & entry_increment[index];
    end
  end

  // Address match against every valid entry
  logic [1:0][QUEUE_DEPTH-1:0] match;
  logic [1:0]                  match_head;
  logic [1:0]                  match_other;
  logic [1:0][31:0]            match_increment;

  always_comb begin
    for (int op = 0; op < 2; op++) begin
      match_increment[op] = '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        match[op][index] = entry_valid[index] & (entry_address[index] == operation_address[op]);
        match_increment[op] |= {32{match[op][index]}} & entry_increment[index];
      end
      match_head[op]  = |(match[op] & head);
      match_other[op] = |(match[op] & ~head);
    end
  end

  // Both issue cases are worked out ahead, because sweep_go arrives late from
  // the middle of the strip and must only select at the end. Without a sweep
  // the head issues, so a match on the head takes a new entry instead of
  // coalescing into an entry that has already been read. With an empty queue
  // operation 0 issues straight from the input register.
  localparam int IDLE  = 0;
  localparam int SWEEP = 1;

  logic head_issues;

  assign head_issues = ~queue_empty;

  logic [QUEUE_DEPTH-1:0]           tail_next_one;
  logic [QUEUE_DEPTH-1:0]           tail_next_two;
  logic [1:0][1:0]                  allocate;
  logic [1:0][1:0][QUEUE_DEPTH-1:0] allocate_slot;
  logic [1:0][QUEUE_DEPTH-1:0]      tail_case;
  logic [1:0][COUNT_BITS-1:0]       occupancy_case;

  assign tail_next_one = {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
  assign tail_next_two = {tail[QUEUE_DEPTH-3:0], tail[QUEUE_DEPTH-1 -: 2]};

  assign allocate[IDLE][0]  = operation_valid[0] & ~match_other[0] & head_issues;
  assign allocate[IDLE][1]  = operation_valid[1] & ~match_other[1];
  assign allocate[SWEEP][0] = operation_valid[0] & ~match_other[0] & ~match_head[0];
  assign allocate[SWEEP][1] = operation_valid[1] & ~match_other[1] & ~match_head[1];

  for (genvar issue_case = 0; issue_case < 2; issue_case++) begin : update
    logic [1:0] count;

    assign allocate_slot[issue_case][0] = {QUEUE_DEPTH{allocate[issue_case][0]}} & tail;
    assign allocate_slot[issue_case][1] = {QUEUE_DEPTH{allocate[issue_case][1]}}
                                        & (allocate[issue_case][0] ? tail_next_one : tail);

    assign count = {1'b0, allocate[issue_case][0]} + {1'b0, allocate[issue_case][1]};

    assign tail_case[issue_case] = (count == 2'd2) ? tail_next_two
                                 : (count == 2'd1) ? tail_next_one
                                 : tail;

    if (issue_case == IDLE) begin : idle
      assign occupancy_case[issue_case] = occupancy - COUNT_BITS'(head_issues) + COUNT_BITS'(count);
    end else begin : sweep
      assign occupancy_case[issue_case] = occupancy + COUNT_BITS'(count);
    end
  end

  // Late selection by sweep_go
  logic                        pop;
  logic [1:0][QUEUE_DEPTH-1:0] entry_write_by;
  logic [QUEUE_DEPTH-1:0]      entry_write;
  logic [1:0]                  fresh;
  logic [COUNT_BITS-1:0]       occupancy_next;

  assign pop = head_issues & ~sweep_go;

  // The head that issues takes no write, because its slot can be allocated
  // again at the same edge when the queue is close to full.
  for (genvar op = 0; op < 2; op++) begin : write_decode
    assign entry_write_by[op] = ({QUEUE_DEPTH{operation_valid[op]}} & match[op] & ~({QUEUE_DEPTH{pop}} & head))
                              | (sweep_go ? allocate_slot[SWEEP][op] : allocate_slot[IDLE][op]);
    assign fresh[op] = match_head[op] & ~sweep_go;
  end

  assign entry_write    = entry_write_by[0] | entry_write_by[1];
  assign occupancy_next = sweep_go ? occupancy_case[SWEEP] : occupancy_case[IDLE];

  // Coalesced increments, plain increments for a new entry
  logic [1:0][31:0] entry_result;

  always_comb begin
    for (int op = 0; op < 2; op++) begin
      for (int nibble = 0; nibble < 8; nibble++) begin
        logic [4:0] sum;
        sum = {1'b0, match_increment[op][4*nibble +: 4]} + {1'b0, operation_increment[op][4*nibble +: 4]};
        entry_result[op][4*nibble +: 4] = sum[4] ? 4'hF : sum[3:0];
      end
      if (fresh[op]) begin
        entry_result[op] = operation_increment[op];
      end
    end
  end

  // Entry storage
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : entry
    logic        entry_clk;
    logic [8:0]  address;
    logic [31:0] increment;

    trac_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // Exactly one operation writes an enabled entry, so an AND-OR replaces the mux
    always_ff @(posedge entry_clk) begin
      address   <= ({9{entry_write_by[0][index]}} & operation_address[0])
                 | ({9{entry_write_by[1][index]}} & operation_address[1]);
      increment <= ({32{entry_write_by[0][index]}} & entry_result[0])
                 | ({32{entry_write_by[1][index]}} & entry_result[1]);
    end

    assign entry_address[index]   = address;
    assign entry_increment[index] = increment;
  end

  // Pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      head           <= QUEUE_DEPTH'(1);
      tail           <= QUEUE_DEPTH'(1);
      occupancy      <= '0;
      queue_empty    <= 1'b1;
      freeze_request <= 1'b0;
      sweep_allow    <= 1'b1;
    end else begin
      entry_valid <= (entry_valid & ~({QUEUE_DEPTH{pop}} & head))
                   | (sweep_go ? allocate_slot[SWEEP][0] | allocate_slot[SWEEP][1]
                               : allocate_slot[IDLE][0] | allocate_slot[IDLE][1]);

      if (pop) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end

      tail           <= sweep_go ? tail_case[SWEEP] : tail_case[IDLE];
      occupancy      <= occupancy_next;
      queue_empty    <= occupancy_next == '0;
      freeze_request <= occupancy_next > COUNT_BITS'(QUEUE_DEPTH - RESERVED_ENTRIES);
      sweep_allow    <= (occupancy_next < COUNT_BITS'(2))
                      & ~(occupancy_next > COUNT_BITS'(QUEUE_DEPTH - RESERVED_ENTRIES));
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic        issue_valid;
  logic [8:0]  issue_address;
  logic [31:0] issue_increment;

  assign issue_valid     = sweep_go | ~queue_empty | operation_valid[0];
  assign issue_address   = sweep_go    ? sweep_address
                         : queue_empty ? operation_address[0]
                         : head_address;
  assign issue_increment = queue_empty ? operation_increment[0] : head_increment;

  // Read stage
  logic        read_valid;
  logic [8:0]  read_address;
  logic [31:0] read_increment;
  logic        read_sweep;
  logic        read_report;
  logic [1:0]  read_decay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // A clear runs as a sweep that decays to zero and has no readout
  always_ff @(posedge clk) begin
    read_address   <= issue_address;
    read_increment <= issue_increment;
    read_sweep     <= sweep_go;
    read_report    <= sweep_go & ~sweep_clear;
    read_decay     <= sweep_clear ? 2'd3 : sweep_decay;
  end

  // ===========================================================================
  // SRAM
  // ===========================================================================

  logic [31:0] sram_read_data;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  trac_sram u_sram (
    .clk           (clk),
    .read_enable   (issue_valid),
    .read_address  (issue_address),
    .read_data     (sram_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ===========================================================================
  // Modify stage
  // ===========================================================================

  logic        modify_valid;
  logic [8:0]  modify_address;
  logic [31:0] modify_increment;
  logic        modify_sweep;
  logic        modify_report;
  logic [1:0]  modify_decay;
  logic [31:0] memory_word;
  logic        select_newer;
  logic        select_older;
  logic        select_memory;

  // Writes in flight
  logic        written_valid;
  logic [8:0]  written_address;
  logic [31:0] newer_word;
  logic [31:0] older_word;

  // Forwarding selects, decoded a cycle ahead to keep compares out of the loop
  logic newer_hit;
  logic older_hit;

  assign newer_hit = modify_valid & (modify_address == read_address);
  assign older_hit = written_valid & (written_address == read_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= read_valid;
    end
  end

  // The read data goes straight into this register, as it arrives late
  always_ff @(posedge clk) begin
    memory_word      <= sram_read_data;
    modify_address   <= read_address;
    modify_increment <= read_increment;
    modify_sweep     <= read_sweep;
    modify_report    <= read_report;
    modify_decay     <= read_decay;
    select_newer     <= newer_hit;
    select_older     <= older_hit & ~newer_hit;
    select_memory    <= ~newer_hit & ~older_hit;
  end

  // Newest copy of the word
  logic [31:0] old_word;

  assign old_word = ({32{select_newer}} & newer_word)
                  | ({32{select_older}} & older_word)
                  | ({32{select_memory}} & memory_word);

  // Saturating add or decay per nibble
  logic [31:0] new_word;

  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      logic [3:0] count;
      logic [4:0] sum;
      logic [3:0] added;
      logic [3:0] decayed;
      count = old_word[4*nibble +: 4];
      sum   = {1'b0, count} + {1'b0, modify_increment[4*nibble +: 4]};
      added = sum[4] ? 4'hF : sum[3:0];
      case (modify_decay)
        2'd0:    decayed = count;
        2'd1:    decayed = count - {3'b000, count != 4'd0};
        2'd2:    decayed = {1'b0, count[3:1]};
        default: decayed = 4'd0;
      endcase
      new_word[4*nibble +: 4] = modify_sweep ? decayed : added;
    end
  end

  assign write_enable  = modify_valid;
  assign write_address = modify_address;
  assign write_data    = new_word;

  // ===========================================================================
  // Write and readout registers
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      written_valid <= modify_valid;
      readout_valid <= modify_valid & modify_report;
    end
  end

  always_ff @(posedge clk) begin
    written_address <= modify_address;
    newer_word      <= new_word;
    older_word      <= newer_word;
    readout_word    <= old_word;
  end

endmodule
