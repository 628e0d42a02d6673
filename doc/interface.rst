..
   =============================================================================
   interface.rst              Grackler-ECD ports, registers and request order
   =============================================================================

======================
Grackler-ECD interface
======================

1. Design
=========

Grackler-ECD receives 16 coil signals from two serial ADCs, drives a
four-tone excitation to a board DAC, and sends one 640-byte frame per window
to a host. Software controls it through the registers of an SPI slave. This
document gives what is seen at the pins and registers, and the outcome
wherever two requests meet on one address or resource. The arithmetic and the
cycle-level schedule behind it are in the Grackler-ECD specification, cited
by section number and title.

A core cycle is one period of clk. The core performs each SPI access in one
core cycle, within six core cycles of the spi_sclk edge that hands it over
(edge 48 for a write, edge 16 for a read). That cycle depends on the phase
between spi_sclk and clk, so a check must accept any of the six. A write
takes effect from the cycle after the one in which it is performed, unless
section 4 says otherwise.

2. Operation
============

2.1 Start-up
------------

Software brings the chip up in the order below, so that the host receives no
frame built from unloaded tables.

1. Hold rst_n low for at least 100 ns with clk running and spi_cs_n high.
2. Write CONTROL with frame_reset set (0x0000_0010).
3. Write the 1024 TABLE entries, then TONE_INC0 to 3, TONE_AMP0 to 3, WINDOW
   and TICK_OFFSET.
4. Raise sync, and wait at least (WINDOW + 2) x 26 core cycles (1.03 ms
   for any WINDOW), so that a window begun after sync has finished.
5. Write CONTROL with 0. The first frame sent is the last window that
   finished before this write (section 5.9).
6. To calibrate, place the support plate, write CAL_CONTROL with the tones,
   the scale shift and start (bit 8), and later with stop (bit 9). The new
   weights are in use once STATUS[1:0] reads 0. CAL_FAIL shows the coils
   that kept their old weights.

TICK_OFFSET is chosen so that SLIP_COUNT0 and SLIP_COUNT1 stay constant. A
later change repeats steps 2 to 5 (section 5.4).

For a board with the offset-binary DAC, software sets CONTROL bit 5 in
every CONTROL write of this order, writing 0x0000_0030 in step 2 and
0x0000_0020 in step 5, because each CONTROL write also writes bit 5
(section 5.13).

2.2 Frames
----------

Each complete window gives one frame of 160 words, sent as 640 bytes with
each word MSB first (specification, section 8.1, Frame contents). Counting
from the release of rst_n or frame_reset, every 640 bytes close a frame. A frame that is complete when the previous
one ends follows it with no idle host_clk edge, unless host_stall holds it. Inside a frame host_valid falls only in answer to host_stall,
because a frame is complete in the buffer before its first byte is sent.
With WINDOW at 100 the chip sends 40,000 frames a second, or 25.6 bytes per
us, and the host port can carry 52 bytes per us.

3. Pins
=======

3.1 Clock and control
---------------------

The clock and control pins are listed below.

===========  ===  ==============================================================
Pin          Dir  Function
===========  ===  ==============================================================
clk          in   Core clock, 104 MHz with a 50% duty cycle. The falling edge
                  launches host_data and host_valid.
rst_n        in   Chip reset, active low, asserted asynchronously. Minimum
                  length and release are in the specification, section 10 (Reset
                  lengths and port states).
sync         in   Asynchronous. Each rising edge gives one restart cycle after
                  its two-stage synchronizer, which restarts the sample timer,
                  the excitation and reference accumulators, the DAC divider and
                  the window count together (specification, section 5.2,
                  Capture and sample timer). sync must stay high and then low
                  for at least 20 ns each, so that the synchronizer sees every
                  edge.
test_mode    in   0 in functional mode, 1 in shift mode. Static.
scan_enable  in   0 in functional mode, 1 in shift mode. Static.
===========  ===  ==============================================================

The chip is specified in functional and shift mode only (specification,
section 3.3, Modes).

3.2 ADC ports
-------------

