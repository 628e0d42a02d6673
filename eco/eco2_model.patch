diff -ruN a/model/grackler_model.py b/model/grackler_model.py
--- a/model/grackler_model.py
+++ b/model/grackler_model.py
@@ -69,6 +69,47 @@
 
 
 # -----------------------------------------------------------------------------
+# DAC code
+# -----------------------------------------------------------------------------
+
+DAC_OFFSET_BINARY = 1 << 5
+
+
+def dac_code(sample, offset_binary):
+    """dac_data for a 14-bit signed value, in two's complement or offset binary."""
+    code = sample & 0x3FFF
+    return code ^ 0x2000 if offset_binary else code
+
+
+def first_load(cycle):
+    """First DAC step whose output register load takes a CONTROL write that
+    the core performs in `cycle`.
+
+    Cycles are counted from the first cycle of step 0 after a restart, so the
+    restart cycle is -1. CONTROL holds the new value from the cycle after the
+    write, and the load of step j takes it at the edge that ends cycle 8j.
+    """
+    return max(0, (cycle + DAC_DIVIDE) // DAC_DIVIDE)
+
+
+def dac_taken(samples, writes, offset_binary=False):
+    """Codes that the DAC takes at the dac_clk rising edges of steps 1 on.
+
+    Step 1 takes the zero that step 0 loads after the restart, and step n + 2
+    takes sample n. writes holds (cycle, CONTROL value) pairs, and
+    offset_binary is the code select before the first of them.
+    """
+    codes = []
+    for step, value in enumerate([0] + list(samples)):
+        select = offset_binary
+        for cycle, control in sorted(writes):
+            if first_load(cycle) <= step:
+                select = bool(control & DAC_OFFSET_BINARY)
+        codes.append(dac_code(value, select))
+    return codes
+
+
+# -----------------------------------------------------------------------------
 # Reference
 # -----------------------------------------------------------------------------
 
