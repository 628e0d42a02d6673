# =============================================================================
# spares.tcl                 Spare cell groups placed by floorplan region
# =============================================================================

source $::env(FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# -----------------------------------------------------------------------------
# Group
# -----------------------------------------------------------------------------

# Cell name, master and the level of each tied input. Three tie-low cells
# take seven inputs each, since the library's default fanout limit of 8
# holds for the tie cells too.
set spare_mix {
    inv0   sg13g2_inv_1     {A low}
    inv1   sg13g2_inv_1     {A low}
    nand0  sg13g2_nand2_1   {A low B low}
    nand1  sg13g2_nand2_1   {A low B low}
    nor0   sg13g2_nor2_1    {A low B low}
    nor1   sg13g2_nor2_1    {A low B low}
    and    sg13g2_and2_1    {A low B low}
    or     sg13g2_or2_1     {A low B low}
    xor    sg13g2_xor2_1    {A low B low}
    mux    sg13g2_mux2_1    {A0 low A1 low S low}
    buf    sg13g2_buf_4     {A low}
    flop   sg13g2_sdfrbpq_1 {D low RESET_B high}
    tielo0 sg13g2_tielo     {}
    tielo1 sg13g2_tielo     {}
    tielo2 sg13g2_tielo     {}
    tiehi  sg13g2_tiehi     {}
}
set tie_load_limit 8

# Every free point of a region lies within 182 um of a group middle of
# that region. A group's cells lie up to 17 um from its middle, which keeps
# every cell within the bar of 200 um.
set design_radius 182.0
set bar           200.0
set group_width   19.2
set group_height  [expr {4 * 3.78}]
set row_height    3.78

# -----------------------------------------------------------------------------
# Group points
# -----------------------------------------------------------------------------

set regions  [floorplan_regions]
set keepouts [macro_keepouts]

proc fits {region x y} {
    lassign [dict get $::regions $region] x0 y0 x1 y1
    set half_width  [expr {$::group_width / 2 + 1.0}]
    set half_height [expr {$::group_height / 2 + 1.0}]
    if {$x - $half_width < $x0 || $x + $half_width > $x1 ||
        $y - $half_height < $y0 || $y + $half_height > $y1} {
        return 0
    }
    foreach keepout [concat $::keepouts $::group_boxes] {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x + $half_width > $kx0 && $x - $half_width < $kx1 &&
            $y + $half_height > $ky0 && $y - $half_height < $ky1} {
            return 0
        }
    }
    return 1
}

# The nearest point of a region where a whole group fits, searched in
# rings of 5 um
proc nearest_fit {region x y} {
    for {set ring 0} {$ring < 200} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            set dy [expr {$ring - abs($dx)}]
            foreach sign {1 -1} {
                set px [expr {$x + 5.0 * $dx}]
                set py [expr {$y + 5.0 * $sign * $dy}]
                if {[fits $region $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    error "no place for a spare group in $region near $x $y"
}

set groups {}
set group_boxes {}
proc take_point {region x y clock} {
    lassign [nearest_fit $region $x $y] x y
    lappend ::group_boxes [list [expr {$x - $::group_width / 2 - 1.0}] [expr {$y - $::group_height / 2 - 1.0}] \
                                [expr {$x + $::group_width / 2 + 1.0}] [expr {$y + $::group_height / 2 + 1.0}]]
    lappend ::groups [list $region $x $y $clock]
}

# The free area for scripts/spare_points.py, which derives the points of
# flow/spare_points.tcl from it
set area_file [open $reports/6_spare_area.txt w]
puts $area_file "# Free area of the spare step in core um"
puts $area_file [format "group   %.2f %.2f" $group_width $group_height]
puts $area_file [format "radius  %.1f" $design_radius]
dict for {region box} $regions {
    puts $area_file [format "region  %-16s %9.2f %9.2f %9.2f %9.2f" $region {*}$box]
}
foreach keepout $keepouts {
    puts $area_file [format "keepout %9.2f %9.2f %9.2f %9.2f" {*}$keepout]
}
close $area_file

# A point that no longer fits its region means that the floorplan has
# changed and the points must be derived again
source $::env(FLOW_DIR)/spare_points.tcl
foreach {region x y} $spare_points {
    if {![dict exists $regions $region] || [region_of $regions $x $y] ne $region || ![fits $region $x $y]} {
        error "spare point $x $y no longer fits $region, run make spare-points"
    }
    take_point $region $x $y [expr {$region eq "adc_column" ? "receiver" : "clk_core"}]
}

proc cells_centroid {patterns} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        lassign [inst_centre $inst] cx cy
        set x [expr {$x + $cx - $::core_x}]
        set y [expr {$y + $cy - $::core_y}]
        incr count
    }
    if {$count == 0} {
        error "no cells match $patterns"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# One group more where late changes are likeliest, at the middle of the
# unit's cells
set likely_units {
    {u_core.u_spi.* u_core.u_regs.*}  clk_spi
    {u_core.u_frame.* u_core.u_host.*} clk_core
    {u_core.u_capture.*}               clk_core
}
foreach {patterns clock} $likely_units {
    lassign [cells_centroid $patterns] x y
    set region [region_of $regions $x $y]
    take_point $region $x $y $clock
}

# In the ADC column each flop takes the receiver clock whose flops lie
# nearer
foreach port {adc0_clk adc1_clk} {
    set y 0.0
    set count 0
    foreach iterm [[pad_core_net $port] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} continue
        set y [expr {$y + [lindex [inst_centre [$iterm getInst]] 1] - $core_y}]
        incr count
    }
    set receiver_y($port) [expr {$y / $count}]
}
set groups [lmap group $groups {
    lassign $group region x y clock
    if {$clock eq "receiver"} {
        if {abs($y - $receiver_y(adc0_clk)) <= abs($y - $receiver_y(adc1_clk))} {
            set clock clk_adc0
        } else {
            set clock clk_adc1
        }
    }
    list $region $x $y $clock
}]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set clock_port {clk_core clk clk_adc0 adc0_clk clk_adc1 adc1_clk clk_spi spi_sclk}
set scan_enable [pad_core_net scan_enable]

# Four rows of cells, two sites apart for the placement padding
set group_rows {
    {flop}
    {mux xor buf and}
    {or nand0 nand1 nor0 nor1 inv0 inv1}
    {tielo0 tielo1 tielo2 tiehi}
}
set site_width 0.48

# The row that holds a point, and the row's orientation
proc row_at {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} {
            return $row
        }
    }
    error "no row at y [microns $y]"
}

