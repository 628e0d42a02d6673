# =============================================================================
# eco2.tcl                   Offset-binary bit joined on release 1.3 spares
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/trace.tcl

# Release 1.3 final database and its extraction
set start $::env(ECO_START)
read_db $start.odb
read_timing_views
read_sdc $start.sdc
source $::platform/setRC.tcl
foreach corner $::corner_names {
    read_spef -corner $corner $start.$corner.spef
}

set block [ord::get_db_block]
report_slack_summary $reports/10_eco_before.txt

# Each net that takes a new load must keep within the Liberty fanout limit
# of 8, because no buffer may be added or resized
set fanout_limit 8

# Nets and spare cells that an earlier routing round could not reach
# without a violation, one name a line
set avoid {}
if {[file exists $build/10_eco_avoid.txt]} {
    set file [open $build/10_eco_avoid.txt]
    set avoid [split [string trim [read $file]] "\n"]
    close $file
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The flop of a register bit, named after the RTL register with a suffix
# for its kind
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

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# The gate behind a net, through buffers, which must be of the master
# pattern that synthesis gave it in release 1.3
proc gate_behind {net pattern} {
    set driver [source_of $net]
    if {$driver eq "NULL" || ![string match $pattern [master_of $driver]]} {
        error "[$net getName] does not come from a $pattern"
    }
    return $driver
}

# Which of two like pins, which repair may have swapped, takes a net from
# a gate of the pattern, as {pin other}
proc like_pins {inst pins pattern} {
    lassign $pins first second
    set driver [source_of [pin_net $inst $first]]
    if {$driver ne "NULL" && [string match $pattern [master_of $driver]]} {
        return [list $first $second]
    }
    return [list $second $first]
}

# Every net of the buffer tree below a gate's output
proc buffer_tree {driver} {
    set nets [list [$driver getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [master_of $iterm]]} {
                lappend nets [output_of [$iterm getInst]]
            }
        }
    }
    return $nets
}

