..
   =============================================================================
   31_power_breakdown.rst     Where release 1.4's power goes
   =============================================================================

=============================================
Run 31: release 1.4's power by kind and unit
=============================================

1. Run
======

Release 1.4 draws 104.156 mW at the typical corner on the bench workload,
as run 29's sign-off measured it (commit 2443f2a). This run divides that
figure among the chip's kinds of cell, units, clock levels, registers,
macros and pads, and lists the measures that a power-recovery release
could take. Nothing of the design or the flow was changed.

``make power-breakdown`` read run 29's sign-off folder of release 1.4
(``build/signoff/grackler_eco2``): the power run's instance table
(``power/instances.tsv``), the grouping and clocks of its timer session
(``power/clocks.log``), the port loads (``power/ports.sdc``), the macro
Liberty files beside them, the activity of every pin
(``activity/activity.tcl``) and the bench's log (``activity/run.log``). The
connectivity came from release 1.4's final database
(``build/eco2/grackler/11_final.odb``), dumped by
``scripts/power_netlist.tcl``. The command was the one below. The same
generator, given ``--tables``, wrote the copy of its tables that is
committed as ``runs/31_power_tables.rst``.

.. code-block:: text

   make power-breakdown POWER_RUN="run 29, commit 2443f2a" \
       POWER_SIGNOFF_DIR=<run 29's build/signoff/grackler_eco2> \
       POWER_DB=<run 29's build/eco2/grackler/11_final.odb>

The generator checks that the database and the instance table hold the
same 199,473 instances with the same cells, that the table adds up to
sign-off's total, that its own grouping of sign-off's five groups gives
sign-off's five figures, that every instance lands in exactly one row of
each table and that every table adds up to 104.156 mW within 0.01 mW. It
stops on the first that fails. ``make power-breakdown-bad-input`` gives it
three copies of the sign-off folder made by
``tests/cases/power_breakdown/bad_table.py``, and each failed as it should:

.. code-block:: text

   power_breakdown: FAIL, the database has 1 instance without a row in build/power/bad_inputs/drop/power/instances.tsv, for example u_clock_root
   power_breakdown: FAIL, build/power/bad_inputs/garble/power/instances.tsv line 32152 holds a power that is not a number
   power_breakdown: FAIL, the table of instances adds up to 105.156 mW, not sign-off's 104.156 mW

Run 30 rebuilt release 1.4 from 2443f2a, and its sign-off power run wrote
an instance table and an activity file equal byte for byte to run 29's.
``make power-breakdown`` on run 30's sign-off folder and database, which
are its default inputs once ``make releases-1.4`` has run, wrote the same
tables again.

From a clean clone with an empty build folder, ``make power-breakdown``
took 29 s on these inputs, of which 14 s were the tables and the rest the
database dump, and ``make power-breakdown-bad-input``, which runs it
first, 41 s.

Sign-off counts the activity over the whole bench run, from 0 to
894,884 ns, at the typical corner with the extracted parasitics, and
leaves glitches out. Every figure below is that run's unless it is marked
as an estimate or as a trial.

2. Power by kind
================

The clock network is every buffer, inverter, delay cell and clock gate
between a clock pad and the register and SRAM clock pins, found by tracing
the database. Leakage is taken out of every kind into a row of its own.

=============  =========  ========  =========  =======  =====
Kind           Instances  Internal  Switching  Power    %
=============  =========  ========  =========  =======  =====
clock network      1,593    13.584      7.501   21.085   20.2
register           6,186    18.976      1.180   20.157   19.4
combinational    191,295     2.223      4.670    6.892    6.6
macro                 12    34.648      0.084   34.732   33.3
pad                  387     5.763     15.513   21.276   20.4
leakage          199,473                         0.014    0.0
total            199,473    75.194     28.949  104.156  100.0
=============  =========  ========  =========  =======  =====