Each ADC port has the pins below, with N equal to 0 or 1. The receiver and
the capture into the core are described in the specification, section 5
(Sample path).

==============  ===  ==============================================================
Pin             Dir  Function
==============  ===  ==============================================================
adcN_clk        in   Bit clock of ADC N, 64 MHz, frequency-locked to clk at 64 :
                     104 with unknown phase.
adcN_frame      in   Sampled on rising adcN_clk. Every bit sampled high starts a
                     new sample and discards the partial bits. After the 16th bit
                     the receiver ignores the data until the next bit sampled with
                     adcN_frame high.
adcN_data[7:0]  in   Sampled on rising adcN_clk. Bit n carries channel n, MSB
                     first. Channel n of ADC 0 is coil n, and channel n of ADC 1 is
                     coil 8 + n.
==============  ===  ==============================================================

3.3 SPI port
------------

The SPI port has the pins below. Command, write and read sequences are given
in the specification, section 4.1 (Transfers). A transfer cut short by
spi_cs_n before edge 48 writes nothing. A read cut short after edge 16 has no
effect either, because no register changes when it is read, and spi_miso is
low after it. spi_sclk above 10 MHz is not supported, since the read data
must reach the transmit register by edge 24.

========  ===  ==============================================================
Pin       Dir  Function
========  ===  ==============================================================
spi_sclk  in   SPI clock, mode 0, up to 10 MHz. Only rising edges are used.
spi_cs_n  in   Select, active low. High clears the bit counter, the receive
               shift register and the transmit register at once. It must stay
               high for at least one spi_sclk period between transfers, and
               must be high when rst_n rises.
spi_mosi  in   Command, address and write data, MSB first, sampled on rising
               spi_sclk.
spi_miso  out  Read data, changed just after the rising edge that ends the
               previous bit. Low at every other time.
========  ===  ==============================================================

3.4 DAC port
------------

The DAC port has the pins below. The mixer arithmetic and the sample timing
are given in the specification, section 6.2 (Excitation and DAC).

==============  ===  ==============================================================
Pin             Dir  Function
==============  ===  ==============================================================
dac_clk         out  clk / 8, high while the DAC divider is 0 to 3.
dac_data[13:0]  out  Excitation sample, two's complement, or offset binary while
                     CONTROL bit 5 is set (section 5.13). It changes only in the
                     core cycle after a rising dac_clk edge, and the DAC takes it
                     at the next rising edge.
==============  ===  ==============================================================

3.5 Host port
-------------

The host port has the pins below. The stall timing is given in the
specification, section 8.3 (Host port).

==============  ===  ==============================================================
Pin             Dir  Function
==============  ===  ==============================================================
host_clk        out  clk / 2, raised by a rising clk edge. It runs from the release
                     of rst_n, and also while frame_reset is set.
host_data[7:0]  out  Frame byte. It changes only on the falling clk edge that
                     follows a rising host_clk edge, and is 0 whenever
                     host_valid is low.
host_valid      out  High while host_data holds a byte. It changes only where
                     host_data may change. Every rising host_clk edge with
                     host_valid high transfers one byte.
host_stall      in   Pause request, sampled at the rising host_clk edge that
                     follows the one it answers.
==============  ===  ==============================================================

3.6 Timing at the pins
----------------------

In functional mode the signals change at the pins within the windows below.
Each output holds its value until at least the rising edge at which it is
taken. In shift mode every input may change from 0 to 16 ns after the rising
edge of its chain's clock, and every output is settled 16 ns before the next
one. The derivations are in the specification, section 16 (Timing budgets).

=====================  ========================================  ===========
Pins                   Changes                                   Relative to
=====================  ========================================  ===========
adcN_data, adcN_frame  0 to 6.25 ns after a rising edge          adcN_clk
spi_mosi, spi_cs_n     0 to 40% of the period after a rising     spi_sclk
                       edge (40 ns at 10 MHz)
spi_miso               after a rising edge, and settled 40% of   spi_sclk
                       the period before the next one
dac_data               after a rising edge, and settled 34.61    dac_clk
                       ns before the next one
