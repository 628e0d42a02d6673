..
   =============================================================================
   design_review.rst          Grackler-ECD plan review findings
   =============================================================================

==========================
Grackler-ECD design review
==========================

1. Scope
========

The plan of Grackler-ECD was reviewed against the requirements before any
design work. Each finding was shown with a concrete failing case, the plan
was then fixed, and the specification carries the fixed rule. A serious
finding breaks function, a target or sign-off. A minor finding costs margin,
or applies only to a configuration that is not built.

Bench runs are named by their plusarg (``test=NAME``). Sign-off runs are named
by the check they make, and each run record is kept with the runs.

2. First review
===============

The first review found the faults in the table below.

===  ====================================  ========  ======================================  ==============================
ID   Failing case                          Severity  Fix                                     Covered by
===  ====================================  ========  ======================================  ==============================
S1   ADC 1 lags ADC 0 by 15 core cycles.   Serious   Each ADC word is captured on its own    ``test=adc_lag`` (ADC 1 lag of
     The start waited for ADC 1, and ADC             flag. At every tick each lane copies    0 to 25 core cycles, frames
     0 delivered its next word at cycle              its coils into its own registers,       bit-exact against the model)
     26 while the lanes were still using             which hold for the whole schedule.
     the old one, so I and Q of one coil
     and tone came from different
     samples.
S2   One sample lost to an ADC reset       Serious   A free-running 26-cycle sample timer    ``test=adc_reset`` (one ADC
     turned a 1 MHz reference by 90                  steps the reference accumulators on     held for a sample period) and
     degrees until the next sync. A                  every tick by 13 times the increment,   ``test=phase_500k`` (long run
     separately programmed reference                 kept with two fraction bits.            at 500 kHz), both bit-exact
     increment cannot equal 13/4 of an
     increment that is not a multiple of
     4, and 500 kHz drifts by 10 degrees
     a minute.
S3   Excitation restarted at sync and the  Serious   sync restarts the sample timer, both    ``test=sync_offsets`` (sync at
     references at the next sample, 1 to             accumulator sets, the DAC divider and   each of the 26 offsets, frames
     26 cycles later. Two syncs could                the window count in one core cycle.     after the sync compared)
     leave one coil 41 degrees apart at
     500 kHz.
S4   A 16-tap H-tree puts branch points    Serious   Trunk along the north band and down     First clock tree run record,
     and north-south wires inside the                the spine, one branch west along each   with insertion delay and skew
     lane strips, which block Metal1 to              lane channel, delay-matched branches    at both corners from the
     Metal4 and leave only Metal5 running            east, and SRAM clock pins on tap nets.  ``clock report``
     east-west.
S5   Raising spi_cs_n after a write reset  Serious   spi_cs_n clears only the bit counter    ``test=spi_cs_release``
     the hand-off flag. The core saw a               and the shift register. The hand-off    (spi_cs_n raised 0, 10, 20, 30
     second hand-off and wrote 0 to                  flags and holding registers are reset   and 40 ns after the last sclk
     address 0, or took a word already               by rst_n alone.                         edge, one write with the right
     cleared.                                                                                value)
S6   The shift constraints timed the scan  Serious   The shift constraints define the four   ``signoff timing (func,
     outputs against clk_dac at 320 ns               tester clocks on one waveform, with no  shift)`` in shift mode, and
     (about -104 ns of slack), although              clock groups, divided clocks or         the ``scan shift simulation``
     the dividers are chain flops in                 functional multicycles. Each scan port
     shift. Asynchronous clock groups                is timed against its own chain's
     left about 1 ns of hold unchecked at            clock.
     the core chains' inputs at the fast
     corner.
S7   A calibration over one window gives   Serious   The solve checks that A is above zero   ``test=cal_degenerate`` (one
     det = 0 exactly, and a stop before              and det above a fixed fraction of A     window, and a zero secondary
     any window gives A = B = 0. The                 squared. On failure the active weights  tone, residuals on the old
     reciprocal of zero became the active            stay, and a sticky status bit and a     weights, status bit set)
     weights.                                        count are set.
