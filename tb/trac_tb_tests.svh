// -----------------------------------------------------------------------------
// trac_tb_tests.svh
// Test sequences of the top-level testbench
// -----------------------------------------------------------------------------

// =============================================================================
// Data files
// =============================================================================

localparam int FRAME_LINES = 36;
localparam int LINE_BEATS  = 960;
localparam int FRAME_BEATS = FRAME_LINES * LINE_BEATS;
localparam int FLAG_BEATS  = 5523;

localparam int PLANES_WORKLOAD     = 0;
localparam int PLANES_LUMA         = 1;
localparam int PLANES_LUMA_DECAY1  = 2;
localparam int PLANES_LUMA_DECAY2  = 3;
localparam int PLANES_PARADE_GAIN  = 4;
localparam int PLANES_FLAGS        = 5;

logic [43:0] workload_beats        [FRAME_BEATS];
logic [47:0] flag_beats            [FLAG_BEATS];
logic [63:0] expected_workload     [PLANE_BEATS];
logic [63:0] expected_luma         [PLANE_BEATS];
logic [63:0] expected_luma_decay1  [PLANE_BEATS];
logic [63:0] expected_luma_decay2  [PLANE_BEATS];
logic [63:0] expected_parade_gain  [PLANE_BEATS];
logic [63:0] expected_flags        [PLANE_BEATS];