host_data, host_valid  after a rising edge, and settled 9.615    host_clk
                       ns before the next one
host_stall             0 to 9.615 ns after a rising edge         host_clk
=====================  ========================================  ===========

Every port's state while the logic behind it is held in reset is given in
the specification, section 10.3 (Port states).

4. Registers
============

4.1 Access
----------

Registers are 32 bits wide at 15-bit word addresses. Their fields and reset
values are listed in the specification, section 4.2 (Register map). A read
returns the whole register as it stands in the cycle in which the core
performs the read. Reads of unmapped and write-only addresses return 0.
Writes to read-only and unmapped addresses are ignored, and writes to unused
bits are ignored. The exception is a write to SLIP_COUNT0, SLIP_COUNT1,
DROP_COUNT or FRAME_COUNT, which clears that counter.

4.2 Write effect and clearing
-----------------------------

Writes take effect, and registers are cleared besides rst_n, as the table
below gives.

=============  ==============  ========================================  ========================
Address        Name            Write                                     Also cleared by
=============  ==============  ========================================  ========================
0x0000         ID              ignored
0x0001         CONTROL         in the next cycle (section 5.9), bit 5
                               at the next DAC load (section 5.13)
0x0002         WINDOW          at the first tick of the next window
                               (section 5.3)
0x0003         TICK_OFFSET     in the next cycle (section 5.4)
0x0004-7       TONE_INC0-3     excitation at the next DAC step,
                               reference at the next tick (section 5.2)
0x0008-B       TONE_AMP0-3     in the next cycle (section 5.2)
0x000C         CAL_CONTROL     start and stop in the next cycle, the
                               other fields at the next start taken
0x000D         CAL_MIN_A       at the next start taken
0x0010         STATUS          ignored                                   cal_reset
0x0011         SLIP_COUNT0     any value clears it (section 5.12)        held while ADC 0 is held
0x0012         SLIP_COUNT1     any value clears it (section 5.12)        held while ADC 1 is held
0x0013         DROP_COUNT      any value clears it (section 5.12)        frame_reset
0x0014         FRAME_COUNT     any value clears it (section 5.12)        frame_reset
0x0015         CAL_FAIL        a one clears the bit in the next cycle    cal_reset
0x0016         CAL_FAIL_COUNT  ignored                                   cal_reset
0x0017         CAL_VALID       ignored                                   cal_reset
0x0018         CAL_ACTIVE      ignored                                   cal_reset
0x0019         CAL_WINDOWS     ignored                                   cal_reset
0x4000-0x43FF  TABLE           both tables in one cycle, within six
                               cycles (section 5.1)
=============  ==============  ========================================  ========================

In release 1.0 the four counters are read-only and a write to them is
ignored. ID is the same in every release, so software tells release 1.0
apart by writing a counter and reading it back (specification, section 4.2,
Register map).

Releases before 1.4 do not have CONTROL bit 5. It is unused there and
reads 0, so software tells them apart by writing CONTROL with bit 5 set and
reading it back. Releases before 1.4 return it clear, and release 1.4 and
later return it set (specification, section 4.2).

4.3 Field rules
---------------

A range check applies to the field alone. WINDOW compares bits [12:0],
TICK_OFFSET bits [4:0] and the scale shift of CAL_CONTROL bits [7:4], each as
an unsigned number, after the bits above the field are dropped. A value
outside the range stores the nearer end, and a read returns the stored value.
For example, 0x2000 written to WINDOW stores 100. WINDOW reads back the
stored value even while the window in progress still uses the previous one.
CAL_CONTROL reads back its tone and scale fields as last written, which can
differ from those in use until the next start is taken (specification,
section 9.1, Operation).

STATUS[0] is the engine's accumulating bit and STATUS[1] its solving bit
(specification, section 9.1, Operation). STATUS[2] is set while any CAL_FAIL
bit is set. Bits 8 and 9 of CAL_CONTROL read as 0.

5. Requests that meet
=====================

5.1 Table writes against table reads
------------------------------------

