-- -----------------------------------------------------------------------------
-- bank_pipeline.m
-- Bank pipeline of one bank pair, clock by clock
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Constants
-- =============================================================================

const
  QUEUE_DEPTH           : 4;
  FREEZE_RESERVE        : 4;
  COUNT_RANGE           : 3;
  NIBBLES               : 2;
  VERSIONS              : 3;

  -- Sweep allow rules
  ALLOW_FULL            : 0;
  ALLOW_OCCUPANCY       : 1;
  ALLOW_NONE            : 2;
  ALLOW_EMPTY           : 3;

  -- Coalescing rules
  COALESCE_WAITING      : 0;
  COALESCE_ANY          : 1;
  COALESCE_BEHIND_HEAD  : 2;

  -- Design choices (variants flip one of these)
  ALLOW_RULE            : ALLOW_FULL;
  COALESCE_RULE         : COALESCE_WAITING;
  FORWARD_NEWER         : true;
  FORWARD_OLDER         : true;
  READOUT_FORWARDED     : true;
  FREEZE_CLEARS_INPUT   : true;
  DECODE_NEXT_OCCUPANCY : true;

  -- Longest run of sweeps the readout makes on the pair, 0 for no limit
  READOUT_RUN           : 0;

  -- Bounds of the progress checks, in clocks
  FREEZE_LIMIT          : 4;
  REQUEST_LIMIT         : 4;
  QUEUE_LIMIT           : 0;

-- =============================================================================
-- Types
-- =============================================================================

-- Only one word of bank 0 carries data. Every other hit goes to a word of its
-- own, so it never merges or coalesces, which is the queue's worst case. A
-- word holds a version that every operation advances, so the checks see which
-- copy an operation modified rather than the count arithmetic.

type
  count_t     : 0 .. COUNT_RANGE - 1;
  nibble_t    : 0 .. NIBBLES - 1;
  word_t      : array [nibble_t] of count_t;
  slot_t      : 0 .. QUEUE_DEPTH - 1;
  occupancy_t : 0 .. QUEUE_DEPTH;
  pending_t   : 0 .. 2;
  version_t   : 0 .. VERSIONS - 1;

  -- 0 idle, 1 .. NIBBLES a nibble of the tracked word, NIBBLES + 1 another word
  hit_code_t     : 0 .. NIBBLES + 1;
  -- 0 idle, 1 tracked word, 2 another word
  request_code_t : 0 .. 2;

  hit_t : record
    valid   : boolean;
    tracked : boolean;
    nibble  : nibble_t;
  end;

  entry_t : record
    tracked   : boolean;
    increment : word_t;
  end;

  operation_t : record
    valid        : boolean;
    tracked      : boolean;
    sweep        : boolean;
    expected     : version_t;
    select_newer : boolean;
    select_older : boolean;
    read_defined : boolean;
    read_data    : version_t;
  end;

  write_t : record
    valid   : boolean;
    tracked : boolean;
    data    : version_t;
  end;

  request_t : record
    valid   : boolean;
    tracked : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- bank 0, full pipeline
  input_hits        : array [0 .. 1] of hit_t;
  queue             : array [slot_t] of entry_t;
  occupancy         : occupancy_t;
  freeze_request    : boolean;
  sweep_allow       : boolean;
  read_stage        : operation_t;
  modify_stage      : operation_t;
  newer_write       : write_t;
  older_write       : write_t;
  memory            : version_t;

  -- bank 1, occupancy only
  partner_inputs    : pending_t;
  partner_occupancy : occupancy_t;
  partner_freeze    : boolean;
  partner_allow     : boolean;

  -- sweep unit request register
  request           : request_t;

  -- reference version and hit accounting
  reference         : version_t;
  pending           : word_t;

  -- progress counters
  freeze_run        : 0 .. FREEZE_LIMIT + 1;
  request_wait      : 0 .. REQUEST_LIMIT + 1;
  queue_wait        : 0 .. QUEUE_LIMIT + 1;
  readout_run       : 0 .. READOUT_RUN + 1;

-- =============================================================================
-- Functions
-- =============================================================================

function freezes(level : occupancy_t) : boolean;
begin
  return QUEUE_DEPTH - level < FREEZE_RESERVE;
end;

