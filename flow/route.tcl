# =============================================================================
# route.tcl                  Detailed route, antenna repair and fill
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
open_checkpoint 8_grt

set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1

repair_routed_antennas 3 $reports/9_route_drc.rpt
check_antennas -report_file $reports/9_route_antennas.txt

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set file [open $reports/9_route.txt w]
puts $file [format "%-24s %d" "router violations" [drt::detailed_route_num_drvs]]
close $file

save_checkpoint 9_route

# Extraction alters the routed wires in memory, so it follows the
# checkpoint, and the repair round reads its parasitics from this file.
write_parasitics 9_route
