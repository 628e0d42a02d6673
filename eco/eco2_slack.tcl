# =============================================================================
# eco2_slack.tcl             ECO endpoint slack in one mode and corner
# =============================================================================

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/query.tcl

set database $::env(SLACK_DB)
set mode     $::env(MODE)
set corner   $::env(CORNER)

read_db $database.odb
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $database.$corner.spef

# The register bits that the ECO joins, named after the RTL register with a
# suffix for the flop's kind, and the spare flop that holds the new bit
set endpoints {}
foreach register {u_core.u_regs.read_data[5] u_core.u_dac.dac_data_q[13]} {
    set prefix [string map {[ \\[ ] \\]} $register]\$
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend endpoints [$inst getName]
        }
    }
}
set file [open $::env(SLACK_USED)]
foreach name [split [read $file] "\n"] {
    if {[string match spare_*_flop $name]} {
        lappend endpoints $name
    }
}
close $file

proc slack {pin delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return "--"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set file [open $::env(SLACK_OUT) w]
foreach name $endpoints {
    set pin [get_pins $name/D]
    puts $file [format "%-8s %-6s %-44s %8s %8s" $mode $corner $name/D [slack $pin max] [slack $pin min]]
}
close $file