function allows(level : occupancy_t; frozen : boolean) : boolean;
begin
  if ALLOW_RULE = ALLOW_FULL then
    return level < 2 & !frozen;
  elsif ALLOW_RULE = ALLOW_OCCUPANCY then
    return level < 2;
  elsif ALLOW_RULE = ALLOW_EMPTY then
    return level = 0 & !frozen;
  else
    return true;
  end;
end;

function sweep_go() : boolean;
begin
  return request.valid & sweep_allow & partner_allow;
end;

function request_loadable() : boolean;
begin
  if request.valid & !sweep_go() then
    return false;
  end;
  if READOUT_RUN > 0 & sweep_go() & readout_run + 1 >= READOUT_RUN then
    return false;
  end;
  return true;
end;

function decode_hit(code : hit_code_t) : hit_t;
var
  hit : hit_t;
begin
  undefine hit;
  hit.valid := code != 0;
  if code != 0 then
    hit.tracked := code <= NIBBLES;
    if code <= NIBBLES then
      hit.nibble := code - 1;
    end;
  end;
  return hit;
end;

function decode_request(code : request_code_t) : request_t;
var
  arrival : request_t;
begin
  undefine arrival;
  arrival.valid := code != 0;
  if code != 0 then
    arrival.tracked := code = 1;
  end;
  return arrival;
end;

function hits_balanced() : boolean;
var
  total : word_t;
begin
  for n : nibble_t do
    total[n] := 0;
  end;
  for j : 0 .. 1 do
    if input_hits[j].valid & input_hits[j].tracked then
      total[input_hits[j].nibble] := (total[input_hits[j].nibble] + 1) % COUNT_RANGE;
    end;
  end;
  for s : slot_t do
    if s < occupancy & queue[s].tracked then
      for n : nibble_t do
        total[n] := (total[n] + queue[s].increment[n]) % COUNT_RANGE;
      end;
    end;
  end;
  return total = pending;
end;

function tracked_entries() : occupancy_t;
var
  total : occupancy_t;
begin
  total := 0;
  for s : slot_t do
    if s < occupancy & queue[s].tracked then
      total := total + 1;
    end;
  end;
  return total;
end;

function word_in_flight() : boolean;
begin
  return (read_stage.valid & read_stage.tracked)
       | (modify_stage.valid & modify_stage.tracked);
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  undefine input_hits;
  undefine queue;
  undefine read_stage;
  undefine modify_stage;
  undefine newer_write;
  undefine older_write;
  undefine request;
  for j : 0 .. 1 do
    input_hits[j].valid := false;
  end;
  occupancy := 0;
  freeze_request := false;
  sweep_allow := true;
  read_stage.valid := false;
  modify_stage.valid := false;
  newer_write.valid := false;
  older_write.valid := false;
  memory := 0;
  reference := 0;
  for n : nibble_t do
    pending[n] := 0;
  end;

  partner_inputs := 0;
  partner_occupancy := 0;
  partner_freeze := false;
  partner_allow := true;

  request.valid := false;

  freeze_run := 0;
  request_wait := 0;
  queue_wait := 0;
  readout_run := 0;
end;

-- =============================================================================
-- Clock
-- =============================================================================

