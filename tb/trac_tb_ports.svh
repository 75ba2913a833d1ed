// -----------------------------------------------------------------------------
// trac_tb_ports.svh
// Port drivers and monitors of the testbench
// -----------------------------------------------------------------------------

// =============================================================================
// Bench state
// =============================================================================

localparam int MODEL_IGNORE  = 0;
localparam int MODEL_LIVE    = 1;
localparam int MODEL_DEFER   = 2;
localparam int MODEL_UNKNOWN = 3;

localparam int GEN_OFF       = 0;
localparam int GEN_SAMEWORD  = 1;
localparam int GEN_STORM     = 2;
localparam int GEN_CONFLICT  = 3;
localparam int GEN_PARADE    = 4;
localparam int GEN_RANDOM    = 5;

localparam int REQ_OFF       = 0;
localparam int REQ_CYCLE     = 1;
localparam int REQ_LIST      = 2;
localparam int REQ_RANDOM    = 3;
localparam int REQ_TARGETS   = 4;

trac_scoreboard  model;
string           test_name;
string           step_note;
longint unsigned random_state;

// Resets
bit      checks_on;
longint  cycle;
longint  ctl_cycle;
bit      core_low_seen;
longint  release_cycle;
bit      clear_running;
longint  clear_done_cycle;
realtime core_release_time;
realtime core_assert_time;
int      core_resets;
bit      ctl_reset_activity;

// Pixel input
int          model_mode;
logic [44:0] pixel_queue [$];
logic [43:0] deferred [$];
longint      beats_offered;
longint      last_beat_cycle;
int          gen_kind;
int          gen_rate;
int          gen_burst;
int          gen_gap;
int          gen_line_beats;
int          gen_beats_left;
int          gen_line;
int          gen_line_position;
int          gen_run;
int          gen_idle;
int          gen_limit;
int          gen_misses;
int          gen_vector_base;

// Readout
int          req_kind;
int          req_rate;
int          req_first;
int          req_span;
int          req_step;
int          req_list [$];
int          req_targets [$];
int          ready_rate;
bit          request_taken;
bit          out_plane [$];
int          out_index [$];
int          out_decay [$];
longint      out_accept [$];
bit          out_timed [$];
int          out_low [$];
bit          readout_checked;
bit          latency_exact;
bit          capture_readouts;
logic [63:0] captured [$];
int          latency_min;
int          latency_max;
int          traffic_latency_max;
int          traffic_slow;
longint      readouts_returned;
longint      last_progress;
bit          stalled;
logic [63:0] stalled_data;
int          empty_run;

// Register port
bit          ctl_busy;
bit          ctl_abandon;
bit          ctl_prev_ack;
bit          ctl_prev_req;
logic [31:0] ctl_prev_rdata;
bit          access_open;
bit          access_write;
logic [7:0]  access_address;
logic [31:0] access_data;
longint      access_start_cycle;
int          access_start_resets;
longint      ack_expected;
longint      pre_reset_read;
bit          pre_reset_open;
bit          ack_doubtful;

function automatic void init_bench();
  model              = new();
  test_name          = "none";
  random_state       = 64'h2545_F491_4F6C_DD1D;
  checks_on          = 0;
  cycle              = 0;
  ctl_cycle          = 0;
  core_low_seen      = 0;
  release_cycle      = 0;
  clear_running      = 0;
  clear_done_cycle   = 0;
  core_release_time  = 0;
  core_assert_time   = 0;
  step_note          = "";
  core_resets        = 0;
  ctl_reset_activity = 0;
  model_mode         = MODEL_UNKNOWN;
  pixel_queue.delete();
  deferred.delete();
  beats_offered      = 0;
  last_beat_cycle    = 0;
  gen_kind           = GEN_OFF;
  gen_rate           = 100;
  gen_burst          = 0;
  gen_gap            = 0;
  gen_line_beats     = 40;
  gen_beats_left     = 0;
  gen_line           = 0;
  gen_line_position  = 0;
  gen_run            = 0;
  gen_idle           = 0;
  gen_limit          = 14;
  gen_misses         = 0;
  gen_vector_base    = -1;
  req_kind           = REQ_OFF;
  req_rate           = 100;
  req_first          = 0;
  req_span           = PLANE_BEATS;
  req_step           = 0;
  req_list.delete();
  req_targets.delete();
  ready_rate         = 100;
  request_taken      = 0;
  flush_readouts();
  readout_checked    = 1;
  latency_exact      = 0;
  capture_readouts   = 0;
  captured.delete();
  latency_min        = 1_000_000;
  latency_max        = 0;
  traffic_latency_max = 0;
  traffic_slow       = 0;
  readouts_returned  = 0;
  last_progress      = 0;
  ctl_busy           = 0;
  ctl_abandon        = 0;
  ctl_prev_ack       = 0;
  ctl_prev_req       = 0;
  ctl_prev_rdata     = '0;
  access_open        = 0;
  access_write       = 0;
  access_address     = '0;
  access_data        = '0;
  access_start_cycle = 0;
  access_start_resets = 0;
  ack_expected       = 0;
  pre_reset_read     = -1;
  pre_reset_open     = 0;
  ack_doubtful       = 0;
