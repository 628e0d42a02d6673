# =============================================================================
# cts.tcl                    Core clock trunk, leaf trees and repair
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/reports.tcl
open_checkpoint 6_place

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_side [microns [$core dx]]
set scale [expr {$core_side / 1847.0}]

set_global_route_layers

set_flow_dont_use

# Clock wires keep the platform's estimate, which stands for the leaf nets
# on Metal2 and Metal3. An estimate on Metal3 or Metal4 suits the trunk
# better, but it made the gated trees look faster than routing left them,
# and they came out late against the SRAM pins by up to 0.2 ns.

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Points are in um from the core's southwest corner. The four rows of taps
# lie on the lane channels, and their bounds fall in the gaps between the
# back-to-back lane macros, which no clock wire crosses.
set lane_edges {}
foreach inst [insts_of_master RM_IHPSG13_2P_256x32*] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        lappend lane_edges [expr {[microns [$box yMax]] - $core_y}]
    } else {
        lappend lane_edges [expr {[microns [$box yMin]] - $core_y}]
    }
}
set lane_edges [lsort -real $lane_edges]
set row_y {}
foreach {lower upper} $lane_edges {
    lappend row_y [expr {($lower + $upper) / 2.0}]
}
set row_bounds [lmap lower [lrange $row_y 0 end-1] upper [lrange $row_y 1 end] {
    expr {($lower + $upper) / 2.0}
}]

set spine_x      [expr {875.0 * $scale}]
set spine_centre [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2.0}]
set column_x [list [expr {$spine_x / 4.0}] [expr {3.0 * $spine_x / 4.0}] \
                   [expr {$spine_x + ($core_side - $spine_x) / 4.0}] \
                   [expr {$spine_x + 3.0 * ($core_side - $spine_x) / 4.0}]]
set column_bounds [list [expr {$spine_x / 2.0}] $spine_x [expr {($spine_x + $core_side) / 2.0}]]
set root_point [list [expr {$core_side - 20.0}] [expr {$core_side - 20.0}]]
set trunk_pitch 500.0

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc core_point {box} {
    return [list [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $::core_x}] \
                 [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $::core_y}]]
}

# A macro pin is placed by its own shape, any other sink by its cell
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [core_point [$iterm getBBox]]
    }
    return [core_point [$inst getBBox]]
}

proc tap_of {x y} {
    set row 0
    foreach bound $::row_bounds {
        if {$y > $bound} {
            incr row
        }
    }
    set column 0
    foreach bound $::column_bounds {
        if {$x > $bound} {
            incr column
        }
    }
    return $row,$column
}

# The middle of a net's sinks across, on the row that holds most of them.
# A lane's flops spill over its macros, and their plain centroid can fall on
# a strip, from where legalization would push the gate into the next
# channel, out of reach of its own tap.
proc sink_centroid {net} {
    set x 0.0
    set count 0
    set rows [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_point $iterm] sink_x sink_y
        set x [expr {$x + $sink_x}]
        incr count
        dict incr rows [lindex [split [tap_of $sink_x $sink_y] ,] 0]
    }
    set row [lindex [lsort -stride 2 -index 1 -integer -decreasing $rows] 0]
    return [list [expr {$x / $count}] [lindex $::row_y $row]]
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

set pad_net [pad_core_net clk]
set sinks {}
foreach iterm [$pad_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isPad]} continue
    lappend sinks $iterm
}

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_nets {}
set trunk_insts {}

proc add_buffer {name x y input_net} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [dbu [expr {$::core_x + $x}]] [dbu [expr {$::core_y + $y}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block [string map {u_clock_ clock_} $name]]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::trunk_insts $inst
    return $net
}

# Repeaters split any run longer than the trunk pitch
proc add_run {name from to input_net} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $::trunk_pitch)))}]
    set net $input_net
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set net [add_buffer ${name}_$step [expr {$x0 + $fraction * ($x1 - $x0)}] \
            [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
        lappend ::trunk_nets $net
    }
    set net [add_buffer $name $x1 $y1 $net]
    return $net
}

set root_net [add_buffer u_clock_root {*}$root_point $pad_net]
lappend trunk_nets $root_net

