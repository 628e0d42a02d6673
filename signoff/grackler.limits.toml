# =============================================================================
# grackler.limits.toml          Grackler-ECD chip sign-off limits
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000 cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

# Signal layers Metal1 to Metal5 are held by the project's own check of the
# routed database: sign-off counts the ports, and every port pin of this chip
# is a bond pad on TopMetal2.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true                 # filled chip

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# -----------------------------------------------------------------------------
# Clocks, functional mode
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 9.615         # 104 MHz
uncertainty_ns = [0.05, 0.2885]

[[timing.clock]]
name           = ["clk_adc0", "clk_adc1"]
modes          = ["func"]
period_ns      = 15.625        # 64 MHz bit clock
uncertainty_ns = [0.05, 0.469]

[[timing.clock]]
name           = ["clk_spi"]
modes          = ["func"]
period_ns      = 100.0         # 10 MHz
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name           = ["clk_dac"]
modes          = ["func"]
period_ns      = 76.92         # clk_core / 8, 13 MHz
uncertainty_ns = [0.05, 2.308]

[[timing.clock]]
name           = ["clk_host"]
modes          = ["func"]
period_ns      = 19.23         # clk_core / 2, 52 MHz
uncertainty_ns = [0.05, 0.577]

# -----------------------------------------------------------------------------
# Clocks, scan shift mode
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0          # 25 MHz shift, one tester source
uncertainty_ns = [0.05, 1.2]

# -----------------------------------------------------------------------------
# Port budgets, as a share of the period of the delay's clock
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["adc0_data*", "adc0_frame", "adc1_data*", "adc1_frame"]
modes     = ["func", "shift"]
input_pct = [0.0, 40.0]
against   = "pin"

[[timing.port]]
name       = ["dac_data*"]
modes      = ["func", "shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["host_data*", "host_valid"]
modes      = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["host_stall"]
modes     = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name      = ["spi_mosi", "spi_cs_n"]
modes     = ["func", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["spi_miso"]
modes      = ["func", "shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0              # 10 pF board load

# -----------------------------------------------------------------------------
# Outline and throughput
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 7243419.0             # 2,691.36 um square die, core at 52% utilization

[[goal]]
figure = "bench_frame_bytes_per_us"
min    = 25.0                  # 640-byte frame per 100-sample window at 4 MSPS

# -----------------------------------------------------------------------------
# Power, steady operation
# -----------------------------------------------------------------------------

# Counted from the third frame to the last of the workload run, so that the
# table load over SPI and the first windows stay out of the figure
[power]
from_ns = "steady_start_ns"
to_ns   = "steady_end_ns"

[[goal]]
figure = "power_mw"
max    = 95.0                  # release 1.4: 109.57 mW on the same window

[[goal]]
figure = "core_logic_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 35.0                  # release 1.4: 49.68 mW on the same window