Sign-off groups the instances by the timer's registers, by the output pins
that carry a clock, and by the LEF class of macros and pads, and its
figures include leakage. Each kind here holds exactly the instances of one
sign-off group, so with leakage added back the kinds give sign-off's
figures: clock 21.087, sequential 20.161, combinational 6.898, macro
34.735 and pad 21.276 mW. The registers that make host_clk and dac_clk
(``u_core.u_host.host_clk_q`` and ``u_core.u_dac.dac_clk_q``) are
registers in both, since the generated clocks are defined at the pads.

3. Power by unit
================

A cell belongs to the unit of the RTL instance in its name. Synthesis
flattens the design and names only the registers, so the logic without
hierarchy and the flow's fanout, repair, hold and slew buffers and antenna
diodes take the unit that holds most of their nearest loads, found net by
net towards the registers, and else the unit of their drivers. A clock or
reset tree cell belongs to a unit when every register and SRAM clock pin
below it does (a gated tree, a leaf that serves one unit), and to the
trees otherwise. The frame buffer macro sits in the host port.

===========================  =========  ======  =========  =====  ======  ======  =======
Unit                         Instances  Clock   Registers  Logic  Macros  Pads    Total
===========================  =========  ======  =========  =====  ======  ======  =======
lane 0                           2,875   0.826      1.141  0.644   3.962            6.574
lane 1                           2,798   1.129      1.147  0.683   3.960            6.920
lane 2                           2,843   0.885      1.136  0.650   3.969            6.642
lane 3                           2,802   0.748      1.109  0.573   3.962            6.393
lane 4                           2,825   1.060      1.142  0.668   3.956            6.827
lane 5                           2,802   0.904      1.123  0.632   3.966            6.625
lane 6                           2,842   1.351      1.173  0.768   3.959            7.251
lane 7                           2,825   0.822      1.125  0.643   3.957            6.549
tone unit                        6,862   0.728      1.914  0.871   2.280            5.795
sequencer                          381   0.086      0.382  0.016                    0.484
sample capture                   1,800   1.044      1.343  0.088                    2.475
calibration engine              13,169   0.983      1.715  0.400   0.175            3.275
frame builder                    2,277   0.561      1.371  0.056                    1.988
register file and SPI slave      2,466   0.258      1.526  0.001                    1.786
DAC and host ports               1,207   0.246      0.648  0.101   0.585            1.580
ADC receivers                    1,607   1.041      1.740  0.093                    2.875
core sync and scan ends             42              0.014  0.008                    0.021
reset and clock trees              600   7.512      0.020  0.000                    7.533
spare cells                      1,434   0.901      0.386  0.000                    1.288
pad ring                           396                     0.000          21.276   21.276
fill, decap and tap cells      144,620                                              0.000
total                          199,473  21.085     20.157  6.892  34.732  21.276  104.156
===========================  =========  ======  =========  =====  ======  ======  =======

The totals include 0.014 mW of leakage, which the generated tables give in
a column of their own. The eight lanes draw 53.8 mW, 52% of the chip, and
31.7 mW of that is their sum macros. Lanes 1, 4 and 6, whose lane gate
has a clone that drives 25 to 82 registers in a second channel (flow
description, section 7.2), draw 0.15 to 0.6 mW more clock power than the
other lanes, likely for the clone's tree of its own.

4. Clock network
================

Each clock cell is counted under the level that the flow built it at
(flow description, section 7). A leaf buffer drives register or SRAM clock
pins, a tree buffer only other clock cells. A net's power is in its
driver's switching power, and the register clock pins' own internal power
is in the registers.

