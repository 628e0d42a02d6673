# =============================================================================
# eco2_route.tcl             Changed nets routed with every other wire held
# =============================================================================

source $::env(FLOW_DIR)/kit.tcl
source eco/eco2_wires.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# The detailed router crashes while it writes its access points back into
# a database read from .odb, so the session reads the DEF. Only the wiring
# of the changed nets leaves it.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/10_eco_edit.def

set block [ord::get_db_block]

set changed [dict create]
set file [open $build/10_eco_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}
close $file

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    hold_net $net
    incr held
}
puts "eco2: $held nets held, [dict size $changed] to route"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The detailed router may reach a pin on Metal1 where a held Metal2 wire
# stands over the access point that it would otherwise take. A placement
# that stays unclean after 16 rounds does not clean up later.
set_global_route_layers
global_route -verbose
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1 -droute_end_iter 16

# A long new wire that breaks the antenna rule is mended by a jump to an
# upper layer, never by a diode, because no cell may be added
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/10_eco_antennas.txt] > 0} {incr round} {
    repair_antennas -jumper_only -iterations 1
    detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1 -droute_end_iter 16
}
set antenna_nets [check_antennas -report_file $reports/10_eco_antennas.txt]
set violations [drt::detailed_route_num_drvs]

write_db $build/10_eco_routed.odb

set file [open $reports/10_eco_route.txt w]
puts $file [format "%-24s %d" "nets held" $held]
puts $file [format "%-24s %d" "nets routed" [dict size $changed]]
puts $file [format "%-24s %d" "router violations" $violations]
puts $file [format "%-24s %d" "antenna nets" $antenna_nets]
close $file

# -----------------------------------------------------------------------------
# Nets and cells to avoid
# -----------------------------------------------------------------------------

# Each violation names the changed nets in it and the used spare cells
# under it, so that the next round of the edit chooses other taps and
# spares
if {$violations > 0 || $antenna_nets > 0} {
    set file [open $build/spare_used.txt]
    set used [lmap name [split [read $file] "\n"] {
        if {![string match spare_* $name]} continue
        $block findInst $name
    }]
    close $file
    set margin [expr {[$block getDbUnitsPerMicron]}]
    set avoid {}
    set file [open $reports/10_eco_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                if {[dict exists $changed $name]} {
                    lappend avoid $name
                }
            }
        } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            set x [expr {round(($x0 + $x1) / 2 * [$block getDbUnitsPerMicron])}]
            set y [expr {round(($y0 + $y1) / 2 * [$block getDbUnitsPerMicron])}]
            foreach inst $used {
                set box [$inst getBBox]
                if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
                    $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                    lappend avoid [$inst getName]
                }
            }
        }
    }
    close $file
    set file [open $build/10_eco_avoid.txt a]
    foreach name [lsort -unique $avoid] {
        puts $file $name
    }
    close $file
    error "$violations router violations and $antenna_nets antenna nets remain, [llength [lsort -unique $avoid]] names added to 10_eco_avoid.txt"
}