A TABLE write is granted in a cycle in which neither table has a reference
or excitation read, and no read is granted in that cycle. Both tables take
the same entry (specification, section 6.4, Table schedule and reference
pipeline). The wait given there puts the grant within six cycles after the
core performs the write. Reference and excitation reads keep their timing,
so dac_data and the references are not delayed. A read granted before the
write cycle returns the old entry and a read granted after it the new entry,
in both tables alike.

While the tables are loaded with the tones running, DAC samples and
references mix old and new entries, and the frames built meanwhile are not
defined. The start-up order of section 2.1 keeps them from the host.

5.2 Register writes against running units
-----------------------------------------

A register write is performed in one cycle with all 32 bits, and its
outcome while the unit runs is as the table below gives.

==========================  ======================================================================
Register                    Outcome of a write while the unit runs
==========================  ======================================================================
CONTROL                     Each bit set holds its group from the next cycle, with the outcomes of
                            section 5.9. Bits set in one write act in the same cycle. Bit 5
                            changes the DAC code at the next load, as section 5.13 gives.
TONE_INCn                   The excitation takes the new increment at the next DAC step and the
                            reference at the next tick. The two then keep a fixed phase offset
                            from each other until the next sync, so software issues sync after it
                            and calibrates again.
TONE_AMPn                   Each DAC sample takes the amplitude at the start of its own step
                            (specification, section 6.2, Excitation and DAC), so every sample
                            whose step starts after the write uses the new one.
CAL_CONTROL, CAL_MIN_A      The tone selections, scale shift and CAL_MIN_A of a running
                            accumulation or solve do not change. The new values are taken at the
                            next start.
SLIP_COUNTn, DROP_COUNT,    The counter is cleared while it counts, with the outcomes of section
FRAME_COUNT                 5.12.
WINDOW, TICK_OFFSET, TABLE  Sections 5.3, 5.4 and 5.1.
==========================  ======================================================================

5.3 Window change while running
-------------------------------

A window takes its length from WINDOW as it stands in the cycle of its first
tick. A write during a window changes only later windows, including a window
that restarts after sync or after the release of demod_reset. Every window
length from 100 to 4096 is read out and sent.

5.4 Tick offset change while running
------------------------------------

A TICK_OFFSET write moves the tick from the next cycle on. The interval
between the last tick at the old offset and the first at the new one is then
1 to 51 core cycles instead of 26, depending on where the write falls, and
the reference accumulators gain or lose one step against the excitation. An
early tick also restarts the lane schedule and the reference schedule. The
four reference phases share one adder in a rotating ring, so they can then
end up exchanged among the tones, and they stay so until the next sync. The
sums are not defined from the window that holds the interval until the next
sync. Software therefore writes TICK_OFFSET with frame_reset set and raises
sync before it clears frame_reset, as in section 2.1.

5.5 sync while running
----------------------

sync restarts the timer, the accumulators, the DAC divider and the window
count in one cycle. The window in progress is cut short, and so is a window
whose last tick came 1 to 18 cycles before the restart cycle (specification,
section 7.2, Windows and readout). A window cut short is not read out, not
counted as a drop and not seen by the calibration engine. Lane steps already
issued finish, and the rest of that tick's schedule is not made. The readout
of a finished window and the frames in the buffer go on and are sent.

The DAC divider restarts at 0 whatever its value, so one dac_clk high phase
can last up to eight core cycles, or one low phase can be as short as one
core cycle. The DAC then takes dac_data at least four core cycles after it
last changed, and the chip meets the DAC's setup time at that relation
(specification, section 16.3, Margins). dac_data holds 0 for one DAC period after each restart
(specification, section 6.2, Excitation and DAC), so the DAC takes one zero
sample at each sync and then sample 0.

5.6 Calibration start, stop and solve
-------------------------------------

