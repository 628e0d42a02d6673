diff -ruN a/tests/cases/adc_lag.hex b/tests/cases/adc_lag.hex
--- a/tests/cases/adc_lag.hex
+++ b/tests/cases/adc_lag.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+00000190
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/adc_reset.hex b/tests/cases/adc_reset.hex
--- a/tests/cases/adc_reset.hex
+++ b/tests/cases/adc_reset.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+00000290
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/cal_degenerate.hex b/tests/cases/cal_degenerate.hex
--- a/tests/cases/cal_degenerate.hex
+++ b/tests/cases/cal_degenerate.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+00000f74
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/cal_partial.hex b/tests/cases/cal_partial.hex
--- a/tests/cases/cal_partial.hex
+++ b/tests/cases/cal_partial.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+00000128
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/chip_reset.hex b/tests/cases/chip_reset.hex
--- a/tests/cases/chip_reset.hex
+++ b/tests/cases/chip_reset.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+000000cc
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -42,6 +42,7 @@
 HDR_STALL_MODE = 25
 HDR_STALL_VALUE = 26
 HDR_ADC_LAG = 27
+HDR_CODE_BASE = 28
 HDR_DRIFT = 40
 HDR_SIGNAL_AMP = 64
 HDR_SIGNAL_PHASE = 128
@@ -68,6 +69,9 @@
 ACT_WRITE_BUILD = 18   # the same, counted from the cycle of the first byte of the frame after tick
 ACT_SWEEP_READ = 19    # read address a at tick, b: counted value | not counted value << 16
 ACT_SWEEP_CHECK = 20   # the last b sweep reads of address a switch once, from counted to not
+ACT_DAC_CODES = 21     # check the codes a to a + b - 1 of the code list, taken from step 1 on
+ACT_SYNC_WRITE = 22    # as ACT_STEP_WRITE, counted from the next restart and sent beside its sync
+ACT_STEP_WRITE = 23    # write b to address a[15:0] in the cycle a[31:16] (signed) from the start of DAC step 0
 
 FLAG_RESIDUALS = 1 << 8
 FLAG_OPTIONAL = 1 << 9
@@ -114,6 +118,11 @@
 FRAME_SWEEP = range(-12, -3)
 DROP_SWEEP = range(20, 29)
 
+# CONTROL writes of the DAC code select, counted from the first cycle of step
+# 0 after a restart. Each of the eight lands in another cycle of its step, and
+# two writes are 72 steps apart, more than one SPI write.
+SELECT_CYCLES = [8 * (66 + 72 * k) + k for k in range(8)]
+
 # Tones at multiples of 406.25 kHz (increments on the 2^27 grid) put the
 # reference phases on multiples of 2^25, which read only 64 table entries, so
 # most runs load just those. Their references are 0.1 turn apart per tick.
@@ -151,6 +160,7 @@
         }
         self.rows = {}
         self.dac = []
+        self.codes = []
         self.actions = []
         self.frames = []
 
@@ -238,6 +248,17 @@
             self.control = value
             self.counters.control(value)
 
+    def step_write(self, cycle, address, value, kind=ACT_STEP_WRITE):
+        self.action(kind, 0, address | ((cycle & 0xFFFF) << 16), value)
+        self.register_write(address, value)
+
+    def dac_codes(self, samples, writes, offset_binary):
+        """Codes that the DAC takes after the last restart, with the code
+        select given before and the CONTROL writes of writes."""
+        codes = model.dac_taken(samples, writes, offset_binary)
+        self.action(ACT_DAC_CODES, 0, len(self.codes), len(codes))
+        self.codes += codes
+
     def expect(self, tick, address, value=None):
         if value is None:
             value = {**self.cal.registers(), **self.counters.registers()}[address]
@@ -278,6 +299,10 @@
                 if kind == ACT_WRITE_BUILD:
                     edge += BUILD_ESTIMATE
                 busy.append((edge - 19.6, edge + 0.7, (kind, tick, a, b)))
+            elif kind == ACT_STEP_WRITE:
+                # Tick 0 comes up to 25 cycles after step 0
+                edge = model.signed(a >> 16, 16) / model.TIMER_CYCLES
+                busy.append((edge - 20.6, edge + 0.7, (kind, tick, a, b)))
             elif kind in (ACT_EXPECT, ACT_SNAPSHOT, ACT_EXPECT_DELTA, ACT_EXPECT_RANGE, ACT_SWEEP_READ):
                 busy.append((tick, tick + 23.5, (kind, tick, a, b)))
             elif kind == ACT_BUILD_WRITE:
