# =============================================================================
# stitch.tcl                 Scan chains stitched by placed location
# =============================================================================

source $::env(FLOW_DIR)/trace.tcl

set block [ord::get_db_block]

# Chain number, clock, scan input port and the number of chains that clock
# is split into. Chain N ends on the kept buffer u_core.u_scan_tail<N>,
# which the RTL routes to that chain's scan output in test mode.
set chain_plan {
    clk_core {{0 1 2 3 4 5 6 7} {adc0_data[0] adc0_data[1] adc0_data[2] adc0_data[3]
                                 adc0_data[4] adc0_data[5] adc0_data[6] adc0_data[7]}}
    clk_adc0 {{8}               {adc1_data[0]}}
    clk_adc1 {{9}               {adc1_data[1]}}
    clk_spi  {{10}              {spi_mosi}}
}

# Snake stripes of about this width, in um
set stripe_width 40.0

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Units in a boustrophedon order over their bounding box, with an odd number
# of stripes, so that the chain starts at the west or north end and leaves
# at the far end.
proc snake {units} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs [lmap unit $units { lindex $::unit_place($unit) 0 }]
    set ys [lmap unit $units { lindex $::unit_place($unit) 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width >= $height} {
        set along 0
        set across 1
        set span $height
        set low [tcl::mathfunc::max {*}$ys]
        set direction -1
    } else {
        set along 1
        set across 0
        set span $width
        set low [tcl::mathfunc::min {*}$xs]
        set direction 1
    }
    set stripes [expr {max(1, int($span / $::stripe_width))}]
    if {$stripes % 2 == 0} {
        incr stripes
    }
    set size [expr {max($span / $stripes, 1e-3)}]
    set rows [dict create]
    foreach unit $units {
        set offset [expr {$direction * ([lindex $::unit_place($unit) $across] - $low)}]
        set stripe [expr {min($stripes - 1, int($offset / $size))}]
        dict lappend rows $stripe $unit
    }
    set ordered {}
    foreach stripe [lsort -integer [dict keys $rows]] {
        set keyed [lmap unit [dict get $rows $stripe] {
            list [lindex $::unit_place($unit) $along] $unit
        }]
        set keyed [lsort -real -index 0 $keyed]
        if {$along == 1} {
            set keyed [lreverse $keyed]
        }
        if {$stripe % 2 == 1} {
            set keyed [lreverse $keyed]
        }
        lappend ordered {*}[lmap pair $keyed { lindex $pair 1 }]
    }
    return $ordered
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block [$flop getName]__q]
        $q connect $net
    }
    return [$q getNet]
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------

set domains [dict create]
foreach flop [insts_of_master sg13g2_sdfrbpq_1] {
    lassign [clock_of_pin [$flop findITerm CLK]] clock inverted stop
    if {$clock eq "unknown" || ![dict exists $chain_plan $clock]} {
        error "no chain clock reaches [$flop getName], its clock stops at $stop"
    }
    set clock_name($flop) $clock
    set falling($flop) $inverted
    dict lappend domains $clock $flop
}

# -----------------------------------------------------------------------------
# Synchronizer stages
# -----------------------------------------------------------------------------