# North band west to the spine, then down the spine to its centre
set spine_top  [list $spine_x [lindex $root_point 1]]
set top_net    [add_run u_clock_north $root_point $spine_top $root_net]
set centre_net [add_run u_clock_spine $spine_top [list $spine_x $spine_centre] $top_net]
lappend trunk_nets $top_net $centre_net

# Equal halves of the spine each feed two rows
set row_nets {}
foreach half {upper lower} rows {{3 2} {1 0}} {
    set half_y [expr {([lindex $row_y [lindex $rows 0]] + [lindex $row_y [lindex $rows 1]]) / 2.0}]
    set half_net [add_buffer u_clock_spine_$half $spine_x $half_y $centre_net]
    lappend trunk_nets $half_net
    foreach row $rows {
        dict set row_nets $row [add_buffer u_clock_row$row $spine_x [lindex $row_y $row] $half_net]
        lappend trunk_nets [dict get $row_nets $row]
    }
}

# Each row buffer drives one branch west along its lane channel and one
# east into the east region, and the four taps of the row hang on them.
set tap_nets [dict create]
set branch_nets [dict create]
for {set row 0} {$row < 4} {incr row} {
    set y [lindex $row_y $row]
    for {set column 0} {$column < 4} {incr column} {
        dict set branch_nets $row,$column [dict get $row_nets $row]
        dict set tap_nets $row,$column [add_buffer u_clock_tap${row}_$column \
            [lindex $column_x $column] $y [dict get $row_nets $row]]
    }
}

# -----------------------------------------------------------------------------
# Local clock roots
# -----------------------------------------------------------------------------

# The ADC and SPI clock pads each drive a root buffer 20 um inside the core
# edge that faces them. The tree builder put these roots in the middle of
# their sinks, up to 1 mm from the pad, and the pad's output edge then took
# about 0.39 ns at the slow corner, against 0.21 ns at its smallest load.
set local_roots [dict create]
foreach port {adc0_clk adc1_clk spi_sclk} {
    set port_net [pad_core_net $port]
    set loads [lmap iterm [$port_net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isPad]} continue
        set iterm
    }]

    # Placement's repair leaves a buffer on some of these nets, up to 1 mm
    # from the pad, which would stand between the root and its tree
    while {[llength [set repair [lsearch -all -inline -glob [lmap iterm $loads {
                [$iterm getInst] getName }] wire*]]] > 0} {
        set buffer [$block findInst [lindex $repair 0]]
        set below [output_of $buffer]
        set loads [lmap iterm $loads {
            if {[$iterm getInst] eq $buffer} continue
            set iterm
        }]
        foreach iterm [$below getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                lappend loads $iterm
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
    }
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            lassign [core_point [[$iterm getInst] getBBox]] pad_x pad_y
        }
    }
    set x [expr {min(max($pad_x, 20.0), $core_side - 20.0)}]
    set y [expr {min(max($pad_y, 20.0), $core_side - 20.0)}]
    # A macro at the edge takes the lower metals, so that the pad's wire to a
    # root behind it goes round the macro. The root stands beside the macro,
    # on the side nearer the pad along the core's edge, since the pad's weak
    # output meets the 0.25 ns limit only with a short wire.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set west  [expr {[microns [$box xMin]] - $core_x - 15.0}]
        set east  [expr {[microns [$box xMax]] - $core_x + 15.0}]
        set south [expr {[microns [$box yMin]] - $core_y - 15.0}]
        set north [expr {[microns [$box yMax]] - $core_y + 15.0}]
        if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} continue
        if {$pad_y < 0.0 || $pad_y > $core_side} {
            set x [expr {$x - $west < $east - $x && $west > 20.0 ? $west : $east}]
        } else {
            set y [expr {$y - $south < $north - $y && $south > 20.0 ? $south : $north}]
        }
    }
    set local_net [add_buffer u_clock_root_$port $x $y $port_net]
    # The pad's weak output sees the root's input, and an sg13g2_buf_8 has
    # half the input capacitance of an sg13g2_buf_16 (8.0 against 15.9 fF)
    [$block findInst u_clock_root_$port] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $local_net
    }
    dict set local_roots $port $local_net
}