==================  =====  ===================  =====  ========  =========  ======
Level               Cells  Masters              Loads  Internal  Switching  Power
==================  =====  ===================  =====  ========  =========  ======
trunk                   7  buf_16                 1.4     0.107      0.088   0.195
branches                4  buf_16                 6.5     0.063      0.120   0.183
taps                   16  buf_16                 7.5     0.242      0.195   0.438
balance chains        100  buf_2                  1.0     0.201      0.127   0.328
split buffers           4  buf_16                 8.0     0.053      0.088   0.141
tree buffers           76  buf_16                 5.3     1.171      1.413   2.584
leaf buffers          299  buf_16                 6.3     4.491      1.659   6.150
far-sink buffers        7  buf_4                  1.0     0.024      0.004   0.028
spare flop leaves      43  buf_16                 1.0     0.645      0.213   0.858
inverters               1  inv_1                  1.0     0.000      0.004   0.004
clock gates            36  slgcp_1                1.0     0.099      0.071   0.170
gated tree buffers    168  buf_16                 4.1     1.324      1.259   2.583
gated leaf buffers    603  buf_16                 5.9     4.128      1.662   5.792
adc0 tree              54  buf_16                 5.9     0.502      0.277   0.780
adc1 tree              52  buf_16                 6.2     0.484      0.293   0.777
spi tree              123  69 buf_4, 54 buf_16    2.2     0.050      0.028   0.078
total               1,593                                13.584      7.501  21.087
==================  =====  ===================  =====  ========  =========  ======