Starts, stops, the end of an accumulation and the solve follow the
specification, sections 9.4 (Start, stop and windows) to 9.6 (Weight sets),
including a start and a stop in one write, a start during a solve, a stop
with no accumulation running and a CAL_FAIL write in the cycle in which the
bit is set. Windows that the engine does not see are neither accumulated nor
counted in CAL_WINDOWS. A frame discarded by demod_reset or frame_reset after
some of its coils reached the engine leaves those coils' terms in the
moments, and its coil 0, if accumulated, in CAL_WINDOWS.

5.7 Host stall at any byte
--------------------------

The stall rule of the specification, section 8.3 (Host port), holds at every
byte, whether it is inside a word, between words, at a frame boundary, or
while host_valid is low. Once the host raises host_stall, at most one more
byte is transferred. No byte is lost or sent twice, so the host's byte count
stays aligned with the frames. A stall held for long fills the three slots,
and later windows are dropped as section 5.8 gives. host_stall is ignored
while rst_n or frame_reset holds the host port.

5.8 Frame slots and readout
---------------------------

The frame buffer holds three slots, which are taken and freed as the
specification, section 8.2 (Frame buffer), gives. The outcomes are as the
table below gives.

+--------------------------------+--------------------------------------------------------------+
| Case                           | Outcome                                                      |
+================================+==============================================================+
| A free slot exists when the    | The window is stored, sent whole after the slots completed   |
| readout of a window starts     | before it, and counted in FRAME_COUNT when its 160th word is |
|                                | written.                                                     |
+--------------------------------+--------------------------------------------------------------+
| No slot is free when the       | The window is dropped whole and counted in DROP_COUNT. A     |
| readout starts                 | slot that becomes free during its readout is not used for    |
|                                | it. The calibration engine does not see the window.          |
+--------------------------------+--------------------------------------------------------------+
| cal_reset is set when the      | The window is dropped and counted as above, because the      |
| readout starts                 | engine takes no coil while it is held.                       |
+--------------------------------+--------------------------------------------------------------+
| The readout restarts at step 0 | The frame being filled is discarded and counted as one drop. |
| while a frame is being filled, | The newer window then looks for a slot as in the rows above. |
| because a newer window has     |                                                              |
| finished                       |                                                              |
+--------------------------------+--------------------------------------------------------------+

5.9 Unit reset against a transfer in progress
---------------------------------------------

A unit reset meets the transfers below with the outcomes given. SPI
transfers, the register file and the DAC port are never affected by a unit
reset. When a unit reset takes effect in the cycle in which a frame
completes, the reset wins and the frame is treated as unfinished. The
minimum lengths and the port states are given in the specification, section
10 (Reset lengths and port states).

