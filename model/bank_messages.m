-- -----------------------------------------------------------------------------
-- bank_messages.m
-- Readout messages between sweep unit, bank pair and compositor
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Constants
-- =============================================================================

-- Request register and skid, output register and buffer. Allow bits, rd_ready
-- and the offered requests are free in every clock, and the bank pipeline is
-- reduced to its three stages from issue to readout register.

const
  REQUEST_SLOTS          : 2;
  OUTPUT_SLOTS           : 6;
  CLEAR_WORDS            : 2;
  TAGS                   : 16;

  -- Requests accepted back to back, to show one request a clock
  RUN_LENGTH             : 6;

  -- Design choices (variants flip one of these)
  ZERO_BEAT_IN_LINE      : true;
  CLEAR_RAISES_READOUT   : false;
  READY_COUNTS_IN_FLIGHT : true;

-- =============================================================================
-- Types
-- =============================================================================

type
  tag_t      : 0 .. TAGS - 1;
  kind_t     : enum { IN_RANGE, OUT_OF_RANGE };
  request_slot_t : 0 .. REQUEST_SLOTS - 1;
  output_slot_t  : 0 .. OUTPUT_SLOTS - 1;
  stage_t    : 1 .. 3;
  bank_t     : 0 .. 1;
  outstanding_t : 0 .. TAGS;

  -- 0 idle, 1 in range, 2 out of range
  offer_t    : 0 .. 2;

  request_t : record
    kind : kind_t;
    tag  : tag_t;
  end;

  -- sweep unit's own record of an operation in the bank pipeline
  slot_t : record
    valid    : boolean;
    clear_op : boolean;
    kind     : kind_t;
    tag      : tag_t;
  end;

  -- bank pipeline, the tag is a check field only
  bank_stage_t : record
    valid    : boolean;
    clear_op : boolean;
    tag      : tag_t;
  end;

  beat_t : record
    tag : tag_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- sweep unit
  clearing       : boolean;
  clear_address  : 0 .. CLEAR_WORDS;
  requests       : array [request_slot_t] of request_t;
  request_count  : 0 .. REQUEST_SLOTS;
  line           : array [stage_t] of slot_t;
  output         : array [output_slot_t] of beat_t;
  output_count   : 0 .. OUTPUT_SLOTS;
  request_ready  : boolean;

  -- bank pair: issue, read data, readout register
  bank           : array [bank_t] of array [stage_t] of bank_stage_t;

  -- compositor
  next_tag       : tag_t;
  expected_tag   : tag_t;
  outstanding    : outstanding_t;
  accept_run     : 0 .. RUN_LENGTH;

-- =============================================================================
-- Functions
-- =============================================================================

function in_flight() : outstanding_t;
var
  total : outstanding_t;
begin
  total := request_count + output_count;
  for s : stage_t do
    if line[s].valid & !line[s].clear_op then
      total := total + 1;
    end;
  end;
  return total;
end;

function clear_in_line() : boolean;
begin
  return (line[1].valid & line[1].clear_op) | (line[2].valid & line[2].clear_op);
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  undefine requests;
  undefine line;
  undefine output;
  undefine bank;
  clearing := true;
  clear_address := 0;
  request_count := 0;
  for s : stage_t do
    line[s].valid := false;
    for b : bank_t do
      bank[b][s].valid := false;
    end;
  end;
  output_count := 0;
  request_ready := false;
  next_tag := 0;
  expected_tag := 0;
  outstanding := 0;
  accept_run := 0;
end;

-- =============================================================================
-- Clock
-- =============================================================================