Loads is the mean number of pins on a cell's output. Every buffer that the
tree builder placed is an sg13g2_buf_16 (run 29's clock tree log: "Sink
buffer is sg13g2_buf_16"), and the 945 leaf buffers of clk_core alone draw
12.8 mW. Their clusters hold 6.3 pins (gated 5.9) on average against the
limit of 8, which is also the library's fanout limit.

The clock pins are counted by clock below. A register whose data, scan
and output pins never toggle draws 43.3 fJ of internal power per clock
cycle (the median of 782 such registers in sign-off's table), and the last
column applies that energy to every register clock edge, an estimate.

=========  ===========  ======  =============  =====  =========  ====================
Clock      Clock cells  Power   Register pins  Gated  SRAM pins  Register pins, est.
=========  ===========  ======  =============  =====  =========  ====================
clk_core         1,364  19.452          5,496  3,559         21                16.480
clk_adc0            54   0.780            268      0          0                 0.742
clk_adc1            52   0.777            270      0          0                 0.748
clk_spi            123   0.078            152      0          0                 0.032
=========  ===========  ======  =============  =====  =========  ====================

host_clk and dac_clk are made by two registers and an inverter in clk_core
(0.021 mW) and leave through their pads, which draw 9.829 mW with their
board load. The 36 clock gates are open for the shares of clk_core cycles
below, from the duty of their GATE pins.

======================================  ======  ====================  =========
Gates                                   Open %  Registers below each  Each unit
======================================  ======  ====================  =========
lane gate (u_gate, 13 with clones)        84.6  215 per lane          8 lanes
lane reference gate (u_reference_gate)    15.4  32                    8 lanes
lane coil gate (u_coil_gate)               3.9  32                    8 lanes
calibration gate, 4 parts                 19.1  225 or 226            calibration engine
tone reference gate                       15.4  136                   tone unit
tone step gate                            12.5  192                   tone unit
tone increment gate                        3.9  96                    tone unit
======================================  ======  ====================  =========

5. Registers and their clock edges
==================================

Edges are the rising edges that reach a register's clock pin, from the
pin's toggle count, and edges per cycle are counted against the register's
own clock. A toggle of Q counts a changed value, so Q toggles per edge is a
lower bound on the share of edges that load a new value. A register that
loads the value it already holds is not seen.

===========================  =========  =====  =========  =========  =========  =========  ==========
Unit                         Registers  Gated  Edges (M)  Per cycle  Q toggles      Power  Clock pins
                                                                      per edge                 (est.)
===========================  =========  =====  =========  =========  =========  =========  ==========
lane (each)                        279    279      17.51      0.674   mean 28%  mean 1.14       0.846
tone unit                          778    424      37.48      0.518     11.20%      1.915       1.812
sequencer                           80      0       7.45      1.000     10.67%      0.382       0.360
sample capture                     348      0      32.39      1.000      2.11%      1.343       1.566
calibration engine               1,118    903      36.06      0.347      3.96%      1.715       1.743
frame builder                      353      0      32.85      1.000      0.69%      1.371       1.588
register file and SPI slave        495      0      32.67      1.000      0.11%      1.526       1.579
DAC and host ports                 161      0      14.98      1.000      6.19%      0.648       0.724
ADC receivers                      526      0      30.13      1.000     24.05%      1.741       1.456
spare cells                         86      0       7.63      1.000      0.00%      0.387       0.369
total                            6,186  3,559     372.40      0.704     14.87%     20.161      18.001
===========================  =========  =====  =========  =========  =========  =========  ==========

The total includes the 9 registers of the sync input, the scan chain ends
and the reset synchronizers. Of the 20.2 mW of register power, an
estimated 18.0 mW is drawn by clock
pins. The register file, the frame builder and the sample capture take a
clock edge in every cycle and change fewer than one bit in forty at an
edge, the register file and SPI slave one in about 900.

The generated tables also list each register group, the registers that
share one RTL name and a load enable, with what a gate on its own enable
would save. The saving of a removed edge is taken as 43.3 fJ for the clock
pin and 33.8 fJ for the pin's share of a leaf buffer (the leaf buffers'
mean power per driven pin and cycle), less 2.1 uW for each new gate (the
mean of the chip's gates that are open under 10% of the time). Loads per
edge come from the duty of the enable where a MUX2 feeds Q back to D, which
is exact, and from Q toggles elsewhere, which makes that saving an upper
bound. The largest groups are below.

==========================  ===========================  =====  ==========  ===============  ============
Register group              Unit                         Flops  Gate        Loads per edge   Saving, est.
==========================  ===========================  =====  ==========  ===============  ============
u_regs.tone_inc             register file and SPI slave    128  none        at least 0.00%   1.024
u_capture.adcs[1].sample_q  sample capture                 128  none        at least 1.90%   1.005
u_capture.adcs[0].sample_q  sample capture                 128  none        at least 1.97%   1.004
u_adc0.hold_word            ADC receivers                  128  none        6.25%            0.590
u_adc1.hold_word            ADC receivers                  128  none        6.25%            0.590
u_regs.tone_amp             register file and SPI slave     64  none        at least 0.00%   0.511
u_tone.tone_sine_q          tone unit                       64  none        12.50%           0.447
lanes[n].u_lane.readout_q   each lane                       32  lane gate   0.69%            0.216
==========================  ===========================  =====  ==========  ===============  ============

Summed by unit, the groups behind no gate would save 11.19 mW, of which
2.19 mW rest on an enable's duty, and the groups behind a gate that opens
more often than their own enable 2.66 mW (1.73 mW in the lanes' readout
registers, 0.93 mW in the calibration engine).

6. SRAM macros
==============

A tick is the 26 core cycles of one sample of every coil (specification,
section 5.2). Accesses per tick are the duty of a port's MEN pin times 26.
The access power applies each clock pin state's Liberty energy to the duty
of the enables, and idle power is what the clock edges of the cycles
without an access draw with WEN and REN as they are. Every port makes the
accesses that the specification asks for (sections 6.4, 7.1, 8.2 and 9).

=====================  ====  =================  ======================================  ===============  ======  =====  =====
Macro                  Port  Accesses per tick  Function needs per tick                 Enables tied     Access  Idle   Macro
=====================  ====  =================  ======================================  ===============  ======  =====  =====
lane sums (each)       A                 16.15  16 reads, 16 per window for readout     REN high         1.680   0.012  3.96
                       B                 16.00  16 writes                               WEN high         2.140   0.020
sine tables (each)     A                 10.52  4 reference, 6.5 excitation reads       REN high         1.114   0.020  1.14
frame buffer           A                  2.13  2.24: 160 writes, 64 reads per window   none             0.295   0.034  0.59
                       B                  1.49  1.6 reads (160 per frame)               REN high         0.214   0.032
calibration store      A                  0.54  weights and moments per coil            none             0.105   0.037  0.18
=====================  ====  =================  ======================================  ===============  ======  =====  =====

The twelve macros draw 34.735 mW, 33.403 mW of it in their accesses and
0.400 mW in the clock edges of idle cycles, because the wrappers tie REN
or WEN high (specification, section 11). The lane sums hold 32 words in a
256-word macro. The same accesses on the kit's RM_IHPSG13_2P_64x32_c2, by
its Liberty energies (20.4 pJ a read and 26.5 pJ a write against 26.0 and
33.4 pJ), would draw 24.469 mW against 30.818 mW now in the eight lanes.

7. Pads and the board load
==========================

Every output pad drives the 10 pF that ports.sdc sets on its port, swung
from the 3.3 V pad supply. The board's share is 1/2 C V^2 for each toggle
of the port, and the rest of the pad's power is the pad cell's share. For
every output the board's share equals the pad's switching power within
0.1%.

==========  ====  ============  ==========  =========  ======
Port        Pads  Cell          Board load  Pad cells  Total
==========  ====  ============  ==========  =========  ======
host_clk       1  IOPadOut30mA       5.661      2.561   8.222
host_data      8  IOPadOut30mA       5.148      2.337   7.485
dac_data      14  IOPadOut16mA       2.611      0.355   2.966
dac_clk        1  IOPadOut16mA       1.415      0.192   1.607
host_valid     1  IOPadOut30mA       0.645      0.293   0.938
inputs        29  IOPadIn            0.000      0.056   0.056
total        387                    15.482      5.794  21.276
==========  ====  ============  ==========  =========  ======

The total includes spi_miso (0.001 mW) and the 332 supply, filler and
bond pads (0.000 mW). host_clk runs at 52 MHz from the release of rst_n
(specification, section 8.3), so its pad is the largest single consumer
of the chip.

8. Workload
===========

The workload is the bench's ``workload`` run on the final netlist, with
the vector file ``tests/cases/workload.hex`` (tb/README, section 3). It
passed with 138,059 checks.

=================  ================================================================
Item               Workload
=================  ================================================================
counted            0 to 894,884 ns, the whole run: 93,072 clk cycles
start              rst_n, 64 table entries loaded over SPI (table step 32),
                   WINDOW and the tones configured, restart at 380,913 ns
steady window      464,515 to 889,556 ns (bench figures), not used by sign-off
frames             18, each equal to the model's, 25.6 frame bytes per us
window             100 ticks
tones              406.27, 812.53, 1,218.80 and 1,625.07 kHz at amplitudes 9,000,
                   7,000, 5,000 and 4,000 (increments 1 to 4 x 2^27)
coils and lanes    16 of 16 coils with signal, all 8 lanes writing their sums in
                   61.5% of cycles
calibration        accumulated over windows 2 to 7, new weights from window 9
host stall         random, 25% asked; the bench counts 17,742 stalled host cycles
SPI                79 writes and 2 reads in the whole run
clocks             clk 9.615 ns, adc0_clk and adc1_clk 15.624 ns, spi_sclk 100 ns
=================  ================================================================

About 43% of the counted time lies before the restart, while the tables
are loaded over SPI. The lanes, the sample capture and every clock run as
in operation, but the DAC holds 0 until the tone amplitudes are written,
and the first frame that the bench checks leaves at 436 us. The host and
DAC pads, the tone unit and the calibration engine therefore draw less on
average than in steady operation (section 10).

9. Measures
===========

The measures below are estimates for a power-recovery release. None
changes the function or the pinout, and only measures 9 and 10 change what
the board sees, the edges of the pads. Each is given against run 29's
104.156 mW.

==  =================================================  ========  ====================================================
#   Measure                                            mW, est.  Estimated from
==  =================================================  ========  ====================================================
1   Clock gates on register groups with a common        11.19    section 5: each group's removed edges at 77.1 fJ,
    load enable in units without gates (register                 less 2.1 uW a gate; 2.19 mW from enable duty,
    file, sample capture, frame builder, ADC                     9.01 mW from Q-toggle bounds
    receivers, DAC and host ports, tone unit,
    sequencer, calibration's ungated registers)
2   Tighter enables behind existing gates: the lanes'    2.66    section 5, as measure 1
    readout registers and the calibration engine's
    groups
3   Stage gates in the lanes: each pipeline stage        2.64    183 registers a lane under the lane gate, clocked
    clocked in its 16 cycles of a tick instead of                22 of 26 cycles for 16 needed (specification,
    the lane gate's 22                                           section 7.1), 77.1 fJ an edge, 4 gates a lane
4   Operand hold in the lanes: the multiplier (2.48      0.96    generated table of lane logic by the registers
    mW) and the adder (1.05 mW) see no new operands              it feeds, times 6 of 22 open cycles whose result
    in unused cycles once measure 3 holds the                    is unused; upper bound
    stage registers
5   Leaf buffers sg13g2_buf_4 and tree buffers           8.90    clock tree trial leaf4_tree8 (below): 42.2% less
    sg13g2_buf_8 in the tree builder                             clock network power, applied to 21.085 mW
6   Spare flops clocked through a gate held closed,      0.84    their clock pins (0.369 mW, est.) and their leaf
    one for each of the 11 spare regions, and moved              copies after measure 5 (0.858 mW x 0.578), less
    to a leaf by the ECO that uses one                           11 gates at 2.1 uW
7   Lane sums on the 2P 64x32 macro                      6.35    section 6: Liberty energies at the measured enable
                                                                 duty
8   REN and WEN low in idle cycles, in the wrappers      0.40    section 6: idle power
9   Host port pads IOPadOut16mA instead of 30 mA         3.64    pad Liberty: 0.299 of the internal energy per
                                                                 toggle at 10 pF
10  dac_data pads IOPadOut4mA instead of 16 mA           0.24    pad Liberty: 0.334 of the internal energy per
                                                                 toggle at 10 pF
    sum                                                 37.82
    overlap of measures 1 to 3 with measure 5           -3.05    their leaf share (33.8 of 77.1 fJ) falls by 42%
    total                                               34.77    104.16 to about 69.4 mW
==  =================================================  ========  ====================================================

Measures 1 to 4 and 6 to 8 change the RTL. Measure 5 changes only the tree
builder's buffer list in the flow, and measures 7, 9 and 10 change the
floorplan and the pad ring as well, so each belongs to a new
implementation rather than to a metal-only ECO.

The clock tree trial built the tree on a copy of release 1.3's placed
database (``build/grackler/6_place.odb``) with ``flow/cts.tcl`` as it
stands and with three variants, each at 4 threads, by
``scripts/power_trial_cts.sh``. ``scripts/power_trial.tcl`` then priced
each clock network with run 29's activity on the placement's wire estimate,
every new buffer taking the activity of the clock pad or gate above it.
The same pricing on release 1.4's final database gives 21.391 mW against
sign-off's 21.085 mW. The insertion delay and skew are the flow's clock
report of the stage (``reports/7_1_tree_clock.txt``), and the slack that
of its report after the stage's repair, both at the slow corner on the
placement's estimate, where the base repeats release 1.3's own figures.

============  =======================================  ==========  =========  =====  ==============
Variant       Tree builder buffers                     Clock, mW   Insertion  Skew   Setup, hold
                                                                   ns         ns     slack ns
============  =======================================  ==========  =========  =====  ==============
base          buf_4, buf_8, buf_16; sink and root          21.373      3.257  0.330  0.005, 0.071
              buf_16
leaf4         sink buf_4                                   16.610      3.262  0.293  0.070, 0.077
leaf2         sink buf_2                                   15.930      3.288  0.320  0.056, 0.068
leaf4_tree8   buf_4, buf_8; sink buf_4, root buf_8         12.353      3.295  0.361  0.002, 0.080
============  =======================================  ==========  =========  =====  ==============

leaf4_tree8 adds 0.038 ns of insertion delay and 0.031 ns of skew to the
base at this stage. Release 1.4's final figures, 2.719 ns and 0.396 ns
(clock report, run 29), would move to about 2.76 ns and 0.43 ns if the
later stages kept the difference, against the limits of 3.5 ns and 0.6 ns.
The leaf clusters stay at 8 pins, the library's fanout limit, so larger
clusters are not open.

No design change reaches the board load, 15.48 mW, nor the accesses that
the function needs, 33.40 mW on the present macros or about 26.9 mW with
measure 7 (24.07 mW in the lanes). Together that is about 42.4 mW of the
69 mW left after the measures. The host interface itself (a host_clk that
runs while no byte is sent, and host_data that returns to 0 between bytes)
draws most of the board load and is outside these measures.

10. Steady window
=================

Sign-off can count the activity over a window of the run. To see how far
the whole run stands for steady operation, ``scripts/power_trial_window.sh``
cloned commit 2443f2a into a folder of its own, made the patched sources,
copied run 29's databases of both releases and synthesized netlist beside
them, and ran ``signoff run --only power -j 4`` with a copy of the
release 1.4 configuration whose ``[power]`` counts from the bench's
FIGURE steady_start_ns to steady_end_ns. The check passed (6 of 6 items)
in 360 s, the bench's build and both of its runs included:

.. code-block:: text

   PASS  power        6 of 6 items passed, 360 s
           note: activity is counted from 464515 to 889556 ns of the run's 894884
   figures: power_mw=109.57

``make power-breakdown`` on that sign-off folder and the same database
wrote ``runs/31_power_steady.rst``, whose tables also add up exactly. The
table below sets the two against each other.

==================  ==========  =============  ======
Kind                Whole run   Steady window  Change
==================  ==========  =============  ======
clock network           21.085         21.107  +0.022
register                20.157         20.494  +0.337
combinational            6.892          8.079  +1.187
macro                   34.732         34.826  +0.094
pad                     21.276         25.052  +3.776
leakage                  0.014          0.014   0.000
total                  104.156        109.573  +5.417
==================  ==========  =============  ======

Steady operation draws 5.2% more, almost all of it in the pads (dac_data
+1.76 mW, host_data +1.93 mW, host_valid +0.09 mW), the tone unit
(+0.54 mW) and the calibration engine (+0.42 mW). The board load rises to
18.42 mW. Every unit else changes by less than 0.1 mW, so the clock and
register figures on which most measures rest hold for steady operation.
Measured on the window, the host pad swap would save 4.08 mW and the
dac_data swap 0.38 mW, and the gating of measure 1 11.16 mW.

11. What was not measured or is uncertain
=========================================

- Sign-off's figure averages the whole bench run, reset and table loading
  included. Section 10 gives the steady window by sign-off's own check on
  a copy, but no other workload was run, and the tables of sections 2 to 7
  are the whole run's.
- Glitches are not counted (sign-off's note), so the logic power and the
  savings of operand holding are understated.
- Logic shared between units, such as the scan-enable and reset fanout
  buffers and decodes, goes to the unit with most of its loads, which
  moves some tenths of a mW between units but not between kinds.
- 9.01 of the 11.19 mW of measure 1 rest on Q toggles, a lower bound on
  loads. Registers that load an unchanged value are counted as saved.
- The clock pin energy of 43.3 fJ is the median of quiet registers, and a
  register whose D or Q toggles draws more per edge. The leaf share
  assumes that a gated register still hangs on a leaf of the same cost.
- Measure 3 takes every lane stage as needing exactly 16 of 26 cycles and
  no more for the readout, and measure 4 takes operands as changing in the
  unused cycles as often as in the used ones.
- The clock tree trial stopped after the clock tree stage. Routing, the
  routed repair and sign-off's extraction were not run on it, and the
  slack, insertion delay and skew of the final layout are not known.
- The 64x32 macro (measure 7) was not timed, placed or characterized
  beyond its Liberty, and its address and data pins were left out.
- The pad swaps (measures 9 and 10) were not timed. At the slow corner and
  10 pF the 16 mA pad's delay is within 0.2 ns of the 30 mA pad's, with a
  3.8 ns transition against 2.4 ns. The 4 mA pad takes 8.6 ns with a
  14.2 ns transition, inside dac_data's 34.6 ns budget, and the board
  must accept those edges.
- The estimates are not additive beyond the overlap taken out, and none
  was checked by a second power run.