-- Each firing is one rising edge. The parameters are the router's hits for
-- bank 0 and bank 1, a freeze request from a bank outside the pair, and the
-- readout request offered to the sweep unit.
ruleset first : hit_code_t; second : hit_code_t; partner_hits : pending_t;
        external : boolean; arrival : request_code_t do
  rule "clock"
    (first != 0 | second = 0)
    & (!(freeze_request | partner_freeze | external) | (first = 0 & partner_hits = 0))
    & (!(freeze_request | partner_freeze) | !external)
    & (arrival = 0 | request_loadable())
  ==>
  var
    frozen           : boolean;
    pair_frozen      : boolean;
    go               : boolean;
    operations       : array [0 .. 1] of entry_t;
    operation_count  : pending_t;
    queue_grant      : boolean;
    input_grant      : boolean;
    issue            : operation_t;
    issued_increment : word_t;
    source           : version_t;
    readout_correct  : boolean;
    result           : version_t;
    next_modify      : operation_t;
    next_queue       : array [slot_t] of entry_t;
    level            : occupancy_t;
    found            : boolean;
    partner_queue_grant : boolean;
    partner_input_grant : boolean;
    partner_level    : 0 .. QUEUE_DEPTH + 2;
    hit              : hit_t;
  begin
    pair_frozen := freeze_request | partner_freeze;
    frozen := pair_frozen | external;
    go := sweep_go();

    -- merge the input register
    undefine operations;
    operation_count := 0;
    if input_hits[0].valid & input_hits[1].valid
       & input_hits[0].tracked & input_hits[1].tracked then
      operations[0].tracked := true;
      for n : nibble_t do
        operations[0].increment[n] := 0;
      end;
      for j : 0 .. 1 do
        operations[0].increment[input_hits[j].nibble] :=
          (operations[0].increment[input_hits[j].nibble] + 1) % COUNT_RANGE;
      end;
      operation_count := 1;
    else
      for j : 0 .. 1 do
        if input_hits[j].valid then
          operations[operation_count].tracked := input_hits[j].tracked;
          if input_hits[j].tracked then
            for n : nibble_t do
              operations[operation_count].increment[n] := 0;
            end;
            operations[operation_count].increment[input_hits[j].nibble] := 1;
          end;
          operation_count := operation_count + 1;
        end;
      end;
    end;

    -- issue arbitration
    queue_grant := !go & occupancy > 0;
    input_grant := !go & occupancy = 0 & operation_count > 0;

    undefine issue;
    undefine issued_increment;
    issue.valid := go | queue_grant | input_grant;
    if go then
      issue.tracked := request.tracked;
      if request.tracked then
        issue.sweep := true;
      end;
    elsif queue_grant then
      issue.tracked := queue[0].tracked;
      if queue[0].tracked then
        issue.sweep := false;
        issued_increment := queue[0].increment;
      end;
    elsif input_grant then
      issue.tracked := operations[0].tracked;
      if operations[0].tracked then
        issue.sweep := false;
        issued_increment := operations[0].increment;
      end;
    end;

    -- The forwarding selects are decoded at issue from the two operations
    -- ahead, which write at the next edge and at this edge.
    if issue.valid & issue.tracked then
      issue.select_newer := read_stage.valid & read_stage.tracked;
      issue.select_older := modify_stage.valid & modify_stage.tracked;
      issue.expected := reference;
      reference := (reference + 1) % VERSIONS;
      if !issue.sweep then
        for n : nibble_t do
          pending[n] := (pending[n] + COUNT_RANGE - issued_increment[n]) % COUNT_RANGE;
        end;
      end;
    end;

    -- modify and write
    undefine result;
    if modify_stage.valid & modify_stage.tracked then
      if FORWARD_NEWER & modify_stage.select_newer then
        source := newer_write.data;
      elsif FORWARD_OLDER & modify_stage.select_older then
        source := older_write.data;
      else
        assert modify_stage.read_defined
          "data: read of the word written at the same edge is used";
        source := modify_stage.read_data;
      end;

      -- The raw read data is undefined after a write at the read edge, and
      -- then counts as a wrong readout.
      if modify_stage.sweep then
        if READOUT_FORWARDED then
          readout_correct := source = modify_stage.expected;
        else
          readout_correct := modify_stage.read_defined
                             & modify_stage.read_data = modify_stage.expected;
        end;
        assert readout_correct
          "order: readout misses or repeats an operation issued before it";
      end;

      assert source = modify_stage.expected
        "data: modify works on a stale copy";
      result := (source + 1) % VERSIONS;
    end;

    -- read data registered
    next_modify := read_stage;
    if read_stage.valid & read_stage.tracked then
      next_modify.read_defined := !read_stage.select_older;
      if !read_stage.select_older then
        next_modify.read_data := memory;
      end;
    end;

    -- write port and forwarding registers
    if modify_stage.valid & modify_stage.tracked then
      memory := result;
    end;
    older_write := newer_write;
    undefine newer_write;
    newer_write.valid := modify_stage.valid;
    if modify_stage.valid then
      newer_write.tracked := modify_stage.tracked;
      if modify_stage.tracked then
        newer_write.data := result;
      end;
    end;
    modify_stage := next_modify;
    read_stage := issue;

    -- queue: remove the issued head
    next_queue := queue;
    level := occupancy;
    if queue_grant then
      for s : 0 .. QUEUE_DEPTH - 2 do
        next_queue[s] := queue[s + 1];
      end;
      undefine next_queue[QUEUE_DEPTH - 1];
      level := occupancy - 1;
    end;

    -- queue: coalesce or append what did not issue
    for j : 0 .. 1 do
      if j < operation_count & (j > 0 | !input_grant) then
        found := false;
        if operations[j].tracked then
          if COALESCE_RULE = COALESCE_ANY & queue_grant & queue[0].tracked then
            found := true;
          end;
          for s : slot_t do
            if !found & s < level & next_queue[s].tracked
               & (COALESCE_RULE != COALESCE_BEHIND_HEAD | queue_grant | s > 0) then
              found := true;
              for n : nibble_t do
                next_queue[s].increment[n] :=
                  (next_queue[s].increment[n] + operations[j].increment[n]) % COUNT_RANGE;
              end;
            end;
          end;
        end;
        if !found then
          assert level < QUEUE_DEPTH "queue overflow";
          next_queue[level] := operations[j];
          level := level + 1;
        end;
      end;
    end;
    queue := next_queue;

    -- partner bank
    partner_queue_grant := !go & partner_occupancy > 0;
    partner_input_grant := !go & partner_occupancy = 0 & partner_inputs > 0;
    partner_level := partner_occupancy + partner_inputs;
    if partner_queue_grant | partner_input_grant then
      partner_level := partner_level - 1;
    end;
    assert partner_level <= QUEUE_DEPTH "queue overflow";

    -- freeze request and sweep allow registers
    if DECODE_NEXT_OCCUPANCY then
      freeze_request := freezes(level);
      sweep_allow := allows(level, freeze_request);
      partner_freeze := freezes(partner_level);
      partner_allow := allows(partner_level, partner_freeze);
    else
      sweep_allow := allows(occupancy, freeze_request);
      freeze_request := freezes(occupancy);
      partner_allow := allows(partner_occupancy, partner_freeze);
      partner_freeze := freezes(partner_occupancy);
    end;

    -- progress counters, from this clock's state
    if !pair_frozen then
      freeze_run := 0;
    elsif freeze_run <= FREEZE_LIMIT then
      freeze_run := freeze_run + 1;
    end;
    if !request.valid | go then
      request_wait := 0;
    elsif request_wait <= REQUEST_LIMIT then
      request_wait := request_wait + 1;
    end;
    if !(go & (occupancy > 0 | partner_occupancy > 0)) then
      queue_wait := 0;
    elsif queue_wait <= QUEUE_LIMIT then
      queue_wait := queue_wait + 1;
    end;
    if READOUT_RUN = 0 | !go then
      readout_run := 0;
    elsif readout_run <= READOUT_RUN then
      readout_run := readout_run + 1;
    end;

    occupancy := level;
    partner_occupancy := partner_level;

    -- input registers
    if !frozen then
      input_hits[0] := decode_hit(first);
      input_hits[1] := decode_hit(second);
      for j : 0 .. 1 do
        hit := input_hits[j];
        if hit.valid & hit.tracked then
          pending[hit.nibble] := (pending[hit.nibble] + 1) % COUNT_RANGE;
        end;
      end;
      partner_inputs := partner_hits;
    elsif FREEZE_CLEARS_INPUT then
      for j : 0 .. 1 do
        undefine input_hits[j];
        input_hits[j].valid := false;
      end;
      partner_inputs := 0;
    end;

    -- sweep unit request register
    if !request.valid | go then
      request := decode_request(arrival);
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "data: hits waiting to issue are neither lost nor doubled"
  hits_balanced();