proc distance {iterm x y} {
    lassign [inst_centre [$iterm getInst]] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# The nets of a buffer tree as {reach net}, nearest first, where the reach
# is the distance from a point to the net's farthest pin. Every pin of a
# tapped net is reached again by the router, so a short net with few pins
# is preferred to a long one that merely passes close. With leaves_only,
# nets that drive buffers are left out, so that a reset tree keeps its
# levels.
proc tree_nets {driver x y {leaves_only 0}} {
    set order {}
    foreach net [buffer_tree $driver] {
        set pins [$net getITerms]
        set buffers [lmap pin $pins {
            if {![$pin isInputSignal] || ![is_buffer [master_of $pin]]} continue
            set pin
        }]
        if {($leaves_only && [llength $buffers] > 0) || [$net getName] in $::avoid} continue
        lappend order [list [tcl::mathfunc::max {*}[lmap pin $pins { distance $pin $x $y }]] $net]
    }
    return [lsort -real -index 0 $order]
}

# The nearest net of a tree with room for one more load, within a reach
proc tap {driver inst {leaves_only 0} {limit 1e9}} {
    foreach entry [tree_nets $driver {*}[inst_centre $inst] $leaves_only] {
        lassign $entry reach net
        if {$reach <= $limit && [load_count $net] < $::fanout_limit} {
            return $net
        }
    }
    return ""
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [inst_centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc setup_slack {iterm} {
    return [get_property [get_pins [pin_name $iterm]] slack_max]
}

# -----------------------------------------------------------------------------
# Register file
# -----------------------------------------------------------------------------

set control_flops [lmap name {
    u_core.u_regs.adc_reset[0] u_core.u_regs.adc_reset[1] u_core.u_regs.demod_reset
    u_core.u_regs.cal_reset u_core.u_regs.frame_reset
} { register_flop $name }]
set frame_reset [register_flop u_core.u_regs.frame_reset]
set write_data4 [register_flop u_core.u_spi.write_data[4]]
set write_data5 [register_flop u_core.u_spi.write_data[5]]

# frame_reset_next = control_write ? write_data[4] : frame_reset is an
# o21ai with the active-low CONTROL write strobe at A1 or A2, write_data[4]
# inverted at the other, and a NAND2 of the strobe and frame_reset at B1
set frame_next [gate_behind [pin_net $frame_reset D] sg13g2_o21ai_*]
set frame_gate [$frame_next getInst]
lassign [like_pins $frame_gate {A2 A1} sg13g2_nand3_*] strobe_pin data_pin
set strobe [gate_behind [pin_net $frame_gate $strobe_pin] sg13g2_nand3_*]
set hold_gate [[gate_behind [pin_net $frame_gate B1] sg13g2_nand2_*] getInst]
set data_inverter [[gate_behind [pin_net $frame_gate $data_pin] sg13g2_inv_*] getInst]
if {[source_of [pin_net $hold_gate A]] ne $strobe && [source_of [pin_net $hold_gate B]] ne $strobe} {
    error "[$hold_gate getName] does not take the CONTROL write strobe"
}
if {[source_of [pin_net $data_inverter A]] ne [$write_data4 findITerm Q]} {
    error "[$data_inverter getName] does not invert write_data\[4\]"
}

# The CONTROL read decode is the partner of frame_reset in an AND-OR term
# of read_data[4]
set read_data4 [register_flop u_core.u_regs.read_data[4]]
set frame_reset_q [$frame_reset findITerm Q]
set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
set decode ""
set level [list [gate_behind [pin_net $read_data4 D] sg13g2_a21oi_*]]
for {set depth 0} {$depth < 4 && $decode eq ""} {incr depth} {
    set next {}
    foreach driver $level {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set behind [source_of [$iterm getNet]]
            set pin [[$iterm getMTerm] getName]
            if {$behind eq $frame_reset_q && [dict exists $pairs $pin]} {
                set decode [gate_behind [pin_net $inst [dict get $pairs $pin]] sg13g2_nor2_*]
            } elseif {$behind ne "NULL" && ![string match sg13g2_sdfrbpq_* [master_of $behind]]} {
                lappend next $behind
            }
        }
    }
    set level $next
}
if {$decode eq ""} {
    error "no term of read_data\[4\] pairs frame_reset with a decode"
}

# read_data[5] = read_event ? read_value[5] : read_data[5] is an a21oi of
# Q inverted and the hold at A1 and A2, and at B1 a NOR2 of two NAND4 of
# active-low terms. A term pulled low sets the bit at the read event and
# leaves the hold alone, so the new term enters at the NAND4 input with
# the most setup slack.
set read_data5 [register_flop u_core.u_regs.read_data[5]]
set read_gate [[gate_behind [pin_net $read_data5 D] sg13g2_a21oi_*] getInst]
set read_or [[gate_behind [pin_net $read_gate B1] sg13g2_nor2_*] getInst]
set term_pin ""
foreach pin {A B} {
    set nand [[gate_behind [pin_net $read_or $pin] sg13g2_nand4_*] getInst]
    foreach input {A B C D} {
        set iterm [$nand findITerm $input]
        set slack [setup_slack $iterm]
        if {$term_pin eq "" || $slack > $term_slack} {
            set term_pin $iterm
            set term_slack $slack
        }
    }
}

# -----------------------------------------------------------------------------
# DAC output register
# -----------------------------------------------------------------------------

# dac_data_q[13] = load ? value : Q is an a21o of Q and the hold at A1 and
# A2, and the loaded value at B1. The hold is the load strobe inverted, the
# strobe that the other 13 bits share.
set dac13 [register_flop u_core.u_dac.dac_data_q[13]]
set dac_gate [[gate_behind [pin_net $dac13 D] sg13g2_a21o_*] getInst]
lassign [like_pins $dac_gate {A2 A1} sg13g2_inv_*] hold_pin q_pin
if {[source_of [pin_net $dac_gate $q_pin]] ne [$dac13 findITerm Q]} {
    error "[$dac_gate getName] does not hold dac_data_q\[13\]"
}
set dac_hold [[gate_behind [pin_net $dac_gate $hold_pin] sg13g2_inv_*] getInst]
set dac_load [gate_behind [pin_net $dac_hold A] sg13g2_nor2_*]

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

# Groups and flop clocks from the list that placement wrote
set groups [dict create]
set spare_file [open $::env(ECO_SPARE_LIST)]
foreach line [split [read $spare_file] "\n"] {
    if {[regexp {^(spare_\d+)\s+(\S+)\s+\S+\s+\S+\s+(\S+)$} $line -> group name clock]} {
        dict lappend groups $group [$block findInst $name]
        if {[string match *_flop $name]} {
            dict set clock_of $group $clock
        }
    }
}
close $spare_file

# Spare outputs were never routed, so signal wires may pass right over
# them, and the router reaches an output only through a free Metal2 track
# across its pin. The Metal2 shapes over the groups are collected first,
# in bins of 50 um.
set bin [dbu 50.0]
set group_bins [dict create]
dict for {group insts} $groups {
    foreach inst $insts {
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin - 1}]} {$bx <= [$box xMax] / $bin + 1} {incr bx} {
            for {set by [expr {[$box yMin] / $bin - 1}]} {$by <= [$box yMax] / $bin + 1} {incr by} {
                dict set group_bins $bx,$by 1
            }
        }
    }
}

