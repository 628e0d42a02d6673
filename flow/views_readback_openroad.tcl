# =============================================================================
# views_readback_openroad.tcl  Abstract LEF and netlist read into OpenROAD
# =============================================================================

source $::env(FLOW_DIR)/kit.tcl

set views $::env(VIEWS_DIR)

proc fail {message} {
    puts "views_readback: FAIL  $message"
    exit 1
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [corner_libs slow] {
        read_liberty $lib
    }
} message]} {
    fail "kit views: $message"
}

set chip_lef $views/grackler.lef
if {[catch {read_lef $chip_lef} message]} {
    fail "$chip_lef does not read: $message"
}
set chip [[ord::get_db] findMaster grackler]
if {$chip eq "NULL"} {
    fail "$chip_lef holds no macro grackler"
}

# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------

puts [format "LEF  macro %s  class %s  size %.2f x %.2f um" [$chip getName] [$chip getType] \
         [microns [$chip getWidth]] [microns [$chip getHeight]]]

array set lef_pins {}
array set pads_by_use {}
foreach mterm [$chip getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                                [microns [$box getDX]] [microns [$box getDY]]]
        }
    }
    foreach shape $shapes {
        if {$shape ne {TopMetal2 70.0 70.0}} {
            fail "LEF pin $name has a shape $shape, not a 70 um bond pad on TopMetal2"
        }
    }
    set lef_pins($name) [list [$mterm getIoType] [$mterm getSigType] [llength $shapes]]
    lappend pads_by_use([$mterm getSigType]) [llength $shapes]
}
foreach use [lsort [array names pads_by_use]] {
    set counts $pads_by_use($use)
    puts [format "LEF  %-7s pins %3d  bond pads %3d" $use [llength $counts] \
             [tcl::mathop::+ {*}$counts]]
}

set obstructed {}
foreach box [$chip getObstructions] {
    dict incr obstructed [[$box getTechLayer] getName]
}
puts "LEF  obstructions by layer: $obstructed"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $obstructed [$layer getName]]} {
        fail "LEF has no obstruction on [$layer getName]"
    }
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

set netlist $views/grackler.v
if {[catch {
    read_verilog $netlist
    link_design grackler
} message]} {
    fail "$netlist does not link: $message"
}
set block [ord::get_db_block]

array set by_type {}
set scan_flops 0
set tree_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr by_type([$master getType])
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER} ||
        [string match *decap* [$master getName]]} {
        fail "netlist holds the physical-only cell [$inst getName] ([$master getName])"
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    }
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
set summary {}
foreach type [lsort [array names by_type]] {
    lappend summary "$type $by_type($type)"
}
puts "netlist  [llength [$block getInsts]] instances: [join $summary {, }]"
puts "netlist  [llength [$block getNets]] nets, scan flops $scan_flops, clock tree buffers $tree_buffers"

set pads [expr {[array get by_type PAD_INPUT] ne "" ? $by_type(PAD_INPUT) : 0}]
foreach type {PAD_OUTPUT PAD_POWER} {
    if {[info exists by_type($type)]} {
        incr pads $by_type($type)
    }
}
if {$pads != 83} {
    fail "netlist holds $pads pad cells, not 83"
}
if {![info exists by_type(BLOCK)] || $by_type(BLOCK) != 12} {
    fail "netlist does not hold the 12 SRAMs"
}
if {$scan_flops == 0 || $tree_buffers == 0} {
    fail "netlist holds $scan_flops scan flops and $tree_buffers clock tree buffers"
}

# -----------------------------------------------------------------------------
# Ports against pins
# -----------------------------------------------------------------------------

# Signal ports must match the LEF pins by name and direction. Supply pins
# are in the LEF only, since the netlist is written without supplies.
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![info exists lef_pins($name)]} {
        fail "netlist port $name has no LEF pin"
    }
    lassign $lef_pins($name) direction use shapes
    if {$direction ne [$bterm getIoType] || $use ne "SIGNAL" || $shapes != 1} {
        fail "netlist port $name is [$bterm getIoType], LEF pin is $direction $use on $shapes pads"
    }
    unset lef_pins($name)
    incr ports
}
foreach name [lsort [array names lef_pins]] {
    if {[lindex $lef_pins($name) 1] eq "SIGNAL"} {
        fail "LEF pin $name is no port of the netlist"
    }
}
puts "ports  $ports signal ports match the LEF pins, supplies in the LEF only: [lsort [array names lef_pins]]"
