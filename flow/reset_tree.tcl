# =============================================================================
# reset_tree.tcl             Placed buffer trees for the reset nets
# =============================================================================

# Sourced by place.tcl after global placement. Each reset net gets a root
# buffer beside its driver and levels of at most eight loads, grouped by
# place. The trees are marked dont_touch, because repair otherwise strings
# fanout buffers along them, and hold repair in one mode can put a delay cell
# on the trunk that every flop of the other mode then sees.

set reset_fanout 8

# The pad's reset net, each synchronizer's reset net, which stage2 reaches
# through the test-mode bypass gate, and the SPI clear. Where a unit's logic
# reads the reset as well, synthesis builds the bypass as a short chain of
# gates, and buffer removal leaves the reset net with a generated name, so
# the reset net is the one within three cells of stage2 that drives the
# most reset pins.
proc reset_pin_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
            incr count
        }
    }
    return $count
}

proc reset_nets {} {
    set nets [list [pad_core_net rst_n]]
    foreach stage [[ord::get_db_block] getInsts] {
        if {![string match *u_reset_*.stage2* [$stage getName]]} continue
        set found {}
        set most 0
        set level [list [[$stage findITerm Q] getNet]]
        for {set depth 0} {$depth < 3} {incr depth} {
            set next {}
            foreach net $level {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock] ||
                        [[$iterm getMTerm] getName] eq "RESET_B"} continue
                    set output [output_of $inst]
                    set count [reset_pin_count $output]
                    if {$count > $most} {
                        set found $output
                        set most $count
                    }
                    lappend next $output
                }
            }
            set level $next
        }
        if {$found eq ""} {
            error "no reset net behind [$stage getName]"
        }
        lappend nets $found
    }

    # The SPI clear, spi_cs_n in functional mode and rst_n in test mode
    set clear [[ord::get_db_block] findNet u_core.u_spi.select_rst_n]
    if {$clear eq "NULL"} {
        error "no SPI clear net u_core.u_spi.select_rst_n"
    }
    lappend nets $clear
    return [lsort -unique $nets]
}

# Recursive bisection along the longer side into groups of equal size
proc split_groups {entries count} {
    if {$count <= 1} {
        return [list $entries]
    }
    set xs [lmap entry $entries { lindex $entry 0 }]
    set ys [lmap entry $entries { lindex $entry 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $entries]
    set low_count [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($low_count) / $count))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
                   [split_groups [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Buffer size from the star length of wire to the group's loads
proc group_master {entries x y} {
    set length 0.0
    foreach entry $entries {
        set length [expr {$length + abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    }
    if {$length < 200.0} {
        set name sg13g2_buf_2
    } elseif {$length < 600.0} {
        set name sg13g2_buf_4
    } elseif {$length < 1500.0} {
        set name sg13g2_buf_8
    } else {
        set name sg13g2_buf_16
    }
    return [[ord::get_db] findMaster $name]
}

proc add_tree_buffer {name entries x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [group_master $entries $x $y] u_$name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$inst findITerm X] connect $net
    connect_supplies $inst
    foreach entry $entries {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::reset_tree_insts $inst
    lappend ::reset_tree_nets $net
    return [list $x $y [$inst findITerm A]]
}

proc build_reset_tree {net} {
    set tag reset_tree_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]
    set driver {}
    set entries {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isPad]} {
            set driver $iterm
            continue
        }
        lappend entries [list {*}[inst_centre [$iterm getInst]] $iterm]
    }
    if {$driver eq ""} {
        error "reset net [$net getName] has no driver"
    }
    set load_count [llength $entries]

    set level 0
    while {[llength $entries] > $::reset_fanout} {
        set count [expr {int(ceil([llength $entries] / double($::reset_fanout)))}]
        set next {}
        set index 0
        foreach group [split_groups $entries $count] {
            set x [expr {[::tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / double([llength $group])}]
            set y [expr {[::tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group])}]
            lappend next [add_tree_buffer ${tag}_${level}_$index $group $x $y]
            incr index
        }
        set entries $next
        incr level
    }

    lassign [inst_centre [$driver getInst]] x y
    set root [add_tree_buffer ${tag}_root $entries $x $y]
    [lindex $root 2] connect $net
    lappend ::reset_tree_nets $net
    puts [format "reset tree %-24s %5d loads, %d levels below the root" [$net getName] $load_count $level]
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

set reset_tree_insts {}
set reset_tree_nets {}
set reset_tree_roots [reset_nets]
if {[llength $reset_tree_roots] != 5} {
    error "expected rst_n, three synchronized reset nets and the SPI clear, found [lmap net $reset_tree_roots { $net getName }]"
}
foreach net $reset_tree_roots {
    build_reset_tree $net
}
foreach inst $reset_tree_insts {
    $inst setDoNotTouch 1
}
foreach net $reset_tree_nets {
    $net setDoNotTouch 1
}
puts "reset tree buffers: [llength $reset_tree_insts]"