# The ADC receivers' hold gates hang on their local root. Each is moved to
# the middle of its flops and gets a tree of its own below it, as a clk_core
# gate does, since a gate that drives its 32 flops directly gave them over
# 1.3 ns of slew at the slow corner.
set domain_gates {}
dict for {port net} $local_roots {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        set points [lmap sink [[output_of $inst] getITerms] {
            if {![$sink isInputSignal]} continue
            pin_point $sink
        }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        $inst setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + $y}]]
        $inst setPlacementStatus PLACED
        lappend domain_gates $iterm
    }
}
puts "clock gates on the ADC and SPI clocks: [llength $domain_gates]"

# -----------------------------------------------------------------------------
# Sinks on taps
# -----------------------------------------------------------------------------

# Clock gates and the inverter of the falling-edge flops drive trees of
# their own, so they are moved to the middle of their flops first, on the
# row of their tap.
set hung {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend hung $iterm
        continue
    }
    if {![string match sg13g2_sdfrbpq* [$master getName]]} {
        lassign [sink_centroid [output_of $inst]] x y
        $inst setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + $y}]]
        lappend hung $iterm
    }
}

# Some lanes' flops spill over their macro into the next channel. The tree
# builder puts a tree's root and upper levels in the middle of its sinks,
# which for such a gate lies over the macros, so legalization drops them in
# either channel and the upper branches cross the macros with runs of 400
# to 500 um. A gate whose flops beside the lane macros lie in more than one
# channel is therefore cloned, with one gate on the row of each further
# channel driving that channel's flops, and every clone hangs on a tap of
# its own row like the other gates.
set macro_boxes [lmap inst [insts_of_master RM_IHPSG13_2P_256x32*] { $inst getBBox }]
set macro_west [expr {[microns [tcl::mathfunc::min {*}[lmap box $macro_boxes { $box xMin }]]] - $core_x}]
set macro_east [expr {[microns [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box xMax }]]] - $core_x}]

set clones {}
foreach iterm $hung {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set net [output_of $inst]
    set groups [dict create]
    set channels [dict create]
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [pin_point $sink] x y
        set row [lindex [split [tap_of $x $y] ,] 0]
        dict lappend groups $row $sink
        if {$x > $macro_west && $x < $macro_east} {
            dict set channels $row 1
        }
    }
    if {[dict size $channels] < 2} continue
    lassign [pin_point $iterm] x y
    set gate_row [lindex [split [tap_of $x $y] ,] 0]
    set output_pin [lindex [lmap pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        [$pin getMTerm] getName
    }] 0]
    dict for {row group} $groups {
        if {$row == $gate_row} continue
        set x 0.0
        foreach sink $group {
            set x [expr {$x + [lindex [pin_point $sink] 0] / [llength $group]}]
        }
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_row$row]
        $clone setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + [lindex $row_y $row]}]]
        $clone setPlacementStatus PLACED
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
        set clone_net [odb::dbNet_create $block [$net getName]_row$row]
        $clone_net setSigType CLOCK
        [$clone findITerm $output_pin] connect $clone_net
        foreach sink $group {
            $sink disconnect
            $sink connect $clone_net
        }
        lappend clones [$clone findITerm [[$iterm getMTerm] getName]]
    }
}
puts "clock gates cloned by channel: [llength $clones]"
lappend sinks {*}$clones
lappend hung {*}$clones

