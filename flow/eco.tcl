# =============================================================================
# eco.tcl                    Timing repair on the routed database
# =============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
set mode $::env(ECO_MODE)

# The functional round uses the stage's own constraints. The shift round
# reads the committed shift constraints, and its checkpoint keeps the
# functional ones.
read_db $build/$from.odb
read_timing_views
if {$mode eq "func"} {
    read_sdc $build/$from.sdc
    source $::env(FLOW_DIR)/func_exceptions.tcl
} else {
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
}
source $::platform/setRC.tcl

set block [ord::get_db_block]

set_global_route_layers
set_flow_dont_use

# The router needs its wires as they were written, so the parasitics come
# from the extraction of the stage before, scaled for each corner as
# sign-off scales them.
read_parasitics $from

report_slack_summary $reports/${to}_before.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells are recorded before the repair, so that every net on a cell that is
# new, resized or moved loses its wires and is routed again.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# Slew and capacitance misses on the core's own pins, the input pads'
# core-side outputs among them. The pads' board-facing pins drive the 10 pF
# board load, above their Liberty limits, and sign-off holds them to their
# delay tables instead, so they are not counted.
proc core_drv_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && ![string match u_pad_*/pad $pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# A count line, then one pin a line
proc write_drv_misses {file pins} {
    set out [open $file w]
    puts $out "[llength $pins] core pins over the slew or capacitance limit"
    foreach pin $pins {
        puts $out $pin
    }
    close $out
}

# The next larger drive of a cell's own family, or nothing
proc larger_cell {name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells */${family}_*] {
        set other [get_name $cell]
        if {![regexp "^${family}_(\\d+)\$" $other -> other_drive]} continue
        if {$other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
            set best $other
            set best_drive $other_drive
        }
    }
    return $best
}

proc sta_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A pin's name for the timer: the brackets in its instance's name are
# escaped, and a bus bit of the pin itself, such as an SRAM's A_DIN[0], is
# kept as it is
proc sta_pin_name {name} {
    set cut [string last / $name]
    return "[sta_name [string range $name 0 [expr {$cut - 1}]]]/[string range $name [expr {$cut + 1}] end]"
}

# Up to four rounds: every core pin over a limit has its net's driver sized
# up one step in its family. A driver whose family has no larger drive gets
# a sg13g2_buf_8 beside it that drives its net instead. An input pad keeps
# its cell and gets the buffer at the nearest point of the core.
set slew_buffer_count 0
proc size_up_drivers {file} {
    set out [open $file w]
    for {set round 1} {$round <= 4} {incr round} {
        set misses [core_drv_pins]
        set drivers [dict create]
        foreach name $misses {
            set pin [get_pins -quiet [sta_pin_name $name]]
            if {$pin eq ""} {
                puts $out "round $round: $name is not found"
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
            }
        }
        set changed 0
        dict for {inst driver} $drivers {
            set cell [get_cells [sta_name $inst]]
            set master [get_property $cell ref_name]
            set db_inst [sta::sta_to_db_inst $cell]
            set larger [larger_cell $master]
            if {[[$db_inst getMaster] isPad]} {
                set larger ""
            }
            if {[$db_inst isDoNotTouch] ||
                [[sta::sta_to_db_net [get_nets -of_objects [get_pins [sta_pin_name $driver]]]] isDoNotTouch]} {
                puts $out "round $round: $inst $master is dont_touch or drives a dont_touch net, and is left as built"
                continue
            } elseif {$larger ne ""} {
                replace_cell $cell $larger
                puts $out "round $round: $inst $master -> $larger"
            } else {
                lassign [$db_inst getLocation] x y
                set core [[ord::get_db_block] getCoreArea]
                set inset [dbu 5.0]
                set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
                set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
                insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins [sta_pin_name $driver]]] \
                    -location [list [microns $x] [microns $y]] \
                    -buffer_name u_eco_slew_$::slew_buffer_count -net_name eco_slew_$::slew_buffer_count
                puts $out "round $round: $inst $master drives its net through u_eco_slew_$::slew_buffer_count"
                incr ::slew_buffer_count
            }
            incr changed
        }
        puts $out "round $round: [llength $misses] misses, $changed drivers mended"
        if {$changed == 0} break
    }
    puts $out "after sizing: [llength [core_drv_pins]] misses"
    close $out
}

