# =============================================================================
# grackler.toml              Sign-off configuration of the chip
# =============================================================================

include  = "signoff/grackler.limits.toml"
design   = "design.json"
patience = 4

# build names the flow's folder, so that a scratch build can be judged with
# -D build=PATH while the flow is developed
[vars]
build = "build/grackler"

[files]
synth = "$build/1_synth.v"
odb   = "$build/11_final.odb"
gds   = "$build/grackler.gds"

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The pad cells' views, which the kit's cell library does not hold
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Pins that face the board
# -----------------------------------------------------------------------------

# The output pads drive the 10 pF board load, which is above their Liberty
# capacitance limit but inside their delay tables
[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_dac_data*/pad", "u_pad_dac_clk/pad",
          "u_pad_host_data*/pad", "u_pad_host_clk/pad", "u_pad_host_valid/pad"]
reason = "outside pad pins that face the 10 pF board load; held to the pads' delay tables"

# -----------------------------------------------------------------------------
# Clock-domain crossings (specification sections 3.1, 3.2 and 8)
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
reason = "the SPI shift logic is reset by rst_n directly, because spi_sclk does not run between transfers (specification 3.2)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "u_core.u_regs.adc_reset"]
reason = "rst_n asserts asynchronously and is released through a two-stage reset synchronizer in each clock; the ADC unit resets join rst_n ahead of the ADC reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["sync"]
reason = "the sync pin enters clk_core through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_adc0.hold_flag", "u_core.u_adc1.hold_flag", "u_core.u_regs.read_ack_toggle",
          "u_core.u_spi.read_toggle", "u_core.u_spi.write_toggle"]
reason = "each hand-off is a toggled flag through a two-stage synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_adc0.hold_word", "u_core.u_adc1.hold_word"]
reason = "an ADC word is held in its receiver until the next word and taken by the core on the synchronized toggle of hold_flag"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.write_address", "u_core.u_spi.write_data", "u_core.u_spi.read_address"]
reason = "SPI addresses and write data are held in the slave and taken by the core on the synchronized toggle of write_toggle or read_toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.read_data"]
reason = "read data is held in the register file and loaded into the transmit register only when the synchronized read_ack_toggle equals read_toggle"

# -----------------------------------------------------------------------------
# Scan inserted by the flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after synthesis, and ties each chain's last flop to the RTL's kept buffer u_core.u_scan_tail<N>, whose input the RTL ties low; test_mode selects those buffers onto dac_data[9:0] and spi_miso, so both test controls are held low, as in functional mode"

# -----------------------------------------------------------------------------
# Registers that synthesis renamed
# -----------------------------------------------------------------------------

[[retimed]]
registers = ["u_core.u_sequencer.address_stage_q*"]
reason    = "Yosys maps the lane sequencer's unpacked address pipeline address_stage_q[2:5] to registers named by its own word indices, drops the bits that are always zero and names the last stage after the core's net lane_write_address, so the registers cannot be paired by name; equivalence with the synthesized netlist proves them, and the comparison with the RTL rests on the random runs"

# -----------------------------------------------------------------------------
# Extra bench: clock gate budgets (tests/bench/README.rst)
# -----------------------------------------------------------------------------

# The locked bench's workload with a probe bound to every clock gate cell,
# which counts the gated clock's edges and holds the test pin low
[[extra_bench]]
top      = "grackler_tb"
files    = ["tb/grackler_tb_pkg.sv", "tb/adc_source.sv", "tb/spi_master.sv", "tb/host_receiver.sv",
            "tb/dac_monitor.sv", "tb/grackler_tb.sv", "tests/bench/gate_probe.sv", "tests/bench/gate_budget.sv"]
plusargs = ["+test=workload"]

# -----------------------------------------------------------------------------
# Extra bench: readout restart and scale shift runs (tb/README.rst)
# -----------------------------------------------------------------------------

# The chip bench with two runs that design.json cannot hold, because it
# already has the twelve runs of the locked bench, the most that a bench may
# have. Sign-off runs them in the coverage and mutants checks, where each must
# pass with no mutant, but not in bench or gatesim and not at a release.
[[extra_bench]]
top      = "grackler_tb"
files    = ["tb/grackler_tb_pkg.sv", "tb/adc_source.sv", "tb/spi_master.sv", "tb/host_receiver.sv",
            "tb/dac_monitor.sv", "tb/grackler_tb.sv"]
plusargs = ["+test=readout_restart", "+test=cal_shift_start"]
