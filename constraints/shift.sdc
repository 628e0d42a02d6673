# =============================================================================
# shift.sdc                  Scan shift mode constraints
# =============================================================================

# The tester drives all four clock pins from one 25 MHz source, so the four
# clocks share one waveform and are timed together. The dividers behind
# dac_clk and host_clk are chain flops here, so both pins are plain outputs.
# Every port sits behind a pad and is held against the clock pin's edge.

# -----------------------------------------------------------------------------
# Tester clocks
# -----------------------------------------------------------------------------

set period 40.0
create_clock -name clk_core -period $period [get_ports clk]
create_clock -name clk_adc0 -period $period [get_ports adc0_clk]
create_clock -name clk_adc1 -period $period [get_ports adc1_clk]
create_clock -name clk_spi  -period $period [get_ports spi_sclk]
set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Clock edges
# -----------------------------------------------------------------------------

# The limit admits the clock pads' own outputs into their root buffers,
# about 0.21 ns at the slow corner, which the tree can't change. The tree
# below the root buffers is built for 0.20 ns at the slow corner. OpenSTA
# does not apply this limit to propagated clocks, so the project's own
# clock slew check measures it (flow description, section 7.5).
set_max_transition -clock_path 0.25 [all_clocks]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode holds both test controls high, which puts every flop on its
# scan input, the chain tails on the outputs and every reset on rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# -----------------------------------------------------------------------------
# Board drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Each port keeps the share of the period that it has in functional mode,
# now of 40 ns and against its own chain's clock. Ports outside the chains
# are timed against clk_core, with 40%.
proc port_delay {direction clock share ports} {
    set ports [get_ports $ports]
    set_${direction}_delay -clock $clock -max [expr {$share * $::period}] $ports
    set_${direction}_delay -clock $clock -min 0.0 $ports
}

# -----------------------------------------------------------------------------
# Chains 0 to 7, clk_core
# -----------------------------------------------------------------------------

port_delay input  clk_core 0.40 {adc0_data[*]}
port_delay output clk_core 0.45 {dac_data[0] dac_data[1] dac_data[2] dac_data[3]
                                 dac_data[4] dac_data[5] dac_data[6] dac_data[7]}

# -----------------------------------------------------------------------------
# Chain 8, clk_adc0
# -----------------------------------------------------------------------------

port_delay input  clk_adc0 0.40 {adc1_data[0]}
port_delay output clk_adc0 0.45 {dac_data[8]}

# -----------------------------------------------------------------------------
# Chain 9, clk_adc1
# -----------------------------------------------------------------------------

port_delay input  clk_adc1 0.40 {adc1_data[1]}
port_delay output clk_adc1 0.45 {dac_data[9]}

# -----------------------------------------------------------------------------
# Chain 10, clk_spi
# -----------------------------------------------------------------------------

port_delay input  clk_spi 0.40 {spi_mosi}
port_delay output clk_spi 0.40 {spi_miso}

# -----------------------------------------------------------------------------
# Other ports, clk_core
# -----------------------------------------------------------------------------

port_delay input  clk_core 0.40 {adc0_frame adc1_data[2] adc1_data[3] adc1_data[4]
                                 adc1_data[5] adc1_data[6] adc1_data[7] adc1_frame
                                 spi_cs_n rst_n sync}
port_delay input  clk_core 0.50 {host_stall}

# rst_n is held high through every shift and changes only while the tester
# clocks are stopped, so it is an asynchronous input here as in functional
# mode, bounded to one tester period with no removal check. Timed against
# the tester edge, the removal would take a delay cell on the reset trees
# that the synchronized functional resets share. The scan shift simulation
# asserts that rst_n is high at every shift edge.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# host_stall reaches only the D pin of the host port's stall register, and
# that register is a sg13g2_sdfrbpq, whose Liberty function takes D only
# while SCE is low; SCE is scan_enable, held high above. The kit's checks at
# D are not conditioned on SCE, so this path would still be held to the
# tester's zero hold, whose delay would cost the functional setup of the
# same path. The scan shift simulation toggles host_stall with every shifted
# bit and requires every chain to shift unchanged.
set_false_path -from [get_ports host_stall] -to [get_pins {u_core.u_host.stall_q$_DFFE_PN0N_/D}]

# Every flop takes its scan input here, so a path from a register of one
# clock to another clock, which can only end at a D pin or a macro pin, is
# never captured in shift mode. The functional constraints give the same
# clock pairs no hold check, as asynchronous crossings, and holding them to
# the tester's common edge took about half of the shift repair's delay
# cells. Ports keep their hold checks. From clk_core to the ADC clocks only
# the unit resets cross, and test mode takes those from rst_n, so there is
# no such path here. The scan shift simulation shifts every chain unchanged
# while the crossing sources toggle.
set_false_path -hold -from [all_registers -clock clk_adc0] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_adc1] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_spi]

port_delay output clk_core 0.45 {dac_data[10] dac_data[11] dac_data[12] dac_data[13]}
port_delay output clk_core 0.40 {dac_clk host_clk}

# host_data and host_valid leave falling-edge flops, so the tester strobes
# them against the falling edge of clk, a full period after their launch.
set host_outputs [get_ports {host_data[*] host_valid}]
set_output_delay -clock clk_core -clock_fall -max [expr {0.50 * $period}] $host_outputs
set_output_delay -clock clk_core -clock_fall -min 0.0 $host_outputs
