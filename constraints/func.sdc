# =============================================================================
# func.sdc                   Functional mode constraints
# =============================================================================

# Every port of the chip sits behind a pad, so its budget is held against the
# edge at the clock pin. Port delays therefore name the clock alone, with no
# reference register inside the core.

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.2885 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05   [get_clocks clk_core]

# -----------------------------------------------------------------------------
# Forwarded clocks
# -----------------------------------------------------------------------------

create_generated_clock -name clk_dac -source [get_ports clk] -divide_by 8 \
    [get_ports dac_clk]
create_generated_clock -name clk_host -source [get_ports clk] -divide_by 2 \
    [get_ports host_clk]
set_clock_uncertainty -setup 2.308 [get_clocks clk_dac]
set_clock_uncertainty -hold  0.05  [get_clocks clk_dac]
set_clock_uncertainty -setup 0.577 [get_clocks clk_host]
set_clock_uncertainty -hold  0.05  [get_clocks clk_host]

# -----------------------------------------------------------------------------
# Asynchronous clocks
# -----------------------------------------------------------------------------

create_clock -name clk_adc0 -period 15.625 [get_ports adc0_clk]
create_clock -name clk_adc1 -period 15.625 [get_ports adc1_clk]
create_clock -name clk_spi  -period 100.0  [get_ports spi_sclk]
set_clock_uncertainty -setup 0.469 [get_clocks {clk_adc0 clk_adc1}]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_adc0 clk_adc1}]
set_clock_uncertainty -setup 3.0   [get_clocks clk_spi]
set_clock_uncertainty -hold  0.05  [get_clocks clk_spi]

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

# Functional mode holds the test controls low, which selects the functional
# outputs and the synchronized resets and keeps every scan flop on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# -----------------------------------------------------------------------------
# Board drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# -----------------------------------------------------------------------------
# ADC interfaces
# -----------------------------------------------------------------------------

set adc_inputs_0 [get_ports {adc0_data[*] adc0_frame}]
set adc_inputs_1 [get_ports {adc1_data[*] adc1_frame}]
set_input_delay -clock clk_adc0 -max [expr {0.40 * 15.625}] $adc_inputs_0
set_input_delay -clock clk_adc0 -min 0.0                    $adc_inputs_0
set_input_delay -clock clk_adc1 -max [expr {0.40 * 15.625}] $adc_inputs_1
set_input_delay -clock clk_adc1 -min 0.0                    $adc_inputs_1

# -----------------------------------------------------------------------------
# DAC interface
# -----------------------------------------------------------------------------

set dac_outputs [get_ports {dac_data[*]}]
set_output_delay -clock clk_dac -max [expr {0.45 * 76.92}] $dac_outputs
set_output_delay -clock clk_dac -min 0.0                   $dac_outputs

# DAC data is registered one core cycle after the edge that raises dac_clk
# and is taken at the next rise, seven core cycles later, or four to six when
# a restart finds the divider at 4 to 6 and raises dac_clk early. Setup is
# timed at the shortest relation of four cycles, and hold one core cycle past
# the rise. The proof in tests/formal/dac_relation.sby shows that no load
# comes less than four cycles before a rise or at a rise.
set_multicycle_path 4 -setup -start -from [get_clocks clk_core] -to $dac_outputs
set_multicycle_path 4 -hold  -start -from [get_clocks clk_core] -to $dac_outputs

# -----------------------------------------------------------------------------
# Host interface
# -----------------------------------------------------------------------------

set host_outputs [get_ports {host_data[*] host_valid}]
set_output_delay -clock clk_host -max [expr {0.50 * 19.23}] $host_outputs
set_output_delay -clock clk_host -min 0.0                   $host_outputs
set_input_delay  -clock clk_host -max [expr {0.50 * 19.23}] [get_ports host_stall]
set_input_delay  -clock clk_host -min 0.0                   [get_ports host_stall]

# host_data and host_valid leave falling-edge registers half a core cycle
# after the edge that raises host_clk, and the host takes them on the next
# rise of host_clk. The testbench asserts that they change only on the
# falling core edge that follows a rising edge of host_clk.
set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to $host_outputs
set_multicycle_path 1 -hold  -start -from [get_clocks clk_core] -to $host_outputs

# host_stall is used two core cycles after the host_clk edge that it
# answers. The testbench asserts that the serializer reacts to host_stall
# exactly on the second core edge after that rising edge of host_clk.
set_multicycle_path 2 -setup -end -from [get_ports host_stall] -to [get_clocks clk_core]
set_multicycle_path 1 -hold  -end -from [get_ports host_stall] -to [get_clocks clk_core]

# -----------------------------------------------------------------------------
# SPI interface
# -----------------------------------------------------------------------------

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock clk_spi -max [expr {0.40 * 100.0}] $spi_inputs
set_input_delay  -clock clk_spi -min 0.0                   $spi_inputs
set_output_delay -clock clk_spi -max [expr {0.40 * 100.0}] [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0                   [get_ports spi_miso]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through a two-stage
# synchronizer in each clock, and sync enters through its own synchronizer.
# Both are bounded to one core period and have no hold check. The input
# delay only gives the bound a start.
set_input_delay -clock clk_core 0.0 [get_ports {rst_n sync}]
set_max_delay 9.615 -ignore_clock_latency -from [get_ports {rst_n sync}]
set_false_path -hold -from [get_ports {rst_n sync}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The ADC receivers hand each word to the core as a held register and a
# toggled flag through a synchronizer, and unit resets return the same way.
# Each direction is bounded to the core period and has no hold check.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_adc0] -to [get_clocks clk_core]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc0]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_adc1] -to [get_clocks clk_core]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc1]
set_false_path -hold -from [get_clocks clk_adc0] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc0]
set_false_path -hold -from [get_clocks clk_adc1] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc1]

# The SPI slave hands its word to the core by a synchronized toggle, and
# read data is held while the slave shifts it out. Both directions are
# bounded to the core period and have no hold check.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# -----------------------------------------------------------------------------
# Scan inputs
# -----------------------------------------------------------------------------

# Eight scan inputs are ADC data pins that also feed the SCD pin of the
# first flop of each clk_core chain. Every scan flop is a sg13g2_sdfrbpq,
# whose Liberty function takes SCD only while SCE is high, and SCE is
# scan_enable, held low by the case analysis above, so no functional value
# passes from these pins through SCD. The paths keep a bound as crossings
# do, but one of a full clk_adc0 period rather than a core period: shift
# mode gives them the delay that the tester's zero hold needs, which the
# core-period bound of the other clk_adc0 paths cannot hold as well.
set_max_delay 15.625 -ignore_clock_latency -through [get_pins {u_pad_adc0_data*/p2c}] \
    -to [get_pins */SCD]
