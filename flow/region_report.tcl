# =============================================================================
# region_report.tcl          Standard-cell density in each floorplan region
# =============================================================================

source $::env(FLOW_DIR)/regions.tcl

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set core_x   [microns [$core xMin]]
set core_y   [microns [$core yMin]]
set regions  [floorplan_regions]
set keepouts [macro_keepouts]

# -----------------------------------------------------------------------------
# Free area
# -----------------------------------------------------------------------------

# free_rectangles may merge bands into boxes that reach into a keepout, so
# it is called on one band at a time, between the keepouts' edges, where
# its rectangles are exact.
set free_area [dict create]
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set cuts [list $y0 $y1]
    foreach keepout $keepouts {
        foreach y [list [lindex $keepout 1] [lindex $keepout 3]] {
            if {$y > $y0 && $y < $y1} {
                lappend cuts $y
            }
        }
    }
    set cuts [lsort -real -unique $cuts]
    set area 0.0
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        foreach rectangle [free_rectangles [list $x0 $low $x1 $high] $keepouts] {
            lassign $rectangle rx0 ry0 rx1 ry1
            set area [expr {$area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
        }
    }
    dict set free_area $name $area
}

# -----------------------------------------------------------------------------
# Cell area
# -----------------------------------------------------------------------------

# A lane's own region is the lane channel that holds its macro
set lane_pattern {lane[^0-9.]*([0-9]+)}
set lane_region [dict create]
foreach macro [insts_of_master RM_IHPSG13_2P_256x32*] {
    regexp $lane_pattern [$macro getName] -> lane
    lassign [inst_centre $macro] x y
    dict set lane_region $lane [region_of $regions [expr {$x - $core_x}] [expr {$y - $core_y}]]
}

# Each cell counts in the region that holds its centre
set cell_area   [dict map {name box} $regions { expr {0.0} }]
set lane_area   [dict create]
set lane_inside [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    lassign [inst_centre $inst] x y
    set region [region_of $regions [expr {$x - $core_x}] [expr {$y - $core_y}]]
    if {$region ne ""} {
        dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
    }

    if {![regexp $lane_pattern [$inst getName] -> lane]} continue
    if {![dict exists $lane_area $lane]} {
        dict set lane_area $lane 0.0
        dict set lane_inside $lane 0.0
    }
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
    if {$region eq [dict get $lane_region $lane]} {
        dict set lane_inside $lane [expr {[dict get $lane_inside $lane] + $area}]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set file [open $reports/6_place_regions.txt w]
puts $file [format "%-16s %12s %12s %8s" region "free um2" "cells um2" density]
dict for {name box} $regions {
    set free  [dict get $free_area $name]
    set cells [dict get $cell_area $name]
    puts $file [format "%-16s %12.0f %12.0f %7.1f%%" $name $free $cells [expr {100.0 * $cells / $free}]]
}

puts $file [format "\n%-16s %-16s %10s" lane region "in region"]
foreach lane [lsort -integer [dict keys $lane_area]] {
    set share [expr {100.0 * [dict get $lane_inside $lane] / [dict get $lane_area $lane]}]
    puts $file [format "%-16s %-16s %9.1f%%" "lane $lane" [dict get $lane_region $lane] $share]
}
close $file