set masters [dict create]
foreach {cell master_name ties} $spare_mix {
    dict set masters $cell $master_name
}
set row_pitch [dbu $row_height]
set site [dbu $site_width]

set listing [open $build/spare_cells.txt w]
puts $listing "# Spare cells written by flow/spares.tcl: group cell master region clock"
set spare_area 0.0
set number 0
foreach group $groups {
    lassign $group region x y clock
    set tag spare_[format %02d $number]

    # Cells on the rows about the group point, fixed so that legalization
    # keeps the group's shape
    set cells [dict create]
    set bottom [dbu [expr {$core_y + $y - $group_height / 2}]]
    set row_y [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row_pitch) * $row_pitch}]
    set left [dbu [expr {$core_x + $x - $group_width / 2}]]
    foreach names $group_rows {
        set row [row_at $row_y]
        set origin [[$row getBBox] xMin]
        set cursor [expr {$origin + (($left - $origin) / $site) * $site}]
        foreach cell $names {
            set master_name [dict get $masters $cell]
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${tag}_$cell]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            connect_supplies $inst
            set cursor [expr {$cursor + [$master getWidth] + 2 * $site}]
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            dict set cells $cell $inst
            puts $listing "$tag ${tag}_$cell $master_name $region $clock"
        }
        set row_y [[$row getBBox] yMax]
    }

    # Ties
    set low_nets [lmap index {0 1 2} {
        set net [odb::dbNet_create $block ${tag}_low$index]
        [[dict get $cells tielo$index] findITerm L_LO] connect $net
        set net
    }]
    set high_net [odb::dbNet_create $block ${tag}_high]
    [[dict get $cells tiehi] findITerm L_HI] connect $high_net
    set low_count 0
    foreach {cell master_name ties} $spare_mix {
        foreach {pin level} $ties {
            set iterm [[dict get $cells $cell] findITerm $pin]
            if {$level eq "high"} {
                $iterm connect $high_net
            } else {
                $iterm connect [lindex $low_nets [expr {$low_count / 7}]]
                incr low_count
            }
        }
    }
    foreach net [concat $low_nets [list $high_net]] {
        if {[llength [$net getITerms]] - 1 > $tie_load_limit} {
            error "[$net getName] drives more than $tie_load_limit inputs"
        }
        $net setDoNotTouch 1
    }

    # The flop joins its region's ungated tree and the scan enable, and the
    # stitcher chains it. It stays free of dont_touch, because the tree
    # builder stops on such a sink.
    set flop [dict get $cells flop]
    [$flop findITerm CLK] connect [pad_core_net [dict get $clock_port $clock]]
    [$flop findITerm SCE] connect $scan_enable
    dict for {cell inst} $cells {
        if {$cell ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    incr number
}
close $listing

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set file [open $reports/6_spare_cells.txt w]
puts $file [format "%-16s %6s" region groups]
dict for {region box} $regions {
    set count [llength [lsearch -all -index 0 $groups $region]]
    puts $file [format "%-16s %6d" $region $count]
}
puts $file [format "%-16s %6d" total [llength $groups]]
puts $file [format "\n%-24s %10.0f um2" "spare cell area" $spare_area]
puts $file [format "%-24s %10.0f um2" "standard cell area" $cell_area]
puts $file [format "%-24s %10.2f %%" "spare share" [expr {100.0 * $spare_area / $cell_area}]]
close $file
puts "spare groups: [llength $groups], [format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of the cell area"
