diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,9 +16,11 @@
 are written by ``tests/cases/generate.py`` from ``model/grackler_model.py``,
 and the bench reads them with ``$readmemh``. A run is selected with
 ``+test=NAME`` and reads ``NAME.hex`` and ``sine_table.hex`` from
-``tests/cases``. It must be started in the checkout root. It ends with ``BENCH PASS``, or with
-``BENCH FAIL`` and the reason, followed by ``$fatal``. A watchdog stops any
-run at 20 ms of simulated time.
+``build/eco2/src/tests/cases``, the patched copy of the sources that ``make
+eco2-src`` writes, so the release 1.3 vectors stay as they are. It must be
+started in the checkout root. It ends with ``BENCH PASS``, or with ``BENCH
+FAIL`` and the reason, followed by ``$fatal``. A watchdog stops any run at
+20 ms of simulated time.
 
 The bench is built from the files below, one module per file.
 
@@ -39,8 +41,10 @@
 word skipped, unit reset set during a frame build, and so on). The bench
 turns each tick number into a time from its own record of the sync, so the
 script and the expected frames always agree on which ticks a window holds.
-A write can also be placed on one exact core cycle, counted from a tick or
-from the first byte of a frame.
+A write can also be placed on one exact core cycle, counted from a tick,
+from the first byte of a frame or from the start of DAC step 0 after a
+restart. A write counted from a restart is sent while the bench makes that
+restart's sync.
 
 2. Stimulus
 ===========
@@ -78,66 +82,74 @@
 
 The table below lists the runs with what each covers and its length at
 9.615 ns. Wall times are those of Verilator 5.046 on one thread, measured one
-run at a time on the sign-off machine, about 16 s for all twelve.
+run at a time on a shared development machine, about 29 s for all twelve.
+The release 1.3 runs took about 28 s there.
 
-=================  ==========================================================  =========  =====
+=================  ==========================================================  =========  ======
 Run                Covers                                                      Simulated  Wall
-=================  ==========================================================  =========  =====
-workload           16 coils at 4 MSPS, 100-sample windows, a calibration over  0.86 ms    0.6 s
+=================  ==========================================================  =========  ======
+workload           16 coils at 4 MSPS, 100-sample windows, a calibration over  0.86 ms    1.4 s
                    windows 2 to 7 with new weights from window 9, the host
                    stalling 25% at random, DAC samples, and FIGURE
                    frame_bytes_per_us
-stall_positions    host_stall raised after every byte position of a word and   0.69 ms    0.5 s
+stall_positions    host_stall raised after every byte position of a word and   0.69 ms    1.0 s
                    of a frame (period 7, one to three cycles, 8 frames),
                    exact byte counts, no byte lost or repeated, and a WINDOW
                    write of 151 taken at the start of the next window
-adc_lag            ADC 1 lagging ADC 0 by each of 0 to 25 core cycles, one     2.2 ms     1.5 s
+adc_lag            ADC 1 lagging ADC 0 by each of 0 to 25 core cycles, one     2.2 ms     2.5 s
                    window each, bit-exact
-sync_offsets       sync at each of the 26 offsets of the old sample period,    2.3 ms     1.5 s
+sync_offsets       sync at each of the 26 offsets of the old sample period,    2.5 ms     2.9 s
                    with the restart cycle, saturating DAC samples and window
-                   0 equal each time
-adc_reset          ADC 1 missing one word, ADC 0 and ADC 1 reset alone mid-    1.5 ms     1.2 s
+                   0 equal each time, then CONTROL bit 5 written beside a
+                   restart and in each cycle of a DAC step, with the codes
+                   of section 6
+adc_reset          ADC 1 missing one word, ADC 0 and ADC 1 reset alone mid-    1.5 ms     1.9 s
                    traffic after an odd number of words, slip counts, then a
                    set in each core cycle between ticks and a release with
                    the first word in each core cycle after it, and for each
                    ADC the clears of its slip count of section 5
-phase_500k         a 500 kHz tone and three odd increments over two            7.1 ms     5.5 s
+phase_500k         a 500 kHz tone and three odd increments over two            7.1 ms     10.3 s
                    4096-sample windows, the full table and 200 DAC samples
