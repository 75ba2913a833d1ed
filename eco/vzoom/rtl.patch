# -----------------------------------------------------------------------------
# rtl.patch
# VZOOM register and magnified vectorscope cell
# -----------------------------------------------------------------------------

diff --git a/rtl/trac.sv b/rtl/trac.sv
--- a/rtl/trac.sv
+++ b/rtl/trac.sv
@@ -71,6 +71,7 @@ module trac #(
   logic                             enable;
   logic                             parade;
   logic                             vector_enable;
+  logic                             vector_zoom;
   logic [1:0]                       decay;
   logic [COMPONENTS-1:0][9:0]       gain;
   logic [COMPONENTS-1:0][10:0]      offset;
@@ -116,6 +117,7 @@ module trac #(
     .enable         (enable),
     .parade         (parade),
     .vector_enable  (vector_enable),
+    .vector_zoom    (vector_zoom),
     .decay          (decay),
     .gain           (gain),
     .offset         (offset),
@@ -199,6 +201,7 @@ module trac #(
     .chroma_cr      (chroma_cr),
     .accumulate     (accumulate),
     .vector_enable  (vector_enable),
+    .vector_zoom    (vector_zoom),
     .segment_valid  (segment_valid),
     .segment_column (segment_column),
     .segment_level  (segment_level),
diff --git a/rtl/trac_coordinate.sv b/rtl/trac_coordinate.sv
--- a/rtl/trac_coordinate.sv
+++ b/rtl/trac_coordinate.sv
@@ -16,6 +16,7 @@ module trac_coordinate (
   input  logic [9:0]          chroma_cr,
   input  logic                accumulate,
   input  logic                vector_enable,
+  input  logic                vector_zoom,
   output logic [2:0][1:0]     segment_valid,
   output logic [2:0][5:0]     segment_column,
   output logic [2:0][1:0][6:0] segment_level,
@@ -159,6 +160,14 @@ module trac_coordinate (
     end
   end
 
+  // Magnified cell, bits 9:3 of clamp(2 x C - 512, 0, 1023). Bit 6 is C[9]
+  // with VZOOM at 0 or 1, so only bits 5:0 are selected.
+  logic [5:0] zoom_u;
+  logic [5:0] zoom_v;
+
+  assign zoom_u = (chroma_cb[9] ^ chroma_cb[8]) ? chroma_cb[7:2] : {6{chroma_cb[9]}};
+  assign zoom_v = (chroma_cr[9] ^ chroma_cr[8]) ? chroma_cr[7:2] : {6{chroma_cr[9]}};
+
   // Luma puts both pixels in every segment, parade puts R, G and B in segments 0 to 2
   always_ff @(posedge stage_clk) begin
     column              <= sample_parade ? beat_parade_column : beat_luma_column[5:0];
@@ -168,8 +177,8 @@ module trac_coordinate (
     segment_level[1][1] <= sample_parade ? wave_sample[3][9:3] : wave_sample[1][9:3];
     segment_level[2][0] <= sample_parade ? wave_sample[4][9:3] : wave_sample[0][9:3];
     segment_level[2][1] <= sample_parade ? wave_sample[5][9:3] : wave_sample[1][9:3];
-    vector_u            <= chroma_cb[9:3];
-    vector_v            <= chroma_cr[9:3];
+    vector_u            <= {chroma_cb[9], vector_zoom ? zoom_u : chroma_cb[8:3]};
+    vector_v            <= {chroma_cr[9], vector_zoom ? zoom_v : chroma_cr[8:3]};
   end
 
   assign segment_column[0] = column;
diff --git a/rtl/trac_registers.sv b/rtl/trac_registers.sv
--- a/rtl/trac_registers.sv
+++ b/rtl/trac_registers.sv
@@ -18,6 +18,7 @@ module trac_registers (
   output logic             enable,
   output logic             parade,
   output logic             vector_enable,
+  output logic             vector_zoom,
   output logic [1:0]       decay,
   output logic [5:0][9:0]  gain,
   output logic [5:0][10:0] offset,
@@ -57,11 +58,13 @@ module trac_registers (
       enable        <= 1'b0;
       parade        <= 1'b0;
       vector_enable <= 1'b0;
+      vector_zoom   <= 1'b0;
       decay         <= '0;
     end else if (write && access_address == ADDRESS_CONTROL) begin
       enable        <= access_wdata[0];
       parade        <= access_wdata[1];
       vector_enable <= access_wdata[2];
+      vector_zoom   <= access_wdata[3];
       decay         <= access_wdata[5:4];
     end
   end
@@ -95,6 +98,7 @@ module trac_registers (
         access_rdata[0]   = enable;
         access_rdata[1]   = parade;
         access_rdata[2]   = vector_enable;
+        access_rdata[3]   = vector_zoom;
         access_rdata[5:4] = decay;
       end
       ADDRESS_STATUS: begin
