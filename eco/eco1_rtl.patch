diff -ruN a/rtl/frame_builder.sv b/rtl/frame_builder.sv
--- a/rtl/frame_builder.sv
+++ b/rtl/frame_builder.sv
@@ -38,6 +38,8 @@
 
     output logic [1:0]   stored_slots,
     input  logic         slot_done,
+    input  logic         drop_clear,
+    input  logic         frame_count_clear,
 
     output logic [31:0]  drop_count,
     output logic [31:0]  frame_count
@@ -426,11 +428,15 @@
             frame_counted <= frame_stored;
             drop_counted  <= window_refused || frame_discarded;
 
-            if (frame_counted) begin
+            if (frame_count_clear) begin
+                frame_count <= 32'd0;
+            end else if (frame_counted) begin
                 frame_count <= frame_count + 32'd1;
             end
 
-            if (drop_counted) begin
+            if (drop_clear) begin
+                drop_count <= 32'd0;
+            end else if (drop_counted) begin
                 drop_count <= drop_count + 32'd1;
             end
         end
diff -ruN a/rtl/grackler_core.sv b/rtl/grackler_core.sv
--- a/rtl/grackler_core.sv
+++ b/rtl/grackler_core.sv
@@ -122,6 +122,9 @@
     logic [127:0] sample1;
     logic [31:0]  slip_count0;
     logic [31:0]  slip_count1;
+    logic [1:0]   slip_clear;
+    logic         drop_clear;
+    logic         frame_count_clear;
 
     adc_receiver u_adc0 (
         .clk       (adc0_clk),
@@ -151,6 +154,7 @@
         .hold_flag1  (hold_flag1),
         .restart     (restart),
         .tick_offset (tick_offset_next),
+        .slip_clear  (slip_clear),
         .tick_due    (tick_due),
         .tick        (tick),
         .sample0     (sample0),
@@ -370,6 +374,8 @@
         .buffer_rdata    (buffer_rdata),
         .stored_slots    (stored_slots),
         .slot_done       (slot_done),
+        .drop_clear      (drop_clear),
+        .frame_count_clear (frame_count_clear),
         .drop_count      (drop_count),
         .frame_count     (frame_count)
     );
@@ -447,6 +453,9 @@
         .cal_start        (cal_start),
         .cal_stop         (cal_stop),
         .fail_clear       (fail_clear),
+        .slip_clear       (slip_clear),
+        .drop_clear       (drop_clear),
+        .frame_count_clear (frame_count_clear),
         .table_wr_valid   (table_wr_valid),
         .table_wr_index   (table_wr_index),
         .table_wr_data    (table_wr_data),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -31,6 +31,9 @@
     output logic         cal_start,
     output logic         cal_stop,
     output logic [15:0]  fail_clear,
+    output logic [1:0]   slip_clear,
+    output logic         drop_clear,
+    output logic         frame_count_clear,
 
     output logic         table_wr_valid,
     output logic [9:0]   table_wr_index,
@@ -212,6 +215,12 @@
         end
     end
 
+    // Counter clears, for a write of any value
+    assign slip_clear[0]     = write_event && (write_address == ADDR_SLIP_COUNT0);
+    assign slip_clear[1]     = write_event && (write_address == ADDR_SLIP_COUNT1);
+    assign drop_clear        = write_event && (write_address == ADDR_DROP_COUNT);
+    assign frame_count_clear = write_event && (write_address == ADDR_FRAME_COUNT);
+
     // -------------------------------------------------------------------------
     // Calibration pulses
     // -------------------------------------------------------------------------
diff -ruN a/rtl/sample_capture.sv b/rtl/sample_capture.sv
--- a/rtl/sample_capture.sv
+++ b/rtl/sample_capture.sv
@@ -12,6 +12,7 @@
     input  logic         hold_flag1,
     input  logic         restart,
     input  logic [4:0]   tick_offset,
+    input  logic [1:0]   slip_clear,
     output logic         tick_due,
     output logic         tick,
     output logic [127:0] sample0,
@@ -158,6 +159,8 @@
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
                 slip_count_q <= '0;
+            end else if (slip_clear[adc]) begin
+                slip_count_q <= '0;
             end else if (slip_q) begin
                 slip_count_q <= slip_count_q + 32'd1;
             end
