# =============================================================================
# eco2_wires.tcl             Routed wires held as special wires, and copied
# =============================================================================

# The offsets of a wire's patches in the order they come. Tcl can't read a
# patch from the decoder, so they are taken from the wire's own data: the
# opcode 14 carries the first offset and the three operands after it the
# others.
proc patch_offsets {wire} {
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
        }
    }
    return $offsets
}

# -----------------------------------------------------------------------------
# Held net
# -----------------------------------------------------------------------------

# The net becomes special, with each segment, via and patch of its wire as
# a special wire. Neither router moves a special wire, and each sees it as
# an obstacle.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }

        set offsets [patch_offsets $wire]
        if {[llength $offsets] > 0} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$step == $odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                } elseif {$step == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y
                } elseif {$step == $odb::dbWireDecoder_RECT} {
                    set offsets [lassign $offsets offset]
                    lassign $offset x0 y0 x1 y1
                    odb::dbSBox_create $swire [$decoder getLayer] \
                        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# -----------------------------------------------------------------------------
# Copied wire
# -----------------------------------------------------------------------------

# A block via of another database, made again under its name
proc block_via {via} {
    set block [ord::get_db_block]
    set own [$block findVia [$via getName]]
    if {$own ne "NULL"} {
        return $own
    }
    set own [odb::dbVia_create $block [$via getName]]
    if {[$via hasParams]} {
        $own setViaParams [$via getViaParams]
    } else {
        foreach box [$via getBoxes] {
            set layer [[ord::get_db_tech] findLayer [[$box getTechLayer] getName]]
            odb::dbBox_create $own $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $own
}

# A net's wire from another database, decoded step by step and encoded
# again, with layers, vias and pins found by name. Junctions refer to the
# points that the encoder numbers anew.
proc copy_wire {from to} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set offsets [patch_offsets [$from getWire]]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin [$from getWire]
    $encoder begin [odb::dbWire_create $to]
    set ids [dict create]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $step \
            $odb::dbWireDecoder_PATH {
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } $odb::dbWireDecoder_JUNCTION {
                $encoder newPath [dict get $ids [$decoder getJunctionValue]] [$decoder getWireType]
            } $odb::dbWireDecoder_SHORT {
                $encoder newPathShort [dict get $ids [$decoder getJunctionValue]] \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } $odb::dbWireDecoder_POINT {
                dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_TECH_VIA {
                set via [$tech findVia [[$decoder getTechVia] getName]]
                dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
            } $odb::dbWireDecoder_VIA {
                dict set ids [$decoder getJunctionId] [$encoder addVia [block_via [$decoder getVia]]]
            } $odb::dbWireDecoder_RECT {
                set offsets [lassign $offsets offset]
                $encoder addRect {*}$offset
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                set inst [$block findInst [[$iterm getInst] getName]]
                $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            } default {
                error "[$from getName]: wire step $step is not copied"
            }
    }
    $encoder end
}
