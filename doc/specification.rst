..
   =============================================================================
   specification.rst          Grackler-ECD specification
   =============================================================================

==========================
Grackler-ECD specification
==========================

1. Design
=========

Grackler-ECD is a 16-coil, four-tone eddy-current array demodulator for tube
inspection. It synthesizes a multi-tone excitation for a board DAC,
deserializes two 8-channel ADCs, multiplies every coil sample by the sine and
cosine of every tone in eight multiply-accumulate lanes, fits and applies a
per-coil calibration, and sends one 160-word frame per window to a host over
an 8-bit port. The chip is built in IHP SG13G2 as one flat level named
``grackler``, with its pad ring, seal ring and fill, and runs its core at
104 MHz (9.615 ns) at the slow corner (1.08 V, 125 C). It contains about
32,000 cells, 12 SRAM macros and 83 pads. The releases are listed in
section 17 (Releases).

The units, their clocks and memories are listed in the table below. Every
unit is one module of the same name.

========================  ==========  ====================  =====================================
Unit                      Clock       Memory                Function
========================  ==========  ====================  =====================================
adc_receiver (x2)         clk_adcN                          8 serial lanes, frame alignment,
                                                            128-bit hold register, toggle flag
sample_capture            clk_core                          flag synchronizers, word capture,
                                                            sample timer, slip counts
tone_unit                 clk_core    2 x 1P 1024x16        excitation and reference
                                                            accumulators, table scheduler, DAC
                                                            mixer, reference pipeline
lane_sequencer            clk_core                          per-tick schedule, window count,
                                                            bank select, readout control
mac_lane (x LANES)        clk_core    2P 256x32 each        multiply and running I/Q sums
calibration_engine        clk_core    1P 256x64             moments, 2x2 complex solve, weights
frame_builder             clk_core    2P 512x32 (port A)    window readout, calibration hand-off,
                                                            frame slots, drop count
host_port                 clk_core    2P 512x32 (port B)    byte serializer, host_clk, stall
dac_port                  clk_core                          dac_clk divider, output register
spi_slave                 clk_spi                           mode 0 slave, toggle hand-off
register_file             clk_core                          control and status, table writes
========================  ==========  ====================  =====================================

LANES is 8. A lane serves two coils. Lane ``l`` serves coils ``2l`` and
``2l+1``, so lanes 0 to 3 take ADC 0 and lanes 4 to 7 take ADC 1. The RTL is
built for 8 lanes only. With 6 or 7 lanes the 24 steps of a tick would run
into the next tick, which the schedule of section 7.1 does not allow.

2. Pins
=======

The signal pins are listed below. Input levels are sampled by the clock
given. Every output is driven from a register or from a test multiplexer
behind a register.

===============  ====  ===========  ==========================================
Pin              Dir   Clock        Function
===============  ====  ===========  ==========================================
clk              in                 104 MHz core clock
rst_n            in    async        chip reset, active low
sync             in    async        restart of timer, phases and window
test_mode        in    static       1 selects test mode
scan_enable      in    static       1 shifts the scan chains
adc0_clk         in                 ADC 0 bit clock, 64 MHz
adc0_frame       in    clk_adc0     high during the MSB of each sample
adc0_data[7:0]   in    clk_adc0     channel ``n`` of ADC 0 on bit ``n``
adc1_clk         in                 ADC 1 bit clock, 64 MHz
adc1_frame       in    clk_adc1     as adc0_frame
adc1_data[7:0]   in    clk_adc1     channel ``n`` of ADC 1 on bit ``n``
spi_sclk         in                 SPI clock, up to 10 MHz
spi_cs_n         in    clk_spi      SPI select, active low
spi_mosi         in    clk_spi      SPI data in
spi_miso         out   clk_spi      SPI data out
dac_clk          out   clk_core/8   forwarded DAC clock, 13 MHz
dac_data[13:0]   out   clk_dac      excitation sample, two's complement or
                                    offset binary (section 6.2)
host_clk         out   clk_core/2   forwarded host clock, 52 MHz
host_data[7:0]   out   clk_host     frame byte
host_valid       out   clk_host     host_data holds a byte
host_stall       in    clk_host     host asks for a pause
===============  ====  ===========  ==========================================

In test mode the scan chains use the pins below. Inputs keep their
functional connection as well. Outputs are switched by test_mode.

=====  ============  =============  ============
Chain  Clock         Scan in        Scan out
=====  ============  =============  ============
0-7    clk_core      adc0_data[N]   dac_data[N]
8      clk_adc0      adc1_data[0]   dac_data[8]
9      clk_adc1      adc1_data[1]   dac_data[9]
10     clk_spi       spi_mosi       spi_miso
=====  ============  =============  ============

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

clk_core clocks every unit except the two ADC receivers (clk_adc0,
clk_adc1) and the SPI shift logic (clk_spi). The three are asynchronous to
clk_core and to each other. The board derives the ADC and core clocks from
one reference, so their frequencies are locked at 64 : 104 while their phase
is unknown. dac_clk is clk_core divided by 8 and host_clk clk_core divided by
2, both driven from clk_core registers.

3.2 Resets
----------

rst_n is asserted asynchronously and released through a two-stage reset
synchronizer in each of clk_core, clk_adc0 and clk_adc1. The SPI shift logic
is reset by rst_n directly, because spi_sclk does not run between transfers.
rst_n must be low for at least 100 ns, which covers four ADC bit clocks and
ten core cycles. After rst_n the SRAM contents are undefined: the sine tables
must be loaded again, and the lane sums, moments, weights and frame buffer
are rebuilt by the logic before they are used.

The synchronized core reset also clears the falling-edge host output
registers. Its release is launched by a rising clk edge, so the recovery
check at those registers has half a core period.

spi_cs_n high is an asynchronous clear of the SPI bit counter, the receive
shift register and the transmit register, and of nothing else. In test mode
this clear is driven from rst_n instead. The write and read hand-off flags
and their holding registers are reset by rst_n alone.

The CONTROL register holds one reset bit for each unit group below. A bit
holds its group in reset from the write that sets it until the write that
clears it. Software must keep a bit set for at least 1 us, which two SPI
writes always exceed.

=============  =======================================  ==================
Bit            Logic held                               Domain
=============  =======================================  ==================
adc0_reset     adc_receiver 0, and the capture of ADC   clk_adc0, clk_core
               0 in sample_capture
adc1_reset     the same for ADC 1                       clk_adc1, clk_core
demod_reset    lane_sequencer and every mac_lane        clk_core
cal_reset      calibration_engine                       clk_core
frame_reset    frame_builder and host_port              clk_core
=============  =======================================  ==================

An ADC bit reaches its receiver as an asynchronous reset through a reset
synchronizer in that ADC's clock. On the core side it holds the capture of
the same ADC from the cycle in which the bit is set until eight core cycles
after it is cleared. While held, no word is captured and no slip is counted.
The receiver is released within two ADC bit clocks (3.3 core cycles), so the
core side is released at least three core cycles after it. The flag change that the receiver's reset can cause is
absorbed during the hold and is never taken as a word. While either side is
held, that ADC delivers no word.

The core unit resets are synchronous clears, so every register that drives
an SRAM is cleared through its data input. The lane clock gates stay open
while demod_reset is set, so that the clear reaches the pin registers of the
lane macros. The sample timer, the phase accumulators, the DAC divider and
the register file are cleared by rst_n alone.

A reset of one unit has these effects on the others:

- demod_reset or cal_reset while frame_builder holds an unfinished frame,
  being filled or waiting for residuals, makes frame_builder discard that
  slot and count one dropped frame. Frames already complete are still sent.
  The next frame starts at the next complete window.
- frame_reset frees every slot and restarts the host byte count. host_valid
  falls as section 10.3 gives. frame_builder acknowledges no readout step
  while frame_reset is set, so the lanes hold their readout until it is
  released (section 8.2).
- When a unit reset takes effect in the cycle in which a frame completes,
  the reset wins and the frame is treated as unfinished.
- An ADC reset leaves the lanes using the capture register, which reads zero
  from the cycle after the bit is set until the first word after release.

3.3 Modes
---------

In functional mode (test_mode = 0, scan_enable = 0) the chip works as
described here. In shift mode (test_mode = 1, scan_enable = 1) the tester
drives clk, adc0_clk, adc1_clk and spi_sclk from one 25 MHz source, every
asynchronous reset is driven straight from rst_n, every clock gate is open,
and the scan outputs of section 2 replace the functional outputs. dac_clk and
host_clk then come from ordinary chain flops.

4. SPI and registers
====================

4.1 Transfers
-------------

The SPI slave works in mode 0 and uses rising spi_sclk edges only. Edge
``n`` (counted from 1 after spi_cs_n falls) samples bit ``n`` of spi_mosi,
MSB first. A transfer starts with a 16-bit command: bit 1 is 1 for a read and
0 for a write, and bits 2 to 16 are the 15-bit word address.

A write sends 32 data bits on edges 17 to 48. Edge 48 copies address and
data into the write holding register and toggles the write flag. The core
performs the write within six core cycles. Further edges before spi_cs_n
rises are ignored.