S8   Resetting one ADC receiver while its  Serious   The ADC unit reset also holds that      ``test=adc_reset`` (ADC 0
     flag was 1 cleared the flag. The                ADC's flag synchronizer, last-seen      reset alone mid-traffic after
     core saw a toggle and captured a                flag and capture register, and          an odd number of words, an
     cleared or torn word.                           releases them at least three core       access in the first cycle
                                                     cycles after the receiver.              after release)
S9   Two lanes (about 60,000 um2) in a     Serious   The lane column spans the full core     First placement run record
     150 um channel less halos came to               height with channels of at least 175    (density per channel and per
     77% before the tree and repairs, and            um (about 63%), and the calibration     region)
     the calibration band to 73%.                    band spans the east region.
S10  sg13g2_IOPadOut16mA allows 2.10 pF    Serious   Host outputs and spi_miso use           ``signoff electrical``, and
     and 2.5 ns in its Liberty, and gives            sg13g2_IOPadOut30mA and the DAC uses    ``signoff timing (func,
     3.75 ns of rise slew at the 10 pF               sg13g2_IOPadOut16mA. The outer pad      shift)`` at both corners
     board load.                                     pins are declared as board-facing
                                                     pins, so the load is held to the delay
                                                     tables.
S11  spi_miso launched on the falling      Serious   The SPI slave uses rising sclk edges    ``signoff timing (func,
     sclk edge had 4 ns for a 4.3 ns pad             only. spi_miso changes just after the   shift)`` on spi_miso, and
     in shift mode, and 0.5 ns in                    edge that ends the previous bit, and    ``test=spi_read`` (reads at 10
     functional mode.                                the SPI chain leaves on spi_miso.       MHz)
M1   With 6 or 7 lanes a lane serves       Minor     A reference word serves 2 x ceil(16 /   No run, because LANES is fixed
     three coils and needs each reference            LANES) cycles, and all lanes read into  at 8. A run at LANES = 6 is
     for 6 cycles, and port A had 2 free             their own readout registers in          needed before LANES is
     cycles per sample for 128 serial                parallel.                               changed.
     reads.
M2   host_data and host_clk left on the    Minor     host_data and host_valid leave          ``signoff timing (func,
     same edge through pads whose rise               falling-edge registers half a core      shift)``, hold at the fast
     and fall differ, about -0.7 ns of               cycle after host_clk rises.             corner
     hold.
M3   An SRAM clock pin one level above     Minor     Every SRAM clock pin hangs on a tap     ``clock report``
     the flops arrived 0.59 ns late.                 net, and 1.1 ns is budgeted for the
                                                     leaf levels.
M4   Two sides held more pads than the     Minor     At most 22 pads a side. The west        ``floorplan check`` (pin
     package's 22 leads a side.                      side's core supplies moved north and    sides)
                                                     south.
M5   The E3 register drove 9 loads over    Minor     One buffer per bit after E3.            ``signoff electrical``
     1.3 mm.
M6   Region bounds left out the macro      Minor     The lane column is 730 um wide, and     ``floorplan check``
     halos.                                          every region bound includes the halos.  (keep-outs)
M7   The die-size figures were off by 20   Minor     Recomputed. The die is set by the       ``floorplan check`` (die and
     um.                                             core, since a side holds at most 22     core size)
                                                     pads.
M8   The SPI chain mixed clock edges.      Minor     No falling-edge SPI flop remains, and   ``scan shift simulation``
                                                     the host's falling-edge flops stand at
                                                     the head of their chain.
===  ====================================  ========  ======================================  ==============================

3. Second review
================

A second review of the fixed plan worked through stalls, unit resets and the
limits of the calibration, and found the cases in the table below.

==  ====================================  ========  ======================================  ==============================
ID  Failing case                          Severity  Fix                                     Covered by
==  ====================================  ========  ======================================  ==============================
R1  host_stall did not say whether the    Serious   Every rising host_clk edge with         ``test=stall_positions``,
    byte on the pins is taken while it              host_valid high transfers a byte,       ``test=workload``
    is high. Host and chip could count              whatever host_stall is. The rule is in
    different bytes and lose frame                  the specification, section 8.3 (Host
    alignment.                                      port).
R2  A demodulation or calibration reset   Serious   frame_builder discards the unfinished   ``test=unit_resets``
    alone left frame_builder waiting for            slot and counts one dropped frame
    words that never came.                          (specification, section 3.2, Resets).
