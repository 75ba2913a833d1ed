# -----------------------------------------------------------------------------
# tb.patch
# VZOOM in the testbenches and the vzoom run
# -----------------------------------------------------------------------------

diff --git a/tb/trac_tb.sv b/tb/trac_tb.sv
--- a/tb/trac_tb.sv
+++ b/tb/trac_tb.sv
@@ -76,6 +76,7 @@ module trac_tb;
       "reset_ctl":       test_reset_ctl();
       "reset_handshake": test_reset_handshake();
       "reset_random":    test_reset_random();
+      "vzoom":           test_vzoom();
       default:           fail($sformatf("unknown test %s", test));
     endcase
   end
diff --git a/tb/trac_tb_pkg.sv b/tb/trac_tb_pkg.sv
--- a/tb/trac_tb_pkg.sv
+++ b/tb/trac_tb_pkg.sv
@@ -57,6 +57,7 @@ package trac_tb_pkg;
     bit        enable;
     bit        parade;
     bit        vector;
+    bit        zoom;
     bit [1:0]  decay;
     bit [9:0]  gain   [6];
     bit [10:0] offset [6];
@@ -106,6 +107,7 @@ package trac_tb_pkg;
       enable           = 0;
       parade           = 0;
       vector           = 0;
+      zoom             = 0;
       decay            = 0;
       doubtful_address = -1;
       for (int component = 0; component < 6; component++) begin
@@ -158,6 +160,7 @@ package trac_tb_pkg;
         enable = data[0];
         parade = data[1];
         vector = data[2];
+        zoom   = data[3];
         decay  = data[5:4];
       end else if (address >= REG_GAIN && address < REG_GAIN + 6) begin
         gain[address - REG_GAIN] = data[9:0];
@@ -169,7 +172,7 @@ package trac_tb_pkg;
     // Read value, or -1 where the register is checked by the test itself
     function longint read_value(logic [7:0] address);
       if (address == REG_CONTROL) begin
