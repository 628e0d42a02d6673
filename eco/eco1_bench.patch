diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,8 +15,10 @@
 the chip's arithmetic: the expected frames, DAC samples and register values
 are written by ``tests/cases/generate.py`` from ``model/grackler_model.py``,
 and the bench reads them with ``$readmemh``. A run is selected with
-``+test=NAME`` and reads ``tests/cases/NAME.hex`` and
-``tests/cases/sine_table.hex``. It ends with ``BENCH PASS``, or with
+``+test=NAME`` and reads ``NAME.hex`` and ``sine_table.hex`` from
+``build/eco1/src/tests/cases``, the patched copy of the sources that
+``make eco1-src`` writes, so the release 1.0 vectors stay as they are. It
+must be started in the checkout root. It ends with ``BENCH PASS``, or with
 ``BENCH FAIL`` and the reason, followed by ``$fatal``. A watchdog stops any
 run at 20 ms of simulated time.
 
@@ -39,6 +41,8 @@
 word skipped, unit reset set during a frame build, and so on). The bench
 turns each tick number into a time from its own record of the sync, so the
 script and the expected frames always agree on which ticks a window holds.
+A write can also be placed on one exact core cycle, counted from a tick or
+from the first byte of a frame.
 
 2. Stimulus
 ===========
@@ -75,60 +79,66 @@
 =======
 
 The table below lists the runs with what each covers and its length at
-9.615 ns. Wall times are those of a local Verilator 5.046 build on one thread,
-about 10 s for all twelve.
+9.615 ns. Wall times are those of Verilator 5.046 on one thread, measured one
+run at a time on the sign-off machine, about 16 s for all twelve.
 
 =================  ==========================================================  =========  =====
 Run                Covers                                                      Simulated  Wall
 =================  ==========================================================  =========  =====
-workload           16 coils at 4 MSPS, 100-sample windows, a calibration over  0.86 ms    0.5 s
+workload           16 coils at 4 MSPS, 100-sample windows, a calibration over  0.86 ms    0.6 s
                    windows 2 to 7 with new weights from window 9, the host
                    stalling 25% at random, DAC samples, and FIGURE
                    frame_bytes_per_us
-stall_positions    host_stall raised after every byte position of a word and   0.69 ms    0.4 s
+stall_positions    host_stall raised after every byte position of a word and   0.69 ms    0.5 s
                    of a frame (period 7, one to three cycles, 8 frames),
                    exact byte counts, no byte lost or repeated, and a WINDOW
                    write of 151 taken at the start of the next window
-adc_lag            ADC 1 lagging ADC 0 by each of 0 to 25 core cycles, one     2.2 ms     1.1 s
+adc_lag            ADC 1 lagging ADC 0 by each of 0 to 25 core cycles, one     2.2 ms     1.5 s
                    window each, bit-exact
-sync_offsets       sync at each of the 26 offsets of the old sample period,    2.3 ms     1.3 s
+sync_offsets       sync at each of the 26 offsets of the old sample period,    2.3 ms     1.5 s
                    with the restart cycle, saturating DAC samples and window
                    0 equal each time
-adc_reset          ADC 1 missing one word, ADC 0 and ADC 1 reset alone mid-    1.2 ms     0.7 s
+adc_reset          ADC 1 missing one word, ADC 0 and ADC 1 reset alone mid-    1.5 ms     1.2 s
                    traffic after an odd number of words, slip counts, then a
                    set in each core cycle between ticks and a release with
-                   the first word in each core cycle after it
-phase_500k         a 500 kHz tone and three odd increments over two            7.1 ms     3.6 s
+                   the first word in each core cycle after it, and for each
+                   ADC the clears of its slip count of section 5
+phase_500k         a 500 kHz tone and three odd increments over two            7.1 ms     5.5 s
                    4096-sample windows, the full table and 200 DAC samples
-unit_resets        residuals equal p before any solve and after cal_reset      2.1 ms     1.1 s
+unit_resets        residuals equal p before any solve and after cal_reset      2.7 ms     1.7 s
                    alone, demod_reset and cal_reset in the readout and in the
                    residuals of a frame build (one frame dropped and counted
-                   each time), frame_reset on a frame in flight and held over
-                   two window ends, rst_n mid-frame and the tables loaded
-                   again
-cal_partial        coil 5 disconnected for an accumulation, so 15 coils take   1.2 ms     0.9 s
+                   each time), the FRAME_COUNT and DROP_COUNT clears of
+                   section 5, frame_reset on a frame in flight and held
+                   over two window ends with both counters cleared while it
+                   is set, rst_n mid-frame and the tables loaded again
+cal_partial        coil 5 disconnected for an accumulation, so 15 coils take   1.2 ms     0.8 s
                    new weights while coil 5 keeps its set and shows CAL_FAIL
                    bit 5 and its count, coil 5 reconnected on its old
                    weights, CAL_FAIL cleared, a stop inside a window's coil
                    transfers, and an ignored start while solving