# A gate of more than 300 flops, the calibration gate of some 900, built a
# tree one level deeper and twice as wide as the others, whose far leaves
# were the latest pins of the chip. Such a gate is cloned, and each gate
# drives the flops on one side of their median along the longer side of
# their box, from the middle of its own half, until no gate drives more.
# A gate of 64 flops or more whose flops spread over more than 600 um is
# split as well. Release 2.0's calibration gate (288 flops over about 690
# um) and its store read gate (64 flops along 740 um of the macro's pin
# edge) built trees five levels deep whose leaves were 0.5 ns after the
# median flop at the tree stage. Smaller groups stay whole, since each
# gate takes a place on a tap.
set split_count 0
set work [lmap iterm $hung {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
}]
while {[llength $work] > 0} {
    set work [lassign $work iterm]
    set inst [$iterm getInst]
    set net [output_of $inst]
    set loads [lmap sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set sink
    }]
    if {[llength $loads] < 64} continue
    set points [lmap sink $loads { pin_point $sink }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= 300 && max($width, $height) <= 600.0} continue
    set along [expr {$width >= $height ? 0 : 1}]
    set order [lsort -real -index 0 [lmap sink $loads point $points {
        list [lindex $point $along] $sink
    }]]
    set output_pin [lindex [lmap pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        [$pin getMTerm] getName
    }] 0]
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part$split_count]
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    }
    set clone_net [odb::dbNet_create $block [$net getName]_part$split_count]
    $clone_net setSigType CLOCK
    [$clone findITerm $output_pin] connect $clone_net
    incr split_count
    foreach entry [lrange $order [expr {[llength $order] / 2}] end] {
        set sink [lindex $entry 1]
        $sink disconnect
        $sink connect $clone_net
    }
    foreach gate [list $inst $clone] {
        lassign [sink_centroid [output_of $gate]] x y
        $gate setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + $y}]]
        $gate setPlacementStatus PLACED
    }
    puts "clock gate [$inst getName] split, [llength $order] flops in two"
    set clone_pin [$clone findITerm [[$iterm getMTerm] getName]]
    lappend sinks $clone_pin
    lappend hung $clone_pin
    lappend work $iterm $clone_pin
}

# A tap drives its leaf tree's root and at most 7 hung pins, within the
# library's fanout limit of 8. The hung pins of a tap's cell (its row and
# column) are sorted across and cut into the fewest groups of at most 7.
# The group whose middle lies nearest the tap stays on it, and each other
# group gets a twin of the tap on the same row, at the group's middle, which
# drives that group only, so that no tap net reaches into another column,
# where its far pins would miss the slew limit. A row buffer drives at most
# 8 taps and twins. A row that needs more gets a second row buffer beside
# the first, on the same half of the spine, for its further twins, so that
# every twin stays at tap level.
set tap_twins [dict create]
set row_extra [dict create]
proc row_net_with_room {row} {
    set net [dict get $::row_nets $row]
    if {[load_count $net] < 8} {
        return $net
    }
    if {[dict exists $::row_extra $row]} {
        set net [dict get $::row_extra $row]
        if {[load_count $net] < 8} {
            return $net
        }
        error "both row buffers of row $row drive 8 taps and twins"
    }
    set row_buffer [$::block findInst u_clock_row$row]
    set half_net [[$row_buffer findITerm A] getNet]
    set net [add_buffer u_clock_row${row}_extra $::spine_x [lindex $::row_y $row] $half_net]
    lappend ::trunk_nets $net
    if {[info exists ::trunk_rule]} {
        assign_ndr -ndr $::trunk_rule -net [$net getName]
    }
    dict set ::row_extra $row $net
    return $net
}

proc add_twin {row column x} {
    dict incr ::tap_twins $row,$column
    set key $row,$column,[dict get $::tap_twins $row,$column]
    set row_net [row_net_with_room $row]
    set x [expr {min(max($x, 20.0), $::core_side - 20.0)}]
    dict set ::tap_nets $key [add_buffer u_clock_tap${row}_${column}_twin[dict get $::tap_twins $row,$column] \
        $x [lindex $::row_y $row] $row_net]
    dict set ::branch_nets $key $row_net
    return $key
}

