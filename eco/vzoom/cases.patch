# -----------------------------------------------------------------------------
# cases.patch
# Code sweep cases of the vzoom run
# -----------------------------------------------------------------------------

diff --git a/tests/cases/generate_cases.py b/tests/cases/generate_cases.py
--- a/tests/cases/generate_cases.py
+++ b/tests/cases/generate_cases.py
@@ -30,6 +30,8 @@ PARADE_GAIN    = {"Y": 0x2F0, "R": 0x140, "G": 0x0F0, "B": 0x200, "CB": 0x0E0, "
 PARADE_OFFSET  = {"Y": 0x60C, "R": 0x79C, "G": 0x03C, "B": 0x6D4, "CB": 0x096, "CR": 0x5A8}
 PARADE_LINES   = list(range(0, 4)) + list(range(30, 34))
 FLAGS_CONTROL  = 0x05
+VZOOM_CONTROL  = 0x0D
+VZOOM_LINE     = 512
 
 
 # =============================================================================
@@ -239,6 +241,32 @@ def flags_sequence():
     return beats
 
 
+# =============================================================================
+# Every Cb and Cr code through the vectorscope
+# =============================================================================
+
+def vzoom_sweep():
+    """Four lines of 512 beats, Cb through every code and then Cr through every code."""
+    beats = []
+    for index in range(4 * VZOOM_LINE):
+        code = index % 1024
+
+        # The other component takes 128 codes in turn, so that the codes that
+        # clamp to one coordinate spread over many cells
+        spread = 258 + 4 * (index % 128)
+        cb, cr = (code, spread) if index < 1024 else (spread, code)
+
+        # Both pixels in one word, so each beat makes one waveform operation
+        level = index % 128
+        beat = (8 * level + 4) | (8 * (level ^ 1) + 4) << 10 | cb << 20 | cr << 30
+        if index % VZOOM_LINE == 0:
+            beat |= model.FLAG_SOL
+        if index % VZOOM_LINE == VZOOM_LINE - 1:
+            beat |= model.FLAG_EOL
+        beats.append(beat)
+    return beats
+
+
 # =============================================================================
 # Cases
 # =============================================================================
@@ -293,6 +321,18 @@ def generate(directory):
     flags = planes_after(sequence, FLAGS_CONTROL)
     write_planes("expected_flags.hex", flags.planes(), "The flag sequence, CONTROL 0x05, default gains and offsets.")
 
+    sweep = vzoom_sweep()
+    model.write_hex(os.path.join(directory, "vzoom_beats.hex"), sweep, 11,
+                    [HEADER, f"Four lines of {VZOOM_LINE} beats: Cb from 0 to 1023, then Cr from 0 to 1023."])
+    for name, control in (("expected_vzoom.hex", VZOOM_CONTROL), ("expected_vzoom_off.hex", VZOOM_CONTROL & ~0x08)):
+        vzoom = planes_after(sweep, control)
+        peak = max(count for bank in vzoom.banks for word in bank for count in word)
+        if peak >= model.SATURATION:
+            raise SystemExit(f"{name}: a count reaches {peak}, where saturation could hide a lost hit")
+        write_planes(name, vzoom.planes(),
+                     f"The code sweep, CONTROL 0x{control:02x} (luma, vectorscope, VZOOM {control >> 3 & 1}), "
+                     "default gains and offsets.")
+
 
 def main():
     parser = argparse.ArgumentParser(description="Write the stimulus and expected planes of the testbench")