R3  One coil failing the solve check      Serious   A per-coil active-set bit changes only  ``test=cal_partial``
    either blocked the update of the                for coils that passed, and is applied
    other 15 coils, or left the failing             between frames. Failures are kept in
    coil on stale weights with nothing              per-coil status bits.
    to show it.
R4  The det check accepted an absent      Serious   A minimum signal level (CAL_MIN_A) and  ``test=cal_degenerate``
    secondary tone, and the weights                 a range check on the weights.
    overflowed.
R5  Residuals used uninitialized SRAM     Serious   Per-coil weights-valid bits, cleared    ``test=unit_resets``,
    weights before the first solve.                 by rst_n and cal_reset. The weights     ``test=workload``
                                                    are taken as zero while a coil's bit
                                                    is clear.
R6  An asynchronous reset could corrupt   Serious   rst_n invalidates every SRAM content,   ``test=unit_resets``,
    the sine tables while simulation                and the tables must be loaded again.    ``signoff timing (func,
    kept them.                                      Registers that drive an SRAM are        shift)``
                                                    cleared synchronously by the unit
                                                    resets, so those paths are timed.
==  ====================================  ========  ======================================  ==============================

4. Results of the layout findings
=================================

The serious findings of the first review that the layout decides were
judged in run 16, the complete ``make signoff`` of release 1.0 from a clean
checkout of commit a58d92e (``runs/16_release.rst``).

====  =============================================  ============================================
ID    Run                                            Result
====  =============================================  ============================================
S4    project's clock report on the final database   Trunk along the north band and down the
                                                     spine, a branch along each lane channel,
                                                     SRAM clock pins on tap nets. Insertion
                                                     2.819 ns slow and 1.378 ns fast (limit
                                                     3.5 ns); skew with the SRAMs' internal
                                                     latency 0.410 ns slow and 0.329 ns fast
                                                     (limit 0.6 ns, plan target 0.3 ns not
                                                     reached). Global route without overflow.
S6    sign-off timing in shift mode, scan shift      Shift mode setup +3.239 ns (slow) and hold
      simulation                                     +0.092 ns (fast), every scan port against
                                                     its own chain's clock on the tester's one
                                                     waveform; 11 of 11 chains shift unchanged.
S9    placement density per region                   Lane channels at 30.9% to 37.1% of their
      (``reports/6_place_regions.txt``)              free area after placement, the east region
                                                     at 29.8%; no channel crowds the routing
                                                     (no overflow, no router violation).
S10   sign-off electrical and timing, both modes,    Electrical passes with the 26 board-facing
      every corner                                   pad pins held to their delay tables; every
                                                     port budget is met at every corner.
====  =============================================  ============================================

5. Release 1.1
==============

Release 1.1 adds the counter clear of the specification (section 4.2). It
changes the behaviour of four registers and adds logic to the register
file, the sample capture and the frame builder. No unit, clock, memory,
pin, mode, floorplan region, clock tree, power grid or budget changes, so
it is not an architecture change, and the plan was not reviewed again. The
cases in which the clear meets a counted event, frame_reset, rst_n, an ADC
hold and a read are given in the interface notes (section 5.12), and the
bench tests them (section 5 of the testbench notes).

6. Release 1.2
==============

Release 1.2 implements release 1.1's function again from synthesis, with
spare cells in the floorplan (specification, section 12.6). No unit, clock,
memory, pin, mode or budget changes, so it is a change of the physical plan
and not of the microarchitecture. The spare plan was reviewed before the
work, and its findings are listed below with the test or run that covers
each. R3 did not hold, and the plan kept its rule.

===  ======================================  ========  ======================================  ================================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ================================
R1   A spare flop with its scan enable tied  Serious   The spare flop's scan enable is on      scan shift simulation through
     low, once chained, loads 0 on every               scan_enable, and the stitcher chains    all 11 chains; floorplan check
     shift, and one left out of the chains             it by location in its own domain, with  (every flop chained) in CI
     fails "every flop chained".                       D tied low and reset tied high.
R2   One tie cell a level drove 22 inputs,   Serious   Three tie-low cells and one tie-high    sign-off electrical (fanout);
     over the library's fanout limit of 8.             cell a group, at most 7 inputs each,    spare check (ties, at most 7
                                                       all dont_touch.                         loads)
