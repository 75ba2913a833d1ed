// -----------------------------------------------------------------------------
// trac_bank_tb.sv
// Self-checking unit testbench of the bank
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trac_bank_tb #(
  parameter int QUEUE_DEPTH = 8
);

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic            clk = 1'b0;
  logic            rst_n;
  logic            freeze;
  logic [1:0]      hit_valid;
  logic [1:0][8:0] hit_address;
  logic [1:0][2:0] hit_nibble;
  logic            sweep_go;
  logic [8:0]      sweep_address;
  logic            sweep_clear;
  logic [1:0]      sweep_decay;
  logic            freeze_request;
  logic            sweep_allow;
  logic            readout_valid;
  logic [31:0]     readout_word;

  trac_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .freeze         (freeze),
    .hit_valid      (hit_valid),
    .hit_address    (hit_address),
    .hit_nibble     (hit_nibble),
    .sweep_go       (sweep_go),
    .sweep_address  (sweep_address),
    .sweep_clear    (sweep_clear),
    .sweep_decay    (sweep_decay),
    .freeze_request (freeze_request),
    .sweep_allow    (sweep_allow),
    .readout_valid  (readout_valid),
    .readout_word   (readout_word)
  );

  initial forever #5 clk = ~clk;

  // ===========================================================================
  // Types and word arithmetic
  // ===========================================================================

  localparam int WORDS    = 512;
  localparam int RESERVED = 4;

  typedef logic [31:0] word_t;

  typedef struct {
    logic [1:0]      valid;
    logic [1:0][8:0] address;
    logic [1:0][2:0] nibble;
  } hit_pair_t;

  typedef struct {
    logic       valid;
    logic [8:0] address;
    logic       clear;
    logic [1:0] decay;
  } sweep_request_t;

  typedef struct {
    logic [8:0] address;
    word_t      increment;
  } entry_t;

  typedef struct {
    int    edge_index;
    int    nonsweep;
    word_t increment;
  } logged_operation_t;

  typedef struct {
    int    taken;
    word_t value;
  } candidate_t;

  typedef struct {
    int         address;
    int         low;
    int         high;
    logic       clear;
    logic [1:0] decay;
    int         due;
    bit         plain;
  } pending_t;

  function automatic word_t add_saturate(word_t a, word_t b);
    word_t result;
    for (int nibble = 0; nibble < 8; nibble++) begin
      int sum;
      sum = int'(a[4*nibble +: 4]) + int'(b[4*nibble +: 4]);
      result[4*nibble +: 4] = (sum > 15) ? 4'hF : sum[3:0];
    end
    return result;
  endfunction

  function automatic word_t apply_decay(word_t a, logic [1:0] mode);
    word_t result;
    for (int nibble = 0; nibble < 8; nibble++) begin
      logic [3:0] count;
      count = a[4*nibble +: 4];
      case (mode)
        2'd0:    result[4*nibble +: 4] = count;
        2'd1:    result[4*nibble +: 4] = (count == 0) ? 4'd0 : count - 4'd1;
        2'd2:    result[4*nibble +: 4] = count >> 1;
        default: result[4*nibble +: 4] = 4'd0;
      endcase
    end
    return result;
  endfunction

  function automatic word_t nibble_one(logic [2:0] nibble);
    return word_t'(1) << (4 * nibble);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  int unsigned seed = 1;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int below(int limit);
    int unsigned range;
    range = limit;
    return int'(next_random() % range);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int errors         = 0;
  int edge_index     = 0;
  int nonsweep_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_index, message);
    if (errors == 20) begin
      $fatal(1, "FAIL trac_bank_tb depth %0d: stopped after %0d errors", QUEUE_DEPTH, errors);
    end
  endfunction

  // ===========================================================================
  // Cycle-accurate model of the issue order
  // ===========================================================================

  // The model applies every operation to its word when it issues, so the
  // word seen by a sweep is exactly what the bank must read out.
  word_t      model_memory              [WORDS];
  logic [1:0] model_operation_valid;
  logic [8:0] model_operation_address   [2];
  word_t      model_operation_increment [2];
  entry_t     model_queue               [$];
  logic       expect_freeze_request;
  logic       expect_sweep_allow;
  logic [1:0] readout_pipe_valid;
  word_t      readout_pipe_word         [2];
  logic       expect_readout_valid;
  word_t      expect_readout_word;

  function automatic bit model_coalesce(logic [8:0] address, word_t increment);
    foreach (model_queue[index]) begin
      if (model_queue[index].address == address) begin
        model_queue[index].increment = add_saturate(model_queue[index].increment, increment);
        return 1;
      end
    end
    model_queue.push_back('{address: address, increment: increment});
    return 0;
  endfunction

  function automatic void model_reset();
    model_operation_valid = 2'b00;
    model_queue           = {};
    expect_freeze_request = 1'b0;
    expect_sweep_allow    = 1'b1;
    readout_pipe_valid    = 2'b00;
    expect_readout_valid  = 1'b0;
  endfunction

  // ===========================================================================
  // Order-rule checker
  // ===========================================================================

  // This check knows nothing of the queue. Every operation handed to the bank
  // issues within QUEUE_DEPTH + 1 non-sweep edges, and none issues at the edge
  // after it was handed if that edge is a sweep. A readout must therefore
  // include a prefix of the word's operations that is at least the ones
  // handed long enough ago and at most the ones handed two edges before it.
  logged_operation_t operation_log      [WORDS][$];
  candidate_t        candidates         [WORDS][$];
  int                low_cursor         [WORDS];
  int                high_cursor        [WORDS];
  bit                decayed            [WORDS];
  bit                touched            [WORDS];
  bit                untracked          [WORDS];
  pending_t          pending            [$];
  int                dropped_words      = 0;
  bit                strict_reads       = 0;
  int                maximum_candidates = 0;

  function automatic void order_reset(int address);
    operation_log[address] = {};
    candidates[address]    = {};
    candidates[address].push_back('{taken: 0, value: '0});
    low_cursor[address]    = 0;
    high_cursor[address]   = 0;
    decayed[address]       = 0;
    untracked[address]     = 0;
  endfunction

  function automatic void order_sweep(int address, logic clear, logic [1:0] decay);
    while (low_cursor[address] < operation_log[address].size()
           && nonsweep_count - operation_log[address][low_cursor[address]].nonsweep >= QUEUE_DEPTH + 1) begin
      low_cursor[address]++;
    end
    while (high_cursor[address] < operation_log[address].size()
           && operation_log[address][high_cursor[address]].edge_index <= edge_index - 2) begin
      high_cursor[address]++;
    end
    if (strict_reads && (low_cursor[address] != operation_log[address].size()
                         || high_cursor[address] != operation_log[address].size())) begin
      fail($sformatf("final read of word %0d issued before the drain", address));
    end
    pending.push_back('{address: address, low: low_cursor[address], high: high_cursor[address],
                        clear: clear, decay: clear ? 2'd3 : decay, due: edge_index + 2,
                        plain: !decayed[address]});
    if (clear || decay != 2'd0) begin
      decayed[address] = 1;
    end
  endfunction

  function automatic void order_resolve(pending_t item, word_t observed);
    candidate_t next [$];
    candidate_t current [$];
    int         address;
    address = item.address;
    if (untracked[address]) begin
      return;
    end
    current = candidates[address];
    foreach (current[index]) begin
      candidate_t candidate;
      word_t      value;
      candidate = current[index];
      value     = candidate.value;
      for (int taken = candidate.taken; taken <= item.high; taken++) begin
        if (taken >= item.low) begin
          bit match;
          match = item.clear || value == observed;
          if (match) begin
            candidate_t result;
            bit         known;
            result = '{taken: taken, value: apply_decay(value, item.decay)};
            known  = 0;
            foreach (next[other]) begin
              if (next[other].taken == result.taken && next[other].value == result.value) begin
                known = 1;
              end
            end
            if (!known) begin
              next.push_back(result);
            end
          end
        end
        if (taken < item.high) begin
          value = add_saturate(value, operation_log[address][taken].increment);
        end
      end
    end
    if (next.size() == 0) begin
      fail($sformatf("readout %08x of word %0d breaks the order rule (operations %0d to %0d)",
                     observed, address, item.low, item.high));
      next.push_back('{taken: item.high, value: apply_decay(observed, item.decay)});
    end
    if (next.size() > maximum_candidates) begin
      maximum_candidates = next.size();
    end
    // Saturated readouts can leave too many prefixes open. The word is then
    // left to the cycle model until its next checkpoint.
    if (next.size() > 64) begin
      untracked[address] = 1;
      dropped_words++;
    end
    candidates[address] = next;
  endfunction

  // Plain sum of every hit handed, for words that were never decayed
  function automatic word_t handed_total(int address);
    word_t      total;
    logged_operation_t log [$];
    total = '0;
    log   = operation_log[address];
    foreach (log[index]) begin
      total = add_saturate(total, log[index].increment);
    end
    return total;
  endfunction

  // ===========================================================================
  // Stimulus state
  // ===========================================================================

  hit_pair_t      hit_backlog [$];
  sweep_request_t sweep_backlog [$];
  hit_pair_t      bus;
  sweep_request_t request;
  int             freeze_pulse;

  // Random mode settings
  bit         random_mode;
  int         word_set [$];
  int         hit_percent;
  int         same_percent;
  int         sweep_percent;
  int         clear_percent;
  int         decay_percent [4];
  int         freeze_percent;
  int         partner_percent;
  int         count_limit;

  // Statistics and coverage
  int issue_history [2]  = '{-1, -1};
  int cover_newer        = 0;
  int cover_older        = 0;
  int cover_three        = 0;
  int cover_head_match   = 0;
  int cover_coalesce_two = 0;
  int cover_freeze       = 0;
  int most_entries       = 0;
  int hits_handed        = 0;
  int sweeps_issued      = 0;
  int readouts_seen      = 0;
  int frozen_edges       = 0;
  int freeze_run         = 0;
  int longest_freeze_run = 0;

  // Pending count of one nibble, for the limit that keeps counts below 15
  function automatic int projected_count(int address, int nibble, hit_pair_t partial, int slots);
    int total;
    total = int'(model_memory[address][4*nibble +: 4]);
    foreach (model_queue[index]) begin
      if (model_queue[index].address == address) begin
        total += int'(model_queue[index].increment[4*nibble +: 4]);
      end
    end
    for (int op = 0; op < 2; op++) begin
      if (model_operation_valid[op] && model_operation_address[op] == address) begin
        total += int'(model_operation_increment[op][4*nibble +: 4]);
      end
    end
    for (int slot = 0; slot < slots; slot++) begin
      if (partial.valid[slot] && partial.address[slot] == address && partial.nibble[slot] == nibble) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic hit_pair_t random_pair();
    hit_pair_t pair;
    pair.valid   = 2'b00;
    pair.address = '0;
    pair.nibble  = '0;
    for (int slot = 0; slot < 2; slot++) begin
      pair.address[slot] = 9'(next_random());
      pair.nibble[slot]  = 3'(next_random());
      if (chance(hit_percent)) begin
        for (int attempt = 0; attempt < 6; attempt++) begin
          int address;
          int nibble;
          if (slot == 1 && chance(same_percent) && pair.valid[0]) begin
            address = pair.address[0];
          end else begin
            address = word_set[below(word_set.size())];
          end
          nibble = below(8);
          if (projected_count(address, nibble, pair, slot) < count_limit) begin
            pair.valid[slot]   = 1'b1;
            pair.address[slot] = 9'(address);
            pair.nibble[slot]  = 3'(nibble);
            break;
          end
        end
      end
    end
    return pair;
  endfunction

  function automatic sweep_request_t random_request();
    sweep_request_t item;
    int             pick;
    item.valid = 1'b1;
    if (chance(90)) begin
      item.address = 9'(word_set[below(word_set.size())]);
    end else begin
      item.address = 9'(next_random());
    end
    item.clear = chance(clear_percent);
    pick       = below(100);
    item.decay = 2'd3;
    for (int mode = 0; mode < 4; mode++) begin
      if (pick < decay_percent[mode]) begin
        item.decay = 2'(mode);
        break;
      end
      pick -= decay_percent[mode];
    end
    return item;
  endfunction

  // ===========================================================================
  // One clock
  // ===========================================================================

  // Outputs are checked and inputs driven at the falling edge. The models then
  // advance by the rising edge that follows, using the driven inputs.
  task automatic cycle();
    logic            taken;
    logic            go;
    int              issued_address;
    int              coalesced;
    hit_pair_t       pair;
    int              issued_sweep;
    word_t           issued_word;

    @(negedge clk);

    // Output checks
    if (freeze_request !== expect_freeze_request) begin
      fail($sformatf("freeze_request %b, expected %b (model occupancy %0d)",
                     freeze_request, expect_freeze_request, model_queue.size()));
    end
    if (sweep_allow !== expect_sweep_allow) begin
      fail($sformatf("sweep_allow %b, expected %b (model occupancy %0d)",
                     sweep_allow, expect_sweep_allow, model_queue.size()));
    end
    if (readout_valid !== expect_readout_valid) begin
      fail($sformatf("readout_valid %b, expected %b", readout_valid, expect_readout_valid));
    end else if (readout_valid && readout_word !== expect_readout_word) begin
      fail($sformatf("readout %08x, expected %08x", readout_word, expect_readout_word));
    end
    if (readout_valid === 1'b1) begin
      readouts_seen++;
    end
    while (pending.size() > 0 && pending[0].due == edge_index) begin
      pending_t item;
      item = pending.pop_front();
      if (!item.clear && readout_valid !== 1'b1) begin
        fail($sformatf("no readout of word %0d", item.address));
      end
      order_resolve(item, readout_word);
      if (strict_reads) begin
        if (!item.clear && item.plain && readout_word !== handed_total(item.address)) begin
          fail($sformatf("word %0d reads %08x after the drain, hits handed add to %08x",
                         item.address, readout_word, handed_total(item.address)));
        end
      end
    end

    // Freeze watchdog
    if (freeze_request === 1'b1) begin
      freeze_run++;
      if (freeze_run > longest_freeze_run) begin
        longest_freeze_run = freeze_run;
      end
      if (freeze_run == 9) begin
        fail("freeze_request held for more than eight clocks");
      end
    end else begin
      freeze_run = 0;
    end

    // Hit bus, held by the launch register while frozen
    if (!bus.valid[0] && !bus.valid[1]) begin
      if (random_mode) begin
        bus = random_pair();
      end else if (hit_backlog.size() > 0) begin
        bus = hit_backlog.pop_front();
      end
    end

    // Sweep request register of the sweep unit
    if (!request.valid) begin
      if (sweep_backlog.size() > 0) begin
        request = sweep_backlog.pop_front();
      end else if (random_mode && chance(sweep_percent)) begin
        request = random_request();
      end
    end

    if (random_mode && freeze_pulse == 0 && chance(freeze_percent)) begin
      freeze_pulse = 1 + below(4);
    end

    go = request.valid && sweep_allow && (random_mode ? chance(partner_percent) : 1'b1);

    freeze      = freeze_request | (freeze_pulse > 0);
    hit_valid   = bus.valid;
    hit_address = bus.address;
    hit_nibble  = bus.nibble;
    sweep_go    = go;
    if (go) begin
      sweep_address = request.address;
      sweep_clear   = request.clear;
      sweep_decay   = request.decay;
    end else begin
      sweep_address = 9'(next_random());
      sweep_clear   = 1'(next_random());
      sweep_decay   = 2'(next_random());
    end
    if (freeze_pulse > 0) begin
      freeze_pulse--;
    end

    // Model of the rising edge
    edge_index++;
    issued_sweep   = 0;
    issued_word    = '0;
    issued_address = -1;
    taken          = 1'b0;
    if (go) begin
      word_t old;
      old = model_memory[request.address];
      model_memory[request.address] = apply_decay(old, request.clear ? 2'd3 : request.decay);
      issued_sweep = request.clear ? 0 : 1;
      issued_word  = old;
      issued_address = int'(request.address);
      order_sweep(int'(request.address), request.clear, request.decay);
      sweeps_issued++;
      request.valid = 1'b0;
    end else if (model_queue.size() > 0) begin
      entry_t head;
      head = model_queue.pop_front();
      model_memory[head.address] = add_saturate(model_memory[head.address], head.increment);
      issued_address = int'(head.address);
      for (int op = 0; op < 2; op++) begin
        if (model_operation_valid[op] && model_operation_address[op] == head.address) begin
          cover_head_match++;
        end
      end
    end else if (model_operation_valid[0]) begin
      model_memory[model_operation_address[0]] = add_saturate(model_memory[model_operation_address[0]],
                                                              model_operation_increment[0]);
      issued_address = int'(model_operation_address[0]);
      taken = 1'b1;
    end
    if (issued_address >= 0) begin
      if (issued_address == issue_history[0]) begin
        cover_newer++;
      end
      if (issued_address == issue_history[1]) begin
        cover_older++;
        if (issued_address == issue_history[0]) begin
          cover_three++;
        end
      end
    end
    issue_history[1] = issue_history[0];
    issue_history[0] = issued_address;
    if (!go) begin
      nonsweep_count++;
    end
    coalesced = 0;
    for (int op = 0; op < 2; op++) begin
      if (model_operation_valid[op] && !(op == 0 && taken)) begin
        coalesced += int'(model_coalesce(model_operation_address[op], model_operation_increment[op]));
      end
    end
    if (coalesced == 2) begin
      cover_coalesce_two++;
    end
    if (model_queue.size() > most_entries) begin
      most_entries = model_queue.size();
    end
    if (model_queue.size() > QUEUE_DEPTH) begin
      fail($sformatf("queue overflow in the model (%0d entries)", model_queue.size()));
    end

    // Input register and hit log
    model_operation_valid = 2'b00;
    if (!freeze && (bus.valid != 2'b00)) begin
      pair = bus;
      if (!pair.valid[0]) begin
        pair.valid      = 2'b01;
        pair.address[0] = pair.address[1];
        pair.nibble[0]  = pair.nibble[1];
      end
      model_operation_valid[0]     = 1'b1;
      model_operation_address[0]   = pair.address[0];
      model_operation_increment[0] = nibble_one(pair.nibble[0]);
      if (pair.valid[1]) begin
        if (pair.address[1] == pair.address[0]) begin
          model_operation_increment[0] = model_operation_increment[0] + nibble_one(pair.nibble[1]);
        end else begin
          model_operation_valid[1]     = 1'b1;
          model_operation_address[1]   = pair.address[1];
          model_operation_increment[1] = nibble_one(pair.nibble[1]);
        end
      end
      for (int op = 0; op < 2; op++) begin
        if (model_operation_valid[op]) begin
          operation_log[model_operation_address[op]].push_back('{edge_index: edge_index,
                                                                 nonsweep:   nonsweep_count,
                                                                 increment:  model_operation_increment[op]});
          touched[model_operation_address[op]] = 1;
        end
      end
      hits_handed += int'(bus.valid[0]) + int'(bus.valid[1]);
      bus.valid = 2'b00;
    end
    if (freeze) begin
      frozen_edges++;
    end

    // Registered outputs after this edge
    expect_freeze_request = (QUEUE_DEPTH - model_queue.size()) < RESERVED;
    expect_sweep_allow    = model_queue.size() < 2 && !expect_freeze_request;
    if (expect_freeze_request) begin
      cover_freeze++;
    end
    expect_readout_valid  = readout_pipe_valid[1];
    expect_readout_word   = readout_pipe_word[1];
    readout_pipe_valid[1] = readout_pipe_valid[0];
    readout_pipe_word[1]  = readout_pipe_word[0];
    readout_pipe_valid[0] = issued_sweep != 0;
    readout_pipe_word[0]  = issued_word;
  endtask

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================

  function automatic hit_pair_t hits(int count, int address0, int nibble0, int address1 = 0, int nibble1 = 0);
    hit_pair_t pair;
    pair.valid      = (count == 0) ? 2'b00 : (count == 1) ? 2'b01 : 2'b11;
    pair.address[0] = 9'(address0);
    pair.nibble[0]  = 3'(nibble0);
    pair.address[1] = 9'(address1);
    pair.nibble[1]  = 3'(nibble1);
    return pair;
  endfunction

  function automatic sweep_request_t sweep(int address, int decay, bit clear = 0);
    return '{valid: 1'b1, address: 9'(address), clear: clear, decay: 2'(decay)};
  endfunction

  function automatic bit quiet();
    return model_queue.size() == 0 && model_operation_valid == 2'b00 && bus.valid == 2'b00
        && !request.valid && hit_backlog.size() == 0 && sweep_backlog.size() == 0
        && pending.size() == 0;
  endfunction

  task automatic run_idle(int count);
    repeat (count) cycle();
  endtask

  // Runs until every queued sweep request has issued and read out
  task automatic finish_sweeps();
    int guard;
    guard = 0;
    while ((sweep_backlog.size() > 0 || request.valid || pending.size() > 0) && guard < 20000) begin
      cycle();
      guard++;
    end
    if (guard == 20000) begin
      fail("sweep requests were never allowed");
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (!quiet() && guard < 20000) begin
      cycle();
      guard++;
    end
    if (!quiet()) begin
      fail("the bank did not drain");
    end
    run_idle(QUEUE_DEPTH + 4);
  endtask

  // Reads every touched word exactly, clears it and starts its log afresh
  task automatic checkpoint();
    int words [$];
    drain();
    for (int address = 0; address < WORDS; address++) begin
      if (touched[address]) begin
        words.push_back(address);
        sweep_backlog.push_back(sweep(address, 3));
      end
    end
    strict_reads = 1;
    finish_sweeps();
    strict_reads = 0;
    foreach (words[index]) begin
      order_reset(words[index]);
      touched[words[index]] = 0;
    end
  endtask

  // ===========================================================================
  // Directed cases
  // ===========================================================================

  // Three operations in a row to one word, all forwarded
  task automatic case_three_in_a_row();
    for (int variant = 0; variant < 4; variant++) begin
      int address;
      address = 17 + variant;
      hit_backlog.push_back(hits(1, address, 0));
      hit_backlog.push_back(hits(2, address, 1, address, 1));
      if (variant[0]) begin
        hit_backlog.push_back(hits(2, address, 2, address, 2));
      end else begin
        hit_backlog.push_back(hits(2, address, 7, address + 1, 7));
      end
      if (variant[1]) begin
        sweep_backlog.push_back(sweep(address, 0));
      end
      repeat (6) cycle();
    end
    // Sweep, hit, sweep back to back on one word
    hit_backlog.push_back(hits(1, 40, 3));
    repeat (2) cycle();
    sweep_backlog.push_back(sweep(40, 0));
    hit_backlog.push_back(hits(1, 40, 3));
    cycle();
    sweep_backlog.push_back(sweep(40, 0));
    repeat (6) cycle();
    checkpoint();
  endtask

  // A sweep between two hits to one word, at every spacing
  task automatic case_sweep_between_hits();
    for (int lead = 0; lead < 4; lead++) begin
      for (int trail = 0; trail < 4; trail++) begin
        for (int decay = 0; decay < 4; decay++) begin
          int address;
          address = 64 + 16 * lead + 4 * trail + decay;
          hit_backlog.push_back(hits(2, address, 1, address, 1));
          hit_backlog.push_back(hits(1, address, 5));
          cycle();
          run_idle(lead);
          sweep_backlog.push_back(sweep(address, decay));
          run_idle(trail);
          hit_backlog.push_back(hits(2, address, 1, address, 5));
          run_idle(3);
          sweep_backlog.push_back(sweep(address, 0));
          run_idle(4);
        end
      end
    end
    checkpoint();
  endtask

  // Hits in the input register and on the bus across freezes
  task automatic case_freeze_with_hits();
    for (int length = 1; length <= 4; length++) begin
      for (int offset = 0; offset < 3; offset++) begin
        int address;
        address = 200 + 4 * length + offset;
        hit_backlog.push_back(hits(2, address, 0, address, 1));
        hit_backlog.push_back(hits(2, address, 2, address + 1, 2));
        hit_backlog.push_back(hits(1, address, 3));
        run_idle(offset);
        freeze_pulse = length;
        run_idle(8);
      end
    end
    // Freeze raised while a sweep waits and the queue holds entries
    sweep_backlog.push_back(sweep(220, 0));
    hit_backlog.push_back(hits(2, 230, 0, 231, 0));
    hit_backlog.push_back(hits(2, 232, 0, 233, 0));
    cycle();
    freeze_pulse = 3;
    run_idle(10);
    checkpoint();
  endtask

  // Saturation at 15, in the queue and in the word
  task automatic case_saturation();
    for (int round = 0; round < 12; round++) begin
      hit_backlog.push_back(hits(2, 300, 4, 300, 4));
      sweep_backlog.push_back(sweep(310, 0));
    end
    run_idle(30);
    for (int round = 0; round < 10; round++) begin
      hit_backlog.push_back(hits(2, 301, 6, 302, 6));
    end
    sweep_backlog.push_back(sweep(300, 1));
    run_idle(30);
    checkpoint();
  endtask

  // Continuous sweeps against a stream of conflicting hits
  task automatic case_sweep_storm();
    word_set        = {400, 401, 402};
    random_mode     = 1;
    hit_percent     = 100;
    same_percent    = 20;
    sweep_percent   = 100;
    clear_percent   = 0;
    decay_percent   = '{25, 25, 25, 25};
    freeze_percent  = 0;
    partner_percent = 100;
    count_limit     = 14;
    repeat (3000) cycle();
    // Sweeps go on alone, so at most one entry may stay queued
    hit_percent = 0;
    repeat (200) cycle();
    if (model_queue.size() > 1 || freeze_request !== 1'b0) begin
      fail($sformatf("queue holds %0d entries under sweeps alone", model_queue.size()));
    end
    random_mode = 0;
    checkpoint();
  endtask

  // ===========================================================================
  // Random phases
  // ===========================================================================

  task automatic random_phase(int length);
    int words;
    int base;
    word_set = {};
    words    = chance(30) ? 8 + below(25) : 1 + below(6);
    base     = below(WORDS);
    for (int index = 0; index < words; index++) begin
      if (chance(50)) begin
        word_set.push_back((base + index) % WORDS);
      end else begin
        word_set.push_back(below(WORDS));
      end
    end
    hit_percent      = 20 + below(81);
    same_percent     = below(60);
    sweep_percent    = chance(20) ? 100 : below(60);
    clear_percent    = chance(50) ? 0 : below(10);
    decay_percent[0] = below(60);
    decay_percent[1] = below(100 - decay_percent[0]);
    decay_percent[2] = below(100 - decay_percent[0] - decay_percent[1]);
    decay_percent[3] = 100 - decay_percent[0] - decay_percent[1] - decay_percent[2];
    freeze_percent   = chance(50) ? 0 : below(12);
    partner_percent  = 50 + below(51);
    count_limit      = chance(15) ? 100 : 14;
    random_mode      = 1;
    repeat (length) cycle();
    random_mode = 0;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    int          phases;
    int          phase_length;
    int unsigned first_seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (seed == 0) begin
      seed = 1;
    end
    first_seed = seed;
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 100;
    end
    if (!$value$plusargs("length=%d", phase_length)) begin
      phase_length = 2000;
    end

    rst_n         = 1'b0;
    freeze        = 1'b0;
    hit_valid     = 2'b00;
    hit_address   = '0;
    hit_nibble    = '0;
    sweep_go      = 1'b0;
    sweep_address = '0;
    sweep_clear   = 1'b0;
    sweep_decay   = 2'd0;
    bus           = hits(0, 0, 0);
    request       = '{valid: 1'b0, address: '0, clear: 1'b0, decay: 2'd0};
    freeze_pulse  = 0;
    random_mode   = 0;
    model_reset();
    for (int address = 0; address < WORDS; address++) begin
      model_memory[address] = '0;
      touched[address]      = 0;
      order_reset(address);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Clear of every word, as after reset
    for (int address = 0; address < WORDS; address++) begin
      sweep_backlog.push_back(sweep(address, 0, 1));
    end
    finish_sweeps();
    drain();
    for (int address = 0; address < WORDS; address++) begin
      order_reset(address);
    end

    case_three_in_a_row();
    case_sweep_between_hits();
    case_freeze_with_hits();
    case_saturation();
    case_sweep_storm();

    for (int phase = 0; phase < phases; phase++) begin
      random_phase(phase_length);
      if (phase % 4 == 3 || phase == phases - 1) begin
        checkpoint();
      end
    end
    checkpoint();

    $display("depth %0d seed %0d: %0d edges, %0d hits, %0d sweeps, %0d readouts, %0d frozen edges",
             QUEUE_DEPTH, first_seed, edge_index, hits_handed, sweeps_issued, readouts_seen, frozen_edges);
    $display("longest freeze %0d clocks, most queue entries %0d, most order candidates %0d, %0d words left untracked",
             longest_freeze_run, most_entries, maximum_candidates, dropped_words);
    $display("coverage: %0d newer forwards, %0d older forwards, %0d triples, %0d head matches, %0d double coalesces, %0d freeze requests",
             cover_newer, cover_older, cover_three, cover_head_match, cover_coalesce_two, cover_freeze);
    // At depth 4 the freeze stops the input register before two entries can
    // take an increment at one edge, so that point is only required above it.
    if (cover_newer == 0 || cover_older == 0 || cover_three == 0 || cover_head_match == 0
        || (QUEUE_DEPTH > 4 && cover_coalesce_two == 0) || cover_freeze == 0) begin
      fail("a coverage point was never reached");
    end
    if (errors == 0) begin
      $display("PASS trac_bank_tb depth %0d", QUEUE_DEPTH);
    end else begin
      $fatal(1, "FAIL trac_bank_tb depth %0d: %0d errors", QUEUE_DEPTH, errors);
    end
    $finish;
  end

endmodule