@@ -330,6 +355,9 @@
         words[HDR_DAC_BASE] = len(words)
         words += [value & 0x3FFF for value in self.dac]
 
+        words[HDR_CODE_BASE] = len(words)
+        words += self.codes
+
         words[HDR_FRAME_COUNT] = len(self.frames)
         words[HDR_FRAME_BASE] = len(words)
         for candidates, optional in self.frames:
@@ -468,9 +496,36 @@
         case.restart(residue=residue)
         case.windows(1)
         case.action(ACT_DAC)
+    dac_select(case)
     case.write_file()
 
 
+def dac_select(case):
+    """CONTROL bit 5 written beside a restart and in each cycle of a step."""
+    select = model.DAC_OFFSET_BINARY
+
+    # In the cycle before the restart cycle and in the first cycle of step 0
+    for cycle, value in ((-2, select), (0, 0)):
+        before = case.control & select
+        case.step_write(cycle, REG_CONTROL, value, kind=ACT_SYNC_WRITE)
+        case.restart()
+        case.windows(1)
+        case.dac_codes(case.dac, [(cycle, value)], before)
+
+    # In the restart cycle, then toggled by a write in each cycle of a step
+    samples = model.dac_samples(case.table, case.increments, case.amplitudes, 600)
+    before = case.control & select
+    writes = [(-1, select)]
+    case.step_write(-1, REG_CONTROL, select, kind=ACT_SYNC_WRITE)
+    case.restart()
+    for k, cycle in enumerate(SELECT_CYCLES):
+        writes.append((cycle, select if k % 2 else 0))
+        case.step_write(cycle, REG_CONTROL, writes[-1][1])
+    case.dac_codes(samples, writes, before)
+    case.windows(2)
+    case.expect(2 * case.window + 10, REG_CONTROL, case.control)
+
+
 def case_adc_reset():
     case = Case("adc_reset", seed=5)
     case.restart()
diff -ruN a/tests/cases/phase_500k.hex b/tests/cases/phase_500k.hex
--- a/tests/cases/phase_500k.hex
+++ b/tests/cases/phase_500k.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+00000194
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/spi_cs_release.hex b/tests/cases/spi_cs_release.hex
--- a/tests/cases/spi_cs_release.hex
+++ b/tests/cases/spi_cs_release.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+000000c0
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/spi_read.hex b/tests/cases/spi_read.hex
--- a/tests/cases/spi_read.hex
+++ b/tests/cases/spi_read.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+000000c0
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/stall_positions.hex b/tests/cases/stall_positions.hex
--- a/tests/cases/stall_positions.hex
+++ b/tests/cases/stall_positions.hex
@@ -27,7 +27,7 @@
 00000002
 00000007
 00000007
-00000000
+000000cc
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/sync_offsets.hex b/tests/cases/sync_offsets.hex
--- a/tests/cases/sync_offsets.hex
+++ b/tests/cases/sync_offsets.hex
@@ -15,19 +15,19 @@
 00000000
 00000020
 00000028
-00000204
-0000001b
-0000022c
+00000258
+0000001f
+0000052b
 00000000
-00000204
-00000051
+00000258
+00000066
 000000c0
 00000000
-00000204
+00000258
 00000000
 00000000
 00000007
-00000000
+00000280
 00000000
 00000000
 00000000
@@ -515,6 +515,469 @@
 00000000
 00000000
 00000000
+00000016
+00000000
+fffe0001
+00000020
+00000008
+00000000
+0000001b
+00000000
+00000001
+00000000
+ffffffff
+ffffffff
+00000015
+00000000
+00000000
+00000029
+00000016
+00000000
+00000001
+00000000
+00000008
+00000000
+0000001c
+00000000
+00000001
+00000000
+ffffffff
+ffffffff
+00000015
+00000000
+00000029
+00000029
+00000016
+00000000
+ffff0001
+00000020
+00000008
+00000000
+0000001d
+00000000
+00000001
+00000000
+ffffffff
+ffffffff
+00000017
+00000000
+02100001
+00000000
+00000017
+00000000
+04510001
+00000020
+00000017
+00000000
+06920001
+00000000
+00000017
+00000000
+08d30001
+00000020
+00000017
+00000000
+0b140001
+00000000
+00000017
+00000000
+0d550001
+00000020
+00000017
+00000000
+0f960001
+00000000
+00000017
+00000000
+11d70001
+00000020
+00000015
+00000000
+00000052
+00000259
+00000003
+000000d2
+00000001
+00000020
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+00002000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+00002000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
 00000011
 00001fff
 00001fff