-cal_degenerate     accumulation over one window (condition check), no          1.2 ms     0.7 s
+cal_degenerate     accumulation over one window (condition check), no          1.3 ms     1.0 s
                    secondary tone (level check), S = 1 then S = j with P =
                    2^22 at scale shift 0 (range check), old weights kept each
                    time, then S = 1 and S = j with p = 5 and p = 3 at scale
-                   shift 8, a solve that passes with a det of 4, and frames
-                   on the new weights
-spi_cs_release     spi_cs_n raised 0, 10, 20, 30 and 40 ns after edge 48,      0.44 ms    0.2 s
+                   shift 8, a solve that passes with a det of 4, frames on
+                   the new weights, and a write to CAL_FAIL_COUNT and a
+                   clear of SLIP_COUNT0, neither of which changes it
+spi_cs_release     spi_cs_n raised 0, 10, 20, 30 and 40 ns after edge 48,      0.51 ms    0.3 s
                    edges past 48, cut transfers, reset values, field limits,
-                   read-only and unmapped addresses
+                   read-only and unmapped addresses, and slip counts left by
+                   a write cut after edge 47 and cleared by a whole one
 spi_read           reads at 10 MHz starting in every eighth of a core cycle,   0.23 ms    0.1 s
                    every data bit in both states, a counter read while it
                    moves
-chip_reset         rst_n of 100 ns from a random start, an access in the       0.87 ms    0.5 s
+chip_reset         rst_n of 100 ns from a random start, an access in the       0.98 ms    0.8 s
                    first sclk cycle after it, both ADCs alike with a frame
                    pulse on the second edge after rst_n, rst_n in each core
                    cycle of a write hand-off, of a read hand-off and after an
                    ADC word, every unit reset together, rst_n while they are
-                   set, and frames after the tables are loaded again
+                   set, a counter clear as the first transfer after rst_n
+                   for each counter, with all four read after it, and frames
+                   after the tables are loaded again
 =================  ==========================================================  =========  =====
 
 ``chip_reset`` starts from a random state when given
@@ -160,24 +170,77 @@
 Frames are compared word by word, residuals included, in the order the host
 receives them. At the end of every run that follows a script, FRAME_COUNT
 read while no frame is in flight must equal the frames the host took since
-the last clear, and DROP_COUNT must be zero. A few frames have two or four candidates, where the chip may
+the last clear (rst_n, frame_reset or a write to FRAME_COUNT), and DROP_COUNT
+must be zero. A few frames have two or four candidates, where the chip may
 take a word or not in the same core cycle (an ADC reset set or released in
 that cycle), and the bench accepts any candidate and logs which one came.
 
-5. Vectors
+5. Counter clears
+=================
+
+In release 1.1 a register write of any value to SLIP_COUNT0, SLIP_COUNT1,
+DROP_COUNT or FRAME_COUNT clears that counter (section 4.2 of the
+specification). The core performs a write in the cycle that starts at the
+second rising clk edge after edge 48, because the write flag passes two
+synchronizer stages and then an edge detector. The bench places edge 48
+midway between the two clk edges before the cycle it wants, so it knows that
+cycle exactly. The clears carry data from 0 to all ones.
+
+The slip counts are cleared in ``adc_reset``, DROP_COUNT and FRAME_COUNT in
+``unit_resets``, and each counter once as the first transfer after rst_n in
+``chip_reset``. A slip is made by an ADC that skips the word of one tick, so
+the bench knows its cycle from the tick timeline. A completed frame and a
+refused window are not seen at the pins. Their clears are swept over nine
+consecutive core cycles, one event for each position, and each position must
+read the event either counted or lost. As the clear moves later, the results
+must switch exactly once, from counted to lost. In sign-off the switch shows
+the frame complete 8 cycles before its first byte and the refusal 24 cycles
+after the window's last tick.
+
+===========  ==========================================  ===========================
+Counter      Clear                                       Read after it
+===========  ==========================================  ===========================
+SLIP_COUNTn  after two slips                             0
+SLIP_COUNTn  in the cycle after a slip's tick            0, the slip lost
+SLIP_COUNTn  in the slip's tick cycle                    1
+SLIP_COUNTn  in the cycle before the slip's tick         1
+SLIP_COUNTn  while ADC n is held, after a slip at the    0 while held, 1 after the
+             tick just before the hold                   release
+DROP_COUNT   after eight drops                           0
+DROP_COUNT   in each of the cycles 20 to 28 after the    1, then 0, switching once
+             last tick of a window refused while
+             cal_reset is set
+DROP_COUNT   while frame_reset is set                    0
+FRAME_COUNT  after a known number of frames              0
+FRAME_COUNT  in each of the cycles 12 to 4 before a      1, then 0, switching once
+             frame's first byte
+FRAME_COUNT  while frame_reset is set                    0
+any of them  as the first transfer after rst_n           0
+===========  ==========================================  ===========================
+
+Each clear is followed by a read of the counter and of a neighbour that must
+keep its value. The slip counts are read unchanged around the DROP_COUNT and
+FRAME_COUNT clears, CAL_FAIL_COUNT keeps its 48 failures across a write to
+it and a slip count clear, and the frames keep matching the model. A clear
+in the cycle after a slip found just before a hold cannot be run, because
+the hold is set by a CONTROL write and two writes are always more than 400
+core cycles apart.
+
+6. Vectors
 ==========
 