-- Each firing is one rising edge. The parameters are the compositor's offer
-- and rd_ready, and the two banks' registered sweep allow bits.
ruleset offer : offer_t; taken : boolean; allow_even : boolean; allow_odd : boolean do
  rule "clock"
    offer = 0 | request_ready
  ==>
  var
    go         : boolean;
    issue      : slot_t;
    beat       : beat_t;
    arrives    : boolean;
    waited     : boolean;
    shortcut   : boolean;
  begin
    -- compositor takes the output register
    if taken & output_count > 0 then
      assert output[0].tag = expected_tag
        "order: beat out of request order";
      expected_tag := (expected_tag + 1) % TAGS;
      outstanding := outstanding - 1;
      for s : 0 .. OUTPUT_SLOTS - 2 do
        output[s] := output[s + 1];
      end;
      undefine output[OUTPUT_SLOTS - 1];
      output_count := output_count - 1;
    end;

    -- readout registers of both banks meet the sweep unit's record
    undefine beat;
    arrives := false;
    if line[3].valid & !line[3].clear_op then
      arrives := true;
      beat.tag := line[3].tag;
      if line[3].kind = IN_RANGE then
        for b : bank_t do
          assert bank[b][3].valid & !bank[b][3].clear_op & bank[b][3].tag = line[3].tag
            "readout word missing or from another request";
        end;
      else
        for b : bank_t do
          assert !bank[b][3].valid "readout word that no request expects";
        end;
      end;
    else
      for b : bank_t do
        assert !bank[b][3].valid "readout word that no request expects";
      end;
    end;

    -- issue
    undefine issue;
    issue.valid := false;
    shortcut := false;
    go := false;
    waited := false;
    if clearing then
      if clear_address < CLEAR_WORDS & allow_even & allow_odd then
        issue.valid := true;
        issue.clear_op := true;
        clear_address := clear_address + 1;
        go := true;
      end;
    elsif request_count > 0 then
      if requests[0].kind = OUT_OF_RANGE then
        if ZERO_BEAT_IN_LINE then
          issue.valid := true;
          issue.clear_op := false;
          issue.kind := OUT_OF_RANGE;
          issue.tag := requests[0].tag;
        else
          shortcut := true;
        end;
      elsif allow_even & allow_odd then
        issue.valid := true;
        issue.clear_op := false;
        issue.kind := IN_RANGE;
        issue.tag := requests[0].tag;
        go := true;
      else
        waited := true;
      end;
      if !waited then
        if shortcut then
          assert output_count < OUTPUT_SLOTS "output buffer overflow";
          output[output_count].tag := requests[0].tag;
          output_count := output_count + 1;
        end;
        for s : request_slot_t do
          if s < REQUEST_SLOTS - 1 then
            requests[s] := requests[s + 1];
          end;
        end;
        undefine requests[REQUEST_SLOTS - 1];
        request_count := request_count - 1;
      end;
    end;

    -- output register and skid buffer
    if arrives then
      assert output_count < OUTPUT_SLOTS "output buffer overflow";
      output[output_count] := beat;
      output_count := output_count + 1;
    end;

    -- bank pipelines
    for b : bank_t do
      bank[b][3] := bank[b][2];
      if bank[b][2].valid & bank[b][2].clear_op & !CLEAR_RAISES_READOUT then
        undefine bank[b][3];
        bank[b][3].valid := false;
      end;
      bank[b][2] := bank[b][1];
      undefine bank[b][1];
      bank[b][1].valid := go;
      if go then
        bank[b][1].clear_op := issue.clear_op;
        if !issue.clear_op then
          bank[b][1].tag := issue.tag;
        end;
      end;
    end;

    -- sweep unit record
    line[3] := line[2];
    line[2] := line[1];
    line[1] := issue;

    -- request register
    if offer != 0 then
      assert request_count < REQUEST_SLOTS "request accepted with no free request slot";
      requests[request_count].tag := next_tag;
      if offer = 1 then
        requests[request_count].kind := IN_RANGE;
      else
        requests[request_count].kind := OUT_OF_RANGE;
      end;
      request_count := request_count + 1;
      next_tag := (next_tag + 1) % TAGS;
      outstanding := outstanding + 1;
      if accept_run < RUN_LENGTH then
        accept_run := accept_run + 1;
      end;
    else
      accept_run := 0;
    end;

    -- clear ends once its last write is done
    if clearing & clear_address = CLEAR_WORDS & !clear_in_line() then
      clearing := false;
    end;

    -- rd_req_ready register
    if READY_COUNTS_IN_FLIGHT then
      request_ready := !clearing & !waited & in_flight() + 1 <= OUTPUT_SLOTS;
    else
      request_ready := !clearing & !waited & output_count < OUTPUT_SLOTS;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "order: every accepted request is on its way"
  in_flight() = outstanding;

invariant "tags never wrap onto a request in flight"
  outstanding < TAGS;

liveness "readout drains"
  outstanding = 0 & !clearing;

cover "requests accepted on consecutive clocks"
  accept_run = RUN_LENGTH;

cover "zero beat behind a waiting request"
  request_count = REQUEST_SLOTS & requests[0].kind = IN_RANGE
  & requests[REQUEST_SLOTS - 1].kind = OUT_OF_RANGE;

cover "output buffer full"
  output_count = OUTPUT_SLOTS;
