# =============================================================================
# regions.tcl                Floorplan regions from the placed macros
# =============================================================================

# Boxes are x0 y0 x1 y1 in um from the core's southwest corner. The regions
# tile the core without overlap, and their edges follow the macros, so the
# same names hold at any core size.

proc core_box {box} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {[microns [$box xMin]] - [microns [$core xMin]]}] \
                 [expr {[microns [$box yMin]] - [microns [$core yMin]]}] \
                 [expr {[microns [$box xMax]] - [microns [$core xMin]]}] \
                 [expr {[microns [$box yMax]] - [microns [$core yMin]]}]]
}

proc single_macro_box {pattern} {
    set insts [insts_of_master $pattern]
    if {[llength $insts] == 0} {
        error "no macro of $pattern"
    }
    set boxes [lmap inst $insts { core_box [$inst getBBox] }]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}

proc floorplan_regions {} {
    set core [[ord::get_db_block] getCoreArea]
    set side [microns [$core dx]]
    set scale [expr {$side / 1847.0}]

    # Lane column
    set lanes [lsort -real -index 1 [lmap inst [insts_of_master RM_IHPSG13_2P_256x32*] {
        list {*}[core_box [$inst getBBox]] [$inst getOrient]
    }]]
    if {[llength $lanes] != 8} {
        error "expected 8 lane macros, found [llength $lanes]"
    }
    set lane_west [tcl::mathfunc::min {*}[lmap lane $lanes { lindex $lane 0 }]]
    set lane_east [tcl::mathfunc::max {*}[lmap lane $lanes { lindex $lane 2 }]]
    set spine_east [expr {920.0 * $scale}]

    set regions [dict create]
    dict set regions adc_column [list 0.0 0.0 $lane_west $side]
    dict set regions spine [list $lane_east 0.0 $spine_east $side]

    # A channel runs from the gap below its mirrored macro to the gap above
    # the macro facing it, numbered from the north
    set bounds [list 0.0]
    for {set index 1} {$index < 8} {incr index 2} {
        set upper [lindex $lanes [expr {$index + 1}]]
        set lower [lindex $lanes $index]
        if {$index < 7} {
            lappend bounds [expr {([lindex $lower 3] + [lindex $upper 1]) / 2.0}]
        }
    }
    lappend bounds $side
    for {set channel 0} {$channel < 4} {incr channel} {
        set low  [lindex $bounds [expr {3 - $channel}]]
        set high [lindex $bounds [expr {4 - $channel}]]
        dict set regions lane_channel_$channel [list $lane_west $low $lane_east $high]
    }

    # East of the spine, bands from south to north. The halos are 20 um on
    # a pin edge and 10 um elsewhere.
    set tables      [single_macro_box RM_IHPSG13_1P_1024x16*]
    set calibration [single_macro_box RM_IHPSG13_1P_256x64*]
    set frame_low   [expr {[lindex $calibration 1] - 10.0}]
    set tone_low    [expr {850.0 * $scale}]
    set tables_low  [expr {[lindex $tables 1] - 20.0}]
    set north_low   [expr {[lindex $tables 3] + 10.0}]
    dict set regions frame_buffer [list $spine_east 0.0 $side $frame_low]
    dict set regions calibration  [list $spine_east $frame_low $side $tone_low]
    dict set regions tone_band    [list $spine_east $tone_low $side $tables_low]
    dict set regions tables       [list $spine_east $tables_low $side $north_low]
    dict set regions north_band   [list $spine_east $north_low $side $side]
    return $regions
}

proc region_of {regions x y} {
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

# Macro boxes with their halos, in core um: 10 um all round and 20 um on
# the pin edge, which faces north on a mirrored macro
proc macro_keepouts {} {
    return [lmap inst [insts_of_master RM_IHPSG13_*] {
        lassign [core_box [$inst getBBox]] x0 y0 x1 y1
        set below 10.0
        set above 10.0
        if {[$inst getOrient] eq "MX"} {
            set above 20.0
        } else {
            set below 20.0
        }
        list [expr {$x0 - 10.0}] [expr {$y0 - $below}] [expr {$x1 + 10.0}] [expr {$y1 + $above}]
    }]
}

# A region's area outside the keepouts as rectangles: bands between the
# keepouts' edges, split at the keepouts. Neighbouring bands with the same
# number of overlapping spans merge into their bounding boxes, which may
# reach into a keepout but never leave the region.
proc free_rectangles {box keepouts} {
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
    set bands {}
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set spans [list [list $x0 $x1]]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$middle < $ky0 || $middle > $ky1} continue
            set next {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$kx1 <= $sx0 || $kx0 >= $sx1} {
                    lappend next $span
                    continue
                }
                if {$kx0 > $sx0} {
                    lappend next [list $sx0 $kx0]
                }
                if {$kx1 < $sx1} {
                    lappend next [list $kx1 $sx1]
                }
            }
            set spans $next
        }
        lappend bands [list $low $high $spans]
    }
    set rectangles {}
    set open {}
    foreach band $bands {
        lassign $band low high spans
        if {[llength $open] == [llength $spans]} {
            set merged 1
            foreach box $open span $spans {
                if {[lindex $span 1] <= [lindex $box 0] || [lindex $span 0] >= [lindex $box 2]} {
                    set merged 0
                }
            }
            if {$merged} {
                set open [lmap box $open span $spans {
                    list [expr {min([lindex $box 0], [lindex $span 0])}] [lindex $box 1] \
                         [expr {max([lindex $box 2], [lindex $span 1])}] $high
                }]
                continue
            }
        }
        lappend rectangles {*}$open
        set open [lmap span $spans { list [lindex $span 0] $low [lindex $span 1] $high }]
    }
    lappend rectangles {*}$open
    return $rectangles
}
