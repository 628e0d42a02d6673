# =============================================================================
# hold_buffers.tcl           Hold-buffer area against standard-cell area
# =============================================================================

# Run in openroad from the project's root. HOLD_BUFFERS_DB names the
# database (build/grackler/11_final.odb by default), or a DEF, which is read
# with the kit's LEFs.

if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) flow
}
source $::env(FLOW_DIR)/kit.tcl

set limit_pct 10.0

proc fail {message} {
    puts "hold_buffers: FAIL, $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

source scripts/open_design.tcl
set design [open_design HOLD_BUFFERS_DB]
set block [ord::get_db_block]

proc area {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Hold repair runs once the tree is built. A database in which the clk pad
# still drives registers directly has had no repair, and its count of hold
# buffers would mean nothing.
source [file join [file dirname [info script]] clock_pad.tcl]
set pad_net [clock_pad_net $block]
if {$pad_net eq "NULL"} {
    fail "no pad drives the core from the port clk"
}
set direct_sinks [direct_clock_sinks $pad_net]
if {$direct_sinks > 0} {
    fail "no clock tree in $design, the clk pad drives $direct_sinks registers and macros directly"
}

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

# Repair names each buffer that it inserts hold<N>, and no other cell in the
# flow has that name, so the buffers are found by name. Fill and decap cells
# count in neither area.
set cell_area  0.0
set cell_count 0
set hold_area  0.0
set hold_count 0
array set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [area $inst]}]
    incr cell_count
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $inst]}]
        incr hold_count
        incr hold_masters([$master getName])
    }
}
if {$cell_count == 0} {
    fail "no standard cells in $design"
}
set share [expr {100.0 * $hold_area / $cell_area}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "hold_buffers: $design"
puts [format "%-28s %8s %14s" "cells" "count" "area (um2)"]
foreach name [lsort [array names hold_masters]] {
    puts [format "%-28s %8d" "  $name" $hold_masters($name)]
}
puts [format "%-28s %8d %14.1f" "hold buffers (hold<N>)" $hold_count $hold_area]
puts [format "%-28s %8d %14.1f" "standard cells" $cell_count $cell_area]
puts [format "%-28s %7.2f%% %14s" "share" $share "limit 10%"]

if {$share >= $limit_pct} {
    fail [format "hold buffers take %.2f%% of the standard-cell area, the limit is %.0f%%" $share $limit_pct]
}
if {$hold_count == 0} {
    puts "hold_buffers: note, no cell is named hold<N>, so hold repair inserted none"
}
puts [format "hold_buffers: PASS, %.2f%% against the limit of %.0f%%" $share $limit_pct]
