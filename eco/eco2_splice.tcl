# =============================================================================
# eco2_splice.tcl            New wiring spliced into the edited database
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source eco/eco2_wires.tcl

set start $::env(ECO_START)
read_db $build/10_eco_edit.odb
read_timing_views
read_sdc $start.sdc
source $::platform/setRC.tcl

set block [ord::get_db_block]

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build/10_eco_routed.odb
set routed [[$routed_db getChip] getBlock]

# -----------------------------------------------------------------------------
# Wiring of the changed nets
# -----------------------------------------------------------------------------

set file [open $build/10_eco_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    set wired [$routed findNet $name]
    if {$net eq "NULL" || $wired eq "NULL"} {
        error "net $name is missing from the edited or the routed database"
    }
    if {[$net getWire] ne "NULL"} {
        error "$name still has its release 1.3 wires"
    }
    if {[$wired getWire] ne "NULL"} {
        copy_wire $wired $net
    }
}
close $file
odb::dbDatabase_destroy $routed_db

set antenna_nets [check_antennas -report_file $reports/10_eco_antennas.txt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rule after the splice"
}

# -----------------------------------------------------------------------------
# Checkpoint and timing
# -----------------------------------------------------------------------------

write_db $build/10_eco.odb
file copy -force $start.sdc $build/10_eco.sdc
write_parasitics 10_eco
read_parasitics 10_eco
report_slack_summary $reports/10_eco_after.txt