-The vector files are generated and must not be edited. They are written
-again with:
+The vector files are generated and must not be edited. The release 1.1
+files are written again in the patched copy with:
 
 .. code-block:: text
 
-   python3 tests/cases/generate.py
+   python3 build/eco1/src/tests/cases/generate.py
 
-which takes about 45 s. The generator checks that no two register accesses
-of a script meet on the SPI port.
+which takes about 50 s. The model patch carries the regenerated files
+together with the generator. The generator checks that no two register
+accesses of a script meet on the SPI port, between every two restarts.
 
-6. Formal proof of the reference broadcast
+7. Formal proof of the reference broadcast
 ==========================================
 
 The 4-edge reference latency, with every lane loading the same word on the
@@ -185,7 +248,7 @@
 what the proof covers, how to run it (``make formal``) and what it leaves
 out.
 
-7. Open points
+8. Open points
 ==============
 
 - The specification now says that a window which ends while frame_reset is
diff -ruN a/tb/grackler_tb.sv b/tb/grackler_tb.sv
--- a/tb/grackler_tb.sv
+++ b/tb/grackler_tb.sv
@@ -172,6 +172,7 @@
     bit   [31:0] snapshot [int];
     longint      first_slot [2] = '{0, 0};
     bit          odd_reset_seen = 1'b0;
+    bit          sweep_counted [$];
 
     // =========================================================================
     // Register access
@@ -310,6 +311,13 @@
         return tick_time(tick) - 16.0 * core_period;
     endfunction
 
+    // The core performs a write in the cycle that starts at the second rising
+    // clk edge after edge 48 (two synchronizer stages, then the edge detector),
+    // so edge 48 is placed midway between the two edges before that cycle.
+    function automatic realtime edge_for_cycle(realtime start);
+        return start - 1.5 * core_period;
+    endfunction
+
     // Waits at least one time step, so a loop on a computed time that rounds
     // to the present still moves on
     task automatic wait_until(input realtime moment);
@@ -571,6 +579,51 @@
                              + real'(percent) / 100.0 * (build_time - 140.0 * core_period));
     endtask
 