@@ -541,6 +1004,102 @@
 0000327c
 0000363a
 00003482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
 000029c6
 00002000
 00002000
@@ -555,6 +1114,214 @@
 00001fff
 00001630
 00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
+0000163a
+00001482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000029c6
+00002000
+00002000
+00002000
+00002000
+00002000
+00000011
+00001fff
+00001fff
+00001fff
+00001fff
+00001fff
+00001630
+00000b77
+000009c2
+00000d81
+000010f8
+00000ff6
+00000a19
+00000280
+00003d55
+00003cdb
+00003ffe
+00000320
+000002a5
+00003d77
+000035df
+00003004
+00002f04
+0000327c
+0000363a
+00003482
+000009c6
+00000000
+00000000
+00000000
+00000000
+00000000
+00002011
+00003fff
+00003fff
+00003fff
+00003fff
+00003fff
+00003630
+00002b77
+000029c2
+00002d81
+000030f8
+00002ff6
+00002a19
+00002280
+00001d55
+00001cdb
+00001ffe
+00002320
+000022a5
+00001d77
+000015df
+00001004
+00000f04
+0000127c
 00000101
 fff362a6
 ffefe378
@@ -4902,3 +5669,647 @@
 fffc42fc
 0006614c
 fff0424e
+00000101
+fff362a6
+ffefe378
+ffff78fd
+0016d5f1
+fff44d65
+0007e5ed
+00139e7c
+ffec682e
+00203f95
+0000e9f2
+fff309ce
+fff68700
+0008f93a
+fff68023
+fff93395
+000a1155
+fff65876
+0001279e
+fff21c0d
+0018d4a0
+0014643a
+000a9eac
+fffe8dfe
+000bfa06
+001281f4
+fff5f8b9
+00100d2b
+001e7b21
+001a7541
+ffe6fc64
+001488f3
+ffeda3cc
+fff17471
+ffee5a8e
+0002f979
+0010c2ec
+fff955b4
+fff35885
+ffedd268
+000ca816
+0014368e
+ffff4b73
+000ada4d
+00027366
+00102afd
+000fdba2
+fffba685
+ffead1f8
+000a9436
+fff11d98
+00005e95
+ffef9cc7
+ffebf78a
+000e1290
+0005147a
+0016be0b
+ffed6dfb
+ffed222d
+000d5cd1
+ffffcbe6
+fffb4afb
+0018f903
+0017a16d
+000d9f68
+ffffa424
+002124f6
+ffeccc72
+fff6c2e6
+fff5f9a9
+000e87ca
+fff9a8ed
+ffec03b6
+ffffa875
+ffe02456
+fffa8915
+ffe9d27d
+ffff0507
+000cf910
+fff4eed2
+002263da
+0011bd2a
+000f9dc9
+00079382
+0006a296
+00113e20
+fff0b7c2
+000bfc01
+ffeab81c
+00224b2f
+fff95d13
+0000e2f6
+ffed91ff
+001dbfe1
+fffad46b
+001e05fe
+ffff686d
+000d93f3
+001267f9
+001b3dcb
+fff43ba2
+fff03358
+ffe60e61
+fff1df59
+0008aeef
+00142183
+fff9f9ca
+0012a291
+fff0af6e
+fff31a82
+ffef0f01
+000594ef
+0009d0a4
+000b084c
+fff885f8
+00078cad
+fff767d9
+00178e74
+00162c43
+ffe9d06f
+0002ef54
+000cc298
+ffe0849c
+001a34cc
+001729b4
+fff4d5f5
+ffe306fe
+ffe7e6fa
+0007a810
+fff9b153
+fff7f1bc
+00101fca
+000074f9
+fffb2c3b
+000093cf
+000940fa
+fffafc5c
+fff8ba38
+fff72d47
+000a1b47
+ffffa5b9
+00054a1b
+fff88ecc
+fff6b6fd
+fff69116
+ffffd212
+0010927b
+ffffd43a
+fff0122b
+0008de95
+0007cee4
+00112597
+fffcae89
+0006c9f9
+000933fc
+000a10c1
+fffcfce5
+00058426
+fffc42fc
+0006614c
+fff0424e
+00000101
+fff362a6
+ffefe378
+ffff78fd
+0016d5f1
+fff44d65
+0007e5ed
+00139e7c
+ffec682e
+00203f95
+0000e9f2
+fff309ce
+fff68700
+0008f93a
+fff68023
+fff93395
+000a1155
+fff65876
+0001279e
+fff21c0d
+0018d4a0
+0014643a
+000a9eac
+fffe8dfe
+000bfa06
+001281f4
+fff5f8b9
+00100d2b
+001e7b21
+001a7541
+ffe6fc64
+001488f3
+ffeda3cc
+fff17471
+ffee5a8e
+0002f979
+0010c2ec
+fff955b4
+fff35885
+ffedd268
+000ca816
+0014368e
+ffff4b73
+000ada4d
+00027366
+00102afd
+000fdba2
+fffba685
+ffead1f8
+000a9436
+fff11d98
+00005e95
+ffef9cc7
+ffebf78a
+000e1290
+0005147a
+0016be0b
+ffed6dfb
+ffed222d
+000d5cd1
+ffffcbe6
+fffb4afb
+0018f903
+0017a16d
+000d9f68
+ffffa424
+002124f6
+ffeccc72
+fff6c2e6
+fff5f9a9
+000e87ca
+fff9a8ed
+ffec03b6
+ffffa875
+ffe02456
+fffa8915
+ffe9d27d
+ffff0507
+000cf910
+fff4eed2
+002263da
+0011bd2a
+000f9dc9
+00079382
+0006a296
+00113e20
+fff0b7c2
+000bfc01
+ffeab81c
+00224b2f
+fff95d13
+0000e2f6
+ffed91ff
+001dbfe1
+fffad46b
+001e05fe
+ffff686d
+000d93f3
+001267f9
+001b3dcb
+fff43ba2
+fff03358
+ffe60e61
+fff1df59
+0008aeef
+00142183
+fff9f9ca
+0012a291
+fff0af6e
+fff31a82
+ffef0f01
+000594ef
+0009d0a4
+000b084c
+fff885f8
+00078cad
+fff767d9
+00178e74
+00162c43
+ffe9d06f
+0002ef54
+000cc298
+ffe0849c
+001a34cc
+001729b4
+fff4d5f5
+ffe306fe
+ffe7e6fa
+0007a810
+fff9b153
+fff7f1bc
+00101fca
+000074f9
+fffb2c3b
+000093cf
+000940fa
+fffafc5c
+fff8ba38
+fff72d47
+000a1b47
+ffffa5b9
+00054a1b
+fff88ecc
+fff6b6fd
+fff69116
+ffffd212
+0010927b
+ffffd43a
+fff0122b
+0008de95
+0007cee4
+00112597
+fffcae89
+0006c9f9
+000933fc
+000a10c1
+fffcfce5
+00058426
+fffc42fc
+0006614c
+fff0424e
+00000101
+fff362a6
+ffefe378
+ffff78fd
+0016d5f1
+fff44d65
+0007e5ed
+00139e7c
+ffec682e
+00203f95
+0000e9f2
+fff309ce
+fff68700
+0008f93a
+fff68023
+fff93395
+000a1155
+fff65876
+0001279e
+fff21c0d
+0018d4a0
+0014643a
+000a9eac
+fffe8dfe
+000bfa06
+001281f4
+fff5f8b9
+00100d2b
+001e7b21
+001a7541
+ffe6fc64
+001488f3
+ffeda3cc
+fff17471
+ffee5a8e
+0002f979
+0010c2ec
+fff955b4
+fff35885
+ffedd268
+000ca816
+0014368e
+ffff4b73
+000ada4d
+00027366
+00102afd
+000fdba2
+fffba685
+ffead1f8
+000a9436
+fff11d98
+00005e95
+ffef9cc7
+ffebf78a
+000e1290
+0005147a
+0016be0b
+ffed6dfb
+ffed222d
+000d5cd1
+ffffcbe6
+fffb4afb
+0018f903
+0017a16d
+000d9f68
+ffffa424
+002124f6
+ffeccc72
+fff6c2e6
+fff5f9a9
+000e87ca
+fff9a8ed
+ffec03b6
+ffffa875
+ffe02456
+fffa8915
+ffe9d27d
+ffff0507
+000cf910
+fff4eed2
+002263da
+0011bd2a
+000f9dc9
+00079382
+0006a296
+00113e20
+fff0b7c2
+000bfc01
+ffeab81c
+00224b2f
+fff95d13
+0000e2f6
+ffed91ff
+001dbfe1
+fffad46b
+001e05fe
+ffff686d
+000d93f3
+001267f9
+001b3dcb
+fff43ba2
+fff03358
+ffe60e61
+fff1df59
+0008aeef
+00142183
+fff9f9ca
+0012a291
+fff0af6e
+fff31a82
+ffef0f01
+000594ef
+0009d0a4
+000b084c
+fff885f8
+00078cad
+fff767d9
+00178e74
+00162c43
+ffe9d06f
+0002ef54
+000cc298
+ffe0849c
+001a34cc
+001729b4
+fff4d5f5
+ffe306fe
+ffe7e6fa
+0007a810
+fff9b153
+fff7f1bc
+00101fca
+000074f9
+fffb2c3b
+000093cf
+000940fa
+fffafc5c
+fff8ba38
+fff72d47
+000a1b47
+ffffa5b9
+00054a1b
+fff88ecc
+fff6b6fd
+fff69116
+ffffd212
+0010927b
+ffffd43a
+fff0122b
+0008de95
+0007cee4
+00112597
+fffcae89
+0006c9f9
+000933fc
+000a10c1
+fffcfce5
+00058426
+fffc42fc
+0006614c
+fff0424e
+00000101
+0003f56f
+ffec69f6
+ffee3bc1
+000f11d7
+fff232dc
+fffc48e1
+001c146d
+0001cfdd
+0016c52e
+ffea4aed
+ffef7f7d
+00024bb3
+ffff641f
+fff2d592
+00021046
+000bd57c
+fff9145c
+0006d57a
+00048e16
+001b9f28
+001690be
+fffaa9d8
+0006dd21
+00093fca
+0008a226
+ffee37fd
+001c842c
+00118e8b
+00081f40
+ffdd3e69
+000700e5
+ffe6bd7c
+fffda182
+ffe999ed
+fffa417c
+001027b5
+0001862d
+fff2333e
+ffea23c7
+00013875
+00121059
+0008163a
+0007b0a8
+0006d8c2
+00069fb5
+0014b938
+00043a3d
+ffea3348
+00015362
+ffecf99d
+fff8a999
+fff07dcd
+fff5cb64
+00158d21
+000fd6e9
+00113c12
+ffe4c2e8
+fffbac73
+000a6103
+fff68aa6
+000c673b
+0015e263
+001c2577
+fffc1cfe
+ffe93765
+00187cff
+fff8718f
+ffec6cf0
+ffeedceb
+00034496
+000a0f78
+ffed3384
+00107752
+ffe39dbc
+00086760
+ffe9e12d
+fff95c25
+000b7de3
+ffe42aac
+00181609
+ffffa134
+0017601f
+ffff56dd
+000989b6
+00163cfa
+0001d2c9
+00177f90
+fffa1d1f
+0011aab7
+ffe45746
+fff1dbe2
+fff26df1
+00110074
+ffe782af
+0015c920
+ffeba9c4
+00160c7c
+0004744b
+000b9dcf
+ffe507cc
+ffe26166
+fff80339
+fffafb03
+001003f7
+000e6e8f
+fff1aa5b
+0009a909
+ffe9d735
+ffecdbc3
+fff65b79
+00092492
+0006dbc7
+000cac85
+fffd5cfb
+000a8e8b
+fffb248e
+000b2e3c
+001e52eb
+ffe9c649
+fff8798c
+001ed2c2
+fff20d34
+00036791
+00238145
+000a03b5
+ffe28fee
+ffe8df2a
+fff4b3bb
+0001fab7
+fff634fb
+000b6297
+fff52576
+fffc8a2e
+00036abd
+00045113
+fff71bfe
+fffed0c1
+fff4ccf6
+0009082c
+00040b1d
+0000a9b1
+fff67cce
+fff26174
+fffdd639
+fff49bb2
+000c3e7f
+00083ba9
+fff1cede
+ffffd09a
+000bb00f
+0008d55b
+fff22ba3
+000b063e
+00023a25
+00073747
+fff8d52d
+00065642
+fffeae7d
+000f6961
+fff9069a
diff -ruN a/tests/cases/unit_resets.hex b/tests/cases/unit_resets.hex
--- a/tests/cases/unit_resets.hex
+++ b/tests/cases/unit_resets.hex
@@ -27,7 +27,7 @@
 00000000
 00000000
 00000007
-00000000
+00000238
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/workload.hex b/tests/cases/workload.hex
--- a/tests/cases/workload.hex
+++ b/tests/cases/workload.hex
@@ -27,7 +27,7 @@
 00000001
 00000019
 00000007
-00000000
+00000130
 00000000
 00000000
 00000000