-unit_resets        residuals equal p before any solve and after cal_reset      2.7 ms     1.7 s
+unit_resets        residuals equal p before any solve and after cal_reset      2.7 ms     3.3 s
                    alone, demod_reset and cal_reset in the readout and in the
                    residuals of a frame build (one frame dropped and counted
                    each time), the FRAME_COUNT and DROP_COUNT clears of
                    section 5, frame_reset on a frame in flight and held
                    over two window ends with both counters cleared while it
                    is set, rst_n mid-frame and the tables loaded again
-cal_partial        coil 5 disconnected for an accumulation, so 15 coils take   1.2 ms     0.8 s
+cal_partial        coil 5 disconnected for an accumulation, so 15 coils take   1.2 ms     1.5 s
                    new weights while coil 5 keeps its set and shows CAL_FAIL
                    bit 5 and its count, coil 5 reconnected on its old
                    weights, CAL_FAIL cleared, a stop inside a window's coil
                    transfers, and an ignored start while solving
-cal_degenerate     accumulation over one window (condition check), no          1.3 ms     1.0 s
+cal_degenerate     accumulation over one window (condition check), no          1.3 ms     1.6 s
                    secondary tone (level check), S = 1 then S = j with P =
                    2^22 at scale shift 0 (range check), old weights kept each
                    time, then S = 1 and S = j with p = 5 and p = 3 at scale
                    shift 8, a solve that passes with a det of 4, frames on
                    the new weights, and a write to CAL_FAIL_COUNT and a
                    clear of SLIP_COUNT0, neither of which changes it
-spi_cs_release     spi_cs_n raised 0, 10, 20, 30 and 40 ns after edge 48,      0.51 ms    0.3 s
+spi_cs_release     spi_cs_n raised 0, 10, 20, 30 and 40 ns after edge 48,      0.56 ms    0.6 s
                    edges past 48, cut transfers, reset values, field limits,
-                   read-only and unmapped addresses, and slip counts left by
-                   a write cut after edge 47 and cleared by a whole one
-spi_read           reads at 10 MHz starting in every eighth of a core cycle,   0.23 ms    0.1 s
+                   read-only and unmapped addresses, slip counts left by a
+                   write cut after edge 47 and cleared by a whole one, and
+                   CONTROL bit 5 written, read and cut, with the code of 0
+                   on dac_data
+spi_read           reads at 10 MHz starting in every eighth of a core cycle,   0.23 ms    0.3 s
                    every data bit in both states, a counter read while it
                    moves
-chip_reset         rst_n of 100 ns from a random start, an access in the       0.98 ms    0.8 s
+chip_reset         rst_n of 100 ns from a random start, an access in the       1.2 ms     1.5 s
                    first sclk cycle after it, both ADCs alike with a frame
                    pulse on the second edge after rst_n, rst_n in each core
                    cycle of a write hand-off, of a read hand-off and after an
                    ADC word, every unit reset together, rst_n while they are
-                   set, a counter clear as the first transfer after rst_n
-                   for each counter, with all four read after it, and frames
-                   after the tables are loaded again
-=================  ==========================================================  =========  =====
+                   set, CONTROL bit 5 kept over each unit reset and cleared
+                   by rst_n, rst_n in each core cycle of a write that sets
+                   it, bit 5 set as the first transfer after rst_n, a
+                   counter clear as the first transfer after rst_n for each
+                   counter, with all four read after it, and frames after
+                   the tables are loaded again
+=================  ==========================================================  =========  ======
 
 ``chip_reset`` starts from a random state when given
 ``+verilator+rand+reset+2 +verilator+seed+N``. Every run also passes with
@@ -224,20 +236,58 @@
 the hold is set by a CONTROL write and two writes are always more than 400
 core cycles apart.
 