R3   A rebuild of releases 1.0 and 1.1 in a  Serious   None. Sign-off reports the lock as not  run 20 (``make releases``)
     folder under build/ would fail the      (not      applicable where no lock is found, and
     lock check.                             shown)    the record says so.
R4   Manhattan coverage counted through the  Minor     Coverage counts only groups in the      spare check (coverage) on the
     calibration macro.                                cell's own region.                      final database
R5   A removed extra group left coverage     Minor     The check compares names, masters and   spare check's bad input with
     met, so the check could not see it.               groups with the placement's list.       the last group removed
R6   The group count did not add up.         Minor     The count is derived per region from    flow description, section 6.1;
                                                       the geometry.                           spare check (coverage)
R7   Every spare flop was on clk_core, also  Minor     Each spare flop takes the ungated tree  clock report (spare flops);
     beside the SPI slave and the ADC                  of its region's clock and that clock's  spare check (flops); scan shift
     receivers.                                        chain.                                  simulation
===  ======================================  ========  ======================================  ================================


7. Release 1.3
==============

Release 1.3 has release 1.2's RTL, function, pinout, clocks, modes, spare
plan and targets. Its flow rebuilds the same layout from the same commit,
and it carries the mends below. No unit, memory, pin or budget changes, so
it is a change of the flow and not of the microarchitecture. Each finding
that the release answers is listed with the test or run that covers it.
Rows S1 to S4 of the plan's review concern release 1.4.

===  ======================================  ========  ======================================  ================================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ================================
E1   Equal sources gave netlists whose       Serious   Synthesis sorts the netlist's block of  run 22 (synthesis runs, RTLIL
     assign statements came in a varying               assign statements. The cause is the     dumps, and every stage built
     order, and layouts that differed from             address order of splitnets' work list   twice); runs 26 and 27 (two
     global routing on, so a release could             (flow description, section 2). Every    clean-checkout builds of the
     not be rebuilt from its commit.                   later stage was built twice and found   release commit, equal GDS
                                                       equal.                                  digests)
E2   The stricter antenna deck found a       Serious   Every input pin on a net that touches   stricter deck in ``make
     ratio of 200.7 at a lane flop's scan              a macro pin gets its own diode before   signoff`` on the GDS, with its
     input, on a net that also feeds a                 global routing, and a repair buffer     bad input (runs 23 to 27)
     lane macro.                                       that lands on such a net after repair.
E3   A spare flop hung on an upper level     Minor     Spare flops join a leaf of their        clock report (runs 23 to 27)
     was the earliest clock pin, and the               clock's ungated tree after the trees
     skew rose to 0.521 ns.                            are built, and an early one gets a
                                                       chain of its own; the calibration gate
                                                       of 903 flops is split into four.
E4   The region report derived its own       Minor     It takes its regions from               placement report of every build
     regions beside those of the spare                 ``flow/regions.tcl``.                   (CI and runs 23 to 27)
     step.
E5   Hand-off files and run records named    Minor     Generated headers name the database     clock report, spare list and
     folders of the build machine.                     relative to the checkout.               pad list of run 26
E6   Detailed routing left long-wire paths   Serious   The setup repair at global route, the   runs 24 and 25 (setup -0.179 ns
     up to 1.2 ns slower than global                   last that adds buffers, sees the        before, +0.287 ns after);
     routing saw them, and the routed                  signal layers' capacitance raised by    sign-off slack of runs 26
     repair can only size.                             the 25% that long nets extract above    and 27
                                                       the estimate.
===  ======================================  ========  ======================================  ================================

8. Release 1.4
==============

Release 1.4 adds CONTROL bit 5, which selects offset binary on dac_data,
by a metal-only change on release 1.3's database. The findings below
concern its plan. Each is listed with the test or run that covers it. The
ECO's sign-off configuration ``grackler_eco2`` and its bad inputs are part
of commit 2443f2a, which ``make releases-1.4`` rebuilds and signs off.

===  ======================================  ========  ======================================  ================================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ================================
S1   An XOR after the DAC register's hold    Serious   The bit acts on the value that the      bench run ``sync_offsets``
     multiplexer would flip bit 13 at every            register loads: D13 = D13 XOR (load     (bit 5 written in each of the 8
     core edge, and a write would land in              AND bit) with the load strobe of the    cycles of a step, dac_data
     the middle of a step.                             other 13 bits (flow description,        checked at every load), on the
                                                       section 15).                            RTL and on the ECO's netlist in
                                                                                               sign-off gatesim (runs 28, 29)