A read sends eight dummy bits on edges 17 to 24. Edge 16 copies the address
into the read holding register and toggles the read request flag. The core
reads the register within six core cycles, places the value in its read
data register and toggles an acknowledge flag, which is synchronized into
clk_spi. Edge 24 loads the value into the transmit register, and spi_miso
presents data bit 31 after edge 24, bit 30 after edge 25 and so on, so the
master samples bit ``31-k`` at edge ``25+k``. spi_miso is low at every other
time. If the synchronized acknowledge has not arrived by edge 24, the
transmit register is not loaded and the read returns 0.

The acknowledge passes two spi_sclk stages, so it must reach the slave
before edge 22. At 10 MHz that is 600 ns after edge 16, which the core meets
with a large margin.

spi_cs_n must stay high for at least one spi_sclk period between transfers.
A transfer cut short by spi_cs_n has no effect, and spi_miso is low after
it.

4.2 Register map
----------------

Registers are 32 bits wide at word addresses. Unused bits read as zero and
writes to them are ignored. Reads of unmapped addresses return zero. Writes
to read-only registers are ignored, except that a write to SLIP_COUNT0,
SLIP_COUNT1, DROP_COUNT or FRAME_COUNT clears that counter.

The registers are listed below. RO/WC is read-only except that a write of
any value clears the register to 0. The write data is ignored.

=======  ==============  ======  ===========  ===============================================
Address  Name            Access  Reset        Fields
=======  ==============  ======  ===========  ===============================================
0x0000   ID              RO      0x4752_4B31  chip identifier
0x0001   CONTROL         RW      0x0000_0000  [0] adc0_reset, [1] adc1_reset,
                                              [2] demod_reset, [3] cal_reset,
                                              [4] frame_reset,
                                              [5] dac_offset_binary
0x0002   WINDOW          RW      100          [12:0] samples per window, 100 to 4096;
                                              a write outside the range stores the nearer
                                              end
0x0003   TICK_OFFSET     RW      0            [4:0] timer value of the tick, 0 to 25;
                                              a larger value stores 25
0x0004   TONE_INC0       RW      0            excitation phase increment of tone 0
0x0005   TONE_INC1       RW      0            tone 1
0x0006   TONE_INC2       RW      0            tone 2
0x0007   TONE_INC3       RW      0            tone 3
0x0008   TONE_AMP0       RW      0            [15:0] excitation amplitude of tone 0,
                                              unsigned
0x0009   TONE_AMP1       RW      0            tone 1
0x000A   TONE_AMP2       RW      0            tone 2
0x000B   TONE_AMP3       RW      0            tone 3
0x000C   CAL_CONTROL     RW      0x0000_0010  [1:0] primary tone, [3:2] secondary tone,
                                              [7:4] scale shift 0 to 8 (larger stores 8),
                                              [8] start, [9] stop (both read as 0)
0x000D   CAL_MIN_A       RW      0            minimum signal level for a solve
0x0010   STATUS          RO      0            [0] calibration accumulating,
                                              [1] solve running,
                                              [2] any CAL_FAIL bit set
0x0011   SLIP_COUNT0     RO/WC   0            ticks that found no new ADC 0 word, or two
0x0012   SLIP_COUNT1     RO/WC   0            the same for ADC 1
0x0013   DROP_COUNT      RO/WC   0            frames dropped
0x0014   FRAME_COUNT     RO/WC   0            frames completed in the frame buffer
0x0015   CAL_FAIL        RO/W1C  0            [15:0] sticky solve failure for each coil
0x0016   CAL_FAIL_COUNT  RO      0            coil solves that failed
0x0017   CAL_VALID       RO      0            [15:0] coil has valid weights
0x0018   CAL_ACTIVE      RO      0            [15:0] active weight set of each coil
0x0019   CAL_WINDOWS     RO      0            windows in the last accumulation
0x4000   TABLE           WO                   [15:0] quarter-wave table entry; address
-0x43FF                                       0x4000 + i writes entry i of both tables
=======  ==============  ======  ===========  ===============================================

Counters are 32 bits wide, wrap, and are cleared by rst_n. SLIP_COUNTn is
also held at its value while ADC n is held in reset. DROP_COUNT and
FRAME_COUNT are also cleared by frame_reset. The calibration registers from
0x0015 are also cleared by cal_reset. SLIP_COUNTn, DROP_COUNT, FRAME_COUNT
and CAL_FAIL_COUNT change at the edge that ends the cycle after the event
they count, so a slip found at the tick just before ADC n is held is still
counted, and an event in the cycle before a clear is not.

A write to SLIP_COUNT0, SLIP_COUNT1, DROP_COUNT or FRAME_COUNT clears that
counter and nothing else. The clear acts at the edge that ends the cycle in
which the core performs the write (cycle t), so the counter reads 0 in cycle
t+1. An event in cycle t-1 would be added at that same edge and is not
counted, because the clear has priority. Events from cycle t on are counted.
An event in cycle t makes the counter read 0 in cycle t+1 and 1 from cycle
t+2, and an event in cycle t+1 makes it read 1 from cycle t+3.

While frame_reset is set, DROP_COUNT and FRAME_COUNT read 0 and count
nothing, and a write to them has no further effect. frame_reset does not act
on SLIP_COUNTn. A write to SLIP_COUNTn while ADC n is held clears it, and
the counter then reads 0 until the first slip counted after the release.
rst_n clears the counters, the SPI slave and the write hand-off, so a write
cut by rst_n is not performed and clears nothing.

A write that clears a counter never falls in the cycle before, of or after
a change of frame_reset, adcN_reset or rst_n. The two CONTROL bits change
only by a CONTROL write, and two register writes are at least one SPI
transfer apart (over 400 core cycles at 10 MHz), which is also far longer
than the eight-cycle release of the core side of ADC n. After rst_n rises,
the first write is performed only after a complete SPI transfer. The counter
value is then the one that the two requests give in their order.

In release 1.0 the four counters are read-only, and a write to them is
ignored. ID is the same in every release, so software tells release 1.0
apart by writing a counter that reads other than 0 and reading it back.
SLIP_COUNTn with ADC n held suits best, because it counts nothing during the
hold. Release 1.0 returns the value before the write, and later releases
return 0.

CONTROL bit 5, dac_offset_binary, selects the DAC code of section 6.2. Only
rst_n clears it. The unit resets do not act on it, but every CONTROL write
writes it along with the unit bits, so software that uses offset binary sets
bit 5 in each CONTROL write.

Releases before 1.4 do not have bit 5. It is unused there and reads 0, and
dac_data is always in two's complement. Software tells them apart by
writing CONTROL with bit 5 set and reading it back. Releases before 1.4
return it clear, and release 1.4 and later return it set.

Register writes take effect in the cycle after the core performs them, with
these exceptions. WINDOW is taken at the start of the next window. A
TONE_INC write reaches the excitation at the next DAC step and the
reference at the next tick. CONTROL bit 5 reaches dac_data at the next load
of the DAC output register (section 6.2). The scale shift and tone
selection of CAL_CONTROL are taken when a start is taken.

5. Sample path
==============

5.1 ADC receiver
----------------

Each ADC sends one 16-bit two's complement sample per channel every 16 bit
clocks (4 MSPS), MSB first, with adcN_frame high during the MSB. The
receiver samples data and frame on rising adcN_clk edges. The bit sampled
with frame high starts a new sample. After the 16th bit the receiver copies
all eight channels into the 128-bit hold register (channel ``n`` in bits
``16n+15`` to ``16n``) and toggles its flag. The hold register and the flag
load at the rising adcN_clk edge after the one that samples bit 16. The hold register then stays
stable for 16 bit clocks (250 ns). A frame pulse that arrives early restarts
the sample and discards the partial bits. After the 16th bit the receiver
waits for the next bit sampled with frame high and never starts a sample on
its own.

5.2 Capture and sample timer
----------------------------

sample_capture synchronizes each ADC flag with two stages and captures that
ADC's hold register into a core register when the synchronized flag differs
from the last-seen flag. The word is captured at the third rising clk edge
after the flag changes, or at the fourth when the change falls too close to
a clk edge for the first synchronizer stage. The sample timer counts core cycles 0 to 25 and
wraps. The tick is the cycle in which the timer equals TICK_OFFSET.

sync passes a two-stage synchronizer. The restart cycle is the cycle in
which the synchronizer first reads 1 after a 0. The edge that ends it
restarts the timer, the accumulators of section 6, the DAC divider and the
window count, so the timer is 0 in the next cycle. A tick that would fall in
the restart cycle is dropped.

At each tick every lane loads the captured words of its two coils into its
own coil registers, which hold until the next tick. The lanes take the
capture register as it stands during the tick cycle, so a word captured at
the edge that ends the tick cycle belongs to the next tick. For each ADC, a
tick that finds no word captured since the previous tick, or more than one,
increments that ADC's slip count, unless the ADC is held in reset. The count
of words is kept at 0 while the ADC is held, so every tick after the release
and before the first new word counts a slip. The schedule runs at every tick
whether or not a word arrived.

6. Tone unit
============

6.1 Table lookup
----------------

The two tables hold identical quarter-wave data of 1024 16-bit entries,
loaded over SPI. A table entry is read as a 16-bit two's complement value
``T[i]``. Software loads ``T[i] = round(32767 sin((i + 0.5) pi / 2048))``.