endfunction

// =============================================================================
// Random numbers and failures
// =============================================================================

function automatic int unsigned random_word();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return random_state[63:32];
endfunction

function automatic int random_below(int limit);
  return int'(random_word() % limit);
endfunction

function automatic logic [43:0] random_beat();
  return {random_word(), random_word()};
endfunction

function automatic void fail(string message);
  $display("BENCH FAIL %s: %s (at %0.3f us%s)", test_name, message, $realtime / 1000.0, step_note);
  $error("%s", message);
  $finish;
endfunction

function automatic void pass();
  $display("BENCH PASS");
  $finish;
endfunction

function automatic logic [43:0] make_beat(int y0, int y1, int cb, int cr, logic [43:0] flags);
  return flags | {4'd0, cr[9:0], cb[9:0], y1[9:0], y0[9:0]};
endfunction

// Request code: plane * 2048 + index
function automatic int plane_request(int beat);
  return beat < WAVE_BEATS ? beat : 2048 + beat - WAVE_BEATS;
endfunction

function automatic void flush_readouts();
  out_plane.delete();
  out_index.delete();
  out_decay.delete();
  out_accept.delete();
  out_timed.delete();
  out_low.delete();
  stalled   = 0;
  empty_run = 0;
endfunction

// =============================================================================
// Clocks
// =============================================================================

real core_period_ns;

initial begin
  core_clk = 0;
  if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
    core_period_ns = 12.12;
  end
  forever #(core_period_ns / 2.0) core_clk = ~core_clk;
end

// The control clock starts at an odd phase so that its edges drift across the core clock
initial begin
  ctl_clk = 0;
  #7.3;
  forever #20.0 ctl_clk = ~ctl_clk;
end

always @(posedge core_rst_n) core_release_time = $realtime;
always @(negedge core_rst_n) core_assert_time = $realtime;
always @(negedge ctl_rst_n) ctl_reset_activity = 1;

// =============================================================================
// Pixel driver
// =============================================================================

// Hits of a beat would keep every count at or below the limit
function automatic bit beat_fits(logic [43:0] beat, int limit);
  model.peek_hits(beat);
  for (int hit = 0; hit < model.hit_count; hit++) begin
    int site  = model.hit_cell[hit];
    int total = model.base[site] + model.recent[site];
    for (int other = 0; other < model.hit_count; other++) begin
      total += model.hit_cell[other] == site;
    end
    if (total > limit) begin
      return 0;
    end
  end
  return 1;
endfunction

function automatic logic [43:0] candidate_beat(logic [43:0] flags);
  int word_a = (gen_line + gen_line_position / 5) % 8;
  int word_b = (word_a + 3) % 8;
  int bank   = random_below(2);
  int level0;
  int level1;
  int u;
  int v;
  case (gen_kind)
    GEN_SAMEWORD: begin
      level0 = random_below(128);
      level1 = (level0 & ~7) | random_below(8);
      u      = random_below(128);
      v      = random_below(128);
    end
    GEN_STORM: begin
      level0 = 16 * (random_below(2) ? word_a : word_b) + 8 * bank + random_below(8);
      level1 = random_below(2) ? (level0 & ~7) | random_below(8)
                               : 16 * (random_below(2) ? word_a : word_b) + 8 * random_below(2) + random_below(8);
      u      = ((gen_line + gen_line_position / 40) % 8) * 9 + 64 * random_below(2);
      v      = 16 * (random_below(2) ? 2 : 5) + random_below(16);
    end
    GEN_CONFLICT: begin
      // Fresh words on every beat of a column, so that the queue cannot coalesce them
      level0 = 16 * ((2 * (gen_line_position % 5)) % 8) + 8 * bank + random_below(8);
      level1 = 16 * ((2 * (gen_line_position % 5) + 1) % 8) + 8 * bank + random_below(8);
      u      = gen_vector_base < 0 ? random_below(128) : gen_vector_base + random_below(64);
      v      = random_below(128);
    end
    GEN_PARADE: begin
      level0 = 16 + random_below(48);
      level1 = level0 + 48 + 16 * random_below(2);
      u      = 52 + random_below(24);
      v      = 52 + random_below(24);
    end
    default: begin
      return random_beat();
    end
  endcase
  return make_beat(8 * level0 + random_below(8), 8 * level1 + random_below(8), 8 * u + random_below(8),
                   8 * v + random_below(8), flags);
endfunction

// Next generated beat, bit 44 set for a valid beat
function automatic logic [44:0] generate_beat();
  logic [43:0] flags = '0;
  logic [43:0] beat;
  bit          found = 0;

  if (gen_idle > 0) begin
    gen_idle--;
    return {1'b0, random_beat()};
  end
  if (random_below(100) >= gen_rate) begin
    return {1'b0, random_beat()};
  end

  if (gen_kind == GEN_RANDOM) begin
    beat = random_beat();
    beat[43:40] = random_below(16) == 0 ? 4'(random_below(16)) : 4'd0;
    found = 1;
  end else begin
    if (gen_line_position == 0) begin
      flags |= FLAG_SOL;
    end
    if (gen_line_position == gen_line_beats - 1) begin
      flags |= FLAG_EOL;
    end
    for (int attempt = 0; attempt < 24 && !found; attempt++) begin
      beat  = candidate_beat(flags);
      found = model_mode != MODEL_LIVE || beat_fits(beat, gen_limit);
    end
    if (!found) begin
      gen_misses++;
      if (gen_misses > 2000) begin
        fail("the pixel generator found no beat that keeps every count under the limit");
      end
      return {1'b0, random_beat()};
    end
    gen_misses = 0;
    gen_line_position++;
    if (gen_line_position == gen_line_beats) begin
      gen_line_position = 0;
      gen_line++;
    end
  end

  if (gen_beats_left > 0) begin
    gen_beats_left--;
    if (gen_beats_left == 0) begin
      gen_kind = GEN_OFF;
    end
  end
  gen_run++;
  if (gen_burst > 0 && gen_run == gen_burst) begin
    gen_run  = 0;
    gen_idle = gen_gap;
  end
  return {1'b1, beat};
endfunction

always @(negedge core_clk) begin
  logic [44:0] next;
  if (pixel_queue.size() > 0) begin
    next = pixel_queue.pop_front();
  end else if (gen_kind != GEN_OFF) begin
    next = generate_beat();
  end else begin
    next = '0;
  end
  pix_valid = next[44];
  pix_data  = next[44] ? next[43:0] : random_beat();
end

// =============================================================================
// Readout requester
// =============================================================================

always @(negedge core_clk) begin
  int request;
  if (!rd_req_valid || request_taken) begin
    request = -1;
    if (random_below(100) < req_rate) begin
      case (req_kind)
        REQ_CYCLE: begin
          request = plane_request(req_first + req_step % req_span);
          req_step++;
        end
        REQ_LIST: begin
          if (req_list.size() > 0) begin
            request = req_list.pop_front();
          end
        end
        REQ_RANDOM: begin
          request = random_below(4096);
        end
        REQ_TARGETS: begin
          if (req_targets.size() > 0) begin
            request = req_targets[req_step % req_targets.size()];
            req_step++;
          end
        end
        default: ;
      endcase
    end
    if (request >= 0) begin
      rd_req_valid = 1;
      rd_req_plane = request[11];
      rd_req_index = request[10:0];
    end else begin
      rd_req_valid = 0;
      rd_req_plane = random_word() & 1;
      rd_req_index = 11'(random_word());
    end
  end
  rd_ready = ready_rate >= 100 || random_below(100) < ready_rate;
end

// =============================================================================
// Core-side monitor
// =============================================================================

// Outputs are sampled 1 ns after the falling edge, where they are stable and
// the inputs for the next rising edge are already driven
always @(negedge core_clk) begin
  #1;
  core_sample();
end

function automatic void readout_accept();
  out_plane.push_back(rd_req_plane);
  out_index.push_back(int'(rd_req_index));
  out_decay.push_back(int'(model.decay));
  out_accept.push_back(cycle);
  out_timed.push_back(latency_exact);
  for (int nibble = 0; nibble < 16; nibble++) begin
    int site = readout_site(rd_req_plane, int'(rd_req_index), nibble);
    out_low.push_back(site >= 0 && model.known[site] ? model.low(site) : 0);
  end
endfunction

function automatic void readout_return();
  bit     plane  = out_plane.pop_front();
  int     index  = out_index.pop_front();
  int     mode   = out_decay.pop_front();
  longint accept = out_accept.pop_front();
  bit     timed  = out_timed.pop_front();
  int     lows [16];
  string  problem;

  for (int nibble = 0; nibble < 16; nibble++) begin
    lows[nibble] = out_low.pop_front();
  end
  if (timed) begin
    if (cycle - accept != 5) begin
      fail($sformatf("readout of plane %0d index %0d took %0d cycles, expected 5 without contention",
                     plane, index, cycle - accept));
    end
    latency_min = cycle - accept < latency_min ? int'(cycle - accept) : latency_min;
    latency_max = cycle - accept > latency_max ? int'(cycle - accept) : latency_max;
  end
  traffic_latency_max = cycle - accept > traffic_latency_max ? int'(cycle - accept) : traffic_latency_max;
  traffic_slow += cycle - accept > 6;
  if (capture_readouts) begin
    captured.push_back(rd_data);
  end else if (readout_checked) begin
    problem = model.readout(plane, index, mode, rd_data, lows);
    if (problem != "") begin
      fail($sformatf("readout of plane %0d index %0d (DECAY %0d) data %016h: %s", plane, index, mode, rd_data,
                     problem));
    end
  end
  readouts_returned++;
  last_progress = cycle;
endfunction

function automatic void core_sample();
  cycle++;
  model.age(cycle);

  // Core reset
  if (!core_rst_n) begin
    if (checks_on && rd_req_ready) begin
      fail("rd_req_ready high during core reset");
    end
    if (checks_on && rd_valid) begin
      fail("rd_valid high during core reset");
    end
    core_low_seen = 1;
    request_taken = 0;
    stalled       = 0;
    empty_run     = 0;
    return;
  end
  if (core_low_seen) begin
    core_low_seen = 0;
    release_cycle = cycle;
    clear_running = 1;
  end
  if (!checks_on) begin
    request_taken = rd_req_valid && rd_req_ready;
    return;
  end

  // Clear after core reset
  if (clear_running) begin
    if (rd_req_ready) begin
      if (cycle - release_cycle < 512) begin
        fail($sformatf("rd_req_ready rose %0d cycles after the core reset, previous 512 words could be cleared",
                       cycle - release_cycle));
      end
      clear_running    = 0;
      clear_done_cycle = cycle;
      last_progress    = cycle;
    end else if (cycle - release_cycle > 640) begin
      fail("rd_req_ready still low 640 cycles after the core reset");
    end
  end

  // Pixel beats
  if (pix_valid) begin
    beats_offered++;
    last_beat_cycle = cycle;
    if (!clear_running && model_mode == MODEL_LIVE) begin
      model.offer(pix_data, cycle);
    end else if (!clear_running && model_mode == MODEL_DEFER) begin
      deferred.push_back(pix_data);
    end
  end

  // Readout data
  if (stalled && !rd_valid) begin
    fail("rd_valid fell previous the beat was taken");
  end
  if (stalled && rd_data !== stalled_data) begin
    fail("rd_data changed while rd_valid was high and rd_ready low");
  end
  if (rd_valid && out_plane.size() == 0) begin
    fail("rd_valid high with no readout request in flight");
  end
  if (rd_valid && rd_ready) begin
    readout_return();
  end
  stalled      = rd_valid && !rd_ready;
  stalled_data = rd_data;

  // Readout requests
  if (empty_run >= 4 && !clear_running && !rd_req_ready) begin
    fail("rd_req_ready low with no readout in flight");
  end
  request_taken = rd_req_valid && rd_req_ready;
  if (request_taken) begin
    readout_accept();
  end
  empty_run = out_plane.size() == 0 ? empty_run + 1 : 0;
  if (out_plane.size() > 0 && cycle - last_progress > 5000) begin
    fail("no readout beat returned for 5000 cycles");
  end
  if (out_plane.size() == 0) begin
    last_progress = cycle;
  end
endfunction

// =============================================================================
// Register port monitor
// =============================================================================

always @(negedge ctl_clk) begin
  #1;
  ctl_sample();
end

// A write takes effect, and a read takes its expected value, at the edge where
// ctl_ack rises, ahead of any reset asserted before the next sample
// An acknowledge at one of the first two ctl_clk edges after core_rst_n fell
// is of an access that the core performed before the reset: a read returns
// the value from before it, and the reset has wiped a write.
realtime last_ack_rise = 0;

always @(posedge ctl_ack) begin
  last_ack_rise = $realtime;
  if (checks_on && ctl_rst_n && access_open && pre_reset_open &&
      $realtime <= core_assert_time + 80.0) begin
    ack_expected = access_write ? 0 : pre_reset_read;
    ack_doubtful = 0;
  end else if (checks_on && ctl_rst_n && access_open) begin
    ack_expected = model.read_value(access_address);
    ack_doubtful = int'(access_address) == model.doubtful_address;
    if (access_write) begin
      if (ack_doubtful) begin
        model.doubtful_address = -1;
      end
      model.write_register(access_address, access_data);
    end
  end
end

function automatic void check_read(logic [31:0] data);
  longint expected = ack_expected;

  if (ack_doubtful) begin
    if (data != expected && data != model.doubtful_value) begin
      fail($sformatf("register 0x%02h reads 0x%08h after a control reset cut off its write, expected 0x%08h or 0x%08h",
                     access_address, data, expected, model.doubtful_value));
    end
    model.write_register(access_address, data);
    model.doubtful_address = -1;
    return;
  end
  if (expected >= 0 && data != expected) begin
    fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", access_address, data, expected));
  end

  // Status and counters
  if (access_address == REG_STATUS) begin
    if (data[31:2] != 0) begin
      fail($sformatf("STATUS reads 0x%08h with unused bits set", data));
    end
    if (data[0] && !clear_running && access_start_resets == core_resets &&
        access_start_cycle > clear_done_cycle + 20) begin
      fail("STATUS.CLEARING reads 1 after the clear");
    end
    if (data[1] && access_start_cycle > last_beat_cycle + 400 && last_beat_cycle < access_start_cycle) begin
      fail("STATUS.FROZEN reads 1 with the pixel input idle");
    end
  end
  if (access_address == REG_FIFO_PEAK && (data[31:6] != 0 || data > 32)) begin
    fail($sformatf("FIFO_PEAK reads 0x%08h", data));
  end
endfunction

function automatic void ctl_sample();
  bit rise;
  ctl_cycle++;

  // Control reset
  if (!ctl_rst_n || ctl_reset_activity) begin
    if (checks_on && !ctl_rst_n && ctl_ack) begin
      fail("ctl_ack high during control reset");
    end
    // A request raised at the release is taken up at the next sample
    ctl_reset_activity = !ctl_rst_n;
    access_open        = 0;
    ctl_prev_ack       = ctl_ack;
    ctl_prev_req       = 0;
    ctl_prev_rdata     = ctl_rdata;
    return;
  end
  if (!checks_on) begin
    ctl_prev_ack   = ctl_ack;
    ctl_prev_req   = ctl_req;
    ctl_prev_rdata = ctl_rdata;
    return;
  end

  // Four-phase handshake
  rise = !ctl_prev_ack && ctl_ack;
  if (ctl_prev_ack && ctl_prev_req && !ctl_ack) begin
    fail("ctl_ack fell while ctl_req was high");
  end
  if (ctl_prev_ack && !ctl_prev_req && ctl_ack) begin
    fail("ctl_ack still high at the edge that sampled ctl_req low");
  end
  if (!ctl_prev_ack && !ctl_prev_req && ctl_ack) begin
    fail("ctl_ack rose without a request");
  end
  if (rise) begin
    // The rising edge was 21 ns ago. Unless it is one of the first two edges
    // after core_rst_n fell, at which a done level from before the reset may
    // still raise ctl_ack, the core reset must have ended before the edge two
    // cycles earlier
    if (core_assert_time <= $realtime - 21.0 - 80.0 && (!core_rst_n || core_release_time >= $realtime - 101.0)) begin
      fail($sformatf("ctl_ack rose at %0.1f ns while the core was in reset (released at %0.1f ns)", $realtime - 21.0,
                     core_release_time));
    end
    if (!access_open) begin
      fail("ctl_ack rose twice for one request");
    end
    access_open = 0;
    if (access_write) begin
      if (ctl_rdata !== ctl_prev_rdata) begin
        fail("ctl_rdata changed at a write acknowledge");
      end
    end else begin
      check_read(ctl_rdata);
    end
  end else if (ctl_rdata !== ctl_prev_rdata) begin
    fail("ctl_rdata changed outside a read acknowledge");
  end

  // A new request
  if (ctl_req && !ctl_prev_req) begin
    access_open         = 1;
    access_write        = ctl_write;
    access_address      = ctl_addr;
    access_data         = ctl_wdata;
    access_start_cycle  = cycle;
    pre_reset_open      = 0;
    access_start_resets = core_resets;
  end
  ctl_prev_ack   = ctl_ack;
  ctl_prev_req   = ctl_req;
  ctl_prev_rdata = ctl_rdata;
endfunction

// =============================================================================
// Register port master
// =============================================================================

// Returns 0 when a control reset cut the access off
task automatic ctl_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit completed);
  int waited = 0;
  while (ctl_busy) begin
    @(negedge ctl_clk);
  end
  ctl_busy  = 1;
  completed = 0;
  rdata     = '0;
  @(negedge ctl_clk);
  while (!ctl_rst_n) begin
    @(negedge ctl_clk);
  end
  ctl_abandon = 0;
  ctl_write   = write;
  ctl_addr    = address;
  ctl_wdata   = data;
  ctl_req     = 1;

  // Acknowledge
  forever begin
    @(negedge ctl_clk);
    if (ctl_abandon) begin
      ctl_busy = 0;
      return;
    end
    if (ctl_ack) begin
      break;
    end
    waited = core_rst_n ? waited + 1 : 0;
    if (waited > 40 && checks_on) begin
      fail($sformatf("no ctl_ack within 40 ctl_clk cycles for %s of register 0x%02h", write ? "a write" : "a read",
                     address));
    end
  end
  rdata   = ctl_rdata;
  ctl_req = 0;

  // Return to idle
  waited = 0;
  while (ctl_ack && !ctl_abandon) begin
    @(negedge ctl_clk);
    waited++;
    if (waited > 4 && checks_on) begin
      fail("ctl_ack stayed high after ctl_req fell");
    end
  end
  ctl_write = random_word() & 1;
  ctl_addr  = 8'(random_word());
  ctl_wdata = random_word();
  completed = !ctl_abandon;
  ctl_busy  = 0;
endtask

task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit          completed;
  ctl_access(1, address, data, unused, completed);
endtask

task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
  bit completed;
  ctl_access(0, address, '0, data, completed);
endtask

task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
  logic [31:0] data;
  reg_read(address, data);
  if (data !== expected) begin
    fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, expected));
  end
endtask

// =============================================================================
// Resets
// =============================================================================

// Called at the moment of assertion
function automatic void note_core_reset();
  core_resets++;
  pre_reset_open = access_open;
  pre_reset_read = access_open ? model.read_value(access_address) : -1;
  model.core_reset();
  if (model_mode == MODEL_UNKNOWN) begin
    model.forget();
  end
  deferred.delete();
  flush_readouts();
  clear_running = 0;
endfunction

function automatic void note_ctl_reset();
  if (ctl_req) begin
    if (access_open && access_write) begin
      model.doubtful_address = int'(access_address);
      model.doubtful_value   = access_data;
      if (access_address == REG_CONTROL) begin
        model.doubtful_value = {26'd0, access_data[5:4], 1'b0, access_data[2:0]};
      end else if (access_address >= REG_GAIN && access_address < REG_GAIN + 6) begin
        model.doubtful_value = {22'd0, access_data[9:0]};
      end else if (access_address >= REG_OFFSET && access_address < REG_OFFSET + 6) begin
        model.doubtful_value = {21'd0, access_data[10:0]};
      end else begin
        model.doubtful_address = -1;
      end
    end
    ctl_abandon = 1;
  end
  ctl_req   = 0;
  ctl_write = random_word() & 1;
  ctl_addr  = 8'(random_word());
  ctl_wdata = random_word();
endfunction

task automatic core_reset_pulse(input realtime length);
  core_rst_n = 0;
  note_core_reset();
  #(length);
  core_rst_n = 1;
endtask

task automatic ctl_reset_pulse(input realtime length);
  ctl_rst_n = 0;
  note_ctl_reset();
  #(length);
  ctl_rst_n = 1;
endtask

task automatic both_reset_pulse(input realtime length);
  core_rst_n = 0;
  ctl_rst_n  = 0;
  note_ctl_reset();
  note_core_reset();
  model.doubtful_address = -1;
  #(length);
  ctl_rst_n  = 1;
  core_rst_n = 1;
endtask

task automatic wait_clear();
  int waited = 0;
  while (!core_rst_n || core_low_seen || clear_running) begin
    @(negedge core_clk);
    waited++;
    if (waited > 100_000) begin
      fail("the clear after core reset never ended");
    end
  end
  @(negedge core_clk);
endtask

// =============================================================================
// Traffic helpers
// =============================================================================

task automatic pixel_wait();
  while (pixel_queue.size() > 0 || gen_kind != GEN_OFF) begin
    @(negedge core_clk);
  end
  @(negedge core_clk);
  #2;
endtask

task automatic readout_wait();
  while (req_list.size() > 0 || rd_req_valid || out_plane.size() > 0) begin
    @(negedge core_clk);
  end
  #2;
endtask

task automatic readout_stop();
  req_kind   = REQ_OFF;
  ready_rate = 100;
  readout_wait();
endtask

// Stops traffic and lets every hit land, after which the model holds exact counts
task automatic settle();
  int spoiled;
  pixel_wait();
  readout_stop();
  repeat (400) @(negedge core_clk);
  spoiled = model.drained();
  if (spoiled != 0) begin
    fail($sformatf("%0d cells passed 15 while DECAY 3 readouts counted them", spoiled));
  end
endtask

task automatic read_planes();
  for (int beat = 0; beat < PLANE_BEATS; beat++) begin
    req_list.push_back(plane_request(beat));
  end
  req_kind = REQ_LIST;
  readout_wait();
  req_kind = REQ_OFF;
endtask

task automatic set_control(input logic [31:0] value);
  reg_write(REG_CONTROL, value);
endtask

task automatic push_beat(input logic [43:0] beat);
  pixel_queue.push_back({1'b1, beat});
endtask

task automatic push_idle(input int cycles);
  repeat (cycles) pixel_queue.push_back('0);
endtask

task automatic start_generator(input int kind, input int beats, input int rate, input int line_beats);
  gen_line_position = 0;
  gen_run           = 0;
  gen_idle          = 0;
  gen_rate          = rate;
  gen_line_beats    = line_beats;
  gen_beats_left    = beats;
  gen_kind          = kind;
endtask
