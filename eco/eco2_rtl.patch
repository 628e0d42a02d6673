diff -ruN a/rtl/dac_port.sv b/rtl/dac_port.sv
--- a/rtl/dac_port.sv
+++ b/rtl/dac_port.sv
@@ -7,6 +7,7 @@
     input  logic        rst_n,
     input  logic        restart,
     input  logic [13:0] dac_sample,
+    input  logic        dac_offset_binary,
     output logic [2:0]  dac_phase,
     output logic        dac_clk,
     output logic [13:0] dac_data
@@ -30,12 +31,14 @@
         end
     end
 
-    // Output register, loaded one cycle after dac_clk rises
+    // Output register, loaded one cycle after dac_clk rises. The code select
+    // is applied to the sample as it loads, so dac_data still changes only
+    // at the load.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             dac_data_q <= '0;
         end else if (divider_q == 3'd0) begin
-            dac_data_q <= dac_sample;
+            dac_data_q <= dac_sample ^ {dac_offset_binary, 13'd0};
         end
     end
 
diff -ruN a/rtl/grackler_core.sv b/rtl/grackler_core.sv
--- a/rtl/grackler_core.sv
+++ b/rtl/grackler_core.sv
@@ -46,6 +46,7 @@
     logic         cal_start;
     logic         cal_stop;
     logic [15:0]  fail_clear;
+    logic         dac_offset_binary;
 
     // -------------------------------------------------------------------------
     // Resets and sync
@@ -201,6 +202,7 @@
         .rst_n      (core_rst_n),
         .restart    (restart),
         .dac_sample (dac_sample),
+        .dac_offset_binary (dac_offset_binary),
         .dac_phase  (dac_phase),
         .dac_clk    (dac_clk),
         .dac_data   (dac_data_q)
@@ -456,6 +458,7 @@
         .slip_clear       (slip_clear),
         .drop_clear       (drop_clear),
         .frame_count_clear (frame_count_clear),
+        .dac_offset_binary (dac_offset_binary),
         .table_wr_valid   (table_wr_valid),
         .table_wr_index   (table_wr_index),
         .table_wr_data    (table_wr_data),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -34,6 +34,7 @@
     output logic [1:0]   slip_clear,
     output logic         drop_clear,
     output logic         frame_count_clear,
+    output logic         dac_offset_binary,
 
     output logic         table_wr_valid,
     output logic [9:0]   table_wr_index,
@@ -215,6 +216,19 @@
         end
     end
 
+    // DAC code select
+    logic dac_offset_binary_q;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            dac_offset_binary_q <= 1'b0;
+        end else if (control_write) begin
+            dac_offset_binary_q <= write_data[5];
+        end
+    end
+
+    assign dac_offset_binary = dac_offset_binary_q;
+
     // Counter clears, for a write of any value
     assign slip_clear[0]     = write_event && (write_address == ADDR_SLIP_COUNT0);
     assign slip_clear[1]     = write_event && (write_address == ADDR_SLIP_COUNT1);
@@ -276,7 +290,7 @@
     always_comb begin
         case (read_address)
             ADDR_ID:             read_value = CHIP_ID;
-            ADDR_CONTROL:        read_value = {27'd0, frame_reset, cal_reset, demod_reset, adc_reset};
+            ADDR_CONTROL:        read_value = {26'd0, dac_offset_binary_q, frame_reset, cal_reset, demod_reset, adc_reset};
             ADDR_WINDOW:         read_value = {19'd0, window};
             ADDR_TICK_OFFSET:    read_value = {27'd0, tick_offset};
             ADDR_TONE_INC0:      read_value = tone_inc[31:0];