For a 32-bit phase ``p`` with quadrant ``q = p[31:30]`` and index
``i = p[29:20]``, the table index is ``i`` for q = 0 and 2 and ``1023 - i``
for q = 1 and 3. The sine is ``T[index]`` for q = 0 and 1 and ``-T[index]``
for q = 2 and 3, negated in 16-bit two's complement. The cosine of ``p`` is
the sine of ``p + 2^30``.

6.2 Excitation and DAC
----------------------

The DAC divider counts core cycles 0 to 7. dac_clk is high while the
divider is 0 to 3. A step is one DAC period, starting at a cycle in which
the divider is 0. After a restart (section 5.2) the divider is 0 in the
cycle that follows the restart cycle, and that cycle starts step 0.

Four 32-bit excitation accumulators ``E[t]`` step once per DAC period, at
the cycle in which the divider is 0: the DAC sample ``n`` uses ``E[t]`` as
it is at step ``n``, then ``E[t] = E[t] + TONE_INC[t]`` modulo 2^32. A
restart sets every ``E[t]`` to 0. The mixer forms ``s = sum over t of
TONE_AMP[t] x sin(E[t])`` as a signed integer and outputs
``clamp((s + 2^17) >> 18, -8192, 8191)`` with an arithmetic shift. Sample
``n`` uses each TONE_AMP as it stands in the first cycle of step ``n``.

Sample ``n`` appears on dac_data one core cycle after the dac_clk rising
edge of step ``n + 1`` and stays for eight core cycles, so the DAC takes it
at the next dac_clk rising edge, seven core cycles after it appears. A
restart that finds the divider at 4 to 6 raises dac_clk at the end of the
restart cycle, so the DAC then takes the value loaded in the cut step only
4 to 6 core cycles after it appears. Four core cycles is the shortest
relation, and section 16.3 budgets it. dac_data is 0 from rst_n until sample 0
appears. After a restart it is 0 from the second cycle of step 0 until
sample 0 appears, so the DAC takes 0 at the rising edge of step 1 and
sample 0 at the rising edge of step 2.

The DAC output register loads at the edge that ends the first cycle of
every step, one core cycle after dac_clk rises, so step ``n + 1`` loads
sample ``n`` and step 0 after a restart loads 0. dac_data is in two's
complement while CONTROL bit 5 (dac_offset_binary) is 0. While it is 1,
dac_data is in offset binary for the board's second DAC variant, and every
value that this section gives for dac_data has bit 13 inverted, the zero
values included. Zero is then 0x2000, -8192 is 0x0000 and 8191 is 0x3FFF.

The code select is applied to the value as it loads, so dac_data still
changes only at the load, also when bit 5 changes. CONTROL reads the new bit
from the cycle after the core performs the write, and the first load in or
after that cycle uses it. A write performed during step ``n`` therefore
shows on dac_data from the second cycle of step ``n + 1``, with sample
``n`` as the first sample in the new code, whichever cycle of the step the
write falls in. The table below gives the cases, with the cycles of a step
counted from 0, the cycle in which the divider is 0.

==============================  ===================================================
Write performed in              First load in the new code
==============================  ===================================================
cycle 0 of step ``n``           step ``n + 1``. The load of step ``n``, at the end
                                of the write's own cycle, keeps the old code.
cycles 1 to 7 of step ``n``     step ``n + 1``
the restart cycle               step 0 after the restart, so the DAC takes the zero
                                at the rising edge of step 1 in the new code
cycle 0 of step 0 after a       step 1, so the DAC takes the zero in the old code
restart                         and sample 0 in the new code
==============================  ===================================================

6.3 Reference
-------------

Four 34-bit reference accumulators ``F[t]`` hold the reference phase with two
fraction bits. At every tick, tone ``t`` uses the phase ``F[t][33:2]``, and
then ``F[t] = F[t] + 13 x TONE_INC[t]`` modulo 2^34. sync sets every ``F[t]``
to 0. The reference therefore advances by exactly 13/4 of the excitation
increment every 26 core cycles, which is the excitation's own rate.

6.4 Table schedule and reference pipeline
-----------------------------------------

Cycles are counted from the tick (cycle 0). At cycle ``4t`` the reference
read of tone ``t`` is issued on both tables: table 0 reads the sine and table
1 the cosine of the reference phase. Reference reads have fixed priority.
The excitation reads for sample ``n`` are made during step ``n - 1``, two
tones at a time on the two tables, in cycles without a reference read, and
they always finish within the step. The reads for sample 0 after a restart
use the restart cycle itself, which has no reference read. Every phase is 0
there, so one read serves all four tones.

A TABLE write is granted in a cycle in which neither table has a read of
either kind, and it passes the E0 registers to both tables like a read. No
read is granted in the grant cycle. The wait for a grant is at most three
cycles, or five when a restart falls in it. Every read issued before the
grant returns the old entry, and every read issued from the cycle of
table_wr_done on returns the new one, so the excitation reads of the next
step already use it.

register_file hands each TABLE write to tone_unit with the handshake below.

==============================  =============================================
Signal                          Rule
==============================  =============================================
table_wr_valid                  level, raised in the cycle after the core
                                performs the write, low again after
                                table_wr_done
table_wr_index, table_wr_data   stable while table_wr_valid is high
table_wr_done                   one-cycle pulse in the cycle after the grant.
                                No write is granted while it is high.
==============================  =============================================

The reference reaches every lane with the fixed latency below. All lanes load
the lane reference register on the same edge.

====  ========================================  ============================
Edge  Register                                  Holds during cycles
====  ========================================  ============================
E0    table address register (index, quadrant)  4t + 1
E1    SRAM input register                       4t + 2 (read data valid late)
E2    table read-data register, 16 bits         4t + 3
E3    reference register {sine, cosine}         4t + 4 to 4t + 7
E4    lane reference register, 32 bits          4t + 5 to 4t + 8
====  ========================================  ============================

A tick in the cycle after a reference read, or a restart one or two cycles
after it, ends the lane schedule, so that read never reaches the lanes. A
tick can follow a read that closely only after a TICK_OFFSET write while the
lanes run (interface section 5.4).

7. Lanes
========

7.1 Products and sums
---------------------

Lane products run in cycles 5 to 20 after the tick. Product step ``k`` (0 to
15) uses tone ``t = k / 4``, local coil ``c = (k / 2) mod 2`` and part
``k mod 2`` (0 for I, 1 for Q). I multiplies the coil sample by the cosine and
Q by the sine of the tone's reference. A lane adds ``(x r) >>> 12`` of the
32-bit product to a 32-bit running sum that wraps. The first product of a
window stores the term alone.

A lane's 2P 256x32 SRAM holds two banks of sums. Step ``k`` of bank ``b``
lives at address ``128 b + k``. Each step passes a lane in the cycles below,
counted from the tick as cycle 0.

=========  ==============================================================
Cycle      Lane action for step ``k``
=========  ==============================================================
4 + k      port A reads the old sum at the edge that ends the cycle
5 + k      product of the coil sample and the reference
6 + k      old sum, or 0 for the first product of a window, plus product
8 + k      port B writes the new sum at the edge that ends the cycle
=========  ==============================================================

7.2 Windows and readout
-----------------------

A window is WINDOW ticks long. The window count restarts at 0 on sync and on
the release of demod_reset. A window is complete when no restart comes
within 18 cycles after its last tick, and the bank swaps at the end of the
18th cycle. A restart earlier in the window, or 1 to 18 cycles after its
last tick, cuts the window short, and it is not read out. A restart also
ends the schedule of the current tick. Steps already issued finish, and the
rest are not made. demod_reset cuts the window short in the same way, and
after its release the bank is 0 and the window count is 0.

The finished bank is read in the cycles that accumulation leaves free on
port A. Every lane reads the same step ``k`` into its own readout register,
``k`` from 0 to 15. Every lane loads the word into its readout register at
the edge that ends the fourth cycle after the read is issued, and
readout_valid rises at the same edge. frame_builder
takes the eight words and answers with readout_ack, which counts only while
readout_valid is high. readout_valid falls in the next cycle and stays low
for at least five cycles before the next step. A step stays valid until it
is acknowledged.

The readout of a window normally ends long before the next window ends. If
the next window finishes first, the readout restarts at step 0 on the newer
window. The swap withdraws a step that is valid, so readout_valid falls
without an acknowledge, and no read of the older bank is issued in the swap
cycle. Every step of the newer window therefore holds its own words.
frame_builder treats the older window as section 8.2 gives.

8. Frames and host port
=======================

8.1 Frame contents
------------------

A frame holds 160 32-bit words. Word ``8 coil + 2 tone + part`` (0 to 127)
is the window sum of that coil and tone (part 0 for I, 1 for Q). Word
``128 + 2 coil + part`` is the real (part 0) or imaginary (part 1) residual of
that coil, sign-extended to 32 bits.

8.2 Frame buffer
----------------

The 2P 512x32 frame buffer holds three slots of 160 words at word addresses
0, 160 and 320. frame_builder fills a free slot with the 128 window sums,
passes the primary and secondary tone sums of each coil to the calibration
engine, and writes its 32 residual words. A slot is complete when all 160
words are written. Complete slots are sent in the order completed. A window
looks for a free slot when its readout starts, and a slot is free again from
the cycle after its last byte is transferred.