+    // a[15:0] is the address and a[31:16] the signed offset in core cycles
+    // of the cycle that performs the write, counted from the one that starts
+    // at the anchor edge
+    task automatic write_in_cycle(input bit [31:0] a, input bit [31:0] value, input realtime anchor);
+        realtime edge48;
+
+        edge48 = edge_for_cycle(anchor + real'(int'(signed'(a[31:16]))) * core_period);
+        if (a[14:0] == REG_CONTROL)
+            control_write(value, edge48);
+        else
+            u_spi.write_at(a[14:0], value, edge48);
+    endtask
+
+    // FRAME_COUNT then holds the frames completed after the write, so the
+    // write must come while no frame is on the host port
+    function automatic void frame_count_cleared();
+        check(!u_host.in_frame(), "FRAME_COUNT cleared while a frame was on the host port");
+        frames_since_clear = 0;
+    endfunction
+
+    // Frame completions and drops are not seen at the pins, so their clears
+    // are swept over consecutive core cycles around the event, one event per
+    // position. Every position must read the event either counted or not, and
+    // as the clear moves later the result must switch exactly once, from
+    // counted to not counted.
+    task automatic check_sweep(input bit [14:0] address, input int positions);
+        string pattern;
+        int    switches;
+
+        pattern = "";
+        switches = 0;
+        foreach (sweep_counted[k]) begin
+            pattern = {pattern, sweep_counted[k] ? "1" : "0"};
+            if (k > 0 && sweep_counted[k] != sweep_counted[k - 1])
+                switches++;
+        end
+        $display("[%0t] clears of register 0x%04h from early to late kept the event as %s", $time, address, pattern);
+        check(sweep_counted.size() == positions,
+              $sformatf("%0d sweep reads of register 0x%04h, expected %0d", sweep_counted.size(), address, positions));
+        check(sweep_counted[0] && !sweep_counted[positions - 1] && switches == 1,
+              $sformatf("clears of register 0x%04h kept the event as %s, expected one switch from 1 to 0",
+                        address, pattern));
+        sweep_counted.delete();
+    endtask
+
     task automatic chip_reset_action(input int tick, input int low_ns, input int during_frame);
         realtime start;
 
@@ -604,7 +657,32 @@
                     control_write(b, edge_before_tick(tick));
                 else
                     u_spi.write_at(15'(a), b, edge_before_tick(tick));
+                if (a == 32'(REG_FRAME_COUNT))
+                    frame_count_cleared();
             end
+            ACT_WRITE_AT: begin
+                write_in_cycle(a, b, tick_time(tick));
+                if (a[14:0] == REG_FRAME_COUNT)
+                    frame_count_cleared();
+            end
+            ACT_WRITE_BUILD: begin
+                if (build_time <= 0.0)
+                    fail("no frame build time measured");
+                write_in_cycle(a, b, tick_time(tick) + $floor(build_time / core_period + 0.5) * core_period);
+            end
+            ACT_SWEEP_READ: begin
+                u_spi.transfer(1'b1, 15'(a), 32'h0, 56, 50.0, tick_time(tick), value);
+                check(value == (b & 32'hFFFF) || value == (b >> 16),
+                      $sformatf("tick %0d: register 0x%04h read %0d, expected %0d or %0d",
+                                tick, a, value, b & 32'hFFFF, b >> 16));
+                sweep_counted.push_back(value == (b & 32'hFFFF));
+                if (a == 32'(REG_FRAME_COUNT)) begin
+                    check(!u_host.in_frame(), "FRAME_COUNT swept while a frame was on the host port");
+                    frames_since_clear = int'(value);
+                end
+            end
+            ACT_SWEEP_CHECK:
+                check_sweep(15'(a), int'(b));
             ACT_EXPECT: begin
                 u_spi.transfer(1'b1, 15'(a), 32'h0, 56, 50.0, tick_time(tick), value);
                 check(value == b, $sformatf("tick %0d: register 0x%04h read 0x%08h, expected 0x%08h",
@@ -769,6 +847,16 @@
         for (int address = REG_CAL_FAIL; address <= REG_CAL_WINDOWS; address++)
             expect_reg(15'(address), 32'h0);
 
+        // Slip counts clear on a complete write only
+        for (int adc = 0; adc < 2; adc++) begin
+            read_reg(REG_SLIP_COUNT0 + 15'(adc), value);
+            check(value != 0, $sformatf("SLIP_COUNT%0d is 0 after rst_n, so a clear cannot be seen", adc));
+            u_spi.transfer(1'b0, REG_SLIP_COUNT0 + 15'(adc), 32'hFFFF_FFFF, 47, 10.0, 0.0, unused);
+            expect_reg(REG_SLIP_COUNT0 + 15'(adc), value);
+            u_spi.transfer(1'b0, REG_SLIP_COUNT0 + 15'(adc), 32'h0, adc == 0 ? 48 : 70, 40.0, 0.0, unused);
+            expect_reg(REG_SLIP_COUNT0 + 15'(adc), 32'h0);
+        end
+
         // spi_cs_n raised 0 to 40 ns after the last sclk edge of a write
         delays = '{0.001, 10.0, 20.0, 30.0, 40.0};
         foreach (delays[k]) begin
@@ -815,7 +903,9 @@
         write_reg(REG_STATUS, 32'hFFFF_FFFF);
         write_reg(REG_CAL_VALID, 32'hFFFF_FFFF);
         write_reg(REG_CAL_FAIL, 32'hFFFF_FFFF);
+        write_reg(REG_CAL_FAIL_COUNT, 32'hFFFF_FFFF);
         expect_reg(REG_STATUS, 32'h0);
+        expect_reg(REG_CAL_FAIL_COUNT, 32'h0);
         expect_reg(REG_CAL_VALID, 32'h0);
         expect_reg(REG_CAL_FAIL, 32'h0);
         unmapped = '{15'h000E, 15'h000F, 15'h001A, 15'h0100, 15'h3FFF, 15'h4400, 15'h7FFF};
@@ -883,6 +973,7 @@
         bit [31:0] unused;
         bit [31:0] slips0;
         bit [31:0] slips1;
+        bit [31:0] counts [4][4];
         realtime   pulse;
         realtime   edge48;
         realtime   edge16;
@@ -954,6 +1045,33 @@
         reset_pulse($realtime + 500.0, 100.0);
         expect_reset_values();
 
+        // A counter clear as the first transfer after rst_n, one counter each
+        // time. rst_n rises at the same point of an ADC 0 slot every time, so
+        // the slips counted before the clear repeat. FRAME_COUNT is read first,
+        // before the first window after rst_n can complete.
+        for (int k = 0; k < 4; k++) begin
+            pulse = adc_origin[0] + (real'(16 * (slot_now(0) + 2)) + 6.0) * adc_period;
+            reset_pulse(pulse - 100.0, 100.0);
+            #(1.0);
+            write_reg(REG_SLIP_COUNT0 + 15'(k), 32'hFFFF_FFFF);
+            for (int n = 3; n >= 0; n--)
+                read_reg(REG_SLIP_COUNT0 + 15'(n), counts[k][n]);
+        end
+        $display("[%0t] %0d and %0d slips counted before the first transfer after rst_n",
+                 $time, counts[2][0], counts[2][1]);
+        for (int k = 0; k < 4; k++) begin
+            for (int n = 0; n < 4; n++) begin
+                if (n == k || n >= 2)
+                    check(counts[k][n] == 0,
+                          $sformatf("register 0x%04h read %0d after rst_n and a clear of register 0x%04h",
+                                    REG_SLIP_COUNT0 + 15'(n), counts[k][n], REG_SLIP_COUNT0 + 15'(k)));
+                else
+                    check(counts[k][n] != 0 && counts[k][n] == counts[2][n],
+                          $sformatf("SLIP_COUNT%0d read %0d after rst_n and a clear of register 0x%04h, %0d without",
+                                    n, counts[k][n], REG_SLIP_COUNT0 + 15'(k), counts[2][n]));
+            end
+        end
+
         // Mid-traffic reset, then tables loaded again before use
         #(30.0e3);
         power_up(RESET_LOW);
diff -ruN a/tb/grackler_tb_pkg.sv b/tb/grackler_tb_pkg.sv
--- a/tb/grackler_tb_pkg.sv
+++ b/tb/grackler_tb_pkg.sv
@@ -57,12 +57,19 @@
     localparam int ACT_EXPECT_RANGE = 14;
     localparam int ACT_ADC_SET      = 15;
     localparam int ACT_LATE_WRITE   = 16;
+    localparam int ACT_WRITE_AT     = 17;
+    localparam int ACT_WRITE_BUILD  = 18;
+    localparam int ACT_SWEEP_READ   = 19;
+    localparam int ACT_SWEEP_CHECK  = 20;
 
     localparam int FLAG_RESIDUALS   = 1 << 8;
     localparam int FLAG_OPTIONAL    = 1 << 9;
 
     localparam bit [31:0] VECTOR_MAGIC = 32'h4752_5643;
 
+    // Release 1.1 vectors, in the patched copy of the sources
+    localparam string CASES = "build/eco1/src/tests/cases/";
+
     // =========================================================================
     // Run state
     // =========================================================================
@@ -132,15 +139,15 @@
         string path;
         int    row;
 
-        path = {"tests/cases/", name, ".hex"};
+        path = {CASES, name, ".hex"};
         foreach (vectors[i])
             vectors[i] = 0;
         $readmemh(path, vectors);
         if (vectors[HDR_MAGIC] != VECTOR_MAGIC)
             fail({"cannot read ", path});
-        $readmemh("tests/cases/sine_table.hex", sine_table);
+        $readmemh({CASES, "sine_table.hex"}, sine_table);
         if (sine_table[1023] != 16'h7FFF)
-            fail("cannot read tests/cases/sine_table.hex");
+            fail({"cannot read ", CASES, "sine_table.hex"});
 
         row_of_tick.delete();
         for (int k = 0; k < int'(vectors[HDR_ROW_COUNT]); k++) begin
