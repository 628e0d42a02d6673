# =============================================================================
# views.tcl                  Abstract LEF and netlist of the final chip
# =============================================================================

set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

set_thread_count $::env(THREADS)
read_db $build/11_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc microns {dbu} {
    set text [format "%.3f" [expr {double($dbu) / $::units}]]
    return [regsub {\.?0+$} $text ""]
}

proc lef_rect {box} {
    return "RECT  [microns [lindex $box 0]] [microns [lindex $box 1]]\
            [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}

# -----------------------------------------------------------------------------
# Bond pad pins
# -----------------------------------------------------------------------------

# A port's pins are the shapes that lie on its bond pads. The supply ports
# also hold their core ring and straps as pins, and those are left out.
set pin_layer TopMetal2
set pin_boxes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
            set box [[$iterm getInst] getBBox]
            lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set on_pad 0
            foreach pad $pads {
                if {[lindex $shape 0] >= [lindex $pad 0] && [lindex $shape 1] >= [lindex $pad 1] &&
                    [lindex $shape 2] <= [lindex $pad 2] && [lindex $shape 3] <= [lindex $pad 3]} {
                    set on_pad 1
                }
            }
            if {$on_pad && [[$box getTechLayer] getName] eq $pin_layer} {
                lappend boxes $shape
            } elseif {[$bterm getSigType] eq "SIGNAL"} {
                error "port $name has a pin shape off its bond pad"
            }
        }
    }
    if {[llength $pads] == 0 || [llength $boxes] != [llength $pads]} {
        error "port $name has [llength $boxes] pin shapes on [llength $pads] bond pads"
    }
    dict set pin_boxes $name $boxes
}

# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------

set raw_lef $views/grackler.abstract.lef
write_abstract_lef $raw_lef
set file [open $raw_lef]
set raw [split [read $file] "\n"]
close $file
file delete $raw_lef

# The pin sections are taken from write_abstract_lef and checked against the
# ports. Two of its choices are replaced. It gives each supply port the core
# ring and straps as pin shapes, which the package must never connect to,
# and marks it INPUT, so supply pins are written again from their bond pads
# alone, as INOUT. Its obstructions cover the bond pads on TopMetal2 and stop
# short of the die edge, because the seal ring and fill are added to the GDS
# after the database. Every metal layer is therefore obstructed over the
# whole die, and TopMetal2 everywhere except on the bond pads.
set header {}
set pins   {}
set state  header
foreach line $raw {
    set words [string trim $line]
    switch -- $state {
        header {
            if {[regexp {^PIN\s+(\S+)$} $words -> name]} {
                set state pin
                set text [list $line]
                set use SIGNAL
            } else {
                lappend header $line
            }
        }
        pin {
            lappend text $line
            regexp {^USE\s+(\S+)\s*;} $words -> use
            if {$words eq "END $name"} {
                dict set pins $name [list $use $text]
                set state between
            }
        }
        between {
            if {[regexp {^PIN\s+(\S+)$} $words -> name]} {
                set state pin
                set text [list $line]
                set use SIGNAL
            } elseif {$words eq "OBS"} {
                set state obstruction
            }
        }
        obstruction {
            if {$words eq "END grackler"} {
                set state done
            }
        }
    }
}
if {$state ne "done"} {
    error "write_abstract_lef wrote no complete macro to $raw_lef"
}

set missing {}
foreach name [dict keys $pin_boxes] {
    if {![dict exists $pins $name]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "write_abstract_lef wrote no pin for [join $missing {, }]"
}

set file [open $views/grackler.lef w]
puts $file [join $header "\n"]

foreach name [lsort -dictionary [dict keys $pin_boxes]] {
    lassign [dict get $pins $name] use text
    set boxes [dict get $pin_boxes $name]
    if {$use eq "SIGNAL"} {
        set rects {}
        foreach line $text {
            if {[regexp {^\s*RECT} $line]} {
                lappend rects [string trim $line]
            }
        }
        set expected [lmap box $boxes {lef_rect $box}]
        if {[lsort $rects] ne [lsort $expected]} {
            error "write_abstract_lef wrote pin $name as $rects, not as its bond pad $expected"
        }
        puts $file [join $text "\n"]
        continue
    }
    puts $file "  PIN $name"
    puts $file "    DIRECTION INOUT ;"
    puts $file "    USE $use ;"
    foreach box $boxes {
        puts $file "    PORT"
        puts $file "      LAYER $pin_layer ;"
        puts $file "        [lef_rect $box]"
        puts $file "    END"
    }
    puts $file "  END $name"
}

# TopMetal2 is cut into bands at every pad edge, and each band is obstructed
# between the pads that cross it. Bands with the same openings are merged.
proc cut_pads {die pads} {
    lassign $die left bottom right top
    set edges [list $bottom $top]
    foreach pad $pads {
        lappend edges [lindex $pad 1] [lindex $pad 3]
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set open  {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set crossing {}
        foreach pad $pads {
            if {[lindex $pad 1] <= $low && [lindex $pad 3] >= $high} {
                lappend crossing [list [lindex $pad 0] [lindex $pad 2]]
            }
        }
        set spans {}
        set x $left
        foreach span [lsort -integer -index 0 $crossing] {
            if {[lindex $span 0] > $x} {
                lappend spans [list $x [lindex $span 0]]
            }
            set x [expr {max($x, [lindex $span 1])}]
        }
        if {$x < $right} {
            lappend spans [list $x $right]
        }
        if {[dict exists $open spans] && [dict get $open spans] eq $spans} {
            dict set open high $high
            continue
        }
        if {[dict exists $open spans]} {
            foreach span [dict get $open spans] {
                lappend rects [list [lindex $span 0] [dict get $open low] \
                                   [lindex $span 1] [dict get $open high]]
            }
        }
        set open [dict create spans $spans low $low high $high]
    }
    foreach span [dict get $open spans] {
        lappend rects [list [lindex $span 0] [dict get $open low] \
                           [lindex $span 1] [dict get $open high]]
    }
    return $rects
}

set die_area [$block getDieArea]
set die [list [$die_area xMin] [$die_area yMin] [$die_area xMax] [$die_area yMax]]
set pads [concat {*}[dict values $pin_boxes]]

puts $file "  OBS"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    puts $file "    LAYER [$layer getName] ;"
    if {[$layer getName] eq $pin_layer} {
        set rects [cut_pads $die $pads]
    } else {
        set rects [list $die]
    }
    foreach rect $rects {
        puts $file "      [lef_rect $rect]"
    }
}
puts $file "  END"
puts $file "END grackler"
puts $file ""
puts $file "END LIBRARY"
close $file

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Fill, pad fillers and corner cells carry supplies only. The bond pads are
# left out too: each is a TopMetal2 square with no timing view, joined to its
# pad cell's pad pin by the port net alone, and the abstract LEF and the GDS
# already hold it. Antenna diodes stay, because they load their nets.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER COVER_BUMP ENDCAP
                              ENDCAP_PRE ENDCAP_POST CORE_WELLTAP}
        || [string match *decap* [$master getName]]} {
        dict set physical_only [$master getName] 1
    }
}
puts "physical-only cells left out: [lsort [dict keys $physical_only]]"
write_verilog -remove_cells [dict keys $physical_only] $views/grackler.v