-        return {decay, 1'b0, vector, parade, enable};
+        return {decay, zoom, vector, parade, enable};
       end
       if (address == REG_STATUS || address == REG_DROPPED || address == REG_FIFO_PEAK) begin
         return -1;
@@ -206,6 +209,16 @@ package trac_tb_pkg;
       return result > 1023 ? 1023 : result;
     endfunction
 
+    // VZOOM magnifies the vectorscope by two about 512
+    function int vector_level(int component, int sample);
+      int level = component_output(component, sample);
+      if (zoom) begin
+        level = 2 * level - 512;
+        level = level < 0 ? 0 : (level > 1023 ? 1023 : level);
+      end
+      return level >> 3;
+    endfunction
+
     function void add_hit(int site);
       hit_cell[hit_count] = site;
       hit_count++;
@@ -267,7 +280,7 @@ package trac_tb_pkg;
 
       // Vectorscope
       if (vector) begin
-        add_hit(WAVE_CELLS + (component_output(4, cb) >> 3) * 128 + (component_output(5, cr) >> 3));
+        add_hit(WAVE_CELLS + vector_level(4, cb) * 128 + vector_level(5, cr));
       end
     endfunction
 
diff --git a/tb/trac_tb_ports.svh b/tb/trac_tb_ports.svh
--- a/tb/trac_tb_ports.svh
+++ b/tb/trac_tb_ports.svh
@@ -804,7 +804,7 @@ function automatic void note_ctl_reset();
       model.doubtful_address = int'(access_address);
       model.doubtful_value   = access_data;
       if (access_address == REG_CONTROL) begin
-        model.doubtful_value = {26'd0, access_data[5:4], 1'b0, access_data[2:0]};
+        model.doubtful_value = {26'd0, access_data[5:0]};
       end else if (access_address >= REG_GAIN && access_address < REG_GAIN + 6) begin
         model.doubtful_value = {22'd0, access_data[9:0]};
       end else if (access_address >= REG_OFFSET && access_address < REG_OFFSET + 6) begin
diff --git a/tb/trac_tb_tests.svh b/tb/trac_tb_tests.svh
--- a/tb/trac_tb_tests.svh
+++ b/tb/trac_tb_tests.svh
@@ -11,6 +11,11 @@ localparam int FRAME_LINES = 36;
 localparam int LINE_BEATS  = 960;
 localparam int FRAME_BEATS = FRAME_LINES * LINE_BEATS;
 localparam int FLAG_BEATS  = 5523;
+localparam int VZOOM_BEATS = 2048;
+
+// The bench runs from the project root, and the cases of VZOOM are generated
+// into the patched copy
+localparam string VZOOM_CASES = "build/vzoom/tests/cases";
 
 localparam int PLANES_WORKLOAD     = 0;
 localparam int PLANES_LUMA         = 1;
@@ -18,6 +23,8 @@ localparam int PLANES_LUMA_DECAY1  = 2;
 localparam int PLANES_LUMA_DECAY2  = 3;
 localparam int PLANES_PARADE_GAIN  = 4;
 localparam int PLANES_FLAGS        = 5;
+localparam int PLANES_VZOOM        = 6;
+localparam int PLANES_VZOOM_OFF    = 7;
 
 logic [43:0] workload_beats        [FRAME_BEATS];
 logic [47:0] flag_beats            [FLAG_BEATS];
@@ -27,6 +34,9 @@ logic [63:0] expected_luma_decay1  [PLANE_BEATS];
 logic [63:0] expected_luma_decay2  [PLANE_BEATS];
 logic [63:0] expected_parade_gain  [PLANE_BEATS];
 logic [63:0] expected_flags        [PLANE_BEATS];
+logic [43:0] vzoom_beats           [VZOOM_BEATS];
+logic [63:0] expected_vzoom        [PLANE_BEATS];
+logic [63:0] expected_vzoom_off    [PLANE_BEATS];
 
 task automatic load_cases();
   $readmemh("tests/cases/workload_beats.hex", workload_beats);
@@ -37,6 +47,9 @@ task automatic load_cases();
   $readmemh("tests/cases/expected_luma_decay2.hex", expected_luma_decay2);
   $readmemh("tests/cases/expected_parade_gain.hex", expected_parade_gain);
   $readmemh("tests/cases/expected_flags.hex", expected_flags);
+  $readmemh({VZOOM_CASES, "/vzoom_beats.hex"}, vzoom_beats);
+  $readmemh({VZOOM_CASES, "/expected_vzoom.hex"}, expected_vzoom);
+  $readmemh({VZOOM_CASES, "/expected_vzoom_off.hex"}, expected_vzoom_off);
 
   // A short or missing file leaves these marks unset
   for (int line = 0; line < FRAME_LINES; line++) begin
@@ -49,6 +62,10 @@ task automatic load_cases();
   if (flag_beats[FLAG_BEATS - 1][43:40] !== 4'b0010) begin
     fail("tests/cases/flags_beats.hex is short");
   end
+  if (vzoom_beats[0][43:40] !== 4'b0001 || vzoom_beats[VZOOM_BEATS - 1][43:40] !== 4'b0010 ||
+      expected_vzoom[PLANE_BEATS - 1] === 'x || expected_vzoom_off[PLANE_BEATS - 1] === 'x) begin
+    fail($sformatf("the VZOOM cases in %s are missing or short", VZOOM_CASES));
+  end
 endtask
 
 function automatic logic [63:0] expected_word(int which, int beat);
@@ -58,6 +75,8 @@ function automatic logic [63:0] expected_word(int which, int beat);
     PLANES_LUMA_DECAY1: return expected_luma_decay1[beat];
     PLANES_LUMA_DECAY2: return expected_luma_decay2[beat];
     PLANES_PARADE_GAIN: return expected_parade_gain[beat];
+    PLANES_VZOOM:       return expected_vzoom[beat];
+    PLANES_VZOOM_OFF:   return expected_vzoom_off[beat];
     default:            return expected_flags[beat];
   endcase
 endfunction
@@ -267,7 +286,7 @@ task automatic check_register_map();
 
   // Field widths
   reg_write(REG_CONTROL, 32'hFFFF_FFFE);
-  reg_expect(REG_CONTROL, 32'h36);
+  reg_expect(REG_CONTROL, 32'h3E);
   for (int component = 0; component < 6; component++) begin
     reg_write(REG_GAIN + component, 32'hFFFF_FC00 | (32'h2A5 ^ component));
     reg_write(REG_OFFSET + component, 32'hFFFF_F800 | (32'h55A ^ component));
@@ -1165,3 +1184,100 @@ task automatic test_reset_random();
   end
   pass();
 endtask
+
+// =============================================================================
+// Vectorscope magnification
+// =============================================================================
+
+// Codes at the edges of the magnified range: Cb, Cr and the cell u, v of each
+localparam int EDGE_CASES [8][4] = '{'{259, 512, 0, 64}, '{260, 512, 1, 64}, '{763, 512, 126, 64},
+                                     '{764, 512, 127, 64}, '{512, 259, 64, 0}, '{512, 260, 64, 1},
+                                     '{512, 763, 64, 126}, '{512, 764, 64, 127}};
+
+// Every Cb code with the Cr codes spread, then every Cr code, a beat every other clock
+task automatic stream_vzoom();
+  for (int beat = 0; beat < VZOOM_BEATS; beat++) begin
+    push_beat(vzoom_beats[beat]);
+    push_idle(1);
+  end
+endtask
+
+// Each edge case makes one hit on an empty plane, and every other cell reads 0
+task automatic check_edge_cases();
+  for (int index = 0; index < VECTOR_BEATS; index++) begin
+    req_list.push_back(2048 + index);
+  end
+  capture_readouts = 1;
+  captured.delete();
+  req_kind = REQ_LIST;
+  readout_wait();
+  req_kind = REQ_OFF;
+  capture_readouts = 0;
+
+  for (int u = 0; u < 128; u++) begin
+    for (int v = 0; v < 128; v++) begin
+      int count    = int'(captured[8 * u + v / 16][4 * (v % 16) +: 4]);
+      int expected = 0;
+      foreach (EDGE_CASES[entry]) begin
+        expected += EDGE_CASES[entry][2] == u && EDGE_CASES[entry][3] == v;
+      end
+      if (count != expected) begin
+        fail($sformatf("vectorscope cell u %0d, v %0d counts %0d after the edge codes, expected %0d", u, v, count,
+                       expected));
+      end
+    end
+  end
+  foreach (EDGE_CASES[entry]) begin
+    $display("vzoom: Cb %0d, Cr %0d counted at u %0d, v %0d", EDGE_CASES[entry][0], EDGE_CASES[entry][1],
+             EDGE_CASES[entry][2], EDGE_CASES[entry][3]);
+  end
+endtask
+
+task automatic test_vzoom();
+  start_up();
+
+  // VZOOM reads back alone and beside the other fields, and a core reset clears it
+  set_control(32'h08);
+  reg_expect(REG_CONTROL, 32'h08);
+  set_control(32'h3F);
+  reg_expect(REG_CONTROL, 32'h3F);
+  set_control(32'h08);
+  core_reset_pulse(160.0);
+  wait_clear();
+  reg_expect(REG_CONTROL, 0);
+
+  // Every code magnified, VZOOM set with ENABLE at 0 and default gains and offsets
+  set_control(32'h0C);
+  reg_expect(REG_CONTROL, 32'h0C);
+  set_control(32'h0D);
+  stream_vzoom();
+  settle();
+  expect_dropped(0);
+  compare_model(PLANES_VZOOM, {VZOOM_CASES, "/expected_vzoom.hex"});
+  read_planes();
+
+  // Edge codes on planes emptied by DECAY 3
+  set_control(32'h3C);
+  read_planes();
+  set_control(32'h0D);
+  foreach (EDGE_CASES[entry]) begin
+    push_beat(make_beat(8 * (2 * entry) + 4, 8 * (2 * entry + 1) + 4, EDGE_CASES[entry][0], EDGE_CASES[entry][1],
+                        FLAG_SOL | FLAG_EOL));
+  end
+  settle();
+  check_edge_cases();
+  read_planes();
+
+  // The same sweep with VZOOM at 0
+  set_control(32'h3C);
+  read_planes();
+  set_control(32'h04);
+  reg_expect(REG_CONTROL, 32'h04);
+  set_control(32'h05);
+  stream_vzoom();
+  settle();
+  expect_dropped(0);
+  compare_model(PLANES_VZOOM_OFF, {VZOOM_CASES, "/expected_vzoom_off.hex"});
+  read_planes();
+  pass();
+endtask
diff --git a/tb/units/trac_control_tb.sv b/tb/units/trac_control_tb.sv
--- a/tb/units/trac_control_tb.sv
+++ b/tb/units/trac_control_tb.sv
@@ -67,6 +67,7 @@ module trac_control_tb;
   logic                        enable;
   logic                        parade;
   logic                        vector_enable;
+  logic                        vector_zoom;
   logic [1:0]                  decay;
   logic [COMPONENTS-1:0][9:0]  gain;
   logic [COMPONENTS-1:0][10:0] offset;
@@ -108,6 +109,7 @@ module trac_control_tb;
     .enable         (enable),
     .parade         (parade),
     .vector_enable  (vector_enable),
+    .vector_zoom    (vector_zoom),
     .decay          (decay),
     .gain           (gain),
     .offset         (offset),
@@ -144,7 +146,7 @@ module trac_control_tb;
     logic [31:0] data;
     data = '0;
     case (address)
-      8'h00:          data[5:0]  = model_control & 6'h37;
+      8'h00:          data[5:0]  = model_control;
       8'h01:          data[1:0]  = {frozen, clearing};
       8'h02:          data       = dropped_count;
       8'h03:          data[5:0]  = fifo_peak;
@@ -160,7 +162,7 @@ module trac_control_tb;
 
   function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
     case (address)
-      8'h00:                                    model_control = data[5:0] & 6'h37;
+      8'h00:                                    model_control = data[5:0];
       8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D: model_gain[3'(address - 8'h08)] = data[9:0];
       8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: model_offset[3'(address - 8'h10)] = data[10:0];
       default:                                  ;
@@ -197,7 +199,7 @@ module trac_control_tb;
 
   always @(posedge core_clk) begin
     if (core_reset_n) begin
-      if ({decay, 1'b0, vector_enable, parade, enable} !== (model_control & 6'h37)) begin
+      if ({decay, vector_zoom, vector_enable, parade, enable} !== model_control) begin
         fail("CONTROL outputs differ from the register model");
       end
       for (int component = 0; component < COMPONENTS; component++) begin
@@ -593,7 +595,7 @@ module trac_control_tb;
 
     // Register state after the case
     if (kind == 2) begin
-      expect_register(8'h00, {26'b0, control_value & 6'h37});
+      expect_register(8'h00, {26'b0, control_value});
       expect_register(TARGET, (write && a_before + a_after == 1) ? (a_data & 32'h3FF) : first_value);
     end else begin
       expect_register(8'h00, 32'h0);
@@ -653,7 +655,7 @@ module trac_control_tb;
     for (int address = 0; address < 256; address++) begin
       logic [31:0] expected;
       case (8'(address))
-        8'h00:                                    expected = 32'h37;
+        8'h00:                                    expected = 32'h3F;
         8'h01:                                    expected = 32'h3;
         8'h02:                                    expected = 32'hDEAD_BEEF;
         8'h03:                                    expected = 32'd42;
diff --git a/tb/units/trac_coordinate_tb.sv b/tb/units/trac_coordinate_tb.sv
--- a/tb/units/trac_coordinate_tb.sv
+++ b/tb/units/trac_coordinate_tb.sv
@@ -37,6 +37,7 @@ module trac_coordinate_tb;
   logic [9:0]           chroma_cr;
   logic                 accumulate;
   logic                 vector_enable;
+  logic                 vector_zoom;
   logic [2:0][1:0]      segment_valid;
   logic [2:0][5:0]      segment_column;
   logic [2:0][1:0][6:0] segment_level;
@@ -57,6 +58,7 @@ module trac_coordinate_tb;
     .chroma_cr      (chroma_cr),
     .accumulate     (accumulate),
     .vector_enable  (vector_enable),
+    .vector_zoom    (vector_zoom),
     .segment_valid  (segment_valid),
     .segment_column (segment_column),
     .segment_level  (segment_level),
@@ -79,6 +81,7 @@ module trac_coordinate_tb;
   logic [6:0]           want_v;
 
   int hits;
+  int zoom_hits;
   int cut_beats;
   int dropped_after_reset;
   int dropped_after_end;
@@ -88,6 +91,16 @@ module trac_coordinate_tb;
   int last_luma_column;
   int last_parade_column;
 
+  // VZOOM magnifies by two about 512
+  function automatic logic [6:0] vector_level(logic [9:0] chroma);
+    int level = int'(chroma);
+    if (vector_zoom) begin
+      level = 2 * level - 512;
+      level = level < 0 ? 0 : (level > 1023 ? 1023 : level);
+    end
+    return 7'(level >> 3);
+  endfunction
+
   // Called at a rising edge that advances, with the values held at that edge
   task automatic model_edge();
     logic start;
@@ -141,8 +154,9 @@ module trac_coordinate_tb;
         want_level[column / 64][1] = wave_sample[1][9:3];
       end
       want_vector = vector_enable;
-      want_u      = chroma_cb[9:3];
-      want_v      = chroma_cr[9:3];
+      want_u      = vector_level(chroma_cb);
+      want_v      = vector_level(chroma_cr);
+      zoom_hits  += vector_enable && vector_zoom;
     end
 
     in_line       = (start || in_line) && !finish;
@@ -195,6 +209,9 @@ module trac_coordinate_tb;
       if ($urandom_range(0, 99) < 2) begin
         vector_enable = ~vector_enable;
       end
+      if ($urandom_range(0, 99) < 2) begin
+        vector_zoom = ~vector_zoom;
+      end
       @(posedge clk);
       if (advance) begin
         model_edge();
@@ -252,12 +269,14 @@ module trac_coordinate_tb;
     chroma_cr          = '0;
     accumulate         = 1'b1;
     vector_enable      = 1'b1;
+    vector_zoom        = 1'b0;
     in_line            = 1'b0;
     next_position      = 0;
     want_valid         = '0;
     want_vector        = 1'b0;
     errors             = 0;
     hits               = 0;
+    zoom_hits          = 0;
     cut_beats          = 0;
     dropped_after_reset = 0;
     dropped_after_end  = 0;
@@ -316,10 +335,11 @@ module trac_coordinate_tb;
     end
 
     if (dropped_after_reset < 300 || cut_beats < 1000 || dropped_after_end < 1000 || idle_hits < 100 ||
-        last_luma_column != 191 || last_parade_column != 63 || parade_hits < 10000 || luma_hits < 10000) begin
-      $display("ERROR weak run: %0d after reset, %0d cut, %0d after end, %0d idle, columns %0d %0d, hits %0d %0d",
+        last_luma_column != 191 || last_parade_column != 63 || parade_hits < 10000 || luma_hits < 10000 ||
+        zoom_hits < 10000) begin
+      $display("ERROR weak run: %0d after reset, %0d cut, %0d after end, %0d idle, columns %0d %0d, hits %0d %0d %0d",
                dropped_after_reset, cut_beats, dropped_after_end, idle_hits, last_luma_column,
-               last_parade_column, luma_hits, parade_hits);
+               last_parade_column, luma_hits, parade_hits, zoom_hits);
       errors++;
     end
 
