# =============================================================================
# grt.tcl                    Macro antenna cells, global route and repair
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/reports.tcl
open_checkpoint 7_cts

set block [ord::get_db_block]

set_global_route_layers

set_flow_dont_use

# -----------------------------------------------------------------------------
# Antenna cells at the macros
# -----------------------------------------------------------------------------

# check_antennas and the kit's antenna deck both credit a net that reaches
# an SRAM with a driver or diode that only a higher metal joins, so a long
# wire into an SRAM input, or out of an SRAM to a gate, can break the rule
# in the GDS unseen. Every input pin on a net that touches a macro pin, the
# macro's own inputs and every gate beside them, gets a diode of its own.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master u_antenna_$::diode_count]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Each pin gets its diode once, in the first pass or, for a repair buffer
# that lands on such a net, in the second. Legalization can move a diode
# some way from its pin, and from a macro pin out of the halo.
set protected [dict create]

proc protect_macro_nets {} {
    set nets [dict create]
    foreach macro [insts_of_master RM_IHPSG13_*] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tied $net]} continue
            dict set nets [$net getName] $net
        }
    }
    set added 0
    foreach net [dict values $nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getMaster] eq $::diode_master} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[dict exists $::protected $pin]} continue
            dict set ::protected $pin 1
            if {[[$inst getMaster] isBlock]} {
                set box [$iterm getBBox]
                add_diode $net [$box xMin] [$box yMin]
            } else {
                add_diode $net {*}[$inst getLocation]
            }
            incr added
        }
    }
    return $added
}

puts "antenna cells at macro nets: [protect_macro_nets]"

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/8_grt_congestion.rpt
estimate_parasitics -global_routing

report_slack_summary $reports/8_grt_before_repair.txt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# Long nets in crowded regions extract at up to three times the capacity
# that the global route estimates, so slew, capacitance and setup are
# repaired here with margins. Buffers can still be added here, but not
# safely on the routed database.
# The routed extraction gave nets of over 0.08 pF a quarter more wire
# capacitance at the slow corner than the platform's layer estimate (run
# 24), and detailed routing left long-wire paths of the register file and
# frame builder up to 1.2 ns slower than this stage saw them. The setup
# repair therefore sees the signal layers' capacitance raised by that
# quarter, and hold repair the platform's own estimate.
source $::env(FLOW_DIR)/func_exceptions.tcl
set file [open $::platform/setRC.tcl]
set raised 0
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {1.25 * $farads}]
        incr raised
    }
}
close $file
if {$raised != 4} {
    error "setRC.tcl gave $raised of the 4 signal layers Metal2 to Metal5"
}
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.4 -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" \
    -repair_tns 100
source $::platform/setRC.tcl
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10

# Repair buffers on a macro net take their diodes too
global_route -start_incremental
puts "antenna cells at macro nets after repair: [protect_macro_nets]"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_repair.rpt

repair_antennas_held -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
clock_report $reports/8_grt_clock.txt
report_stage $reports/8_grt 5

save_checkpoint 8_grt