# A macro's clock pins are placed at their middle, so that the two pins of
# a two-port macro, which can lie in two columns, share a cell and a group
# and both ports see one edge.
set pin_places [dict create]
foreach iterm $hung {
    dict lappend pin_places [$iterm getInst] [pin_point $iterm]
}
set cell_pins [dict create]
foreach iterm $sinks {
    lassign [pin_point $iterm] x y
    if {$iterm in $hung} {
        set points [dict get $pin_places [$iterm getInst]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    }
    set tap [tap_of $x $y]
    $iterm disconnect
    if {$iterm in $hung} {
        dict lappend cell_pins $tap [list $x $iterm]
    } else {
        $iterm connect [dict get $tap_nets $tap]
    }
}

dict for {tap entries} $cell_pins {
    lassign [split $tap ,] row column
    set count [expr {int(ceil([llength $entries] / 7.0))}]
    set size [expr {int(ceil([llength $entries] / double($count)))}]
    # The pins of one instance, a two-port macro's pair, form one unit that
    # no cut divides
    set units [dict create]
    foreach entry [lsort -real -index 0 $entries] {
        dict lappend units [[lindex $entry 1] getInst] $entry
    }
    set groups {}
    set group {}
    foreach unit [concat [dict values $units] {{}}] {
        if {[llength $group] > 0 &&
            ([llength $unit] == 0 || [llength $group] >= $size || [llength $group] + [llength $unit] > 7)} {
            set middle [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 0 }]] / [llength $group]}]
            lappend groups [list [expr {abs($middle - [lindex $column_x $column])}] $middle $group]
            set group {}
        }
        lappend group {*}$unit
    }
    set key $tap
    foreach entry [lsort -real -index 0 $groups] {
        lassign $entry offset middle group
        if {$key eq ""} {
            set key [add_twin $row $column $middle]
        }
        foreach pin $group {
            set hung_tap([lindex $pin 1]) $key
        }
        set key ""
    }
}
# During the tree build the macros, gates and the inverter wait on the
# branch above their tap, so that the leaf trees are built for the flops
# alone.
foreach iterm $hung {
    $iterm connect [dict get $branch_nets $hung_tap($iterm)]
}
puts "tap twins: [llength [dict keys $tap_nets *,*,*]], second row buffers: [dict size $row_extra]"

# The padding holds from here on, since the fixed spare groups, trunk
# buffers and gates can't be moved apart later
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# The gates stay where they are now, since the tree builder places each
# tree's first buffer beside its gate. A later legalization in a crowded
# spot moved the calibration gate 160 um away from that buffer and put
# 1.2 ns of wire on its output.
foreach iterm [concat $hung $domain_gates] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

set trunk_rule clock_trunk
create_ndr -name $trunk_rule -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------

set tree_nets [lmap {tap net} $tap_nets {
    if {[llength [split $tap ,]] > 2} continue
    $net getName
}]
foreach iterm [concat $hung $domain_gates] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        lappend tree_nets [[output_of $inst] getName]
    }
}
foreach net [dict values $local_roots] {
    lappend tree_nets [$net getName]
}

# Spare flops stay off the trees while they are built. The builder hangs a
# lone flop far from the others on an upper level, where a spare flop was
# the earliest pin of the chip, so each one joins a leaf afterwards.
set spare_roots [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    dict set spare_roots $iterm [$iterm getNet]
    $iterm disconnect
}

# Leaf and tree buffers are sized for 0.20 ns at the slow corner at every
# pin below the root buffers (flow description, section 7.5)
set leaf_buffer sg13g2_buf_4
set tree_buffer sg13g2_buf_8
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list [list $leaf_buffer $tree_buffer] \
    -root_buf $tree_buffer -tree_buf $tree_buffer -sink_clustering_buffer $leaf_buffer \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -apply_ndr none -dont_use_dummy_load \
    -repair_clock_nets

foreach iterm $hung {
    $iterm disconnect
    $iterm connect [dict get $tap_nets $hung_tap($iterm)]
}

# An sg13g2_slgcp_1 reaches 0.15 ns at the slow corner with about 21 fF, so
# every gate, and the inverter alike, must drive one buffer beside it, and
# that buffer the tree. The tree builder's root buffer normally stands
# there. Where it doesn't, one is put in.
set gate_buffered 0
set gate_given 0
foreach iterm [concat $hung $domain_gates] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set net [output_of $inst]
    set loads [lmap load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load
    }]
    lassign [pin_point $iterm] x y
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        lassign [pin_point $load] load_x load_y
        if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] &&
            abs($load_x - $x) + abs($load_y - $y) <= 25.0} {
            incr gate_buffered
            continue
        }
    }
    insert_buffer -buffer_cell $tree_buffer -net [get_nets [$net getName]] \
        -load_pins [lmap load $loads { sta_pin $load }] \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -buffer_name u_clock_gate_$gate_given -net_name clock_gate_$gate_given
    incr gate_given
}
puts "clock gates and inverters on one buffer beside them: $gate_buffered, given one: $gate_given"