frame_builder acknowledges every readout step, and drains a window that it
does not store by acknowledging its steps unread. It acknowledges nothing
while frame_reset is set. One drop is counted in DROP_COUNT for each of
these windows, which contribute nothing to the calibration:

- a window whose readout starts while no slot is free or cal_reset is set
- a window whose frame is being filled when the readout restarts at step 0
  (section 7.2)
- a frame discarded by demod_reset or cal_reset (section 3.2).

frame_builder sees a restart either as readout_valid falling without its
acknowledge or as step 0 offered while it expects a later step. It then
stops any copy at once and takes the newer window's step 0 as the start of a
new readout. An acknowledge therefore always answers the step that
frame_builder took, and no frame holds the sums of two windows.

A readout that frame_builder first sees past step 0 after frame_reset is
released is drained and not counted.

A window that ends while frame_reset is set keeps its readout waiting at
step 0. So does a window that ended shortly before, if frame_reset takes
effect no later than the 32nd cycle after its last tick, because
frame_builder, when idle, acknowledges the first step of a window that it
stores in the 33rd cycle. A refused window's first step is acknowledged in
the 26th cycle, so for such a window the bound is the 25th cycle. When
frame_reset takes effect later, a readout that is still going is drained
after the release. If a later window ends before
the release, its readout replaces the waiting one. After the release, the waiting window is stored and sent as an
ordinary frame, so at most one frame follows from the windows that ended
during frame_reset.

8.3 Host port
-------------

host_clk runs at clk_core / 2 from the release of rst_n. host_data and
host_valid change half a core cycle after each rising host_clk edge, from
falling-edge registers, and host_data is 0 whenever host_valid is low. Every
rising host_clk edge with host_valid high transfers one byte, whatever
host_stall is. A word is sent as four bytes, MSB first, and a frame as 640
contiguous bytes. Frames are counted from the release of frame_reset or
rst_n.

host_stall is sampled two core cycles after the rising host_clk edge it
answers, which is the next rising host_clk edge. When the host raises
host_stall after rising edge ``m``, the byte at edge ``m + 1`` is still
transferred and no byte is presented from edge ``m + 2`` until the host
lowers host_stall again. After the host lowers host_stall following edge
``m``, the next byte is presented at edge ``m + 2``.

9. Calibration
==============

For each coil, P is the window sum of the primary tone and S that of the
secondary tone. The I sum (part 0 of section 8.1) is the real part and the Q
sum (part 1) the imaginary part, for P and S alike. The calibration engine fits P to a widely linear combination
of S over a support-plate window, ``P = w1 S + w2 conj(S)``, with a 2x2 complex
least-squares solve for each coil. Every frame then carries the residual of
each coil after the fit. All arithmetic is on integers and is exact unless a rounding,
truncation or saturation is stated. In this section ``x >> k`` is an
arithmetic right shift, so it equals ``floor(x / 2^k)``, and ``sat24(x)``
clamps ``x`` to the range -2^23 to 2^23 - 1.

9.1 Operation
-------------

frame_builder hands the engine one coil at a time, in coil order 0 to 15,
after each stored window, and offers the next coil only after the residual
of the previous one has returned. The primary and secondary tones are those
of the last start that the engine took, or tone 0 for both after rst_n, and
cal_reset keeps them. frame_builder latches the pair at the start of each
frame. For every coil the engine scales P and S, forms
the residual with the coil's active weights, and returns it. Between a start
and a stop it also adds the coil's terms to its moments. After the
accumulation ends, each coil is solved directly after its next residual, and
the new weights of all coils take effect together at the start of a later
window.

The engine's state is given by the status bits below. Each has its own
register field in section 4.2.

==============  ==============  =================================================
Output          Register        Meaning
==============  ==============  =================================================
accumulating    STATUS[0]       a start has been taken and the accumulation has
                                not ended
solving         STATUS[1]       the accumulation has ended and its results are
                                not yet applied
fail[15:0]      CAL_FAIL        sticky solve failure of each coil
fail_count      CAL_FAIL_COUNT  coil solves that failed, 32 bits, wraps
valid[15:0]     CAL_VALID       the coil's active weight set holds solved weights
active[15:0]    CAL_ACTIVE      the coil's active weight set, 0 or 1
windows         CAL_WINDOWS     windows accumulated since the last start
==============  ==============  =================================================

9.2 Scaling
-----------

Each 32-bit component of P and S is scaled to 24 bits as

.. code-block:: text

   p = sat24(P >> sh)        s = sat24(S >> sh)

for the real and imaginary parts alike. ``sh`` is the scale shift of
CAL_CONTROL (0 to 8) taken at the last start, or 1 after rst_n. The same
``p`` and ``s`` are used for the moments and the residual. A coil is scaled
with the shift that stands at its transfer, so a start reaches only the
coils transferred after it (section 9.4).

9.3 Moments
-----------

Each coil has seven moments, held as 64-bit two's complement integers. An
accumulated window adds these terms:

.. code-block:: text

   A  += sr*sr + si*si
   Br += sr*sr - si*si          Bi += 2*sr*si
   Cr += sr*pr + si*pi          Ci += sr*pi - si*pr
   Dr += sr*pr - si*pi          Di += sr*pi + si*pr

so ``A = sum |s|^2``, ``B = sum s^2``, ``C = sum conj(s) p`` and
``D = sum s p``. A term is at most 2^47 in magnitude, and an accumulation
ends after at most 32,768 windows, so no moment can wrap. The first
accumulated window of a coil after a start stores its terms alone. A coil
that receives no accumulated window has all seven moments equal to zero in
the solve.

9.4 Start, stop and windows
---------------------------

A start is a CAL_CONTROL write with bit 8 set, and a stop one with bit 9
set. A write with both bits set is a start. A write made while cal_reset is
set sends neither. The engine acts on them as follows.

- A start that arrives while ``solving`` is set is ignored. Any other start
  is taken. It sets ``accumulating``, forgets the moments of all coils,
  clears CAL_WINDOWS, and takes the scale shift and CAL_MIN_A. A start
  during an accumulation restarts it.
- The accumulation begins with the first coil 0 accepted after the start.
  That window and every later window are accumulated, and CAL_WINDOWS counts
  one at each accumulated coil 0.
- A window is in progress from its coil 0 until its coil 15, and only coils
  of a window in progress are accumulated. A stop taken while a window is in
  progress lets the rest of that window be accumulated, and the
  accumulation ends after its coil 15. If a coil 0 arrives first, the
  accumulation ends there and that coil 0 is not accumulated.
- A stop taken while no window is in progress, including before the first
  coil 0, ends the accumulation at once.
- A stop is ignored while ``accumulating`` is clear.
- The accumulation ends by itself after its 32,768th window, as if a stop
  had been taken during that window.

A start or stop in the same cycle as a transfer acts after that transfer.
When the accumulation ends, ``accumulating`` is cleared and ``solving`` is
set in the same cycle.

9.5 Solve
---------

Each coil is solved once per accumulation, in the engine's work for the
first transfer of that coil after the accumulation has ended, directly after
its residual. When the accumulation ends after coil 15 of a window, coil 15
is solved at once and coils 0 to 14 in the next window.

The 64-bit moments are first reduced to 24 bits. ``L(x)`` is the signed
length of ``x``, the least ``n`` with -2^(n-1) <= x < 2^(n-1), and
``need(x) = max(0, L(x) - 24)``.

.. code-block:: text

   kS  = need(A)
   kP  = max(need(Cr), need(Ci), need(Dr), need(Di))
   A'  = A >> kS      Br' = Br >> kS      Bi' = Bi >> kS
   Cr' = Cr >> kP     Ci' = Ci >> kP      Dr' = Dr >> kP      Di' = Di >> kP