+--------------+------------------------+----------------------------------------------------------+
| Reset        | Transfer in progress   | Outcome                                                  |
+==============+========================+==========================================================+
| adcN_reset   | word being received,   | Discarded. From the cycle after adcN_reset is set, the   |
|              | or crossing to the     | capture register of ADC N reads 0 while it is held and   |
|              | core                   | until its first new word. The lanes use 0 for its coils, |
|              |                        | the schedule runs, frames are still built and            |
|              |                        | SLIP_COUNTn is held, though a write still clears it      |
|              |                        | (section 5.12). Ticks after the core side is released    |
|              |                        | count slips by the rule of the specification, section    |
|              |                        | 5.2, so each tick before the first new word adds one.    |
+--------------+------------------------+----------------------------------------------------------+
| demod_reset  | window being           | Discarded and not read out. No drop is counted.          |
|              | accumulated, or        | frame_builder, when idle, takes a finished window's      |
|              | finished and not yet   | readout at the end of the 24th cycle after the window's  |
|              | taken by frame_builder | last tick, so demod_reset in effect by that cycle        |
|              |                        | discards the window in this way.                         |
+--------------+------------------------+----------------------------------------------------------+
|              | frame being filled, or | The slot is discarded and one drop is counted            |
|              | waiting for residuals  | (specification, section 3.2). A finished window is in    |
|              |                        | this state from the 25th cycle after its last tick.      |
|              |                        | Complete slots are still sent.                           |
+--------------+------------------------+----------------------------------------------------------+
| cal_reset    | accumulation or solve  | Ended, with the engine state cleared (specification,     |
|              |                        | section 9.9).                                            |
+--------------+------------------------+----------------------------------------------------------+
|              | frame being filled, or | The slot is discarded and one drop is counted. While     |
|              | waiting for residuals  | cal_reset stays set, section 5.8 applies.                |
+--------------+------------------------+----------------------------------------------------------+
| frame_reset  | byte on the host pins  | The byte on the pins when frame_reset takes effect can   |
|              |                        | still be taken at the next rising host_clk edge, so no   |
|              |                        | byte is cut short. host_valid then stays low.            |
+--------------+------------------------+----------------------------------------------------------+
|              | frames in the buffer   | Discarded and not counted. DROP_COUNT and FRAME_COUNT    |
|              |                        | read 0 while frame_reset is set.                         |
+--------------+------------------------+----------------------------------------------------------+
|              | readout of a window    | No readout step is acknowledged while frame_reset is     |
|              |                        | set, so the lanes hold the readout. After the release, a |
|              |                        | readout past step 0 is drained, neither stored nor       |
|              |                        | counted, and not seen by the calibration engine. A       |
|              |                        | readout at step 0 is taken as a new window (section      |
|              |                        | 5.8). It is that of the last window finished before the  |
|              |                        | release, and earlier windows that finished while         |
|              |                        | frame_reset was set are lost without being counted.      |
+--------------+------------------------+----------------------------------------------------------+
|              | coil inside the        | The engine finishes it and its result is not used. Terms |
|              | calibration engine     | it added to the moments stay there.                      |
+--------------+------------------------+----------------------------------------------------------+
| rst_n        | any                    | Everything is cleared at once. Outputs take their reset  |
|              |                        | states without waiting for a clock edge, so a host byte  |
|              |                        | or a DAC sample can be cut short.                        |
+--------------+------------------------+----------------------------------------------------------+

5.10 Counter reads while counting
---------------------------------

A read copies the whole 32-bit counter in one cycle, so it is never torn. An
increment in the cycle of the read may or may not be included, and since
that cycle is any of six (section 1), the order of a read and a nearby
increment is free. A counter read while its clearing reset is set returns 0,
and SLIP_COUNTn read while ADC N is held returns the held value.

A read performed in the first cycle after a write clears the counter returns
0, whatever events fall in the cycle before, of or after the write. Through
the SPI port the earliest read after a write is performed one SPI transfer
later, and it returns the events counted from the cycle of the write on.
SLIP_COUNTn cleared while ADC N is held reads 0 until the first slip counted
after the release.

5.11 ADC words against the tick
-------------------------------

Which tick a word belongs to is given in the specification, section 5.2
(Capture and sample timer). When two words arrive for one tick, the lanes
take the later one and a slip is counted. When no word arrives, the lanes
take the previous word again and a slip is counted.

5.12 Counter clear against counting and resets
----------------------------------------------

A write of any value to SLIP_COUNT0, SLIP_COUNT1, DROP_COUNT or FRAME_COUNT
clears that counter and nothing else, at the edge that ends cycle t, the
cycle in which the core performs the write. An event counted in cycle e is
added at the edge that ends cycle e+1 (specification, section 4.2, Register
map). The clear meets events, resets and reads with the outcomes below.

