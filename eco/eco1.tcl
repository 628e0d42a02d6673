# =============================================================================
# eco1.tcl                   Counter clear added to the release 1.0 layout
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

# The release 1.0 final database and its extraction
set start $::env(ECO_START)
read_db $start.odb
read_timing_views
read_sdc $start.sdc
source $::platform/setRC.tcl
foreach corner $::corner_names {
    read_spef -corner $corner $start.$corner.spef
}
set_global_route_layers

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

report_slack_summary $reports/10_eco_before.txt

# -----------------------------------------------------------------------------
# Objects of release 1.0, found by their RTL names
# -----------------------------------------------------------------------------

# The flop of each bit of a register, which synthesis names after the RTL
# register, with escaped brackets and a suffix for its kind
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register_bits {name width} {
    set prefix [database_name $name]
    set bits [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set rest [string range [$inst getName] [string length $prefix] end]
        if {[string equal -length [string length $prefix] $prefix [$inst getName]] &&
            [regexp {^\\\[(\d+)\\\](\$.*)?$} $rest -> bit]} {
            dict set bits $bit $inst
        }
    }
    if {[dict size $bits] != $width} {
        error "$name has [dict size $bits] flops, not $width"
    }
    return $bits
}

proc register_flop {name} {
    set prefix [database_name $name]
    foreach inst [[ord::get_db_block] getInsts] {
        set rest [string range [$inst getName] [string length $prefix] end]
        if {[string equal -length [string length $prefix] $prefix [$inst getName]] &&
            [regexp {^(\$.*)?$} $rest]} {
            return $inst
        }
    }
    error "no flop $name"
}

proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] drives no net"
    }
    return $net
}

# Write address from the SPI slave's holding register, and the write event
# of the register file, the XOR of its synchronizer and the stage after it
set address_bits [register_bits u_core.u_spi.write_address 15]
set address {}
for {set bit 0} {$bit < 15} {incr bit} {
    lappend address [output_net [dict get $address_bits $bit]]
}
set write_sync [output_net [register_flop u_core.u_regs.u_write_sync.stage2]]
set write_seen [output_net [register_flop u_core.u_regs.write_seen]]

# The four counters with their register addresses
set counters [dict create \
    slip_count0 [list 0x11 u_core.u_capture.adcs\[0\].slip_count_q] \
    slip_count1 [list 0x12 u_core.u_capture.adcs\[1\].slip_count_q] \
    drop_count  [list 0x13 u_core.u_frame.drop_count] \
    frame_count [list 0x14 u_core.u_frame.frame_count]]

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Every free site of the routed database holds fill. Runs of abutting fill
# cells in a row are the places where a new cell can stand.
set free_runs [dict create]
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y $row
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend free_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $free_runs {
    set runs {}
    foreach fill [lsort -integer -index 0 $fills] {
        lassign $fill x_min x_max inst
        if {[llength $runs] > 0 && [lindex $runs end 1] == $x_min} {
            lset runs end 1 $x_max
            lset runs end 2 [concat [lindex $runs end 2] $inst]
        } else {
            lappend runs [list $x_min $x_max [list $inst]]
        }
    }
    dict set free_runs $y $runs
}

