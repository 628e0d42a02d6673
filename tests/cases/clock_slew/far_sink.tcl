# =============================================================================
# far_sink.tcl               Bad clock slew input, one leaf with a far sink
# =============================================================================

# Run in openroad. CLOCK_SLEW_BAD_DB names the database and CLOCK_SLEW_BAD_DIR
# the folder that receives far_sink.odb. The register farthest from the
# first leaf buffer by name is moved onto that buffer's net, with no new
# wire, so the check reads the copy with placement estimates.

read_db $::env(CLOCK_SLEW_BAD_DB)
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc is_register {iterm} {
    return [expr {[string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]] &&
                  [[$iterm getMTerm] getName] eq "CLK"}]
}

# First leaf buffer
set leaf ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set registers [lmap iterm [$net getITerms] {
        if {![is_register $iterm]} continue
        set iterm
    }]
    if {[llength $registers] > 0 && [llength $registers] < 8} {
        set leaf $inst
        break
    }
}
if {$leaf eq ""} {
    error "no leaf buffer with room in $::env(CLOCK_SLEW_BAD_DB)"
}

# Farthest register, among those whose name needs no escape in the timer
lassign [centre $leaf] leaf_x leaf_y
set farthest ""
set distance 0.0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    if {![regexp {^[A-Za-z0-9_.$]+$} [$inst getName]]} continue
    lassign [centre $inst] x y
    set reach [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$reach > $distance} {
        set distance $reach
        set farthest $inst
    }
}

set clock [$farthest findITerm CLK]
$clock disconnect
$clock connect [[$leaf findITerm X] getNet]
puts [format "far_sink: %s/CLK moved onto %s, %.0f um from it" [$farthest getName] [$leaf getName] $distance]

write_db $::env(CLOCK_SLEW_BAD_DIR)/far_sink.odb