set metal2 [[ord::get_db_tech] findLayer Metal2]
set metal2_shapes [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ([$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2)} continue
            } elseif {[$shape getTechLayer] ne $metal2} {
                continue
            }
            for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
                for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
                    if {[dict exists $group_bins $bx,$by]} {
                        dict lappend metal2_shapes $bx,$by \
                            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                    }
                }
            }
        }
    }
}

# An open output is one already routed, or one with a Metal2 track through
# its pin, 0.48 um apart, that has no wire within a via's reach. The tie
# nets of the cell's own inputs are routed again, so their wires don't
# count.
proc open_output {inst} {
    set pitch [dbu 0.48]
    set reach [dbu 0.36]
    set margin [dbu 0.3]
    set ties [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
        set box [$iterm getBBox]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        set first [expr {(([$box xMin] + $pitch - 1) / $pitch) * $pitch}]
        for {set track $first} {$track <= [$box xMax]} {incr track $pitch} {
            set free 1
            set keys {}
            foreach x [list [expr {$track - $reach}] [expr {$track + $reach}]] {
                foreach y [list $y0 $y1] {
                    lappend keys [expr {$x / $::bin}],[expr {$y / $::bin}]
                }
            }
            foreach key [lsort -unique $keys] {
                if {![dict exists $::metal2_shapes $key]} continue
                foreach shape [dict get $::metal2_shapes $key] {
                    lassign $shape sx0 sy0 sx1 sy1 owner
                    if {$owner ni $ties && $sx1 > $track - $reach && $sx0 < $track + $reach && $sy1 > $y0 && $sy0 < $y1} {
                        set free 0
                    }
                }
            }
            if {$free} {
                return 1
            }
        }
        return 0
    }
    return 1
}

set used {}

# The cells for a list of roles from the nearest clk_core group that holds
# a free cell with an open output for each. A role names the cells of the
# mix that can fill it.
proc spare_cells {x y roles} {
    set order {}
    dict for {group insts} $::groups {
        if {[dict get $::clock_of $group] ne "clk_core"} continue
        lassign [centroid $insts] gx gy
        lappend order [list [expr {abs($gx - $x) + abs($gy - $y)}] $group]
    }
    foreach entry [lsort -real -index 0 $order] {
        set group [lindex $entry 1]
        set cells {}
        foreach role $roles {
            foreach cell $role {
                set inst [[ord::get_db_block] findInst ${group}_$cell]
                if {$inst ne "NULL" && $inst ni $::used && $inst ni $cells &&
                    [$inst getName] ni $::avoid && [open_output $inst]} {
                    lappend cells $inst
                    break
                }
            }
        }
        if {[llength $cells] == [llength $roles]} {
            lappend ::used {*}$cells
            return [list $group {*}$cells]
        }
    }
    error "no group offers $roles"
}

lassign [spare_cells {*}[centroid $control_flops] {flop mux}] write_group flop write_mux
lassign [spare_cells {*}[inst_centre [$term_pin getInst]] {{nand0 nand1} and}] read_group read_nand read_and
lassign [spare_cells {*}[inst_centre $dac13] {and xor}] dac_group dac_and dac_xor

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set strobe_net [tap $strobe $write_mux]
set data_net   [tap [$write_data5 findITerm Q] $write_mux]
set decode_net [tap $decode $read_nand]
set load_net   [tap $dac_load $dac_and]
set bit_net    [pin_net $flop Q]
foreach net [list $strobe_net $data_net $decode_net $load_net] {
    if {$net eq ""} {
        error "a tapped net has no room for a load"
    }
}

# The new flop joins a reset leaf with room within the coverage bar of
# 200 um. Where every leaf near it is full, the group's spare buffer takes
# the flop of the nearest full leaf that lies closest to it, and drives
# that flop and the new one, so that the leaf keeps its 8 loads.
set reset_root [source_of [pin_net $frame_reset RESET_B]]
set reset_net [tap $reset_root $flop 1 200.0]
set reset_buffer ""
if {$reset_net eq ""} {
    set leaf [lindex [tree_nets $reset_root {*}[inst_centre $flop] 1] 0 1]
    lassign [spare_cells {*}[inst_centre $flop] buf] buffer_group reset_buffer
    if {$buffer_group ne $write_group} {
        error "the spare buffer of $write_group is taken"
    }
    set moved ""
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        set reach [distance $iterm {*}[inst_centre $reset_buffer]]
        if {$moved eq "" || $reach < $moved_reach} {
            set moved $iterm
            set moved_reach $reach
        }
    }
}

