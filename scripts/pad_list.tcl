# =============================================================================
# pad_list.tcl               Package leads, pads and bond pads
# =============================================================================

# Run in openroad from the project's root. PAD_LIST_DB names the database
# (build/grackler/11_final.odb by default), PAD_LIST_OUT the list to write and
# PAD_LIST_RUN the run that built the database, which goes into the header.

set leads_per_side 22

proc fail {message} {
    puts "pad_list: FAIL, $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

source scripts/open_design.tcl

set design build/grackler/11_final.odb
if {[info exists ::env(PAD_LIST_DB)]} {
    set design $::env(PAD_LIST_DB)
}
if {![info exists ::env(PAD_LIST_OUT)] || $::env(PAD_LIST_OUT) eq ""} {
    fail "no output file, PAD_LIST_OUT is not set"
}
set output $::env(PAD_LIST_OUT)
set run "not named"
if {[info exists ::env(PAD_LIST_RUN)] && $::env(PAD_LIST_RUN) ne ""} {
    set run $::env(PAD_LIST_RUN)
}

if {![file exists $design]} {
    fail "no database $design"
}
if {[catch {read_db $design} message] || [ord::get_db_block] eq "NULL"} {
    fail "$design can't be read: $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

# -----------------------------------------------------------------------------
# Ring cells by side
# -----------------------------------------------------------------------------

# The pad rows are removed at the floorplan, so a cell's side is the die
# edge nearest to its centre.
proc nearest_side {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        west  [expr {$x - [$::die xMin]}] \
        east  [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] \
        north [expr {[$::die yMax] - $y}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best    $side
            set nearest $distance
        }
    }
    return $best
}

set pads         {}
set bonds        {}
set corner_count 0
array set corners {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set box    [$inst getBBox]
    if {[string match bondpad_* $name]} {
        lappend bonds $inst
    } elseif {$name eq "sg13g2_Corner"} {
        incr corner_count
        set centre_x [expr {[$box xMin] + [$box xMax]}]
        set centre_y [expr {[$box yMin] + [$box yMax]}]
        set east_west   [expr {$centre_x < [$die xMin] + [$die xMax] ? "west" : "east"}]
        set north_south [expr {$centre_y < [$die yMin] + [$die yMax] ? "south" : "north"}]
        set corners($north_south$east_west) $inst
    } elseif {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
        lappend pads $inst
    }
}

if {$corner_count != 4 || [array size corners] != 4} {
    fail "$corner_count corner cells at [lsort [array names corners]], one at each corner expected"
}
if {[llength $pads] == 0} {
    fail "no pad cells in $design"
}
if {[llength $pads] > 4 * $leads_per_side} {
    fail "[llength $pads] pad cells for [expr {4 * $leads_per_side}] leads"
}

# Each side's span between its corner cells, from its west or north end
proc span {side} {
    switch $side {
        west  { list [[$::corners(northwest) getBBox] yMin] [[$::corners(southwest) getBBox] yMax] }
        east  { list [[$::corners(northeast) getBBox] yMin] [[$::corners(southeast) getBBox] yMax] }
        north { list [[$::corners(northwest) getBBox] xMax] [[$::corners(northeast) getBBox] xMin] }
        south { list [[$::corners(southwest) getBBox] xMax] [[$::corners(southeast) getBBox] xMin] }
    }
}

# -----------------------------------------------------------------------------
# Bond pad and port of each pad
# -----------------------------------------------------------------------------

# A bond pad belongs to the pad cell on its side whose extent along the side
# holds the bond pad's centre. Its net must reach the pad cell and a port.
proc along {side x y} {
    return [expr {$side in {west east} ? $y : $x}]
}

array set bond_of {}
foreach bond $bonds {
    set box  [$bond getBBox]
    set side [nearest_side $box]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set owner ""
    foreach pad $pads {
        set pad_box [$pad getBBox]
        if {[nearest_side $pad_box] ne $side} continue
        if {$side in {west east}} {
            lassign [list [$pad_box yMin] [$pad_box yMax]] low high
        } else {
            lassign [list [$pad_box xMin] [$pad_box xMax]] low high
        }
        set position [along $side $x $y]
        if {$position > $low && $position < $high} {
            set owner $pad
            break
        }
    }
    if {$owner eq ""} {
        fail "bond pad [$bond getName] lies over no pad cell"
    }
    if {[info exists bond_of([$owner getName])]} {
        fail "pad [$owner getName] has two bond pads"
    }
    set bond_of([$owner getName]) [list $bond $x $y]
}

set rows {}
set ports_bonded {}
foreach pad $pads {
    set name [$pad getName]
    if {![info exists bond_of($name)]} {
        fail "pad $name has no bond pad"
    }
    lassign $bond_of($name) bond x y
    set pin [$bond findITerm pad]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        fail "bond pad [$bond getName] is not connected"
    }
    set net [$pin getNet]
    set reached 0
    foreach iterm [$pad getITerms] {
        if {[$iterm getNet] eq $net} {
            set reached 1
        }
    }
    if {!$reached} {
        fail "bond pad [$bond getName] is on net [$net getName], which pad $name does not carry"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        fail "net [$net getName] of pad $name has [llength $bterms] ports, one expected"
    }
    set port [[lindex $bterms 0] getName]
    lappend ports_bonded $port

    set side [nearest_side [$pad getBBox]]
    lassign [span $side] start end
    set share [expr {abs(double($end - $start)) / $leads_per_side}]
    set slot  [expr {int(abs([along $side $x $y] - $start) / $share) + 1}]
    if {$slot < 1 || $slot > $leads_per_side} {
        fail "pad $name lies outside the $side side's span"
    }
    lappend rows [list $side $slot $port [[$pad getMaster] getName] $name [microns $x] [microns $y]]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $ports_bonded} {
        fail "port [$bterm getName] has no bond pad"
    }
}