# Leaf nets below a root, through buffers only: loading flops and no buffer
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set below {}
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend below [output_of $inst]
            } elseif {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
                incr flops
            }
        }
        if {$net ne $root && [llength $below] == 0 && $flops > 0} {
            lappend leaves $net
        }
        lappend nets {*}$below
    }
    return $leaves
}

# Each spare flop joins the leaf of its own clock's ungated tree that has a
# sink nearest to it, among those that drive fewer than 8 pins and have a
# sink within 150 um, and every tap tree is clk_core's ungated tree. The
# distance is taken to the leaf's sinks rather than to its buffer, because
# that is the wire the flop adds. A leaf of 7 flops, its own 100 um of wire
# and 150 um more to the spare stays near 0.12 ns at the slow corner with
# the leaf buffer. A flop with no such leaf gets a leaf buffer of its own
# beside it. A clk_core flop's buffer hangs on the nearest tap or twin of
# its row that has room within 300 um, or else on a new twin at the flop,
# and the balance below delays it to the other flops with a chain. A flop
# of another clock hangs its buffer on the parent net of the nearest leaf.
# The flop then sees a short wire: a leaf buffer beside the nearest leaf's
# buffer can stand 800 um from a flop in a lane channel of gated flops.
set spare_leaf_count 0
set spare_joined 0
set tap_leaves {}
foreach net [dict values $tap_nets] {
    lappend tap_leaves {*}[tree_leaves $net]
}
set core_taps [dict values $tap_nets]
dict for {iterm root} $spare_roots {
    if {$root in $core_taps} {
        set leaves $tap_leaves
    } else {
        set leaves [tree_leaves $root]
    }
    lassign [pin_point $iterm] x y
    set by_distance [lsort -real -index 0 [lmap leaf $leaves {
        set reach [tcl::mathfunc::min {*}[lmap sink [$leaf getITerms] {
            if {![$sink isInputSignal]} continue
            lassign [pin_point $sink] sink_x sink_y
            expr {abs($sink_x - $x) + abs($sink_y - $y)}
        }]]
        list $reach $leaf
    }]]
    set nearest ""
    foreach entry $by_distance {
        lassign $entry distance leaf
        if {$distance > 150.0} break
        if {[load_count $leaf] < 8} {
            set nearest $leaf
            incr spare_joined
            break
        }
    }
    set parent ""
    if {$nearest eq "" && $root in $core_taps} {
        lassign [split [tap_of $x $y] ,] row column
        set best ""
        set best_distance 0.0
        dict for {key net} $tap_nets {
            if {[lindex [split $key ,] 0] != $row || [load_count $net] >= 8} continue
            lassign [pin_point [driver_of $net]] tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance > 300.0} {
            set best [add_twin $row $column $x]
            set best_distance 0.0
        }
        set parent [dict get $tap_nets $best]
        set distance $best_distance
    } elseif {$nearest eq ""} {
        foreach entry $by_distance {
            lassign $entry distance leaf
            set candidate [[[driver_of $leaf] getInst] findITerm A]
            if {[load_count [$candidate getNet]] < 8} {
                set parent [$candidate getNet]
                break
            }
        }
    }
    if {$parent ne ""} {
        set own [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] \
            u_clock_spare_leaf_$spare_leaf_count]
        $own setLocation {*}[[$iterm getInst] getLocation]
        $own setPlacementStatus PLACED
        [$own findITerm A] connect $parent
        set nearest [odb::dbNet_create $block clock_spare_leaf_$spare_leaf_count]
        $nearest setSigType CLOCK
        [$own findITerm X] connect $nearest
        incr spare_leaf_count
    }
    if {$nearest eq ""} {
        error "no leaf below [$root getName] has room for [[$iterm getInst] getName]"
    }
    $iterm connect $nearest
    puts [format "spare flop %-16s leaf %-40s %6.1f um" [[$iterm getInst] getName] \
        [$nearest getName] $distance]
}
puts "spare flops on a leaf of their tree: $spare_joined, on a leaf buffer of their own: $spare_leaf_count"