The determinant and the two numerators ``A' C' - conj(B') D'`` and
``A' D' - B' C'`` are then exact:

.. code-block:: text

   det = A'*A' - Br'*Br' - Bi'*Bi'
   n1r = A'*Cr' - Br'*Dr' - Bi'*Di'
   n1i = A'*Ci' - Br'*Di' + Bi'*Dr'
   n2r = A'*Dr' - Br'*Cr' + Bi'*Ci'
   n2i = A'*Di' - Br'*Ci' - Bi'*Cr'

The determinant is normalized to 24 bits and its reciprocal is formed by
restoring division, one quotient bit per cycle:

.. code-block:: text

   e  = L(det) - 1                       (bit length of det)
   dn = floor(det * 2^(24 - e))          (2^23 <= dn < 2^24)
   r  = floor((2^46 - 1) / dn)           (2^22 <= r < 2^23)

The numerators share one normalization, and each weight component is a
product with the reciprocal, rounded half up:

.. code-block:: text

   kN = max(need(n1r), need(n1i), need(n2r), need(n2i))
   m  = kS + e + 4 - kN - kP
   W  = floor((nX >> kN) * r / 2^m + 1/2)      for nX in n1r, n1i, n2r, n2i

This gives ``W1 = W1r + j W1i`` and ``W2 = W2r + j W2i``, signed 24-bit
weights with 18 fraction bits, so a weight of 1.0 is 2^18. When ``m`` is zero
or negative the product is shifted left and no rounding occurs.

The solve of a coil passes when all four checks below hold.

==========  ==================================================================
Check       Condition
==========  ==================================================================
signal      A > 0
level       A >= 2^16 x CAL_MIN_A, with CAL_MIN_A taken at the start as an
            unsigned 32-bit value
condition   16 det >= A'^2, so the determinant is at least 1/16 of its
            largest value and the system is not near singular
range       every component of W1 and W2 lies in -2^23 to 2^23 - 1, so the
            weights are below 32 in magnitude
==========  ==================================================================

A window of one frame gives ``|B| = A`` and fails the condition check. A
secondary tone that is absent or collinear fails the level, condition or
range check.

9.6 Weight sets
---------------

Each coil has two weight sets in the engine's SRAM and one active-set bit.
A solve writes its weights into the inactive set. The results of all 16
coils are applied together when the first coil 0 is accepted after every
coil has been solved, and that coil 0 already uses them. In that cycle:

- every coil that passed toggles its CAL_ACTIVE bit and sets its CAL_VALID
  bit
- every coil that failed sets its CAL_FAIL bit, keeps its active set and
  valid bit, and adds one to CAL_FAIL_COUNT
- ``solving`` is cleared.

With windows stored in sequence, the accumulation ending after coil 15 of
window ``n`` gives new weights from window ``n + 2``. A stop taken between
the windows ``n`` and ``n + 1`` gives new weights from window ``n + 2``. A
window that frame_builder drops is not seen by the engine and is not counted.

A CAL_FAIL write clears the bits written as one. A bit that is set and
cleared in the same cycle stays set.

9.7 Residual
------------

With the active weights of the coil, the fit and the residual are

.. code-block:: text

   fr = W1r*sr - W1i*si + W2r*sr + W2i*si
   fi = W1r*si + W1i*sr + W2i*sr - W2r*si
   Rr = sat24(pr - floor((fr + 2^17) / 2^18))
   Ri = sat24(pi - floor((fi + 2^17) / 2^18))

which is ``R = P - w1 S - w2 conj(S)`` rounded half up to the units of
``p``. While the coil's CAL_VALID bit is clear, the weights are taken as zero
and ``R = p``. res_re and res_im carry ``Rr`` and ``Ri`` sign-extended to 32
bits, and frame_builder writes them as the coil's residual words.

9.8 Interface timing
--------------------

A transfer is a cycle with cal_valid and cal_ready both high. Counting that
cycle as 0, the engine answers with the timing below, and res_coil gives the
coil of the transfer.

==============================  =========================================
Event                           Cycle
==============================  =========================================
res_valid high, for one cycle   18
cal_ready high again            31, or 88 when the coil is solved
==============================  =========================================

A window of 16 coils therefore keeps the engine busy for 16 x 31 = 496
cycles, or at most 16 x 88 = 1,408 cycles in the window that holds the
solve, inside the 2,600 cycles of the shortest window. frame_builder's own
cycles between coils come on top of these figures.

9.9 Resets
----------

rst_n and cal_reset clear every bit of section 9.1, forget the moments of
all coils and end any accumulation or solve, so that every residual equals
``p`` until a solve passes. cal_ready is low while cal_reset is set, and
cal_valid is low while any of demod_reset, cal_reset and frame_reset is set.
The engine's work for the last transfer stops at cal_reset, and a residual
not yet returned is never returned. The scale shift and CAL_MIN_A taken at
the last start are kept through cal_reset, and rst_n sets them to 1 and 0.

9.10 Memory layout
------------------

The 1P 256x64 SRAM holds 16 words for each coil at word ``16 coil + i``, as
the table below gives. Moments are read only after the current accumulation
has written them, weights only while the coil's CAL_VALID bit is set, and
numerators only after the same solve has written them.

=======  ====================================================================
i        Contents
=======  ====================================================================
0 to 6   moments A, Br, Bi, Cr, Ci, Dr, Di, 64 bits each
8, 9     weight set 0, W1 and W2, real part in bits 23:0, imaginary in 47:24
10, 11   weight set 1, as set 0
12-15    numerators n1r, n1i, n2r, n2i during the coil's solve
=======  ====================================================================

10. Reset lengths and port states
=================================

No port accepts a transfer while the logic behind it is held in reset. The
effects of a reset of one unit on the others are given in section 3.2.

10.1 Minimum lengths
--------------------

Each reset must last at least as long as the table below gives. The length
covers every clock, pipeline and handshake that the reset clears.

====================  ==============  ====================================================
Reset                 Minimum length  What the length covers
====================  ==============  ====================================================
rst_n low             100 ns, with    Ten core cycles, so every synchronous clear in
                      clk running     clk_core acts at least once, and four ADC bit clocks
                                      when the ADCs run. Every other flop, the SPI logic
                                      included, is cleared asynchronously.
CONTROL unit bit set  1 us            Over 100 core cycles and 60 ADC bit clocks. This
                                      covers the ADC reset synchronizer (two bit clocks),
                                      the eight-cycle hold of the core side of an ADC, and
                                      the 26-cycle lane schedule.
spi_cs_n high         one spi_sclk    The SPI bit counter, receive shift register and
                      period          transmit register, cleared asynchronously.
====================  ==============  ====================================================

The ADC clocks need not run while rst_n is low. The receivers are cleared
asynchronously and stay held until their own clock has run for two edges
after rst_n rises.

10.2 Release
------------

The logic leaves reset at the times below. Every port must accept an access
in the first cycle after its logic leaves reset.

======================  ==================  ============================================
Reset                   Logic               Leaves reset
======================  ==================  ============================================
rst_n rises             clk_core logic      when the synchronized reset rises, on the
                                            second or third rising clk edge after rst_n
                        ADC receiver N      on the second or third rising adcN_clk edge
                                            after rst_n
                        SPI shift logic     at once
adcN_reset cleared      ADC receiver N      within two adcN_clk edges after the bit is
                                            cleared
                        core side of ADC N  eight core cycles after the bit is cleared
other unit bit cleared  demod, cal or       in the cycle after the write that clears the
                        frame group         bit
======================  ==================  ============================================

An SPI transfer can start at any time after rst_n rises. Its first hand-off
comes 16 spi_sclk periods later, long after the core has left reset.

10.3 Port states
----------------

While the logic behind a port is held, the port behaves as the table below
gives.

===============================  ===========================  ==============================================
Ports                            While rst_n holds the logic  While a unit reset holds the logic
===============================  ===========================  ==============================================
clk                              must run                     runs
adcN_clk, adcN_frame, adcN_data  ignored                      ignored while adcN_reset is set or the core
                                                              side of ADC N is held. After release the first
                                                              word starts with the first bit sampled with
                                                              adcN_frame high.
spi_sclk, spi_cs_n, spi_mosi     ignored. spi_cs_n must       not affected, because the SPI slave and the
                                 be high when rst_n           register file have no unit reset
                                 rises.
spi_miso                         low                          not affected
sync                             ignored                      acts on the timer, the accumulators and the
                                                              DAC divider. The window count stays at 0 while
                                                              demod_reset is set.
dac_clk                          high, because the            not affected, because tone_unit and dac_port
                                 divider is held at 0         have no unit reset
dac_data                         0                            not affected
host_clk                         low                          runs during frame_reset
host_data, host_valid            0                            0 while frame_reset is set, from the first
                                                              falling core edge after a rising host_clk edge
host_stall                       ignored                      ignored while frame_reset is set
===============================  ===========================  ==============================================

11. Memories
============

The chip contains the 12 SRAM macros below, all from the PDK's sg13g2_sram
library. Sizes are taken from the macros' LEF, and clock-to-Q from their
Liberty at the smallest input slew and load.

============  ================================  =====  ===============  ====================  ====================
Use           Macro                             Count  Size (um)        Clock-to-Q slow (ns)  Clock-to-Q fast (ns)
============  ================================  =====  ===============  ====================  ====================
lane sums     RM_IHPSG13_2P_256x32_c2_bm_bist   8      702.83 x 136.97  5.25                  1.91
sine tables   RM_IHPSG13_1P_1024x16_c2_bm_bist  2      236.80 x 336.46  7.12                  2.62
calibration   RM_IHPSG13_1P_256x64_c2_bm_bist   1      784.48 x 118.78  5.15                  1.88
frame buffer  RM_IHPSG13_2P_512x32_c2_bm_bist   1      685.49 x 219.77  6.56                  2.39
============  ================================  =====  ===============  ====================  ====================

Each macro sits behind a wrapper (sram_1p_1024x16, sram_1p_256x64,
sram_2p_256x32 or sram_2p_512x32) that ties the BIST pins off, ties A_DLY and
B_DLY high and enables every bit of the bit mask. Each port's MEN is its
access enable, and REN and WEN are that enable with the write select, so a
read is MEN with REN and a write MEN with WEN, and a port draws no clock
power in a cycle without an access. Every macro is clocked by clk_core, and
its ports are used as the table below gives.

============  ============================================  ==============================
Macro         Port A                                        Port B
============  ============================================  ==============================
lane sums     reads the old sum, and reads the finished     writes the new sum four cycles
              bank for the readout                          after its read
sine tables   reference reads, excitation reads and table
              writes
calibration   moments, both weight sets and the numerators
              of a solve, read and written by
              calibration_engine
frame buffer  written by frame_builder                      read by host_port
============  ============================================  ==============================

Every read is registered next to its macro before any logic, because the
clock-to-Q at the slow corner leaves only about 2 to 4 ns of the period
(section 16.3). The table read-data registers (E2) are placed within 100 um
of the DOUT pins, and every other read register along its macro's pin edge.

A macro samples its inputs some time after its clock pin rises. This
internal latency is taken as the midpoint of the address pins' setup and
hold window in the macro's Liberty for the corner. The four macros share the
window below, read at the smallest slews. The fast-corner SRAM Liberty is
characterized at -55 C, and is used as it stands with the standard cells at
-40 C. The clock tree and the clock report use these figures, so every result
that includes them is an estimate.

===================  ==================  =================  =====================
Corner               Address setup (ns)  Address hold (ns)  Internal latency (ns)
===================  ==================  =================  =====================
slow, 1.08 V, 125 C  -0.74               0.85               0.79
fast, 1.32 V, -55 C  -0.24               0.34               0.29
===================  ==================  =================  =====================

After rst_n the contents of every macro are undefined (section 3.2).
Registers that drive a macro's pins are cleared by the unit resets through
their data inputs, so those paths are timed and a unit reset writes nothing
into a macro.

12. Floorplan
=============

12.1 Die and core
-----------------

The core is square and sized so that standard cells and macros fill 52% of
it at the floorplan. From the core edge outward, every side of the die adds
about 60 um of core ring, 180 um of pad cells, 70 um of bond pads and 70 um
of seal ring. A side of 22 pads of 80 um between two 180 um corner cells
would need only 2,400 um, so the die is set by the core and not by the pads.
The figures in this section are the plan's estimates. They are corrected at
the first placement, and the cell area at the first synthesis.

====================  =========  ==================================
Quantity              Value      Derivation
====================  =========  ==================================
standard cells        0.60 mm2   about 32,000 cells after scan swap
macros                1.173 mm2  the 12 macros of section 11
core area             3.41 mm2   (0.60 + 1.173) / 0.52
core side             1,847 um   square root of the core area
die side              2,607 um   1,847 + 2 x (70 + 70 + 180 + 60)
die side for 22 pads  2,400 um   22 x 80 + 2 x 180 + 2 x 140
====================  =========  ==================================

12.2 Regions
------------

The regions follow the data flow from the ADC edge on the west through the
lanes to the tone, calibration and frame logic on the east. Coordinates are
in um from the core's southwest corner for a core of 1,847 um, and scale
with the core. Region bounds include the macros' halos of 20 um on the pin
edge and 10 um on the other edges. No halo is kept along the core boundary.

============  ==============  ==============  ==================================================
Region        x (um)          y (um)          Contents
============  ==============  ==============  ==================================================
ADC column    0 to 100        0 to 1,847      adc_receiver 0 in the north half, adc_receiver 1
                                              in the south half, sample_capture registers
lane column   100 to 830      0 to 1,826      the 8 lane macros in 4 pairs, and the lanes in the
                                              4 channels between them
spine         830 to 920      0 to 1,847      E3 reference register and its buffers,
                                              lane_sequencer, readout multiplexer, clock trunk
north band    920 to 1,847    1,500 to 1,847  spi_slave, register_file, clock root at the
                                              northeast corner
tables        1,100 to 1,610  1,100 to 1,470  the two 1024x16 macros side by side, pins facing
                                              south
tone band     920 to 1,847    850 to 1,100    tone_unit logic with the table read-data registers
                                              along its north edge, dac_port at the east edge
calibration   920 to 1,847    450 to 850      the 256x64 macro at the south of the band with its
                                              pins facing north, engine logic above it
frame logic   920 to 1,847    240 to 450      frame_builder and host_port
frame buffer  1,100 to 1,806  0 to 240        the 512x32 macro with its pins facing north
host outputs  920 to 1,100    0 to 240        host output registers, next to the south pads
============  ==============  ==============  ==================================================

Nothing routes a lane bus across a strip. The reference and the lane control
enter each channel at its east end from the spine, the samples enter at its
west end from the ADC column, and the readout leaves through the spine.
Signals route on Metal1 to Metal5. The strips block Metal1 to Metal4, and
only Metal5 (east-west) is free over them.

12.3 Lane channels
------------------

The 8 lane macros stand in 4 pairs over the full height of the lane column.
In each pair the lower macro is mirrored (MX), so both pin edges face the
channel between them, which holds the pair's two lanes. Pairs are placed back
to back with 10 um gaps. Four channels of 175 um, 8 macros of 136.97 um and 3
gaps of 10 um make 1,825.76 um, which sets the column height of 1,826 um.

Two lanes take about 60,000 um2. A channel of 175 um less its two 20 um pin
halos leaves 135 um over the macro width of 702.83 um, or 94,900 um2, so the
lanes start at about 63% before the clock tree and repairs. The channel
height is set again from the density of the first placement, within the core
height that the 52% rule gives.

The channels are listed below from the top. Lanes 0 to 3 take ADC 0, whose
receiver is in the north half of the ADC column.

=======  ====================  =======  ===
Channel  y (um)                Lanes    ADC
=======  ====================  =======  ===
0        1,513.79 to 1,688.79  0 and 1  0
1        1,054.85 to 1,229.85  2 and 3  0
2        595.91 to 770.91      4 and 5  1
3        136.97 to 311.97      6 and 7  1
=======  ====================  =======  ===

12.4 Macro placement
--------------------

The macros are placed as the table below gives, before snapping to the
placement grid. The origin is the southwest corner of the placed macro, and
every macro has its signal pins on its south edge in R0. In each channel the
upper macro belongs to the even lane, and each lane's logic is placed on its
own macro's side of the channel.

======================  ==================  ===========  ========
Macro                   Origin x, y (um)    Orientation  Pin edge
======================  ==================  ===========  ========
lane 0 sums             110.00, 1,688.79    R0           south
lane 1 sums             110.00, 1,376.82    MX           north
lane 2 sums             110.00, 1,229.85    R0           south
lane 3 sums             110.00, 917.88      MX           north
lane 4 sums             110.00, 770.91      R0           south
lane 5 sums             110.00, 458.94      MX           north
lane 6 sums             110.00, 311.97      R0           south
lane 7 sums             110.00, 0.00        MX           north
sine table (table 0)    1,110.00, 1,120.00  R0           south
cosine table (table 1)  1,356.80, 1,120.00  R0           south
calibration             930.00, 460.00      MX           north
frame buffer            1,110.00, 0.00      MX           north
======================  ==================  ===========  ========

12.5 Pins
---------

The pads follow the data flow. The ADC interfaces are on the west side, the
SPI port, reset, sync, test controls and core clock on the north, the DAC on
the east and the host port on the south. No side holds more than 22 pads.
The order on each side and the pad cells are given in the Grackler-ECD chip
integration notes, section 1 (Package and pads).

12.6 Spare cells
----------------

Spare cells are placed with the logic, so that a late change can be made in
the metal layers alone. They stand in groups of one mix, which covers the
small changes that such an ECO makes: a gate added to a decode (NAND2,
NOR2, AND2, OR2), an inverted bit (inverter), a comparison or parity bit
(XOR2), a multiplexer select (MUX2), a longer wire (buffer of drive 4) and
a register bit (scan flop). The group is listed below.

================  =====  ===================================================
Cell              Count  Connection in the base layout
================  =====  ===================================================
sg13g2_inv_1      2      input tied low, output open
sg13g2_nand2_1    2      inputs tied low, output open
sg13g2_nor2_1     2      inputs tied low, output open
sg13g2_and2_1     1      inputs tied low, output open
sg13g2_or2_1      1      inputs tied low, output open
sg13g2_xor2_1     1      inputs tied low, output open
sg13g2_mux2_1     1      inputs tied low, output open
sg13g2_buf_4      1      input tied low, output open
sg13g2_sdfrbpq_1  1      D tied low, RESET_B tied high, clock, scan enable
                         and scan chain as every other flop
sg13g2_tielo      3      7 tied inputs each
sg13g2_tiehi      1      the flop's RESET_B
================  =====  ===================================================

A group takes 197.8 um2. Each tie cell drives at most 7 inputs, within the
library's fanout limit of 8, and the gates and tie cells are dont_touch. A
cell is named ``spare_<group>_<cell>`` (for example ``spare_07_nand1``).
The spare flop is clocked from the ungated tree of its region's clock:
clk_spi for the group beside the SPI slave, clk_adc0 or clk_adc1 in the
ADC column after the nearer receiver, and clk_core elsewhere. From release
1.3 on, it hangs at the leaf level of that tree like every other flop, and
no spare flop may be the earliest or the latest clk_core pin.

Every standard cell of the core logic has a complete group within 200 um
(Manhattan, cell centre to cell centre) in its own region, because a
metal-only wire can't cross a macro strip. The regions for this rule tile
the core: the ADC column, the four lane channels, the spine, and from south
to north east of the spine the frame buffer, calibration, tone band, tables
and north band. The register file and SPI slave, the frame builder and host
port, and the sample capture get one group more each. The spare cells take
between 1% and 2% of the standard-cell area.

13. Clock tree
==============

13.1 Structure
--------------

The core clock tree is built by the flow's own scripts. No clock wire can
cross a lane strip, because the strips block Metal1 to Metal4 and Metal5
runs east-west over them.

The clk pad feeds a root buffer at the core's northeast corner. A trunk of
pre-placed sg13g2_buf_16 buffers, about 400 um apart, runs west along the
north band to the spine and then south down the spine. Trunk wires are on
Metal4 and Metal5 with double width and spacing. One branch runs west along
each lane channel, and branches run east from the north band and the spine
into the east regions. The branches are delay-matched at their tap nets.

Every SRAM clock pin hangs directly on a tap net. A tap drives the pins of
its own row and column only; where they are more than a tap can drive, a
twin of the tap on the same row branch drives the rest. Clock tree
synthesis builds the leaf trees below the tap nets, with clusters of at
most 8 sinks. Clock
gates (sg13g2_slgcp_1 in the clock_gate wrapper) hang on the taps, one for
each register group that loads on a condition (section 13.5). Each gate
drives one buffer beside it, and that buffer the group's tree. Leaf buffers
are sg13g2_buf_4 and tree buffers sg13g2_buf_8, sized for 0.20 ns of slew
at the slow corner at every pin below the root buffers, and both mode
constraints limit the clock-path slew to 0.25 ns. Every register clock pin
sees at most 150 ps at the typical corner. The gates' test enable is
driven by scan_enable, so every gate is open while the chains shift.

The ADC and SPI clocks have small local trees beside their pads. dac_clk and
host_clk are register outputs in clk_core and belong to no tree.

13.2 Insertion delay
--------------------

The farthest sinks are at the west end of the lowest channel, about 3.5 mm
of trunk and branch from the root. The insertion delay at the slow corner is
budgeted as below, against the limit of 3.5 ns from the clk pad to every flop
and SRAM clock pin.

==================================  ================
Segment                             Slow corner (ns)
==================================  ================
clk pad                             0.75
trunk and branches, about 3.5 mm    1.35
three leaf levels and a clock gate  1.10
total                               3.20
limit                               3.50
==================================  ================

13.3 Skew
---------

An SRAM clock pin on a tap net skips the leaf levels and the clock gate, so
it arrives about 1.1 ns before the flops. Its internal latency of 0.8 ns
brings it to within 0.3 ns of them. Skew is measured over the flops and the
SRAM pins together, each SRAM counted at its pin arrival plus its internal
latency. The target is 0.3 ns against the limit of 0.6 ns. At the fast corner
the leaf delay and the internal latency (0.29 ns) both shrink. The clock
report gives the figures at both corners (Grackler-ECD chip integration
notes, section 5).

13.4 Reset trees
----------------

Each reset net is buffered by a tree that the flow builds right after global
placement, before any repair. The nets are rst_n behind its pad and the
outputs of the three reset synchronizers (section 3.2), each taken after its
test-mode bypass gate. A root buffer is placed beside the driver, and the
loads are split by recursive bisection of their placed area into groups of
at most 8, each group behind a buffer at its centre, level by level up to the
root. The buffer size follows the wire to the group's loads (sg13g2_buf_2
below 200 um, buf_4 below 600 um, buf_8 below 1,500 um, buf_16 above).

