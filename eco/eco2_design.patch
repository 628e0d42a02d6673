--- a/design.json
+++ b/design.json
@@ -1,32 +1,32 @@
 {
   "top": "grackler",
   "files": [
-    "rtl/sram_2p_256x32.sv",
-    "rtl/sram_2p_512x32.sv",
-    "rtl/sram_1p_1024x16.sv",
-    "rtl/sram_1p_256x64.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/adc_receiver.sv",
-    "rtl/booth_multiplier.sv",
-    "rtl/calibration_control.sv",
-    "rtl/calibration_engine.sv",
-    "rtl/carry_save_multiplier.sv",
-    "rtl/carry_select_adder.sv",
-    "rtl/dac_port.sv",
-    "rtl/frame_builder.sv",
-    "rtl/host_port.sv",
-    "rtl/lane_sequencer.sv",
-    "rtl/mac_lane.sv",
-    "rtl/reciprocal.sv",
-    "rtl/register_file.sv",
-    "rtl/sample_capture.sv",
-    "rtl/signed_width.sv",
-    "rtl/spi_slave.sv",
-    "rtl/tone_unit.sv",
-    "rtl/grackler_core.sv",
-    "rtl/grackler.sv"
+    "build/eco2/src/rtl/sram_2p_256x32.sv",
+    "build/eco2/src/rtl/sram_2p_512x32.sv",
+    "build/eco2/src/rtl/sram_1p_1024x16.sv",
+    "build/eco2/src/rtl/sram_1p_256x64.sv",
+    "build/eco2/src/rtl/clock_gate.sv",
+    "build/eco2/src/rtl/sync_2ff.sv",
+    "build/eco2/src/rtl/reset_sync.sv",
+    "build/eco2/src/rtl/adc_receiver.sv",
+    "build/eco2/src/rtl/booth_multiplier.sv",
+    "build/eco2/src/rtl/calibration_control.sv",
+    "build/eco2/src/rtl/calibration_engine.sv",
+    "build/eco2/src/rtl/carry_save_multiplier.sv",
+    "build/eco2/src/rtl/carry_select_adder.sv",
+    "build/eco2/src/rtl/dac_port.sv",
+    "build/eco2/src/rtl/frame_builder.sv",
+    "build/eco2/src/rtl/host_port.sv",
+    "build/eco2/src/rtl/lane_sequencer.sv",
+    "build/eco2/src/rtl/mac_lane.sv",
+    "build/eco2/src/rtl/reciprocal.sv",
+    "build/eco2/src/rtl/register_file.sv",
+    "build/eco2/src/rtl/sample_capture.sv",
+    "build/eco2/src/rtl/signed_width.sv",
+    "build/eco2/src/rtl/spi_slave.sv",
+    "build/eco2/src/rtl/tone_unit.sv",
+    "build/eco2/src/rtl/grackler_core.sv",
+    "build/eco2/src/rtl/grackler.sv"
   ],
   "inc": [],
   "clocks": [
@@ -59,16 +59,16 @@
   "bench": {
     "top": "grackler_tb",
     "files": [
-      "tb/grackler_tb_pkg.sv",
-      "tb/adc_source.sv",
-      "tb/spi_master.sv",
-      "tb/host_receiver.sv",
-      "tb/dac_monitor.sv",
-      "tb/grackler_tb.sv"
+      "build/eco2/src/tb/grackler_tb_pkg.sv",
+      "build/eco2/src/tb/adc_source.sv",
+      "build/eco2/src/tb/spi_master.sv",
+      "build/eco2/src/tb/host_receiver.sv",
+      "build/eco2/src/tb/dac_monitor.sv",
+      "build/eco2/src/tb/grackler_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco2/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -88,7 +88,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/grackler_model.py",
+  "model": "build/eco2/src/model/grackler_model.py",
   "macros": [
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
     "RM_IHPSG13_1P_1024x16_c2_bm_bist",