set taps [list "CONTROL write strobe, active low" $strobe_net \
              "write_data\[5\]" $data_net "CONTROL read decode" $decode_net \
              "DAC load strobe" $load_net "new bit (scan chain)" $bit_net \
              "reset" [expr {$reset_buffer eq "" ? $reset_net : $leaf}]]
set tap_loads [dict create]
foreach {role net} $taps {
    dict set tap_loads $net [load_count $net]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set changed {}
set new_nets {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $net
    return $net
}

# Spares, their tie nets and the reset trees are dont_touch, and odb
# refuses to connect or disconnect them, so the flags are lifted around
# each move
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set objects [list $inst $net]
    if {$old ne "NULL"} {
        lappend objects $old
        lappend ::changed $old
    }
    lappend ::changed $net
    set held [lmap object $objects {
        if {![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        set object
    }]
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Register bit, written from write_data[5] on the CONTROL write strobe
set bit_next [new_net eco2_dac_offset_binary_next]
move_pin $write_mux A0 $data_net
move_pin $write_mux A1 $bit_net
move_pin $write_mux S $strobe_net
move_pin $write_mux X $bit_next
move_pin $flop D $bit_next
if {$reset_buffer ne ""} {
    set reset_net [new_net eco2_reset_n]
    move_pin $reset_buffer A $leaf
    move_pin $reset_buffer X $reset_net
    move_pin [$moved getInst] RESET_B $reset_net
}
move_pin $flop RESET_B $reset_net

# Read-back at bit 5 for the CONTROL address
set read_term_n [new_net eco2_read_control_bit_n]
set read_term [new_net eco2_read_term]
set term_net [$term_pin getNet]
move_pin $read_nand A $decode_net
move_pin $read_nand B $bit_net
move_pin $read_nand Y $read_term_n
move_pin $read_and A $term_net
move_pin $read_and B $read_term_n
move_pin $read_and X $read_term
move_pin [$term_pin getInst] [[$term_pin getMTerm] getName] $read_term

# Bit 13 of the loaded DAC value inverted, D = D XOR (load AND bit)
set dac_flip [new_net eco2_dac_flip]
set dac_next [new_net eco2_dac_data_next_13]
set dac_old [pin_net $dac13 D]
move_pin $dac_and A $load_net
move_pin $dac_and B $bit_net
move_pin $dac_and X $dac_flip
move_pin $dac_xor A $dac_old
move_pin $dac_xor B $dac_flip
move_pin $dac_xor X $dac_next
move_pin $dac13 D $dac_next

set changed [lsort -unique $changed]
foreach net $changed {
    if {[load_count $net] > $fanout_limit} {
        error "[$net getName] drives [load_count $net] pins, over the limit of $fanout_limit"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# -----------------------------------------------------------------------------
# Hand-off to routing
# -----------------------------------------------------------------------------

write_db $build/10_eco_edit.odb
write_def $build/10_eco_edit.def

set file [open $build/10_eco_nets.txt w]
foreach net $changed {
    puts $file [$net getName]
}
close $file

set file [open $build/spare_used.txt w]
puts $file "# Spare cells used by eco/eco2.tcl"
foreach inst $used {
    puts $file [$inst getName]
}
close $file

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set file [open $reports/10_eco.txt w]
puts $file [format "%-34s %s" "register file group" $write_group]
puts $file [format "%-34s %s" "read-back group" $read_group]
puts $file [format "%-34s %s" "DAC group" $dac_group]
puts $file [format "%-34s %s (setup slack %.3f ns)" "read term pin" [pin_name $term_pin] $term_slack]
if {$reset_buffer ne ""} {
    puts $file [format "%-34s %s" "reset moved to the spare buffer" [pin_name $moved]]
}
puts $file ""
puts $file [format "%-34s %-36s %s" tap net "loads before"]
foreach {role net} $taps {
    puts $file [format "%-34s %-36s %d" $role [$net getName] [dict get $tap_loads $net]]
}
puts $file ""
puts $file [format "%-34s %d" "spare cells used" [llength $used]]
puts $file [format "%-34s %d" "nets added" [llength $new_nets]]
puts $file [format "%-34s %d" "nets of release 1.3 changed" [expr {[llength $changed] - [llength $new_nets]}]]
puts $file [format "%-34s %d" "nets routed again" [llength $changed]]
close $file