==================  =====  ======  ================================
Net                 Loads  Levels  Clock of the loads
==================  =====  ======  ================================
u_core.core_rst_n   1,726  4       clk_core
rst_n behind pad    70     3       clk_spi and the reset synchronizers
u_core.adc0_rst_n   7      1       clk_adc0
u_core.adc1_rst_n   7      1       clk_adc1
SPI clear           85     3       clk_spi
==================  =====  ======  ================================

The SPI clear (u_core.u_spi.select_rst_n) is spi_cs_n in functional mode
and rst_n in test mode, and clears the SPI slave's bit counter and shift
register.

The trees and their buffers are marked dont_touch, so timing repair neither
strings fanout buffers along them nor puts a hold delay cell on a trunk. The
release of u_core.core_rst_n is timed by recovery and removal checks in
clk_core in functional mode. In shift mode the same nets carry rst_n, which
the tester holds high (section 15), so they have no removal check there.

13.5 Clock gates
----------------

Every register group of 8 flops or more that loads only on a condition is
clocked through its own clock gate (sg13g2_slgcp_1 in the clock_gate
wrapper). The gate's enable is the group's whole load condition, so the
group takes an edge only in the cycles in which it loads, and an edge in any
other cycle would load the value it holds. Every gate is clocked by its
unit's root clock (clk_core, or the ADC clock in the ADC receivers), so no
clock pin has more than one gate above it. A group that belongs to a gated
unit, such as a lane stage, has its own gate beside the unit's gate, with
the unit's condition and its own in the enable. Enables are registers or a
short decode of registers.

