# =============================================================================
# shift_repair.tcl           Hold and setup repair in scan shift mode
# =============================================================================

source $::env(FLOW_DIR)/common.tcl

set from $::env(SHIFT_FROM)
set to   $::env(SHIFT_TO)

read_db $build/$from.odb
read_timing_views
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl
set_flow_dont_use
estimate_parasitics -placement

# Scan inputs change on the tester's edge and reach the first flops of the
# chains before their clock, and the resets from rst_n in test mode meet
# the falling-edge host flops half a period after that edge. Neither path
# is timed in the functional session.
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100

# The functional session before has already held every path that both
# modes time to 0.08 ns, so the same margin here adds cells only where
# shift mode alone is short.
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# The checkpoint keeps the functional constraints of the stage before
write_db $build/$to.odb
file copy -force $build/$from.sdc $build/$to.sdc