S2   Equivalence could leave the spare       Serious   The patched RTL writes the bit as a     sign-off equiv on
     flop and the RTL register unpaired.               plain register with a write enable on   ``grackler_eco2`` (runs 28, 29),
                                                       clk_core, as the ECO builds it.         and its bad input with the
                                                       Sign-off pairs them by function, so     select on write_data[4], which
                                                       no rename is needed.                    must fail
S3   A new load could push a leaf past the   Minor     Each tapped net drives at most 7 loads  sign-off electrical on
     fanout limit of 8.                                before the change. The full reset       ``grackler_eco2`` (runs 28, 29)
                                                       leaf hands one flop to the group's
                                                       spare buffer (flow description,
                                                       section 15).
S4   The sample capture's extra group had    Minor     No change. In the built design the      spare check and spare list of
     no clk_core flop.                                 capture's cells stand in lane channel   runs 26, 28 and 29
                                                       1, and its extra group has its flop
                                                       on clk_core.
===  ======================================  ========  ======================================  ================================

9. Release 2.0
==============

Release 2.0 is a new implementation of release 1.4's function that draws
less power: register-group clock gates, tighter gates in the lanes and the
calibration engine, SRAM read and write enables from the access, and a
clock tree sized for slew. The findings below concern its plan.

===  ======================================  ========  ======================================  ================================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ================================
P1   A new clock gate could not drive its    Serious   Each gate drives one sg13g2_buf_8       own clock slew check at every
     group's leaf buffers. A 128-bit                   beside it, which drives the group's     corner and mode on the final
     capture register needs 16 leaves, a               tree (flow description, section         layout, sign-off electrical
     fanout of 16 against the limit of 8               7.2), and the 128-bit groups have       (runs 34 and 35, both failed)
     and about 0.36 ns of slew at the slow             one gate for each 32-bit quarter.
     corner.
P2   The tree was sized for slew at the      Serious   Leaf, tree and gate buffers are         own clock slew check at each
     typical corner only. A buf_2 leaf                 derived at the slow corner for 0.20     corner and mode and its two bad
     with 8 clock pins gives 182 ps at                 ns at every pin (flow description,      inputs, sign-off clocks (runs
     the slow corner.                                  section 7.5). Both SDCs limit the       32 and 35; both failed in 35)
                                                       clock path to 0.25 ns, which admits
                                                       the clock pads' own outputs.
P3   The equivalence proof could not see     Serious   Each port's effective access (MEN       gating equivalence proof
     a dropped macro read: both sides                  with REN, MEN with WEN) is compared     (``make equivalence``) and its
     load the same free read data.                     in every cycle, with address, data      two bad inputs, one gate enable
                                                       and mask wherever either side           term and one macro enable term
                                                       accesses.                               dropped
P4   A gate behind an existing gate added    Serious   No gate stands behind another. A        clock report, which fails where
     about 0.27 ns below the tap, which                tighter group has its own gate at the   a clock pin has two gates above
     broke the insertion and skew limits               unit gate's level, with the unit's      it, and its bad input; own
     at the far lanes.                                 condition in its enable                 insertion and skew checks (run
                                                       (specification, section 13.5).          35; skew failed)
P5   Gating the falling-edge host outputs    Minor     Those registers are never gated.        locked bench run
     would move a byte, because the gate                                                       ``stall_positions`` on the RTL
     latches its enable half a cycle                                                           and in gate-level simulation
     before they load.                                                                         (run 35)
P6   The spare-flop saving was priced at     Minor     Each measure is priced once, after      priced trials (run 33) and
     buf_16 and counted twice.                         the tree's resize.                      release 2.0's power breakdown
                                                                                               (run 36)
===  ======================================  ========  ======================================  ================================


10. Release 2.1
===============

Release 2.1 mends two faults that put wrong data in frames and times a DAC
relation that no check covered. Each finding below is covered by a run that
failed before its mend.