The test enable of every gate is scan_enable. A gate whose registers have
an asynchronous reset is also open while the unit's reset is asserted, so
that a simulation that starts in reset, without a falling reset edge, still
clears them. In the chip the reset acts on the registers asynchronously, and
the open gate changes nothing.

The 149 gates are listed by unit below. The clock report (integration notes,
section 5) lists every gate with its registers.

======================  =====  ============================================  ============================================
Unit                    Gates  Groups                                        Enable
======================  =====  ============================================  ============================================
register file           14     each TONE_INC and TONE_AMP word, WINDOW,      the SPI write of the register's address,
                               CAL_CONTROL, CAL_MIN_A, the fail clear,       the read request for read_data, a pending
                               the table write, read_data                    fail clear
ADC receivers           8      hold_word, by 32-bit quarter                  word_done
sample capture          10     sample_q by quarter, slip_count_q             a new ADC flag, the hold, a slip or its clear
frame builder           9      the four calibration operands, imag value,    the tag of the operand, write_real, the
                               lane select, frame and drop counts,           counter's count, clear and frame reset,
                               buffer write data                             the fill state
DAC and host ports      4      dac_data_q, read address and word index,      the DAC step, the read issue or frame reset,
                               next_word, current_word                       a landed read, a taken word
tone unit               7      reference_q, tone_sine_q by pair, mix_sum_q,  the table read stage of each, the DAC phase,
                               and as before the increments, the reference   the tick, the reference update and the step
                               and the step
calibration engine      23     job inputs, operands, store read data, both   the engine's job condition with the group's
                               sums, store write data, results, weights,     own load, or a step of the solve; the
                               shift, the reciprocal's three registers, the  control groups on start, accept, solve
                               control unit's settings, window, valid,       done, a fail clear and cal_reset
                               fail, passed, solved and fail count, and the
                               engine's gate as before
lane sequencer          2      window count with its first and last tick     a tick, a restart, demod_reset, the first
                               flags, window length                          window cycle
lane (each of 8)        9      operand, product, sum read, sum, write data,  the sequencer's stage schedule (16 cycles a
                               readout, and as before the coils, the         tick), readout load, and as before the lane,
                               reference and the lane's port registers       coil and reference conditions
======================  =====  ============================================  ============================================

Never gated are the flag, reset and sync synchronizers, the sample timer,
the dac_clk and host_clk dividers, the falling-edge host outputs (host_data
and host_valid, whose gate would latch its enable half a cycle before they
load), the ADC shift registers, which shift on every ADC edge, and registers
that load in every cycle, such as the macro read registers.

14. Power grid
==============

The core ring and the straps are on the two TopMetal layers, and Metal5 is
used only over the SRAMs, as the table below gives.

=========  ===========  ======================================================
Layer      Direction    Use
=========  ===========  ======================================================
TopMetal2  east-west    core ring, and straps across the core
TopMetal1  north-south  core ring, and straps across the core
Metal5     east-west    straps over each SRAM, crossing its Metal4 supply pins
Metal1     east-west    rails along the standard-cell rows
=========  ===========  ======================================================

Standard cells connect from their Metal1 rails to the TopMetal1 straps
through via stacks. Metal5 straps are kept out of standard-cell regions,
where Metal5 carries signals. Each Metal5 strap over an SRAM connects VDD!
and VDDARRAY! to VDD and VSS! to VSS at every Metal4 supply pin that it
crosses, and is tied to the TopMetal1 straps above. The west side has no core
supply pad, so the lane column is fed through the ring and the straps from
the north, south and east.

Where a TopMetal2 line wider than 5 um runs beside another for more than
50 um, the two are kept at least 5 um apart (the PDK's rule TM2.bR). The rule
applies to the core ring and the straps as well as to any other TopMetal2
shape, and the project measures it on the final layout.

The static IR drop is at most 3% of each rail. The chip is signed off as one
flat level, so the whole 3% belongs to it.

15. Test
========

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1). Flops are swapped
after the floorplan and before the power grid is built, and the chains are
stitched by location after global placement. The chains follow the clock
domains as the table below gives, and their scan pins are listed in
section 2.

======  ========  ==================================================
Chains  Clock     Flops
======  ========  ==================================================
0 to 7  clk_core  about 700 each, with the falling-edge host output
                  flops at the head of one chain
8       clk_adc0  every flop of adc_receiver 0
9       clk_adc1  every flop of adc_receiver 1
10      clk_spi   every flop of spi_slave
======  ========  ==================================================

Each chain also holds the spare flops of its clock (section 12.6). No
chain crosses a clock domain, and none ends on the first stage of a
synchronizer. The falling-edge host output flops stand at the head of their
chain, so that no bit is lost where a rising-edge flop would feed them.