# A first stage takes its data from a pad, a constant or another clock. It
# is stitched just ahead of the flop it feeds, so that its output goes to
# that flop alone and never ends a chain.
set first_stages 0
foreach flop [insts_of_master sg13g2_sdfrbpq_1] {
    set driver [source_of [[$flop findITerm D] getNet]]
    set foreign 0
    if {$driver eq "NULL"} {
        set foreign 1
    } else {
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isPad] || [string match sg13g2_tie* [$master getName]]} {
            set foreign 1
        } elseif {[$master getName] eq "sg13g2_sdfrbpq_1" && $clock_name($inst) ne $clock_name($flop)} {
            set foreign 1
        }
    }
    if {!$foreign} continue
    incr first_stages
    set first_stage($flop) 1
    set loads [lmap iterm [[output_net $flop] getITerms] {
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
        set next [$iterm getInst]
        if {[[$next getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
        if {$clock_name($next) ne $clock_name($flop)} continue
        set next
    }]
    if {[llength $loads] == 1} {
        set second_stage($flop) [lindex $loads 0]
    }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

proc make_units {flops} {
    set taken {}
    foreach flop $flops {
        if {[info exists ::second_stage($flop)]} {
            lappend taken $::second_stage($flop)
        }
    }
    set units {}
    foreach flop $flops {
        if {$flop in $taken} continue
        set unit [list $flop]
        if {[info exists ::second_stage($flop)]} {
            lappend unit $::second_stage($flop)
        }
        lappend units $unit
        set ::unit_place($unit) [inst_centre $flop]
    }
    return $units
}

proc drives_pad {flop} {
    foreach iterm [[output_net $flop] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return 1
        }
    }
    return 0
}

proc pad_y {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [lindex [inst_centre [$iterm getInst]] 1]
        }
    }
    error "no pad on $port"
}

set chains [dict create]
dict for {clock plan} $chain_plan {
    lassign $plan numbers ports
    if {![dict exists $domains $clock]} {
        error "no flops in $clock"
    }
    set units [make_units [dict get $domains $clock]]
    set total [llength [dict get $domains $clock]]
    set count [llength $numbers]

    # Bands of equal flop count from north to south, taken by the chains in
    # the order of their scan inputs from north to south
    set by_y [lsort -real -decreasing -index 0 [lmap unit $units {
        list [lindex $unit_place($unit) 1] $unit
    }]]
    set inputs [lsort -real -decreasing -index 0 [lmap number $numbers port $ports {
        list [pad_y $port] $number $port
    }]]
    set band 0
    set filled 0
    set bands [dict create]
    foreach pair $by_y {
        set unit [lindex $pair 1]
        if {$filled >= ($band + 1) * double($total) / $count && $band < $count - 1} {
            incr band
        }
        dict lappend bands $band $unit
        incr filled [llength $unit]
    }
    for {set band 0} {$band < $count} {incr band} {
        set units [dict get $bands $band]
        set falling_units [lmap unit $units { if {!$falling([lindex $unit 0])} continue; set unit }]
        set rising_units  [lmap unit $units { if {$falling([lindex $unit 0])} continue; set unit }]
        lassign [lindex $inputs $band] - number port
        set order [concat [snake $falling_units] [snake $rising_units]]

        # Never end on a lone first stage. Spare flops, whose D is tied,
        # count as such, and several may stand at the end. Never end on a
        # flop that drives a pad either, since the wire to the tail buffer
        # loads its output. host_clk_q ended chain 7 once, and its 2 mm to
        # the tail made the forwarded host clock 1.2 ns late.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set unit [lindex $order $index]
            if {[drives_pad [lindex $unit end]]} continue
            if {[llength $unit] > 1 || ![info exists first_stage($unit)]} {
                set order [concat [lreplace $order $index $index] [list $unit]]
                break
            }
        }
        dict set chains $number [list $clock $port [concat {*}$order]]
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set listing [open $build/scan_chains.txt w]
set summary [open $reports/6_scan_chains.txt w]
puts $summary [format "%-6s %-9s %-13s %6s  %s" chain clock input flops "last flop"]
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] clock port flops
    set net [pad_core_net $port]
    foreach flop $flops {
        attach [$flop findITerm SCD] $net
        set net [output_net $flop]
        puts $listing "$number [$flop getName]"
    }
    set tail [$block findInst u_core.u_scan_tail$number]
    if {$tail eq "NULL"} {
        error "no scan tail buffer u_core.u_scan_tail$number"
    }
    set tied [[$tail findITerm A] getNet]
    attach [$tail findITerm A] $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
        odb::dbInst_destroy $tie
    }
    puts $summary [format "%-6d %-9s %-13s %6d  %s" $number $clock $port \
        [llength $flops] [[lindex $flops end] getName]]
}
puts $summary [format "\n%d synchronizer first stages" $first_stages]
close $summary
close $listing