+-----------------------------+----------------------------------------------------------------+
| Case                        | Outcome                                                        |
+=============================+================================================================+
| Event in cycle t-1          | Not counted. It would be added at the edge that ends cycle t,  |
|                             | and the clear has priority.                                    |
+-----------------------------+----------------------------------------------------------------+
| Event in cycle t            | Counted. The counter reads 0 in cycle t+1 and 1 from t+2.      |
+-----------------------------+----------------------------------------------------------------+
| Event in cycle t+1          | Counted. The counter reads 0 in cycles t+1 and t+2, and 1 from |
|                             | t+3.                                                           |
+-----------------------------+----------------------------------------------------------------+
| frame_reset set             | DROP_COUNT and FRAME_COUNT read 0 and count nothing, and the   |
|                             | write has no further effect. A write to SLIP_COUNTn clears it, |
|                             | because frame_reset does not act on it.                        |
+-----------------------------+----------------------------------------------------------------+
| frame_reset set or released | Never in cycle t-1, t or t+1, because frame_reset changes only |
|                             | by a CONTROL write and two writes are at least one SPI         |
|                             | transfer apart (over 400 core cycles at 10 MHz). The counter   |
|                             | holds what the two writes give in their order.                 |
+-----------------------------+----------------------------------------------------------------+
| rst_n low                   | No write is performed, and a write cut by rst_n is not         |
|                             | performed. rst_n clears the counters.                          |
+-----------------------------+----------------------------------------------------------------+
| rst_n released              | Never in cycle t-1, t or t+1, because the first write after    |
|                             | rst_n rises is performed only after a complete SPI transfer.   |
+-----------------------------+----------------------------------------------------------------+
| ADC n held                  | SLIP_COUNTn is cleared and reads 0 until the first slip        |
|                             | counted after the release.                                     |
+-----------------------------+----------------------------------------------------------------+
| Start of the ADC n hold     | Never in cycle t-1, t or t+1, because adcN_reset is set only   |
|                             | by a CONTROL write. A slip found at the tick just before the   |
|                             | hold is still counted, unless the write of SLIP_COUNTn is      |
|                             | performed in the cycle after that tick (first row).            |
+-----------------------------+----------------------------------------------------------------+
| End of the ADC n hold       | Never in cycle t-1, t or t+1. The core side is released nine   |
|                             | cycles after the CONTROL write that clears adcN_reset, eight   |
|                             | after the bit clears, far less than the distance between two   |
|                             | writes.                                                        |
+-----------------------------+----------------------------------------------------------------+
| Read performed in cycle t+1 | Returns 0, whatever events fall in cycles t-1 to t+1.          |
+-----------------------------+----------------------------------------------------------------+

5.13 DAC code change against the DAC steps
------------------------------------------

CONTROL bit 5 selects the code on dac_data, two's complement while it is 0
and offset binary while it is 1. Offset binary inverts bit 13 of every
value, so zero is 0x2000, and so is the zero that dac_data holds after a
restart while the bit is set. The DAC output register applies the bit as it
loads, at the edge that ends the first cycle of a step, one core cycle after
dac_clk rises (specification, section 6.2, Excitation and DAC). dac_data
therefore changes at no other edge when the bit changes.

CONTROL reads the new bit from the cycle after the core performs the write.
Cycles of a step are counted from 0, the cycle in which the DAC divider is
0, and step ``n + 1`` loads sample ``n``. The outcomes of a write are as the
table below gives.

+-----------------------------+----------------------------------------------------------------+
| Write performed in          | Outcome                                                        |
+=============================+================================================================+
| Cycle 0 of step n           | The load of step n, at the end of the same cycle, keeps the    |
|                             | old code. Sample n, loaded at step n+1, is the first in the    |
|                             | new code and is taken by the DAC at step n+2.                  |
+-----------------------------+----------------------------------------------------------------+
| Cycles 1 to 7 of step n     | As for cycle 0. Sample n is the first in the new code.         |
+-----------------------------+----------------------------------------------------------------+
| The restart cycle of a sync | The zero loaded at step 0 is already in the new code, so the   |
|                             | DAC takes 0x2000 or 0 at the rising edge of step 1.            |
+-----------------------------+----------------------------------------------------------------+
| Cycle 0 of step 0 after a   | The zero keeps the old code, and sample 0 is the first in the  |
| restart                     | new code.                                                      |
+-----------------------------+----------------------------------------------------------------+
| Any cycle, with a unit bit  | The unit reset does not act on bit 5 or on the DAC port. Bit 5 |
| set or cleared in the same  | takes the written value, with the outcomes above.              |
| write                       |                                                                |
+-----------------------------+----------------------------------------------------------------+
| rst_n low                   | Bit 5 and dac_data are cleared at once, and a write cut by     |
|                             | rst_n is not performed.                                        |
+-----------------------------+----------------------------------------------------------------+
