# -----------------------------------------------------------------------------
# model.patch
# VZOOM in the reference model
# -----------------------------------------------------------------------------

diff --git a/model/trac_model.py b/model/trac_model.py
--- a/model/trac_model.py
+++ b/model/trac_model.py
@@ -67,19 +67,21 @@ class Registers:
         self.enable = 0
         self.parade = 0
         self.vector = 0
+        self.zoom   = 0
         self.decay  = 0
         self.gain   = [GAIN_DEFAULT] * len(COMPONENTS)
         self.offset = [0] * len(COMPONENTS)
 
     @property
     def control(self):
-        return self.enable | self.parade << 1 | self.vector << 2 | self.decay << 4
+        return self.enable | self.parade << 1 | self.vector << 2 | self.zoom << 3 | self.decay << 4
 
     @control.setter
     def control(self, value):
         self.enable = value & 1
         self.parade = value >> 1 & 1
         self.vector = value >> 2 & 1
+        self.zoom   = value >> 3 & 1
         self.decay  = value >> 4 & 3
 
     def set_gain(self, name, value):
@@ -127,6 +129,13 @@ def convert(beat, registers):
     return result
 
 
+def vector_level(sample, zoom):
+    """Vectorscope coordinate of a converted Cb or Cr, magnified by two about 512 when zoom is set."""
+    if zoom:
+        sample = clamp(2 * sample - 512, 0, 1023)
+    return sample >> 3
+
+
 # =============================================================================
 # Line position
 # =============================================================================
@@ -233,7 +242,8 @@ class Accumulator:
             for sample in outputs["Y"]:
                 cells.append((0, column, sample >> 3))
         if registers.vector:
-            cells.append((1, outputs["CB"][0] >> 3, outputs["CR"][0] >> 3))
+            cells.append((1, vector_level(outputs["CB"][0], registers.zoom),
+                          vector_level(outputs["CR"][0], registers.zoom)))
         return cells
 
     def offer(self, beat, dropped=False):
