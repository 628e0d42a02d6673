# =============================================================================
# signal_layers.tcl          Signal and clock routing held to Metal5
# =============================================================================

# Run in openroad from the project's root. SIGNAL_LAYERS_DB names the
# database (build/grackler/11_final.odb by default), or a DEF, which is read
# with the kit's LEFs.

if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) flow
}
source $::env(FLOW_DIR)/kit.tcl

set top_signal_layer Metal5
set pad_masters      {sg13g2_IOPad* bondpad_*}
set example_limit    5

proc fail {message} {
    puts "signal_layers: FAIL, $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

source scripts/open_design.tcl
set design [open_design SIGNAL_LAYERS_DB]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# A layer numbered above Metal5 is out of bounds, which takes in TopVia1
# between Metal5 and TopMetal1. The table lists Metal1 and up.
set top_number [[$tech findLayer $top_signal_layer] getNumber]
set layers {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getNumber] >= [[$tech findLayer Metal1] getNumber]} {
        lappend layers $name
    }
    set above($name) [expr {[$layer getNumber] > $top_number}]
    foreach column {length vias patches pins nets} {
        set total($name,$column) 0
    }
}

proc is_pad_master {master} {
    foreach pattern $::pad_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc signal_nets {block} {
    return [lmap net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net
    }]
}

# -----------------------------------------------------------------------------
# Violations
# -----------------------------------------------------------------------------

set violations 0
set examples   {}
array set offenders {}