-6. Vectors
+6. DAC code select
+==================
+
+In release 1.4 CONTROL bit 5 selects offset binary on dac_data, where bit 13
+of every value is inverted (section 6.2 of the specification). The bit is
+taken where the DAC output register loads, in the first cycle of each DAC
+step, so a write performed anywhere in step n first shows in the load of
+step n + 1. The model gives, for each write, the codes that the DAC takes
+from step 1 after the restart on, and the bench compares every one of them.
+The port check of section 4 holds dac_data to its one change a step in both
+codes.
+
+``sync_offsets`` uses its saturating samples, so 0x0000 and 0x3FFF come out
+in offset binary as well as 0x2000 and 0x1FFF in two's complement.
+
+==========================================  ============================================
+Write of CONTROL                            Codes checked
+==========================================  ============================================
+bit 5 set in the cycle before the restart   the zero at step 1 and 40 samples, all in
+cycle                                       offset binary
+bit 5 cleared in the first cycle of step 0  the zero in offset binary, 40 samples in
+                                            two's complement
+bit 5 set in the restart cycle, then        the zero and 600 samples, each write first
+toggled eight times, in cycle k of a step   seen in the load of the step after its own
+for k = 0 to 7, 72 steps apart
+==========================================  ============================================
+
+With every tone amplitude at 0, dac_data holds the code of 0, 0x0000 or
+0x2000, and ``spi_cs_release`` and ``chip_reset`` read it directly, two DAC
+steps after each write. ``spi_cs_release`` writes bit 5 alone, with the
+unit bits and with every other bit set, and cuts one write after edge 47.
+``chip_reset`` sets and clears each unit bit with bit 5 held, clears bit 5
+by rst_n with bit 5 alone and with every unit bit set, places rst_n in each
+core cycle of a write that sets bit 5, and sets it as the first transfer
+after rst_n.
+
+7. Vectors
 ==========
 
-The vector files are generated and must not be edited. They are
-written again with:
+The vector files are generated and must not be edited. The release 1.4
+files are written again in the patched copy with:
 
 .. code-block:: text
 
-   python3 tests/cases/generate.py
+   make eco2-vectors
 
-which takes about 50 s. The generator checks that no two register
-accesses of a script meet on the SPI port, between every two restarts.
+which runs ``build/eco2/src/tests/cases/generate.py`` in about two minutes.
+The vector patch carries the regenerated files together with the generator.
+The generator checks that no two register accesses of a script meet on the
+SPI port, between every two restarts.
 
-7. Formal proof of the reference broadcast
+8. Formal proof of the reference broadcast
 ==========================================
 
 The 4-edge reference latency, with every lane loading the same word on the
@@ -245,7 +295,7 @@
 what the proof covers, how to run it (``make formal``) and what it leaves
 out.
 
-8. Open points
+9. Open points
 ==============
 
 - The specification now says that a window which ends while frame_reset is
diff -ruN a/tb/grackler_tb.sv b/tb/grackler_tb.sv
--- a/tb/grackler_tb.sv
+++ b/tb/grackler_tb.sv
@@ -32,12 +32,13 @@
     localparam bit [14:0] REG_CAL_WINDOWS    = 15'h0019;
     localparam bit [14:0] REG_TABLE          = 15'h4000;
 
-    localparam bit [31:0] ID_VALUE    = 32'h4752_4B31;
-    localparam bit [31:0] ADC0_RESET  = 32'h01;
-    localparam bit [31:0] ADC1_RESET  = 32'h02;
-    localparam bit [31:0] DEMOD_RESET = 32'h04;
-    localparam bit [31:0] CAL_RESET   = 32'h08;
-    localparam bit [31:0] FRAME_RESET = 32'h10;
+    localparam bit [31:0] ID_VALUE          = 32'h4752_4B31;
+    localparam bit [31:0] ADC0_RESET        = 32'h01;
+    localparam bit [31:0] ADC1_RESET        = 32'h02;
+    localparam bit [31:0] DEMOD_RESET       = 32'h04;
+    localparam bit [31:0] CAL_RESET         = 32'h08;
+    localparam bit [31:0] FRAME_RESET       = 32'h10;
+    localparam bit [31:0] DAC_OFFSET_BINARY = 32'h20;
 
     localparam realtime   RESET_LOW   = 200.0;
     localparam realtime   WATCHDOG    = 20.0e6;
@@ -173,6 +174,9 @@
     longint      first_slot [2] = '{0, 0};
     bit          odd_reset_seen = 1'b0;
     bit          sweep_counted [$];
+    bit          sync_write = 1'b0;
+    bit   [31:0] sync_write_address;
+    bit   [31:0] sync_write_value;
 
     // =========================================================================
     // Register access
