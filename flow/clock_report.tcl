# =============================================================================
# clock_report.tcl           Core clock arrivals by tap, lane and macro
# =============================================================================

# Internal clock latency of the SRAMs at each corner, as the specification
# gives it (section 11, Memories)
array set sram_latency {
    slow 0.80
    fast 0.29
}

proc is_clock_cell {master} {
    return [regexp {^sg13g2_(buf|inv|slgcp)_} $master]
}

# The pin at the far end of a delay chain
proc chain_end {iterm} {
    while {[string match u_clock_delay_* [[$iterm getInst] getName]]} {
        set loads [lmap load [[output_of [$iterm getInst]] getITerms] {
            if {![$load isInputSignal]} continue
            set load
        }]
        set iterm [lindex $loads 0]
    }
    return $iterm
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latency of the edge that a pin's rising edge comes from, at the late
# (slow) or early (fast) corner. Behind the inverter that is the source's
# falling edge, half a period later than the rising one.
proc clock_arrival {iterm corner} {
    set pin [sta_pin $iterm]
    if {$corner eq "slow"} {
        set arrival [get_property $pin arrival_max_rise]
    } else {
        set arrival [get_property $pin arrival_min_rise]
    }
    set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
    if {$arrival > $half_period} {
        set arrival [expr {$arrival - $half_period}]
    }
    return $arrival
}

# Register and macro clock pins below a net, through buffers, inverters and
# clock gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdfrbpq* $master] && $pin eq "CLK"} {
                lappend sinks $iterm
            } elseif {[string match RM_IHPSG13_* $master] && [regexp {^[AB]_CLK$} $pin]} {
                lappend sinks $iterm
            } elseif {[is_clock_cell $master] && $pin in {A CLK}} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

proc load_count {net} {
    return [llength [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]]
}

proc clock_report {file_name} {
    set block [ord::get_db_block]
    set sinks [clock_sinks [pad_core_net clk]]
    set out [open $file_name w]

    # Corner summary
    puts $out [format "%-8s %8s %12s %12s %8s %8s" corner sinks "insertion ns" "skew ns" "min ns" "max ns"]
    foreach corner {slow fast} {
        set arrivals {}
        set inserted {}
        foreach iterm $sinks {
            set arrival [clock_arrival $iterm $corner]
            lappend inserted $arrival
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set arrival [expr {$arrival + $::sram_latency($corner)}]
            }
            lappend arrivals $arrival
            set arrival_of($corner,$iterm) $arrival
        }
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $out [format "%-8s %8d %12.3f %12.3f %8.3f %8.3f" $corner [llength $sinks] \
            [tcl::mathfunc::max {*}$inserted] [expr {$high - $low}] $low $high]
    }

    # SRAM clock pins, each with its internal latency added
    puts $out [format "\n%-48s %-6s %9s %9s" "SRAM clock pin" "" "slow ns" "fast ns"]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        puts $out [format "%-48s %-6s %9.3f %9.3f" [$inst getName] [[$iterm getMTerm] getName] \
            $arrival_of(slow,$iterm) $arrival_of(fast,$iterm)]
    }

    # Lane flop groups
    puts $out [format "\n%-8s %7s %9s %9s %9s %9s" lane flops "slow min" "slow max" "fast min" "fast max"]
    for {set lane 0} {$lane < 8} {incr lane} {
        set slow {}
        set fast {}
        foreach iterm $sinks {
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            if {[[$inst getMaster] isBlock] || [string first "u_core.lanes\[$lane\]." $name] != 0} continue
            lappend slow $arrival_of(slow,$iterm)
            lappend fast $arrival_of(fast,$iterm)
        }
        if {[llength $slow] == 0} continue
        puts $out [format "%-8s %7d %9.3f %9.3f %9.3f %9.3f" "lane $lane" [llength $slow] \
            [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
            [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    }

    # Roots on the rows and taps, at the slow corner, each behind its chain
    puts $out [format "\n%-16s %-52s %6s %8s %8s %8s" net root sinks "net ns" "min ns" "max ns"]
    foreach driver [lsort [lmap inst [$block getInsts] {
        if {![regexp {^u_clock_(row|tap)[0-9_]*$} [$inst getName]]} continue
        $inst getName
    }]] {
        set out_pin [[$block findInst $driver] findITerm X]
        set net_arrival [clock_arrival $out_pin slow]
        foreach iterm [[$out_pin getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm [chain_end $iterm]
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match u_clock_* [$inst getName]]} continue
            if {![$master isBlock] && ![is_clock_cell [$master getName]]} continue
            if {[$master isBlock]} {
                set below [list $iterm]
            } else {
                set below [clock_sinks [output_of $inst]]
            }
            if {[llength $below] == 0} continue
            set values [lmap sink $below { set arrival_of(slow,$sink) }]
            puts $out [format "%-16s %-52s %6d %8.3f %8.3f %8.3f" [string range $driver 8 end] \
                [string range [$inst getName] 0 51] [llength $below] $net_arrival \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    close $out
}