===  ======================================  ========  ======================================  ================================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ================================
R1   A readout restart while frame_builder   Serious   lane_sequencer issues no readout read   extra bench run
     copied the older window's step 0                  in the swap cycle. frame_builder takes  ``readout_restart`` (fails on
     sent one frame with sums of two                   a step that falls without its           release 2.0's RTL, passes on
     windows and counted no drop, and a                acknowledge as a restart, stops the     release 2.1's), gating
     readout read issued in the swap cycle             copy and counts one drop                equivalence against release 1.4
     loaded the older window's step as the             (specification, sections 7.2 and        with the same mends
     newer window's step 0.                            8.2).
R2   A calibration start in the four         Serious   Every input of a coil is scaled with    extra bench run
     cycles from a coil's transfer scaled              the shift loaded with the coil at its   ``cal_shift_start`` (fails on
     that coil's p and s with different                transfer (specification, section        release 2.0's RTL, passes on
     shifts, and a start in the transfer               9.2). CAL_MIN_A, the other setting      release 2.1's), and the RTL
     cycle itself reached that coil.                   read after a transfer, is read only     assertion
                                                       while solving, when no start is         solve_only_while_solving in
                                                       taken.                                  every simulation
R3   A restart that finds the DAC divider    Serious   The functional constraints time         ``make dac-relation`` (proof,
     at 4 to 6 gives the DAC a relation of             clk_core to dac_data at four core       cover, and the same proof at
     4 to 6 core cycles, which the                     cycles, the shortest relation           five cycles, which fails),
     multicycle path of seven left                     (specification, sections 16.3 and       sign-off slack at every corner
     untimed.                                          16.4).                                  (run 38)
===  ======================================  ========  ======================================  ================================


11. Release 2.2
===============

Release 2.2 mends the clock tree and antenna misses of release 2.1's
layout, in the flow alone. Each finding below is covered by a check that
failed on run 38's layout.

===  ======================================  ========  ======================================  ================================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ================================
T1   A tap whose own cell had more hung      Serious   The hung pins of each tap cell are      own clock slew check
     pins than places sent the rest to the             cut into groups of at most 7, and each  (``make clock-slew``), in both
     nearest column with room. Gates of the            group beyond the first gets a twin of   modes at every corner, and
     east hung on taps up to 1.3 mm west of            the tap at its middle; a full row       sign-off clocks (run 40)
     them, and 21 pins on four tap nets                buffer gets a second one beside it
     came over 0.25 ns at the slow corner.             (flow description, section 7.2).
T2   A spare flop without a leaf within      Serious   The flop's own leaf buffer stands       sign-off clocks at the typical
     reach hung on a buffer beside the                 beside it, on the nearest tap or twin   corner (run 40), own clock slew
     nearest leaf buffer, up to 905 um                 of its row with room, and the balance   check
     away, and came to 219 ps at the                   delays it like a tree on a tap.
     typical corner against 150 ps.
T3   The spi_sclk root buffer was pushed     Serious   A pad's root buffer stands beside a     own clock slew check
     below the lane 0 macro under its pad,             macro at the edge, on the side nearer
     and the pad drove 0.1 pF round the                the pad, and is an sg13g2_buf_8.
     macro with a 0.376 ns edge.
T4   The router's antenna check passed a     Serious   Antenna repair takes every ratio        strict antenna deck
     gate input that the stricter deck                 within 10% of its limit as a            (``scripts/antenna_strict.sh``,
     found at 200.54 against 200.                      violation (flow description, sections   run 40)
                                                       8.1, 8.2 and 9).
===  ======================================  ========  ======================================  ================================

12. Release 2.3
===============

Release 2.3 changes how the flow places the spare groups, and nothing else.
The finding below is covered by a check that failed on run 44's layout.

===  ======================================  ========  ======================================  ================================
ID   Failing case                            Severity  Fix                                     Covered by
===  ======================================  ========  ======================================  ================================
U1   Rectangle tiles hold half the area of   Serious   The group middles are the fewest        own spare check, coverage and
     a group's Manhattan reach, so the                 points of the row and site grid that    area (run 46), and its bad
     east regions took more groups than                bring every free point of a region      input with a group removed
     the bar needs, and 86 groups came to              within 182 um, from an exact set
     2.036% of the cell area against 2%.               cover (flow description, section 6.1).
===  ======================================  ========  ======================================  ================================