# The nearest free place to a point, searched in rows within reach
proc nearest_place {width x y} {
    set best {}
    set best_cost 0
    set reach [dbu 100.0]
    dict for {row_y runs} $::free_runs {
        if {abs($row_y - $y) > $reach} continue
        set row [dict get $::rows $row_y]
        set origin [lindex [$row getOrigin] 0]
        foreach run $runs {
            lassign $run run_min run_max
            if {$run_max - $run_min < $width} continue
            set left [expr {$origin + round(double($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
            set left [expr {min(max($left, $run_min), $run_max - $width)}]
            set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $left $row_y]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "no free run of [microns $width] um within 100 um of ([microns $x], [microns $y])"
    }
    return $best
}

# Placing a cell removes the fill under it. Fill that the cell covers only
# in part leaves free sites, which are filled again at the end.
set removed_fill 0
proc place_beside {inst x y} {
    set width [[$inst getMaster] getWidth]
    lassign [nearest_place $width $x $y] left row_y
    set right [expr {$left + $width}]
    set runs {}
    foreach run [dict get $::free_runs $row_y] {
        lassign $run run_min run_max fills
        if {$run_max <= $left || $run_min >= $right} {
            lappend runs $run
            continue
        }
        set kept_left {}
        set kept_right {}
        foreach fill $fills {
            set box [$fill getBBox]
            if {[$box xMax] <= $left} {
                lappend kept_left $fill
            } elseif {[$box xMin] >= $right} {
                lappend kept_right $fill
            } else {
                odb::dbInst_destroy $fill
                incr ::removed_fill
            }
        }
        if {$left > $run_min} {
            lappend runs [list $run_min $left $kept_left]
        }
        if {$run_max > $right} {
            lappend runs [list $right $run_max $kept_right]
        }
    }
    dict set ::free_runs $row_y $runs
    $inst setOrient [[dict get $::rows $row_y] getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

# The global router follows every edit from here on
global_route -start_incremental

set new_insts {}
set new_nets {}
set touched_nets {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $net
    return $net
}

# A new cell with its pins joined to nets, as {pin net ...}
proc new_cell {master name connections} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name of $master was not made"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_insts $inst
    return $inst
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Write decode, beside the address register. The counters share bits
# [14:4] = 0x001 of their addresses, and each takes a NOR4 of its low bits.
set decode_at [centre [concat [dict values $address_bits] [register_flop u_core.u_regs.write_seen]]]

proc decode_cell {master name connections} {
    set inst [new_cell $master $name $connections]
    place_beside $inst {*}$::decode_at
    return $inst
}

set write_event [new_net eco1_write_event]
decode_cell sg13g2_xor2_1 u_eco1_write_event [list A $write_sync B $write_seen X $write_event]

set upper_low [new_net eco1_address_upper_low]
set upper_high [new_net eco1_address_upper_high]
set middle [new_net eco1_address_middle]
decode_cell sg13g2_nor4_1 u_eco1_address_upper_high \
    [list A [lindex $address 14] B [lindex $address 13] C [lindex $address 12] D [lindex $address 11] \
         Y $upper_high]
decode_cell sg13g2_nor4_1 u_eco1_address_upper_low \
    [list A [lindex $address 10] B [lindex $address 9] C [lindex $address 8] D [lindex $address 7] \
         Y $upper_low]
decode_cell sg13g2_nor2_1 u_eco1_address_middle \
    [list A [lindex $address 6] B [lindex $address 5] Y $middle]

set counter_page [new_net eco1_counter_page]
decode_cell sg13g2_and4_1 u_eco1_counter_page \
    [list A $upper_high B $upper_low C $middle D [lindex $address 4] X $counter_page]
set counter_write [new_net eco1_counter_write]
decode_cell sg13g2_and2_2 u_eco1_counter_write [list A $counter_page B $write_event X $counter_write]

# Inverted low address bits
set inverted {}
for {set bit 0} {$bit < 3} {incr bit} {
    set net [new_net eco1_address_inverted_$bit]
    decode_cell sg13g2_inv_1 u_eco1_address_inverted_$bit [list A [lindex $address $bit] Y $net]
    lappend inverted $net
}

# A NOR4 is high when every input is low, so a bit that must be 1 enters
# inverted
proc low_match {value} {
    set inputs {}
    foreach pin {A B C D} bit {3 2 1 0} {
        if {($value >> $bit) & 1} {
            lappend inputs $pin [lindex $::inverted $bit]
        } else {
            lappend inputs $pin [lindex $::address $bit]
        }
    }
    return $inputs
}

# -----------------------------------------------------------------------------
# Clear of each counter
# -----------------------------------------------------------------------------

# Each flop's next value passes an AND with the counter's active-low clear,
# placed beside the flop. The clear is a NAND of the decode, placed at the
# centre of the counter's flops, and reaches them through four buffers, one
# for each group of eight flops, which keeps every fanout at the library's
# limit of 8.
proc halves {insts axis} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    set sorted [lsort -integer -command [list compare_along $index] $insts]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc compare_along {index first second} {
    return [expr {[lindex [$first getLocation] $index] - [lindex [$second getLocation] $index]}]
}

dict for {counter entry} $counters {
    lassign $entry register_address register
    set bits [register_bits $register 32]
    set flops [dict values $bits]
    set bit_of [dict create]
    dict for {bit flop} $bits {
        dict set bit_of $flop $bit
    }

    set match [new_net eco1_${counter}_match]
    decode_cell sg13g2_nor4_1 u_eco1_${counter}_match \
        [concat [low_match [expr {$register_address & 0xF}]] Y $match]

    set clear [new_net eco1_${counter}_clear_n]
    set root [new_cell sg13g2_nand2_2 u_eco1_${counter}_clear_n \
                  [list A $counter_write B $match Y $clear]]
    place_beside $root {*}[centre $flops]

    set group 0
    foreach half [halves $flops x] {
        foreach quarter [halves $half y] {
            set leaf [new_net eco1_${counter}_clear_n_$group]
            set buffer [new_cell sg13g2_buf_2 u_eco1_${counter}_clear_n_$group \
                            [list A $clear X $leaf]]
            place_beside $buffer {*}[centre $quarter]
            foreach flop $quarter {
                set data [$flop findITerm D]
                set next [$data getNet]
                lappend ::touched_nets $next
                set bit [dict get $bit_of $flop]
                set gated [new_net eco1_${counter}_next_$bit]
                $data disconnect
                $data connect $gated
                set gate [new_cell sg13g2_and2_1 u_eco1_${counter}_next_$bit \
                              [list A $next B $leaf X $gated]]
                place_beside $gate {*}[centre [list $flop]]
            }
            incr group
        }
    }
}

# The write event and address nets gain loads
lappend touched_nets $write_sync $write_seen
foreach net [lrange $address 0 14] {
    lappend touched_nets $net
}
set touched_nets [lsort -unique $touched_nets]

puts "eco1: [llength $new_insts] cells added, $removed_fill fill cells removed"
puts "eco1: [llength $new_nets] nets added, [llength $touched_nets] nets of release 1.0 gain or lose pins"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Only the new nets and the nets that gained or lost a pin are routed again,
# with the clock trunk nets. The router does not restore the trunks' wide
# wires from their guides, and one left in place came out with a Metal5
# antenna ratio of 775 after the ECO's route. Every other wire stays as it
# was routed for release 1.0.
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
    }
}
foreach net [concat $touched_nets $trunk_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1

# Fill where a new cell covered a fill cell only in part
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/10_eco_antennas.txt]

set file [open $reports/10_eco.txt w]
puts $file [format "%-32s %d" "cells added" [llength $new_insts]]
puts $file [format "%-32s %d" "fill cells removed" $removed_fill]
puts $file [format "%-32s %d" "nets added" [llength $new_nets]]
puts $file [format "%-32s %d" "nets of release 1.0 routed again" [llength $touched_nets]]
puts $file [format "%-32s %d" "clock trunk nets routed again" [llength $trunk_nets]]
puts $file [format "%-32s %d" "router violations" [drt::detailed_route_num_drvs]]
puts $file [format "%-32s %d" "antenna nets" $antenna_nets]
close $file

write_db $build/10_eco.odb
file copy -force $start.sdc $build/10_eco.sdc
write_parasitics 10_eco
read_parasitics 10_eco
report_slack_summary $reports/10_eco_after.txt