@@ -409,13 +413,21 @@
         end
         offset = clear_tick_offset(target);
         write_reg(REG_TICK_OFFSET, 32'(offset));
-        while (target < $realtime + 1000.0)
+        while (target < $realtime + 1000.0 + (sync_write ? u_spi.write_length() : 0.0))
             target += 26.0 * core_period;
 
         received_words.delete();
         frame_start_times.delete();
         frames_from = target - 3.0 * core_period;
-        sync_at(target, offset);
+        if (sync_write) begin
+            fork
+                write_in_cycle(sync_write_address, sync_write_value, target);
+                sync_at(target, offset);
+            join
+            sync_write = 1'b0;
+        end else begin
+            sync_at(target, offset);
+        end
         restarts++;
         $display("[%0t] restart %0d at %0.3f ns, tick offset %0d", $time, restarts, t0, offset);
     endtask
@@ -525,14 +537,14 @@
     // DAC
     // =========================================================================
 
-    task automatic check_dac();
-        int      count;
+    // The DAC takes count values from step first on after the last restart,
+    // and vectors[base] on holds them
+    task automatic check_dac(input int first, input int base, input int count);
         int      step;
         int      compared;
         realtime due;
 
-        count = int'(header(HDR_DAC_COUNT));
-        wait_until(t0 + real'(8 * (count + 3)) * core_period);
+        wait_until(t0 + real'(8 * (count + first + 1)) * core_period);
         compared = 0;
         foreach (dac_taken[k]) begin
             if (dac_taken_time[k] > t0 - 0.01) begin
@@ -540,10 +552,10 @@
                 due = t0 + real'(8 * step) * core_period;
                 check(dac_taken_time[k] - due < 0.01 && due - dac_taken_time[k] < 0.01,
                       $sformatf("dac_clk rose %0.3f ns after the restart", dac_taken_time[k] - t0));
-                if (step >= 2 && step - 2 < count) begin
-                    check(dac_taken[k] == int'(signed'(14'(vectors[int'(header(HDR_DAC_BASE)) + step - 2]))),
-                          $sformatf("DAC sample %0d is %0d, expected %0d", step - 2, dac_taken[k],
-                                    int'(signed'(14'(vectors[int'(header(HDR_DAC_BASE)) + step - 2])))));
+                if (step >= first && step - first < count) begin
+                    check(dac_taken[k] == int'(signed'(14'(vectors[base + step - first]))),
+                          $sformatf("DAC took 0x%04h at step %0d, expected 0x%04h", 14'(dac_taken[k]), step,
+                                    14'(vectors[base + step - first])));
                     compared++;
                 end
             end
@@ -552,6 +564,12 @@
         dac_capture = 1'b0;
     endtask
 
+    // dac_data two DAC steps on, while every tone amplitude is 0
+    task automatic expect_dac(input bit [13:0] code);
+        #(16.0 * core_period);
+        check(dac_data === code, $sformatf("dac_data is 0x%04h, expected 0x%04h", dac_data, code));
+    endtask
+
     // =========================================================================
     // Actions
     // =========================================================================
@@ -732,7 +750,16 @@
             ACT_CHIP_RESET:
                 chip_reset_action(tick, int'(a), int'(b));
             ACT_DAC:
-                check_dac();
+                check_dac(2, int'(header(HDR_DAC_BASE)), int'(header(HDR_DAC_COUNT)));
+            ACT_DAC_CODES:
+                check_dac(1, int'(header(HDR_CODE_BASE) + a), int'(b));
+            ACT_SYNC_WRITE: begin
+                sync_write = 1'b1;
+                sync_write_address = a;
+                sync_write_value = b;
+            end
+            ACT_STEP_WRITE:
+                write_in_cycle(a, b, t0);
             default:
                 fail($sformatf("unknown action %0d", kind));
         endcase
@@ -879,6 +906,22 @@
         expect_reg(REG_TONE_AMP, 32'h0);
         expect_reg(REG_ID, ID_VALUE);
 
+        // DAC code select, with every tone amplitude still 0
+        control_write(DAC_OFFSET_BINARY, 0.0);
+        expect_reg(REG_CONTROL, DAC_OFFSET_BINARY);
+        expect_dac(14'h2000);
+        u_spi.transfer(1'b0, REG_CONTROL, 32'h0, 47, 10.0, 0.0, unused);
+        expect_reg(REG_CONTROL, DAC_OFFSET_BINARY);
+        expect_dac(14'h2000);
+        control_write(32'hFFFF_FFDF, 0.0);
+        expect_reg(REG_CONTROL, 32'h1F);
+        expect_dac(14'h0000);
+        control_write(32'hFFFF_FFE0, 0.0);
+        expect_reg(REG_CONTROL, DAC_OFFSET_BINARY);
+        control_write(32'h0, 0.0);
+        expect_reg(REG_CONTROL, 32'h0);
+        expect_dac(14'h0000);
+
         // Field widths and limits
         write_reg(REG_WINDOW, 32'd50);
         expect_reg(REG_WINDOW, 32'd100);
@@ -1045,6 +1088,49 @@
         reset_pulse($realtime + 500.0, 100.0);
         expect_reset_values();
 
+        // The DAC code select stays over each unit reset. Every tone
+        // amplitude is 0 here, so dac_data holds the code of 0.
+        control_write(DAC_OFFSET_BINARY, 0.0);
+        expect_dac(14'h2000);
+        for (int unit = 0; unit < 5; unit++) begin
+            control_write(DAC_OFFSET_BINARY | (32'd1 << unit), 0.0);
+            expect_dac(14'h2000);
+            expect_reg(REG_CONTROL, DAC_OFFSET_BINARY | (32'd1 << unit));
+            control_write(DAC_OFFSET_BINARY, 0.0);
+            expect_dac(14'h2000);
+        end
+
+        // rst_n clears it, whether set alone or with every unit reset
+        reset_pulse($realtime + 500.0, 100.0);
+        check(dac_data === 14'h0000, $sformatf("dac_data is 0x%04h after rst_n", dac_data));
+        #(1.0);
+        expect_reg(REG_CONTROL, 32'h0);
+        control_write(32'h3F, 0.0);
+        expect_dac(14'h2000);
+        reset_pulse($realtime + 500.0, 100.0);
+        expect_reset_values();
+        expect_dac(14'h0000);
+
+        // rst_n in each core cycle of a write hand-off that sets it
+        for (int k = 0; k < 8; k++) begin
+            edge48 = $realtime + 1000.0 + u_spi.write_length();
+            fork
+                u_spi.write_at(REG_CONTROL, DAC_OFFSET_BINARY, edge48);
+                reset_pulse(edge48 + (real'(k) + 0.3) * core_period, 100.0);
+            join
+            expect_reg(REG_CONTROL, 32'h0);
+            expect_dac(14'h0000);
+        end
+
+        // Set by the first transfer after rst_n
+        reset_pulse($realtime + 500.0, 100.0);
+        #(1.0);
+        control_write(DAC_OFFSET_BINARY, 0.0);
+        expect_reg(REG_CONTROL, DAC_OFFSET_BINARY);
+        expect_dac(14'h2000);
+        control_write(32'h0, 0.0);
+        expect_dac(14'h0000);
+
         // A counter clear as the first transfer after rst_n, one counter each
         // time. rst_n rises at the same point of an ADC 0 slot every time, so
         // the slips counted before the clear repeat. FRAME_COUNT is read first,
diff -ruN a/tb/grackler_tb_pkg.sv b/tb/grackler_tb_pkg.sv
--- a/tb/grackler_tb_pkg.sv
+++ b/tb/grackler_tb_pkg.sv
@@ -37,6 +37,7 @@
     localparam int HDR_STALL_MODE   = 25;
     localparam int HDR_STALL_VALUE  = 26;
     localparam int HDR_ADC_LAG      = 27;
+    localparam int HDR_CODE_BASE    = 28;
     localparam int HDR_DRIFT        = 40;
     localparam int HDR_SIGNAL_AMP   = 64;
     localparam int HDR_SIGNAL_PHASE = 128;
@@ -61,14 +62,17 @@
     localparam int ACT_WRITE_BUILD  = 18;
     localparam int ACT_SWEEP_READ   = 19;
     localparam int ACT_SWEEP_CHECK  = 20;
+    localparam int ACT_DAC_CODES    = 21;
+    localparam int ACT_SYNC_WRITE   = 22;
+    localparam int ACT_STEP_WRITE   = 23;
 
     localparam int FLAG_RESIDUALS   = 1 << 8;
     localparam int FLAG_OPTIONAL    = 1 << 9;
 
     localparam bit [31:0] VECTOR_MAGIC = 32'h4752_5643;
 
-    // Vector folder, from the checkout root
-    localparam string CASES = "tests/cases/";
+    // Release 1.4 vectors, in the patched copy of the sources
+    localparam string CASES = "build/eco2/src/tests/cases/";
 
     // =========================================================================
     // Run state
