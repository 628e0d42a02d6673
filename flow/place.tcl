# =============================================================================
# place.tcl                  Global placement and scan stitching
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
open_checkpoint 5_pdn

set block [ord::get_db_block]

# Before the tree, clocks may use every signal layer
set_global_route_layers Metal2-Metal5

set_flow_dont_use

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Placement is driven by wire length alone. Timing-driven placement stopped
# on an earlier netlist with a bounds assertion in the timer's required-time
# search (RequiredCmp::requiredsSave, from the resizer's whole-design
# rebuffering), a defect of the tool. On the current netlist it runs, but
# clk_core ends worse, so setup is repaired after placement instead.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The groups stand on the placed logic before repair, so that the scan
# enable net is buffered with their flops on it, and before stitching, so
# that each spare flop joins its domain's chain.
source $::env(FLOW_DIR)/spares.tcl

# -----------------------------------------------------------------------------
# Reset trees
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/reset_tree.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Gate cloning and load splitting are left out of the repair moves.
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" \
    -repair_tns 100
write_db $build/6_1_global.odb

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/stitch.tcl

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
# Clocks are still ideal here, so clk_host and clk_dac lack the latency of
# their own pads, and hold is not yet meaningful.
set summary $reports/6_place.txt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $summary
report_design_area >> $summary
source $::env(FLOW_DIR)/region_report.tcl
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/6_place_setup.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_checkpoint 6_place