In shift mode (section 3.3) the tester drives clk, adc0_clk, adc1_clk and
spi_sclk from one 25 MHz source. scan_enable opens every clock gate.
test_mode drives every asynchronous reset straight from rst_n, past the reset
synchronizers, and switches dac_data[9:0] and spi_miso to the scan outputs
through test multiplexers written in the RTL. The dividers behind dac_clk and
host_clk are then ordinary chain flops, and both pins are plain outputs. A
chain of 700 flops takes 28 us to load at 25 MHz.

rst_n must stay high while the chains shift, and the tester may change it
only while the tester clocks are stopped. The shift constraints therefore
hold no removal check from rst_n. Timed against the tester edge, that check
would put a delay on the reset trees, which the synchronized functional
resets share. The scan shift simulation stops when rst_n is low at a shift
edge.

The shift constraints define the four tester clocks with one 40 ns waveform
and time them together. They have no clock groups, no divided clocks and no
functional multicycle paths. Each scan input and output is timed against its
own chain's clock with the budgets of section 16.2.

16. Timing budgets
==================

16.1 Clocks
-----------

The constraints define the clocks below. Every setup uncertainty is 3% of
the clock's period (1.2 ns for every clock in shift mode), and every hold
uncertainty is 0.05 ns. Cell and net delays are derated by 5%, early and
late. Setup and hold are signed off in both modes at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C).

=========  ===========================  ================  =================  ============================
SDC clock  Source                       Func period (ns)  Shift period (ns)  Setup uncertainty, func (ns)
=========  ===========================  ================  =================  ============================
clk_core   port clk                     9.615             40                 0.2885
clk_adc0   port adc0_clk                15.625            40                 0.469
clk_adc1   port adc1_clk                15.625            40                 0.469
clk_spi    port spi_sclk                100               40                 3.0
clk_dac    port dac_clk, clk_core / 8   76.92             not defined        2.308
clk_host   port host_clk, clk_core / 2  19.23             not defined        0.577
=========  ===========================  ================  =================  ============================

In functional mode clk_adc0, clk_adc1 and clk_spi are asynchronous to
clk_core and to each other. clk_dac and clk_host are generated on their
output ports, so the DAC and host budgets are held against the forwarded
clock at its pin.

16.2 Port budgets
-----------------

Each port delay is a share of the period of the clock that it names, as the
table below gives. Every minimum delay is 0. In shift mode every port has a
maximum delay of 40% of 40 ns (16 ns) against its own chain's clock. Every
input is driven by an sg13g2_buf_4, and every output drives 10 pF.

=====================  ======  ============  ================  ==============
Ports                  Delay   Against       Max, % of period  Max, func (ns)
=====================  ======  ============  ================  ==============
adc0_data, adc0_frame  input   adc0_clk pin  40                6.25
adc1_data, adc1_frame  input   adc1_clk pin  40                6.25
dac_data               output  dac_clk pin   45                34.61
host_data, host_valid  output  host_clk pin  50                9.615
host_stall             input   host_clk pin  50                9.615
spi_mosi, spi_cs_n     input   spi_sclk pin  40                40.0
spi_miso               output  spi_sclk pin  40                40.0
=====================  ======  ============  ================  ==============

16.3 Margins
------------

The margins below follow from the budgets at the slow corner. Each is the
time left for the path named once the fixed terms are taken off.

==============================  ==============================================  ===========
Path                            Derivation                                      Margin (ns)
==============================  ==============================================  ===========
core logic, flop to flop        9.615 - 0.29 (3%) - 0.48 (5% derate) - 0.85     8.0
                                (scan flop clock-to-Q and setup, scan
                                multiplexer included)
1024x16 read to its register    9.615 - 0.29 - 7.48 (7.12 with 5% derate)       1.8
2P 256x32 read to its register  9.615 - 0.29 - 5.51 (5.25 with 5% derate)       3.8
spi_miso, func                  100 - 40 (40%) - 3.0                            57
spi_miso, shift                 40 - 16 (40%) - 1.2                             22.8
host_data, host_valid           19.23 - 4.81 (falling-edge launch) - 9.615      4.2
                                (50%) - 0.58
dac_data                        4 x 9.615 - 34.61 (45%) - 2.31                  1.54
host_stall                      2 x 9.615 - 9.615 (50%) - 0.29                  9.3
ADC inputs                      15.625 - 6.25 (40%) - 0.47                      8.9
==============================  ==============================================  ===========

The deepest core paths are the stages of the 24-bit complex multiplier, the
reciprocal step and the lane multiplier. Each must stay under 7 ns at
placement. The spi_miso margin covers the sclk pad, the SPI clock tree, the
flop and the output pad, which alone takes about 6 ns at 10 pF. The host
output margin covers the difference between the host_data and host_clk
paths, which leave through the same pad type, and the host sees about 4.8 ns
of hold. The DAC margin covers the same difference for dac_data and dac_clk,
at the relation of four core cycles that a restart can give (section 6.2).
The ordinary relation of seven cycles leaves 30.4 ns.

16.4 Exceptions
---------------

The functional constraints hold the exceptions below, each with its reason.
The testbench asserts the host port's multicycle relations (section 8.3),
and a formal proof on dac_port shows that no load of dac_data comes less
than four core cycles before a rise of dac_clk or at a rise. The shift
constraints have no multicycle path and no clock group (section 15).

=================================  ======================  ================================================
Paths                              Exception               Reason
=================================  ======================  ================================================
clk_core to dac_data               multicycle 4 setup, 4   dac_data changes one core cycle after dac_clk
                                   hold, from the launch   rises and is taken at the next rise, seven core
                                   edge                    cycles later, or four to six after a restart
                                                           (section 6.2), so setup is timed at four and
                                                           the hold check is against the rise one core
                                                           cycle before the launch
clk_core to host_data, host_valid  multicycle 2 setup, 1   launched on the falling core edge half a cycle
                                   hold                    after host_clk rises, taken at the next rise of
                                                           host_clk
host_stall to clk_core             multicycle 2 setup, 1   sampled two core cycles after the host_clk edge
                                   hold                    that it answers
clock domain crossings             maximum delay of one    between clk_core and each of clk_adc0, clk_adc1
                                   core period, no hold    and clk_spi, every crossing is a held word with
                                   check                   a toggled flag through a two-stage synchronizer,
                                                           or a reset through a reset synchronizer
rst_n, sync                        maximum delay of one    asynchronous inputs, each taken through a
                                   core period, no hold    two-stage synchronizer
                                   check
=================================  ======================  ================================================

The shift constraints hold the exceptions below.

=================================  ======================  ================================================
Paths                              Exception               Reason
=================================  ======================  ================================================
rst_n to every reset pin           no hold (removal)       rst_n is high through every shift and changes
                                   check                   only while the tester clocks are stopped
host_stall to the stall            false path              the register takes its scan input while
register's D pin                                           scan_enable is high
registers of clk_adc0, clk_adc1    no hold check           every flop takes its scan input while
and clk_spi to clk_core, and of                            scan_enable is high, so such a path ends at a D
clk_core to clk_spi                                        or macro pin that nothing captures, and the
                                                           functional constraints give it no hold check
=================================  ======================  ================================================

17. Releases
============

The releases are listed below.

=======  ==================================================================
Release  Change from the previous release
=======  ==================================================================
1.0      first release
1.1      counter clear of section 4.2 (Register map), added by an ECO on the
         release 1.0 layout
1.2      the function of release 1.1 in a new implementation with spare
         cells for metal-only changes, and the pinout, outline, clocks and
         limits of release 1.0
1.3      the function, pinout and spare plan of release 1.2, built by a flow
         that rebuilds the same layout from the same commit, with a diode at
         every pin of a net into a macro and the spare flops at leaf level of
         their clock trees; the base for metal-only changes
1.4      CONTROL bit 5 selects an offset-binary DAC code (sections 4.2 and
         6.2), added by a metal-only ECO on the release 1.3 layout that
         connects spare cells and changes no cell and no top metal
2.0      the function, pinout, outline and spare plan of release 1.4 in a
         new implementation that draws less power: register-group clock
         gates (section 13.5), SRAM read and write enables from the access
         (section 11) and a clock tree sized for slew at the slow corner
2.1      release 2.0 with a readout restart that never mixes two windows
         (sections 7.2 and 8.2), each coil scaled with the shift that
         stands at its transfer (section 9.2), and the DAC relation after
         a restart timed (sections 6.2, 16.3 and 16.4)
2.2      the function, pinout, outline, constraints and spare plan of
         release 2.1, laid out again with a clock tree that meets the
         clock slew limits of section 13.1 at every pin and with antenna
         diodes at every ratio within 10% of its limit
2.3      the function, pinout, outline, constraints and spare group of
         release 2.2, laid out again with 80 spare groups placed by an
         exact cover of each region (section 12.6), which take 1% to 2% of
         the standard-cell area
=======  ==================================================================

A release is its commit and the GDS that ``make signoff`` builds from it.
From release 1.3 on, the flow gives the same layout from the same commit in
any folder, so the GDS digest with record timestamps zeroed identifies the
masks. The digests of the releases are kept beside the run records, and a
metal-only change is made on a rebuild whose digest equals its base's.