# Setup is repaired up to a small margin, since a path left within a few
# picoseconds of zero has nothing for sign-off's extraction to take.
set setup_margin 0.05

# The reset trees are dont_touch, so hold repair leaves a removal miss at a
# reset pin as it is. The tree buffer that drives each reset pin with less
# than 20 ps of removal slack on the extracted wires gets a delay cell ahead
# of it in the repair below. The SPI clear missed by 3 ps at the fast corner
# in run 35, where the slew-sized SPI clock tree put its flops' clock later.
set late_resets {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 100 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin lib_pin_name] ne "RESET_B"} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend late_resets [get_full_name [get_cells -of_objects $driver]]
    }
}
set late_resets [lsort -unique $late_resets]

set rerouted 0
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set drv_misses  [core_drv_pins]
write_drv_misses $reports/${to}_drv_before.txt $drv_misses
if {$setup_slack < $setup_margin || $hold_slack < 0 || [llength $drv_misses] > 0 ||
    [llength $late_resets] > 0} {
    set rerouted 1
    set before [cell_places]
    remove_fillers
    global_route -start_incremental
    # Setup is repaired by sizing alone. Buffering needs a route tree for
    # every net, and the global routes restored from a routed database miss
    # the pins inside the macros (RSZ-0074).
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -sequence "sizeup,swap" -repair_tns 100
    # Slew and capacitance at sign-off's scaled loads. repair_design would
    # buffer, which needs the route trees that the restored global routes
    # lack (RSZ-0074), so each miss is mended by sizing its driver up.
    size_up_drivers $reports/${to}_sized.txt
    repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10

    set removal_count 0
    foreach name $late_resets {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        set input [$buffer findITerm A]
        set net [$input getNet]
        $net setDoNotTouch 0
        $buffer setDoNotTouch 0
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [sta_name [$net getName]]] \
            -load_pins [get_pins [sta_name $name]/A] -location [lmap value [$buffer getLocation] { microns $value }] \
            -buffer_name u_eco_removal_$removal_count -net_name eco_removal_$removal_count
        # insert_buffer appends a number to the names it is given, so the
        # delay cell is found as the new driver of the buffer's input
        set delay_net [[$buffer findITerm A] getNet]
        foreach iterm [$delay_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set delay [$iterm getInst]
            }
        }
        # The delay cell itself stays free, since global_connect skips a
        # dont_touch cell and would leave its supply pins open
        foreach object [list $net $buffer $delay_net] {
            $object setDoNotTouch 1
        }
        incr removal_count
    }
    puts "reset tree buffers behind a delay cell for removal: $removal_count"

    # Only new and resized cells may move, so that the rest of the routing
    # stands
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] ||
            [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    # The trunk nets' wide wires are not restored from their guides, and
    # left in place they came out open after the reroute. They are routed
    # again with the rest.
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend touched $net
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion

    detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1

    # Rerouted long nets can break the antenna rule again
    repair_routed_antennas 2 $reports/${to}_drc.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    set file [open $reports/$to.txt w]
    puts $file [format "%-24s %d" "nets routed again" [llength $touched]]
    puts $file [format "%-24s %d" "router violations" [drt::detailed_route_num_drvs]]
    close $file
} else {
    set file [open $reports/$to.txt w]
    puts $file "no repair needed, routing unchanged"
    close $file
}
check_antennas -report_file $reports/${to}_antennas.txt

write_db $build/$to.odb
file copy -force $build/$from.sdc $build/$to.sdc
if {$rerouted} {
    write_parasitics $to
} else {
    foreach suffix [concat spef [lmap corner $::corner_names {string cat $corner .spef}]] {
        file copy -force $build/$from.$suffix $build/$to.$suffix
    }
}