task automatic load_cases();
  $readmemh("tests/cases/workload_beats.hex", workload_beats);
  $readmemh("tests/cases/flags_beats.hex", flag_beats);
  $readmemh("tests/cases/expected_workload.hex", expected_workload);
  $readmemh("tests/cases/expected_luma.hex", expected_luma);
  $readmemh("tests/cases/expected_luma_decay1.hex", expected_luma_decay1);
  $readmemh("tests/cases/expected_luma_decay2.hex", expected_luma_decay2);
  $readmemh("tests/cases/expected_parade_gain.hex", expected_parade_gain);
  $readmemh("tests/cases/expected_flags.hex", expected_flags);

  // A short or missing file leaves these marks unset
  for (int line = 0; line < FRAME_LINES; line++) begin
    if (workload_beats[line * LINE_BEATS][43:40] !== (line == 0 ? 4'b0101 : 4'b0001) ||
        workload_beats[line * LINE_BEATS + LINE_BEATS - 1][43:40] !==
        (line == FRAME_LINES - 1 ? 4'b1010 : 4'b0010)) begin
      fail($sformatf("tests/cases/workload_beats.hex has wrong flags at line %0d", line));
    end
  end
  if (flag_beats[FLAG_BEATS - 1][43:40] !== 4'b0010) begin
    fail("tests/cases/flags_beats.hex is short");
  end
endtask

function automatic logic [63:0] expected_word(int which, int beat);
  case (which)
    PLANES_WORKLOAD:    return expected_workload[beat];
    PLANES_LUMA:        return expected_luma[beat];
    PLANES_LUMA_DECAY1: return expected_luma_decay1[beat];
    PLANES_LUMA_DECAY2: return expected_luma_decay2[beat];
    PLANES_PARADE_GAIN: return expected_parade_gain[beat];
    default:            return expected_flags[beat];
  endcase
endfunction

// The scoreboard must agree with the reference model's planes
function automatic void compare_model(int which, string name);
  for (int beat = 0; beat < PLANE_BEATS; beat++) begin
    int          request = plane_request(beat);
    logic [63:0] word    = model.word(request >= 2048, request % 2048);
    for (int nibble = 0; nibble < 16; nibble++) begin
      int site = readout_site(request >= 2048, request % 2048, nibble);
      if (site >= 0 && !model.known[site]) begin
        fail($sformatf("scoreboard does not know readout beat %0d", beat));
      end
    end
    if (word !== expected_word(which, beat)) begin
      fail($sformatf("scoreboard gives %016h at readout beat %0d, %s gives %016h", word, beat, name,
                     expected_word(which, beat)));
    end
  end
  $display("scoreboard agrees with %s", name);
endfunction

// Lines of the frame file, at 1080p60 line timing or back to back
task automatic stream_lines(input int first, input int count, input bit line_timing);
  for (int line = first; line < first + count; line++) begin
    int beat = 0;
    if (line_timing) begin
      for (int slot = 0; slot < 1222; slot++) begin
        if (beat < LINE_BEATS && slot < 1066 && slot % 10 != 9) begin
          push_beat(workload_beats[line * LINE_BEATS + beat]);
          beat++;
        end else begin
          push_idle(1);
        end
      end
    end else begin
      for (beat = 0; beat < LINE_BEATS; beat++) begin
        push_beat(workload_beats[line * LINE_BEATS + beat]);
      end
    end
  end
endtask

// =============================================================================
// Common steps
// =============================================================================

// The scoreboard must reject wrong data, so that a miscompiled check cannot pass
function automatic void check_scoreboard();
  trac_scoreboard probe = new();
  int             lows [16];
  probe.base[readout_site(0, 700, 5)] = 9;
  for (int nibble = 0; nibble < 16; nibble++) begin
    lows[nibble] = probe.low(readout_site(0, 700, nibble));
  end
  if (probe.readout(0, 700, 0, 64'h0000_0000_0090_0000, lows) != "" ||
      probe.readout(0, 700, 0, 64'h0000_0000_0080_0000, lows) == "" ||
      probe.readout(0, 1600, 0, 64'h1, lows) == "") begin
    fail("the scoreboard accepts a wrong readout beat");
  end
endfunction

task automatic start_up();
  model_mode = MODEL_LIVE;
  core_rst_n = 0;
  ctl_rst_n  = 0;
  note_core_reset();
  note_ctl_reset();
  #30;
  checks_on = 1;
  #173.1;
  ctl_rst_n = 1;
  #4.4;
  core_rst_n = 1;
  wait_clear();
endtask

task automatic write_gains(input logic [9:0] gains [6], input logic [10:0] offsets [6]);
  for (int component = 0; component < 6; component++) begin
    reg_write(REG_GAIN + component, gains[component]);
    reg_write(REG_OFFSET + component, offsets[component]);
  end
endtask

task automatic expect_dropped(input logic [31:0] expected);
  reg_expect(REG_DROPPED, expected);
endtask

// Reads STATUS until told to stop and notes whether FROZEN was seen
bit status_poll;
bit frozen_seen;

task automatic poll_status();
  logic [31:0] data;
  while (status_poll) begin
    reg_read(REG_STATUS, data);
    frozen_seen |= data[1];
  end
endtask

// =============================================================================
// Workload and capacity
// =============================================================================

task automatic test_workload();
  logic [31:0] dropped;
  logic [31:0] peak;
  longint      first;

  start_up();
  set_control(32'h07);
  reg_write(REG_DROPPED, 0);
  reg_write(REG_FIFO_PEAK, 0);

  // Readout on every clock, order rule checked on every beat
  req_first = 0;
  req_span  = PLANE_BEATS;
  req_kind  = REQ_CYCLE;
  first     = cycle;
  stream_lines(0, FRAME_LINES, 1);
  pixel_wait();
  $display("FIGURE cycles %0d", cycle - first);
  $display("workload: %0d readout beats checked against the order rule, %0d over 6 cycles, latency up to %0d",
           readouts_returned, traffic_slow, traffic_latency_max);
  settle();

  reg_read(REG_DROPPED, dropped);
  reg_read(REG_FIFO_PEAK, peak);
  $display("FIGURE fifo_overflows %0d", dropped);
  $display("FIGURE fifo_peak %0d", peak);
  if (dropped != 0) begin
    fail($sformatf("%0d beats dropped at 1080p60 line timing", dropped));
  end
  if (peak == 0) begin
    fail("FIFO_PEAK reads 0 after a full frame");
  end

  compare_model(PLANES_WORKLOAD, "tests/cases/expected_workload.hex");
  read_planes();
  reg_expect(REG_STATUS, 0);
  pass();
endtask

task automatic test_capacity();
  logic [31:0] dropped;
  logic [31:0] peak;
  real         rate;

  start_up();
  set_control(32'h07);
  reg_write(REG_DROPPED, 0);
  reg_write(REG_FIFO_PEAK, 0);

  // Drops move the columns of later beats, so readout data waits for the count
  readout_checked = 0;
  req_first       = 0;
  req_span        = PLANE_BEATS;
  req_kind        = REQ_CYCLE;
  stream_lines(0, FRAME_LINES, 0);
  pixel_wait();
  readout_stop();
  readout_checked = 1;
  repeat (400) @(negedge core_clk);

  reg_read(REG_DROPPED, dropped);
  reg_read(REG_FIFO_PEAK, peak);
  rate = 165.0 * real'(FRAME_BEATS - dropped) / real'(FRAME_BEATS);
  $display("FIGURE mpixel_per_s %.2f", rate);
  $display("capacity: %0d of %0d beats dropped, FIFO peak %0d", dropped, FRAME_BEATS, peak);
  if (dropped > 0 && peak != 32) begin
    fail($sformatf("FIFO_PEAK reads %0d after %0d beats were dropped", peak, dropped));
  end
  if (rate < 148.5) begin
    fail($sformatf("capacity %.2f Mpixel/s is below 148.5", rate));
  end

  if (dropped == 0) begin
    settle();
    compare_model(PLANES_WORKLOAD, "tests/cases/expected_workload.hex");
    read_planes();
  end else begin
    $display("capacity: planes not compared, %0d beats were dropped", dropped);
  end
  pass();
endtask

// =============================================================================
// Conversion, register map and decay
// =============================================================================

task automatic check_register_map();
  logic [31:0] data;
  logic [7:0]  mapped [17] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D,
                               8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15};

  // Defaults
  reg_expect(REG_CONTROL, 0);
  reg_expect(REG_STATUS, 0);
  reg_expect(REG_DROPPED, 0);
  reg_expect(REG_FIFO_PEAK, 0);
  reg_expect(REG_ID, ID_VALUE);
  for (int component = 0; component < 6; component++) begin
    reg_expect(REG_GAIN + component, 32'h100);
    reg_expect(REG_OFFSET + component, 0);
  end

  // Field widths
  reg_write(REG_CONTROL, 32'hFFFF_FFFE);
  reg_expect(REG_CONTROL, 32'h36);
  for (int component = 0; component < 6; component++) begin
    reg_write(REG_GAIN + component, 32'hFFFF_FC00 | (32'h2A5 ^ component));
    reg_write(REG_OFFSET + component, 32'hFFFF_F800 | (32'h55A ^ component));
  end
  reg_write(REG_ID, 32'hFFFF_FFFF);
  reg_write(REG_STATUS, 32'hFFFF_FFFF);

  // Writes to every address one bit away from a register
  foreach (mapped[index]) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic [7:0] address = mapped[index] ^ (8'd1 << bit_index);
      if (!(address inside {mapped}) && address != 8'hFF) begin
        reg_write(address, 32'hFFFF_FFFF);
      end
    end
  end
  reg_write(8'hFF, 32'h1234_5678);

  // Every address reads back as the model says
  for (int address = 0; address < 256; address++) begin
    reg_read(8'(address), data);
  end
  reg_write(REG_CONTROL, 0);
  for (int component = 0; component < 6; component++) begin
    reg_write(REG_GAIN + component, 32'h100);
    reg_write(REG_OFFSET + component, 0);
  end
endtask

task automatic test_luma();
  logic [9:0]  luma_gain     [6] = '{10'h0D3, 10'h3FF, 10'h000, 10'h001, 10'h1A0, 10'h0B0};
  logic [10:0] luma_offset   [6] = '{11'h025, 11'h3FF, 11'h400, 11'h155, 11'h7EB, 11'h6FC};
  logic [9:0]  parade_gain   [6] = '{10'h2F0, 10'h140, 10'h0F0, 10'h200, 10'h0E0, 10'h3FF};
  logic [10:0] parade_offset [6] = '{11'h60C, 11'h79C, 11'h03C, 11'h6D4, 11'h096, 11'h5A8};

  start_up();
  check_register_map();

  // Luma with gains and offsets, readout with backpressure meanwhile
  write_gains(luma_gain, luma_offset);
  set_control(32'h05);
  req_rate   = 50;
  ready_rate = 60;
  req_kind   = REQ_RANDOM;
  stream_lines(12, 6, 1);
  stream_lines(24, 6, 1);
  settle();
  req_rate = 100;
  compare_model(PLANES_LUMA, "tests/cases/expected_luma.hex");

  // One pass in each decay mode
  set_control(32'h15);
  read_planes();
  compare_model(PLANES_LUMA_DECAY1, "tests/cases/expected_luma_decay1.hex");
  set_control(32'h25);
  ready_rate = 50;
  read_planes();
  ready_rate = 100;
  compare_model(PLANES_LUMA_DECAY2, "tests/cases/expected_luma_decay2.hex");
  set_control(32'h35);
  read_planes();
  set_control(32'h05);
  read_planes();

  // Parade with gains and offsets
  set_control(32'h00);
  write_gains(parade_gain, parade_offset);
  set_control(32'h07);
  stream_lines(0, 4, 1);
  stream_lines(30, 4, 1);
  settle();
  compare_model(PLANES_PARADE_GAIN, "tests/cases/expected_parade_gain.hex");
  read_planes();
  read_planes();
  expect_dropped(0);
  pass();
endtask

// =============================================================================
// Readout port
// =============================================================================

task automatic test_readout();
  int accepted;

  start_up();
  set_control(32'h05);
  start_generator(GEN_SAMEWORD, 2400, 90, LINE_BEATS);
  settle();

  // Single requests and bursts without contention take exactly 5 cycles
  latency_exact = 1;
  for (int request = 0; request < 48; request++) begin
    req_list.push_back(request % 8 == 7 ? 1536 + random_below(512) + 2048 * random_below(2) : random_below(4096));
    req_kind = REQ_LIST;
    readout_wait();
    repeat (random_below(8)) @(negedge core_clk);
  end
  for (int pair = 0; pair < 5; pair++) begin
    for (int request = 0; request < 40; request++) begin
      req_list.push_back(plane_request(512 * pair + random_below(512)));
    end
  end
  for (int request = 0; request < 40; request++) begin
    req_list.push_back(plane_request(random_below(PLANE_BEATS)));
  end
  readout_wait();
  latency_exact = 0;
  $display("FIGURE readout_latency_cycles %0d", latency_max);
  if (latency_min != 5 || latency_max != 5) begin
    fail($sformatf("readout latency ranged from %0d to %0d cycles", latency_min, latency_max));
  end

  // Out-of-range requests return zeros and touch no bank, even with DECAY 3
  set_control(32'h35);
  for (int offset = 0; offset < 512; offset += 7) begin
    req_list.push_back(1536 + offset);
    req_list.push_back(2048 + 1024 + offset);
    req_list.push_back(2048 + 1536 + offset);
  end
  readout_wait();
  set_control(32'h05);
  read_planes();

  // Backpressure, then a full stop of the compositor
  req_first  = 0;
  req_span   = PLANE_BEATS;
  req_kind   = REQ_CYCLE;
  ready_rate = 30;
  repeat (3000) @(negedge core_clk);
  ready_rate = 0;
  accepted = int'(readouts_returned) + out_plane.size();
  repeat (320) @(negedge core_clk);
  accepted = int'(readouts_returned) + out_plane.size() - accepted;
  $display("readout: %0d requests accepted in 320 cycles with rd_ready low", accepted);
  if (accepted > 32) begin
    fail($sformatf("%0d requests accepted while rd_ready stayed low", accepted));
  end
  readout_stop();

  // Decay under backpressure
  set_control(32'h15);
  ready_rate = 40;
  read_planes();
  ready_rate = 100;
  set_control(32'h05);
  read_planes();

  // One bank pair read back to back over colour bars
  set_control(32'h00);
  set_control(32'h07);
  reg_write(REG_DROPPED, 0);
  req_first = 0;
  req_span  = 512;
  req_kind  = REQ_CYCLE;
  stream_lines(0, 4, 1);
  settle();
  expect_dropped(0);
  read_planes();
  pass();
endtask

// =============================================================================
// Bank hazards
// =============================================================================

// Levels of words W, X and Y in bank 0, and W in bank 1
function automatic int level_of(int word, int nibble);
  case (word)
    0:       return 32 + nibble;
    1:       return 48 + nibble;
    2:       return 80 + nibble;
    default: return 40 + nibble;
  endcase
endfunction

// Five beats of one column: pairs of (word, nibble) for Y0 and Y1, or -1 for an idle cycle
task automatic push_pattern(input int pattern, input int line_beat, input int u);
  int plan [5][4];
  case (pattern)
    0: plan = '{'{0, 0, 0, 1}, '{0, 2, 0, 2}, '{0, 3, 0, 0}, '{0, 4, 0, 5}, '{0, 6, 0, 7}};
    1: plan = '{'{0, 0, 1, 0}, '{0, 1, 0, 1}, '{1, 1, 1, 2}, '{0, 2, 0, 3}, '{1, 3, 0, 4}};
    2: plan = '{'{0, 0, 1, 0}, '{2, 0, 2, 1}, '{0, 1, 0, 1}, '{1, 1, 2, 2}, '{0, 2, 0, 3}};
    3: plan = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 1, 0, 1}, '{0, 1, 0, 1}};
    4: plan = '{'{0, 0, 3, 0}, '{3, 1, 0, 1}, '{0, 2, 3, 2}, '{3, 3, 0, 3}, '{0, 4, 3, 4}};
    default: plan = '{'{0, 0, 0, 0}, '{0, 1, 0, 1}, '{0, 2, 0, 2}, '{0, 3, 0, 3}, '{1, 0, 1, 0}};
  endcase
  for (int beat = 0; beat < 5; beat++) begin
    logic [43:0] flags = '0;
    int          position = line_beat + beat;
    if (position == 0) begin
      flags = FLAG_SOL;
    end
    if (position == 39) begin
      flags = FLAG_EOL;
    end
    push_beat(make_beat(8 * level_of(plan[beat][0], plan[beat][1]) + 2, 8 * level_of(plan[beat][2], plan[beat][3]) + 5,
                        8 * u + 3, 8 * (48 + 2 * beat + (pattern & 1)) + 4, flags));

    // Pattern 5 spreads its operations 1 to 4 cycles apart
    if (pattern == 5) begin
      push_idle(beat);
    end
  end
endtask

task automatic test_hazards();
  start_up();
  set_control(32'h05);
  reg_write(REG_DROPPED, 0);

  // Two words of one bank in every beat, the same two within a column. Coalescing
  // holds such a queue to three entries, so beats on every clock never freeze the
  // pipeline and the FIFO never holds more than one beat (for QUEUE_DEPTH 7 or more).
  frozen_seen = 0;
  status_poll = 1;
  fork
    poll_status();
  join_none
  for (int line = 0; line < 2; line++) begin
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      push_beat(make_beat(8 * (32 + 8 * line + random_below(8)) + random_below(8),
                          8 * (80 + 8 * line + random_below(8)) + random_below(8), random_below(1024),
                          random_below(1024), (beat == 0 ? FLAG_SOL : '0) | (beat == LINE_BEATS - 1 ? FLAG_EOL : '0)));
    end
  end
  pixel_wait();
  status_poll = 0;
  reg_expect(REG_FIFO_PEAK, 1);
  if (frozen_seen) begin
    fail("STATUS.FROZEN read 1 while coalescing should have kept every queue short");
  end

  // Runs of operations to one word, as close as one a cycle
  for (int line = 0; line < 2; line++) begin
    for (int column = 0; column < 8; column++) begin
      push_pattern((column + 3 * line) % 6, 5 * column, 10 + column);
    end
  end
  pixel_wait();

  // Storms over a few words per column
  gen_burst = 40;
  gen_gap   = 40;
  start_generator(GEN_STORM, 1500, 100, 40);
  pixel_wait();
  start_generator(GEN_STORM, 1920, 100, LINE_BEATS);
  pixel_wait();

  // Two words of one bank in every beat freeze the pipeline while the
  // vectorscope banks hold a hit in their input registers
  frozen_seen = 0;
  status_poll = 1;
  fork
    poll_status();
  join_none
  gen_burst = 48;
  gen_gap   = 80;
  start_generator(GEN_CONFLICT, 1920, 100, LINE_BEATS);
  pixel_wait();
  status_poll = 0;
  settle();
  set_control(32'h00);
  set_control(32'h07);
  status_poll = 1;
  fork
    poll_status();
  join_none
  gen_burst = 40;
  gen_gap   = 100;
  start_generator(GEN_PARADE, 600, 100, LINE_BEATS);
  pixel_wait();
  status_poll = 0;
  if (!frozen_seen) begin
    fail("STATUS.FROZEN never read 1 while conflicting hits stalled the pipeline");
  end
  settle();
  expect_dropped(0);
  read_planes();

  // Sweeps between hits to one word, DECAY 0, then DECAY 3
  set_control(32'h00);
  set_control(32'h35);
  read_planes();
  req_targets.delete();
  for (int beat = 0; beat < 64; beat++) begin
    req_targets.push_back(beat);
  end
  for (int line = 0; line < 8; line++) begin
    req_targets.push_back(2048 + 8 * (9 * line) + 2);
    req_targets.push_back(2048 + 8 * (9 * line) + 5);
    req_targets.push_back(2048 + 8 * (9 * line + 64) + 2);
    req_targets.push_back(2048 + 8 * (9 * line + 64) + 5);
  end
  for (int mode = 0; mode < 2; mode++) begin
    set_control(mode == 0 ? 32'h05 : 32'h35);
    req_step  = 0;
    req_kind  = REQ_TARGETS;
    gen_burst = 40;
    gen_gap   = 30;
    start_generator(GEN_STORM, 1200, 100, 40);
    pixel_wait();
    readout_stop();
    settle();
    set_control(32'h05);
    read_planes();
    set_control(32'h35);
    read_planes();
  end
  gen_burst = 0;
  expect_dropped(0);
  pass();
endtask

// =============================================================================
// FIFO overflow and line flags
// =============================================================================

task automatic check_flag_rules_model();
  model.core_reset();
  model.write_register(REG_CONTROL, 32'h05);
  for (int beat = 0; beat < FLAG_BEATS; beat++) begin
    if (flag_beats[beat][44]) begin
      model.drop(flag_beats[beat][43:0]);
    end else begin
      model.offer(flag_beats[beat][43:0], 0);
    end
  end
  void'(model.drained());
  compare_model(PLANES_FLAGS, "tests/cases/expected_flags.hex");
  model.core_reset();
endtask

function automatic logic [43:0] sameword_beat(logic [43:0] flags);
  int level = random_below(128);
  return make_beat(8 * level + random_below(8), 8 * ((level & ~7) | random_below(8)) + random_below(8),
                   random_below(1024), random_below(1024), flags);
endfunction

task automatic push_sameword(input int beats, input logic [43:0] first_flags, input logic [43:0] last_flags);
  for (int beat = 0; beat < beats; beat++) begin
    push_beat(sameword_beat((beat == 0 ? first_flags : '0) | (beat == beats - 1 ? last_flags : '0)));
    if (beat % 10 == 9) begin
      push_idle(1);
    end
  end
endtask

task automatic test_overflow();
  int          line_first [$];
  int          beats;
  int          accepted [$];
  int          dropped;
  int          eol_dropped;
  int          sol_dropped;
  logic [31:0] data;

  check_flag_rules_model();
  start_up();
  set_control(32'h05);

  // Beats after an end flag wait for a start flag; positions past 960 and 2048 are discarded
  push_sameword(100, FLAG_SOL, FLAG_EOL);
  push_sameword(30, '0, '0);
  push_sameword(50, FLAG_SOF, FLAG_EOF);
  push_sameword(20, '0, '0);
  push_sameword(1, FLAG_SOL | FLAG_EOL, '0);
  push_sameword(10, '0, '0);
  push_sameword(2200, FLAG_SOL, '0);
  push_sameword(1, '0, FLAG_EOL);
  push_sameword(5, '0, '0);
  settle();
  reg_expect(REG_FIFO_PEAK, 1);
  expect_dropped(0);
  set_control(32'h35);
  read_planes();
  set_control(32'h05);

  // Back-to-back lines of conflicting hits overflow the FIFO; each beat marks its
  // own vectorscope cell, so the cells read afterwards tell which beats were taken
  reg_write(REG_DROPPED, 0);
  reg_write(REG_FIFO_PEAK, 0);
  model_mode  = MODEL_DEFER;
  frozen_seen = 0;
  status_poll = 1;
  fork
    poll_status();
  join_none
  beats = 0;
  for (int line = 0; line < 41; line++) begin
    int          length = line == 0 ? 150 : 17 + random_below(7);
    int          kind   = line % 4;
    logic [43:0] start  = kind == 0 ? FLAG_SOL : kind == 1 ? FLAG_SOL | FLAG_SOF : kind == 2 ? FLAG_SOF : FLAG_SOL;
    logic [43:0] finish = kind == 0 ? FLAG_EOL : kind == 1 ? FLAG_EOL | FLAG_EOF :
                          kind == 2 ? FLAG_EOF : FLAG_EOL | FLAG_EOF;
    line_first.push_back(beats);
    for (int beat = 0; beat < length; beat++) begin
      int word = 2 * (beat % 5) % 8;
      push_beat(make_beat(8 * (16 * word + line % 16) + 4, 8 * (16 * (word + 1) + line % 16) + 4,
                          8 * (beats % 128) + 4, 8 * (16 + beats / 128) + 4,
                          (beat == 0 ? start : '0) | (beat == length - 1 ? finish : '0)));
      beats++;
    end
  end
  pixel_wait();
  status_poll = 0;
  repeat (400) @(negedge core_clk);
  model_mode = MODEL_LIVE;
  if (deferred.size() != beats) begin
    fail($sformatf("%0d beats of the overflow lines seen, %0d sent", deferred.size(), beats));
  end

  // Which beats were taken
  capture_readouts = 1;
  captured.delete();
  for (int u = 0; u < 128; u++) begin
    req_list.push_back(2048 + 8 * u + 1);
  end
  req_kind = REQ_LIST;
  readout_wait();
  capture_readouts = 0;
  dropped = 0;
  for (int beat = 0; beat < beats; beat++) begin
    int count = int'(captured[beat % 128][4 * (beat / 128) +: 4]);
    if (count > 1) begin
      fail($sformatf("vectorscope site of overflow beat %0d counts %0d", beat, count));
    end
    accepted.push_back(count);
    dropped += 1 - count;
    if (count == 1) begin
      model.offer(deferred[beat], cycle);
    end else begin
      model.drop(deferred[beat]);
    end
  end
  deferred.delete();

  // Line boundaries that lost their end or start beat
  eol_dropped = 0;
  sol_dropped = 0;
  for (int line = 1; line < line_first.size(); line++) begin
    eol_dropped += accepted[line_first[line] - 1] == 0;
    sol_dropped += accepted[line_first[line]] == 0;
  end
  $display("overflow: %0d of %0d beats dropped, end beat dropped at %0d boundaries, start beat at %0d",
           dropped, beats, eol_dropped, sol_dropped);
  if (eol_dropped == 0 || sol_dropped == 0) begin
    fail("the overflow lines never lost both an end beat and a start beat");
  end
  if (!frozen_seen) begin
    fail("STATUS.FROZEN never read 1 during the overflow");
  end
  settle();
  expect_dropped(dropped);
  reg_expect(REG_FIFO_PEAK, 32);
  read_planes();

  // Counters clear on a write
  reg_write(REG_DROPPED, 32'hFFFF_FFFF);
  expect_dropped(0);
  reg_write(REG_FIFO_PEAK, 32'hFFFF_FFFF);
  reg_expect(REG_FIFO_PEAK, 0);
  push_sameword(40, FLAG_SOL, FLAG_EOL);
  settle();
  reg_expect(REG_FIFO_PEAK, 1);
  expect_dropped(0);
  read_planes();
  pass();
endtask

// =============================================================================
// Resets
// =============================================================================

// Core reset with an access on every port in the first cycle after it ends and
// in the first cycle after the clear ends
task automatic core_reset_first_cycles();
  logic [31:0] data;

  fork
    core_reset_pulse(160.0);
    begin
      // Beats during the reset carry start flags and must leave no trace
      pixel_queue.delete();
      for (int beat = 0; beat < 20; beat++) begin
        push_beat(sameword_beat(FLAG_SOL));
      end
      req_kind = REQ_OFF;
    end
  join

  // First cycle after the release
  pixel_queue.delete();
  push_beat(sameword_beat(FLAG_SOL | FLAG_SOF));
  for (int beat = 1; beat < 660; beat++) begin
    push_beat(sameword_beat(beat < 500 ? FLAG_SOL : '0));
  end
  req_list.delete();
  req_list.push_back(511);
  req_kind      = REQ_LIST;
  latency_exact = 1;
  set_control(32'h05);

  // The register port works during the clear
  reg_read(REG_STATUS, data);
  if (data[0] !== 1'b1 || !clear_running) begin
    fail($sformatf("STATUS reads 0x%08h during the clear", data));
  end
  reg_expect(REG_FIFO_PEAK, 0);
  expect_dropped(0);
  reg_expect(REG_GAIN, 32'h100);
  reg_expect(REG_CONTROL, 32'h05);

  // First cycle after the clear
  while (clear_running || core_low_seen) begin
    @(negedge core_clk);
  end
  reg_write(REG_GAIN + 5, 32'h1C3);
  reg_expect(REG_GAIN + 5, 32'h1C3);
  readout_wait();
  latency_exact = 0;
  if (out_accept.size() != 0 || readouts_returned == 0) begin
    fail("the readout request held through the clear did not return");
  end
  repeat (40) @(negedge core_clk);
  reg_read(REG_STATUS, data);
  if (data[0] !== 1'b0) begin
    fail($sformatf("STATUS reads 0x%08h after the clear", data));
  end
  pixel_wait();
  expect_dropped(0);
endtask

task automatic test_reset_core();
  bit          ack_at_reset;
  logic [31:0] data;

  start_up();

  // Mid-traffic reset, then accesses right after the reset and the clear
  reg_write(REG_GAIN, 32'h155);
  set_control(32'h07);
  req_first = 0;
  req_span  = PLANE_BEATS;
  req_kind  = REQ_CYCLE;
  stream_lines(0, 2, 1);
  repeat (1700) @(negedge core_clk);
  #3.7;
  core_reset_first_cycles();
  stream_lines(4, 2, 1);
  settle();
  expect_dropped(0);
  read_planes();

  // Mid-traffic reset with readout beats held by the compositor and a register write pending
  reg_write(REG_GAIN, 32'h1A0);
  set_control(32'h07);
  req_kind   = REQ_CYCLE;
  ready_rate = 40;
  stream_lines(2, 2, 1);
  repeat (1800) @(negedge core_clk);
  fork
    reg_write(REG_GAIN + 3, 32'h0C3);
    begin
      @(negedge ctl_clk);
      #53;
      ack_at_reset = ctl_ack || !access_open;
      pixel_queue.delete();
      req_kind = REQ_OFF;
      core_reset_pulse(160.0);
    end
  join
  ready_rate = 100;
  wait_clear();
  reg_expect(REG_GAIN + 3, ack_at_reset ? 32'h100 : 32'h0C3);
  reg_expect(REG_GAIN, 32'h100);
  reg_expect(REG_CONTROL, 0);
  set_control(32'h05);
  stream_lines(6, 1, 1);
  settle();
  read_planes();

  // Resets with full queues: conflicts fill the waveform banks while sweeps of
  // one vectorscope pair hold back its hits
  for (int pair = 3; pair < 5; pair++) begin
    set_control(32'h05);
    gen_vector_base = 64 * (pair - 3);
    gen_burst       = 0;
    req_first       = WAVE_BEATS + 512 * (pair - 3);
    req_span        = 512;
    req_kind        = REQ_CYCLE;
    start_generator(GEN_CONFLICT, 0, 100, LINE_BEATS);
    repeat (300 + 97 * pair) @(negedge core_clk);
    #2.9;
    core_reset_pulse(160.0);
    gen_kind        = GEN_OFF;
    gen_vector_base = -1;
    wait_clear();
    readout_stop();
    set_control(32'h05);
    start_generator(GEN_SAMEWORD, 400, 90, 200);
    settle();
    expect_dropped(0);
    read_planes();
  end

  // A reset longer than the minimum, with the request port busy throughout
  req_kind = REQ_RANDOM;
  #11.1;
  core_reset_pulse(437.0);
  wait_clear();
  readout_stop();
  reg_expect(REG_CONTROL, 0);
  reg_read(REG_STATUS, data);
  settle();
  read_planes();
  pass();
endtask

task automatic test_reset_ctl();
  logic [31:0] data;

  start_up();
  set_control(32'h05);
  reg_write(REG_DROPPED, 0);
  req_kind   = REQ_RANDOM;
  ready_rate = 70;
  start_generator(GEN_SAMEWORD, 0, 100, LINE_BEATS);

  // Control reset alone in each cycle of a write; the core keeps running
  for (int step = 0; step < 8; step++) begin
    fork
      reg_write(REG_GAIN + 1, 32'h200 + 32'(step));
      begin
        @(negedge ctl_clk);
        #(40.0 * step + 3.0 + 4.0 * step);
        ctl_reset_pulse(160.0);
      end
    join

    // First cycle after it ends: register read; the beat and request ports are busy every cycle
    reg_read(REG_GAIN + 1, data);
    if (data != 32'h200 + step && data != 32'h200 + step - 1 && !(step == 0 && data == 32'h100)) begin
      fail($sformatf("GAIN_R reads 0x%08h after a control reset cut off its write", data));
    end
    reg_write(REG_OFFSET + 1, 32'h40 + 32'(step));
    reg_expect(REG_OFFSET + 1, 32'h40 + 32'(step));
    repeat (150) @(negedge core_clk);
  end

  // Both resets together, then overlapping
  for (int round = 0; round < 2; round++) begin
    #(5.3 + 9.0 * round);
    if (round == 0) begin
      both_reset_pulse(160.0);
    end else begin
      fork
        ctl_reset_pulse(160.0);
        begin
          #37;
          core_reset_pulse(160.0);
        end
      join
    end
    set_control(32'h05);
    reg_expect(REG_GAIN + 1, 32'h100);
    wait_clear();
    repeat (3000) @(negedge core_clk);
  end

  gen_kind = GEN_OFF;
  settle();
  expect_dropped(0);
  read_planes();
  pass();
endtask

function automatic string reset_name(int kind);
  string names [3] = '{"core", "control", "both"};
  return names[kind];
endfunction

// Each reset in each ctl_clk cycle of a register read and write
task automatic handshake_case(input int kind, input bit write, input int step);
  logic [31:0] previous = 32'h155 + 32'(step);
  logic [31:0] value  = 32'h2A0 + 32'(3 * step);
  logic [31:0] data;
  bit          completed;
  bit          ack_at_reset;

  step_note = $sformatf(", %s reset in cycle %0d of a %s", reset_name(kind), step, write ? "write" : "read");
  reg_write(REG_GAIN, previous);
  fork
    ctl_access(write, REG_GAIN, value, data, completed);
    begin
      @(negedge ctl_clk);
      #(40.0 * step + 5.0 + real'((7 * step) % 30));
      ack_at_reset = ctl_ack || !access_open;
      case (kind)
        0:       core_reset_pulse(160.0);
        1:       ctl_reset_pulse(160.0);
        default: both_reset_pulse(160.0);
      endcase
    end
  join
  // An acknowledge at the first two ctl_clk edges after core_rst_n fell is of
  // an access that the core performed before the reset
  ack_at_reset = ack_at_reset || (kind == 0 && completed && last_ack_rise > core_assert_time &&
                                  last_ack_rise <= core_assert_time + 80.0);
  if (kind == 0 && !write && data != (ack_at_reset ? previous : 32'h100)) begin
    fail($sformatf("core reset in cycle %0d of a read: the read returned 0x%08h", step, data));
  end

  // Outcome, read in the first cycle after the reset ends
  reg_read(REG_GAIN, data);
  case (kind)
    0: begin
      if (data != (write && !ack_at_reset ? value : 32'h100)) begin
        fail($sformatf("core reset in cycle %0d of a %s: GAIN_Y reads 0x%08h", step, write ? "write" : "read", data));
      end
    end
    1: begin
      if (data != previous && !(write && data == value)) begin
        fail($sformatf("control reset in cycle %0d of a %s: GAIN_Y reads 0x%08h", step, write ? "write" : "read",
                       data));
      end
    end
    default: begin
      if (data != 32'h100) begin
        fail($sformatf("both resets in cycle %0d of a %s: GAIN_Y reads 0x%08h", step, write ? "write" : "read", data));
      end
    end
  endcase
  if (kind != 1) begin
    wait_clear();
  end
endtask

// A write held through a core reset is cut off by a control reset in the first
// core cycle after the core leaves reset. The core's request synchronizer
// restarts from its reset value, so the core cannot have taken the write.
task automatic cancelled_write_case(input realtime delay);
  logic [31:0] value = 32'h2C0 + 32'($rtoi(delay));
  logic [31:0] data;
  bit          completed;

  step_note = $sformatf(", control reset %0.1f ns after the core left reset", delay);
  reg_write(REG_GAIN, 32'h155);
  fork
    ctl_access(1, REG_GAIN, value, data, completed);
    begin
      wait (ctl_req);
      @(posedge ctl_clk);
      #5;
      core_rst_n = 0;
      note_core_reset();
      #160;
      @(posedge core_clk);
      #3;
      core_rst_n = 1;

      // The core leaves reset at the second core edge after the release
      repeat (2) @(posedge core_clk);
      #(delay);
      ctl_reset_pulse(160.0);
    end
  join
  if (completed) begin
    fail("a write cut off by the control reset was acknowledged");
  end

  reg_read(REG_GAIN, data);
  if (data != 32'h100) begin
    fail($sformatf("GAIN_Y reads 0x%08h, a write cancelled before the core could take it landed", data));
  end
  wait_clear();
endtask

task automatic test_reset_handshake();
  start_up();
  for (int kind = 0; kind < 3; kind++) begin
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step < 10; step++) begin
        handshake_case(kind, write, step);
      end
    end
  end

  // Control reset right after a core reset, in two phases of the core cycle
  cancelled_write_case(2.0);
  cancelled_write_case(9.0);
  step_note = "";
  settle();
  read_planes();
  pass();
endtask

// Random traffic on every port, resets of random kind, time and length
bit control_traffic;

task automatic random_register_traffic();
  logic [7:0] addresses [16] = '{8'h00, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C,
                                 8'h0D, 8'h10, 8'h13, 8'h15, 8'h3C};
  logic [31:0] data;
  while (control_traffic) begin
    logic [7:0] address = addresses[random_below(16)];
    if (random_below(2) == 0) begin
      reg_write(address, random_word());
    end else begin
      reg_read(address, data);
    end
  end
endtask

task automatic random_phase(input int cycles);
  model_mode = MODEL_UNKNOWN;
  model.forget();
  gen_kind   = GEN_RANDOM;
  gen_rate   = 20 + random_below(81);
  gen_burst  = 0;
  req_rate   = 20 + random_below(81);
  req_kind   = REQ_RANDOM;
  ready_rate = 10 + random_below(91);
  control_traffic = 1;
  fork
    random_register_traffic();
  join_none
  repeat (cycles) @(negedge core_clk);
endtask

task automatic random_reset();
  realtime length = random_below(2) ? 160.0 : 160.0 + real'(random_below(300));
  int      kind   = random_below(3);
  #(real'(random_below(12000)) / 1000.0);
  case (kind)
    0:       core_reset_pulse(length);
    1:       ctl_reset_pulse(length);
    default: both_reset_pulse(length);
  endcase
  $display("reset_random: %s reset of %.1f ns at %0.3f us", reset_name(kind), length, $realtime / 1000.0);
endtask

task automatic known_phase();
  logic [31:0] data;

  // Traffic stops and DECAY 3 empties every word
  control_traffic = 0;
  while (ctl_busy) begin
    @(negedge ctl_clk);
  end
  gen_kind = GEN_OFF;
  wait_clear();
  readout_stop();
  set_control(32'h34);
  repeat (400) @(negedge core_clk);
  read_planes();
  model.zero_planes();
  model_mode = MODEL_LIVE;

  // Known traffic with random gains
  for (int component = 0; component < 6; component++) begin
    reg_write(REG_GAIN + component, 32'h0C0 + random_below(128));
    reg_write(REG_OFFSET + component, random_below(64) - 32);
  end
  reg_write(REG_DROPPED, 0);
  set_control(random_below(2) ? 32'h05 : 32'h07);
  req_kind = REQ_RANDOM;
  req_rate = 50;
  gen_burst = model.parade ? 30 : 0;
  gen_gap   = 60;
  start_generator(model.parade ? GEN_PARADE : GEN_SAMEWORD, 900, 90, model.parade ? LINE_BEATS : 200);
  pixel_wait();
  settle();
  expect_dropped(0);
  read_planes();
  gen_burst = 0;
endtask

task automatic test_reset_random();
  // Power-up state, random inputs and no reset yet: nothing is judged
  core_rst_n = 1;
  ctl_rst_n  = 1;
  random_phase(200 + random_below(400));
  fork
    both_reset_pulse(160.0);
    begin
      #30;
      checks_on = 1;
    end
  join
  known_phase();

  for (int round = 0; round < 5; round++) begin
    step_note = $sformatf(", round %0d", round);
    random_phase(300 + random_below(1200));
    random_reset();
    repeat (random_below(200)) @(negedge core_clk);
    known_phase();
  end
  pass();
endtask