# The tree builder can leave a top-level buffer of a tree driving 16 buffers
# of the next level. Such a net's loads are split into groups of at most 8
# along its longer side, each behind a buffer of its own, which delays the
# whole level alike.
set split_count 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [output_of $inst]
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] <= 8} continue
    set points [lmap iterm $loads { pin_point $iterm }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -index 0 [lmap iterm $loads point $points {
        list [lindex $point $along] $iterm $point
    }]]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $order]} {incr first $size} {
        set group [lrange $order $first [expr {$first + $size - 1}]]
        set x 0.0
        set y 0.0
        foreach entry $group {
            set x [expr {$x + [lindex $entry 2 0] / [llength $group]}]
            set y [expr {$y + [lindex $entry 2 1] / [llength $group]}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] u_clock_split_$split_count]
        $buffer setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + $y}]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set group_net [odb::dbNet_create $block clock_split_$split_count]
        $group_net setSigType CLOCK
        [$buffer findITerm X] connect $group_net
        foreach entry $group {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $group_net
        }
        incr split_count
    }
}

# A level of a tree can reach a cluster far from the others, such as ADC
# clock flops that placement put in the north band, at the end of 1 mm of
# wire, where a leaf buffer's input took 0.6 ns at the slow corner. Every
# buffer below a root that stands more than 400 um from its driver gets a
# repeater halfway, until none does.
set repeater_count 0
set drivers [lmap inst [$block getInsts] {
    if {![regexp {^(clkbuf_|u_clock_split_|u_clock_root_)} [$inst getName]]} continue
    if {[$inst getName] eq "u_clock_root"} continue
    set inst
}]
while {[llength $drivers] > 0} {
    set drivers [lassign $drivers inst]
    set net [output_of $inst]
    lassign [pin_point [driver_of $net]] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [pin_point $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 400.0} continue
        set pin [sta_pin $iterm]
        insert_buffer -buffer_cell $tree_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {$core_x + ($x + $driver_x) / 2.0}] [expr {$core_y + ($y + $driver_y) / 2.0}]] \
            -buffer_name u_clock_repeater_$repeater_count -net_name clock_repeater_$repeater_count
        lappend drivers [[driver_of [$iterm getNet]] getInst]
        incr repeater_count
    }
}
puts "clock repeaters halfway to far buffers: $repeater_count"

# A register that placement put far from the rest of its tree, such as a
# lane's readout register beside the frame builder, can be left on a net of
# an upper level, at the end of a wire of 500 um or more. Its clock pin
# then sees an edge of over 200 ps at the typical corner, against 150 ps.
# Each register sink more than 300 um from its net's driver gets a buffer
# of its own beside it, which restores the edge for a tenth of a
# nanosecond of insertion. A register more than 600 um away gets an
# sg13g2_buf_8 halfway instead, since the input of a buffer beside it at
# the end of a run of about 1 mm sees over 0.25 ns at the slow corner.
# These buffers are not split by repeaters, which would put the far ADC
# port registers later than the port skew limit allows.
set near_count 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match u_clock_split_* [$inst getName]]} continue
    set net [output_of $inst]
    lassign [pin_point [$inst findITerm X]] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[[$sink getMaster] isBlock] || [is_clock_cell $master]} continue
        lassign [pin_point $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= 300.0} continue
        set cell sg13g2_buf_4
        if {$distance > 600.0} {
            set cell $tree_buffer
            set x [expr {($x + $driver_x) / 2.0}]
            set y [expr {($y + $driver_y) / 2.0}]
        }
        set pin [sta_pin $iterm]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] \
            -load_pins $pin -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
            -buffer_name u_clock_near_$near_count -net_name clock_near_$near_count
        incr near_count
    }
}
puts "clock buffers beside far registers: $near_count"

set_placement_padding -global -left 1 -right 1
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $reports/7_1_tree_clock_unbalanced.txt

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# The macros sample about 0.8 ns after their clock pin, so the SRAM pins on
# the taps set the target. Every other root on a tap is brought to the
# latest SRAM time with its internal latency, at the middle of its flops'
# arrivals. A root that is later than that by more than a tap stage moves
# up to the branch above its tap, and one that is early gets a chain of
# buffers in front of it.
proc root_window {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set arrival [expr {[clock_arrival $iterm slow] + $::sram_latency(slow)}]
        return [list $arrival $arrival]
    }
    set arrivals [lmap sink [clock_sinks [output_of $inst]] { clock_arrival $sink slow }]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc root_middle {iterm} {
    lassign [root_window $iterm] low high
    return [expr {($low + $high) / 2.0}]
}