# -----------------------------------------------------------------------------
# Leads
# -----------------------------------------------------------------------------

# Leads count counter-clockwise seen from above, from lead 1 at the north
# end of the west side. Slots count from the west end of a horizontal side
# and from the north end of a vertical side, so the east and north sides
# run against the lead numbers.
proc lead_number {side slot} {
    set n $::leads_per_side
    switch $side {
        west  { return $slot }
        south { return [expr {$n + $slot}] }
        east  { return [expr {3 * $n + 1 - $slot}] }
        north { return [expr {4 * $n + 1 - $slot}] }
    }
}

array set lead_row {}
foreach row $rows {
    lassign $row side slot port master name
    set lead [lead_number $side $slot]
    if {[info exists lead_row($lead)]} {
        fail "pads [lindex $lead_row($lead) 4] and $name share slot $slot of the $side side"
    }
    set lead_row($lead) $row
}

# -----------------------------------------------------------------------------
# List
# -----------------------------------------------------------------------------

set table [list [list Side Slot Lead Pad Cell Instance "X (um)" "Y (um)"]]
set unconnected 0
foreach {side corner} {west southwest south southeast east northeast north northwest} {
    set slots {}
    for {set slot 1} {$slot <= $leads_per_side} {incr slot} {
        lappend slots $slot
    }
    if {$side in {east north}} {
        set slots [lreverse $slots]
    }
    foreach slot $slots {
        set lead [lead_number $side $slot]
        if {[info exists lead_row($lead)]} {
            lassign $lead_row($lead) - - port master name x y
            lappend table [list $side $slot $lead $port $master $name [format %.3f $x] [format %.3f $y]]
        } else {
            incr unconnected
            lappend table [list $side $slot $lead NC]
        }
    }
    set cell $corners($corner)
    lappend table [list $corner corner "" "" [[$cell getMaster] getName] [$cell getName]]
}

set widths {}
for {set column 0} {$column < 8} {incr column} {
    lappend widths [tcl::mathfunc::max {*}[lmap row $table { string length [lindex $row $column] }]]
}
proc table_line {widths fields} {
    set text ""
    foreach width $widths field $fields {
        append text [format "%-*s  " $width $field]
    }
    return [string trimright $text]
}
set rule [table_line $widths [lmap width $widths { string repeat = $width }]]

set lines [list \
    ".." \
    "   [string repeat = 77]" \
    "   pad_list.rst               Grackler-ECD package leads and bond pads" \
    "   [string repeat = 77]" \
    "   Generated by scripts/pad_list.tcl from the routed database." \
    "   Run: $run, [checkout_path $design]" \
    "" \
    "=======================" \
    "Grackler-ECD pad list" \
    "=======================" \
    "" \
    "Every lead of the [expr {4 * $leads_per_side}]-lead QFN is listed below in lead order, with the pad" \
    "bonded to it and the centre of that pad's bond pad in die coordinates. Leads" \
    "that carry no pad are marked NC, and the corner cells are listed between the" \
    "sides." \
    "" \
    $rule \
    [table_line $widths [lindex $table 0]] \
    $rule]
foreach row [lrange $table 1 end] {
    lappend lines [table_line $widths $row]
}
lappend lines $rule

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel

puts "pad_list: [llength $pads] pads on [expr {4 * $leads_per_side}] leads,\
$unconnected unconnected, written to $output"