proc note_shape {net layer kind x y} {
    if {!$::above($layer)} return
    incr ::violations
    set ::offenders([$net getName]) 1
    if {[llength $::examples] < $::example_limit} {
        lappend ::examples [format "%s %s on %s at (%.3f, %.3f) um" \
            [$net getName] $kind $layer [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
    }
}

# A via is counted on its cut layer and touches the metal on either side
array set via_layers {}
proc via_layers {via} {
    if {![info exists ::via_layers($via)]} {
        set cut ""
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                set cut [[$box getTechLayer] getName]
            }
        }
        if {$cut eq ""} {
            fail "via [$via getName] has no cut layer"
        }
        set ::via_layers($via) [list $cut [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return $::via_layers($via)
}

# -----------------------------------------------------------------------------
# Routed wires
# -----------------------------------------------------------------------------

foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT} {
    set opcode([set ::odb::dbWireDecoder_$op]) $op
}
set end_decode $::odb::dbWireDecoder_END_DECODE
set decoder    [odb::dbWireDecoder]

set signal_count 0
set routed_count 0
set unrouted_special 0
set unrouted_single  0
set unrouted_other   {}

foreach net [signal_nets $block] {
    incr signal_count
    array unset on_layer
    set wire [$net getWire]

    # Wire segments run between successive points of a path, and a via sits
    # on the last point, so the path goes on from there on the new layer.
    if {$wire ne "NULL"} {
        $decoder begin $wire
        set layer ""
        set last  {}
        while {[set code [$decoder next]] != $end_decode} {
            if {![info exists opcode($code)]} continue
            switch $opcode($code) {
                PATH - JUNCTION - SHORT - VWIRE {
                    set layer [[$decoder getLayer] getName]
                    set last  {}
                }
                POINT - POINT_EXT {
                    lassign [$decoder getPoint] x y
                    if {[llength $last] == 2} {
                        incr total($layer,length) [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                        note_shape $net $layer wire $x $y
                    }
                    set on_layer($layer) 1
                    set last [list $x $y]
                }
                VIA - TECH_VIA {
                    set via [expr {$opcode($code) eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                    lassign [via_layers $via] cut bottom top
                    incr total($cut,vias)
                    lassign $last x y
                    note_shape $net $cut via $x $y
                    foreach name [list $cut $bottom $top] {
                        set on_layer($name) 1
                    }
                    set layer [[$decoder getLayer] getName]
                }
                RECT {
                    incr total($layer,patches)
                    lassign $last x y
                    note_shape $net $layer patch $x $y
                    set on_layer($layer) 1
                }
            }
        }
    }

    # Special wires, counted along the long side of each box
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [via_layers $via] cut bottom top
                incr total($cut,vias)
                note_shape $net $cut "special via" [$box xMin] [$box yMin]
                foreach name [list $cut $bottom $top] {
                    set on_layer($name) 1
                }
            } else {
                set layer [[$box getTechLayer] getName]
                incr total($layer,length) [expr {max([$box getDX], [$box getDY])}]
                note_shape $net $layer "special wire" [$box xMin] [$box yMin]
                set on_layer($layer) 1
            }
        }
    }

    if {[array size on_layer] > 0} {
        incr routed_count
        foreach name [array names on_layer] {
            incr total($name,nets)
        }
    } elseif {[$net isSpecial]} {
        incr unrouted_special
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr unrouted_single
    } else {
        lappend unrouted_other [$net getName]
    }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pins of pad cells and bond pads reach from Metal2 to TopMetal2 and are
# left out, as are the port pins, which sit on the bond pads. Every other
# instance pin of a signal net is held to the same layers as the wires.
array set pin_layers {}
array set left_out   {}
set pad_pin_count  0
set port_pin_count 0

foreach net [signal_nets $block] {
    foreach iterm [$net getITerms] {
        if {[is_pad_master [[$iterm getInst] getMaster]]} {
            incr pad_pin_count
            continue
        }
        set mterm [$iterm getMTerm]
        if {![info exists pin_layers($mterm)]} {
            set names {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} {
                        lappend names [[$box getTechLayer] getName]
                    }
                }
            }
            set pin_layers($mterm) [lsort -unique $names]
        }
        foreach name $pin_layers($mterm) {
            incr total($name,pins)
            if {$above($name)} {
                set origin [[$iterm getInst] getOrigin]
                note_shape $net $name "pin [[$iterm getInst] getName]/[$mterm getName]" {*}$origin
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr port_pin_count
                incr left_out([[$box getTechLayer] getName])
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Bond pads
# -----------------------------------------------------------------------------

# place_bondpad sets each bond pad edge to edge against the pad pin of its
# pad cell, and connect_by_abutment marks the port net special. The router
# leaves special nets alone, so a port net has no wire at all, and both of
# its pins are left out above. The touch is counted here, so a bond pad that
# needs a wire shows, and that wire is checked like any other.
set bond_pads    0
set bond_abutted 0
foreach net [signal_nets $block] {
    set bond_pins {}
    set pad_pins  {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match bondpad_* [$master getName]]} {
            lappend bond_pins $iterm
        } elseif {[is_pad_master $master]} {
            lappend pad_pins $iterm
        }
    }
    foreach bond $bond_pins {
        incr bond_pads
        set outer [$bond getBBox]
        foreach pad $pad_pins {
            set inner [$pad getBBox]
            if {[$outer xMin] <= [$inner xMax] && [$inner xMin] <= [$outer xMax] &&
                [$outer yMin] <= [$inner yMax] && [$inner yMin] <= [$outer yMax]} {
                incr bond_abutted
                break
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

puts "signal_layers: $design, signals end at $top_signal_layer"
puts [format "%-10s %14s %9s %8s %9s %8s" Layer "Wire (um)" Vias Patches Pins Nets]
set sum_length 0
set sum_vias   0
set sum_shapes 0
foreach name $layers {
    puts [format "%-10s %14.1f %9d %8d %9d %8d" $name [microns $total($name,length)] \
        $total($name,vias) $total($name,patches) $total($name,pins) $total($name,nets)]
    incr sum_length $total($name,length)
    incr sum_vias   $total($name,vias)
    incr sum_shapes [expr {$total($name,length) + $total($name,vias) + $total($name,patches)}]
}
puts [format "%-10s %14.1f %9d" total [microns $sum_length] $sum_vias]
puts ""

set port_layers [join [lmap name [lsort [array names left_out]] { format "%s %d" $name $left_out($name) }] ", "]
if {$port_layers eq ""} {
    set port_layers none
}
puts [format "%-34s %d" "signal and clock nets" $signal_count]
puts [format "%-34s %d" "  routed" $routed_count]
puts [format "%-34s %d" "  special, no wire" $unrouted_special]
puts [format "%-34s %d" "  single terminal, no wire" $unrouted_single]
puts [format "%-34s %d" "  unrouted" [llength $unrouted_other]]
puts [format "%-34s %d (%s)" "port pins left out" $port_pin_count $port_layers]
puts [format "%-34s %d" "pad and bond-pad pins left out" $pad_pin_count]
puts [format "%-34s %d of %d" "bond pads abutting their pad cell" $bond_abutted $bond_pads]

if {$sum_shapes == 0} {
    fail "no routed wire or via on any signal net of $design"
}
if {[llength $unrouted_other] > 0} {
    puts "signal_layers: note, [llength $unrouted_other] nets with two or more pins have no wire, such as [lindex $unrouted_other 0]"
}
if {$bond_abutted < $bond_pads} {
    puts "signal_layers: note, [expr {$bond_pads - $bond_abutted}] bond pads do not touch their pad cell"
}
if {$violations > 0} {
    foreach example $examples {
        puts "  $example"
    }
    set names [lsort [array names offenders]]
    fail "$violations shapes above $top_signal_layer on [llength $names] of the signal and clock nets, such as [lindex $names 0]"
}
puts "signal_layers: PASS, $routed_count routed signal and clock nets end at $top_signal_layer, $port_pin_count port pins left out"