# The roots are the pins that the taps drive, apart from the macros
set roots {}
set srams {}
dict for {tap net} $tap_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend srams $iterm
        } else {
            lappend roots $iterm
            set root_tap($iterm) $tap
        }
    }
}

proc sram_target {} {
    return [tcl::mathfunc::max {*}[lmap iterm $::srams { root_middle $iterm }]]
}

set chain_count 0
proc add_chain {iterm links} {
    set pin [sta_pin $iterm]
    lassign [[$iterm getInst] getLocation] x y
    for {set link 0} {$link < $links} {incr link} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] \
            -load_pins $pin -location [list [microns $x] [microns $y]] \
            -buffer_name u_clock_delay_$::chain_count -net_name clock_delay_$::chain_count
        incr ::chain_count
    }
}

set tap_stage   0.15
set chain_stage 0.14

# The taps nearest the spine are early by the branch wire to the far ones
set tap_arrival [dict create]
dict for {tap net} $tap_nets {
    dict set tap_arrival $tap [clock_arrival [lindex [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0] slow]
}
set latest_tap [tcl::mathfunc::max {*}[dict values $tap_arrival]]
dict for {tap arrival} $tap_arrival {
    set short [expr {$latest_tap - $arrival}]
    if {$short >= $chain_stage / 2} {
        set tap_buffer [[dict get $tap_nets $tap] getITerms]
        foreach iterm $tap_buffer {
            if {[$iterm isOutputSignal]} {
                add_chain [[$iterm getInst] findITerm A] [expr {round($short / $chain_stage)}]
            }
        }
    }
}
estimate_parasitics -placement

# The latest roots take a branch's free places first
set target [sram_target]
set late [lsort -real -decreasing -index 0 [lmap iterm $roots {
    list [root_middle $iterm] $iterm
}]]
foreach entry $late {
    lassign $entry middle iterm
    set net [$iterm getNet]
    set branch [dict get $branch_nets $root_tap($iterm)]
    if {$middle > $target + $tap_stage / 2 && [llength [$net getITerms]] > 2 &&
        [load_count $branch] < 8} {
        $iterm disconnect
        $iterm connect $branch
    }
}
estimate_parasitics -placement


for {set pass 0} {$pass < 6} {incr pass} {
    set target [sram_target]
    set added 0
    foreach iterm $roots {
        set short [expr {$target - [root_middle $iterm]}]
        if {$short < $chain_stage / 2} continue
        add_chain $iterm [expr {round($short / $chain_stage)}]
        incr added
    }
    if {$added == 0} break
    estimate_parasitics -placement
}

# A spare flop on a shallow tree or on a leaf of its own came out up to
# 0.2 ns before the median core flop, the earliest pin of the chip. A
# clk_core spare flop early by more than half a chain stage gets a chain
# ahead of its own clock pin.
set core_arrivals [lsort -real [lmap sink [clock_sinks [pad_core_net clk]] {
    if {[[[$sink getInst] getMaster] isBlock]} continue
    clock_arrival $sink slow
}]]
set median [lindex $core_arrivals [expr {[llength $core_arrivals] / 2}]]
set spare_chains 0
dict for {iterm root} $spare_roots {
    if {$root ni [dict values $tap_nets]} continue
    set short [expr {$median - [clock_arrival $iterm slow]}]
    if {$short < $chain_stage / 2} continue
    add_chain $iterm [expr {max(1, round($short / $chain_stage))}]
    incr spare_chains
}
puts [format "spare flops behind a chain: %d (median core flop %.3f ns)" $spare_chains $median]
estimate_parasitics -placement


detailed_placement
estimate_parasitics -placement
clock_report $reports/7_1_tree_clock_before.txt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/func_exceptions.tcl
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100
# Sign-off times hold at the fast corner with the extracted capacity scaled
# by 0.88, so hold keeps a margin of 0.08 ns in every flow session.
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
clock_report $reports/7_1_tree_clock.txt
report_stage $reports/7_1_tree 5

save_checkpoint 7_1_tree