invariant "data: an idle word holds every operation issued to it"
  word_in_flight() | memory = reference;

invariant "ownership: at most one queue entry a word"
  tracked_entries() <= 1;

invariant "progress: a freeze of the pair ends"
  freeze_run <= FREEZE_LIMIT;

invariant "progress: a readout request issues"
  request_wait <= REQUEST_LIMIT;

invariant "progress: a queued operation issues"
  queue_wait <= QUEUE_LIMIT;

cover "newer write forwarded"
  modify_stage.valid & modify_stage.tracked & modify_stage.select_newer;

cover "older write forwarded over an undefined read"
  modify_stage.valid & modify_stage.tracked & modify_stage.select_older
  & !modify_stage.select_newer;

cover "readout with both writes to its word in flight"
  modify_stage.valid & modify_stage.tracked & modify_stage.sweep
  & modify_stage.select_newer & modify_stage.select_older;

cover "freeze with hits in the input register"
  (freeze_request | partner_freeze) & input_hits[0].valid;

cover "request waits for the partner bank"
  request.valid & sweep_allow & !partner_allow;

-- The reserve of four leaves one entry spare with the freeze request decoded
-- from the next occupancy, so a full queue is never reached.
cover "queue at its deepest"
  occupancy = QUEUE_DEPTH - 1;
