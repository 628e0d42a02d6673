# =============================================================================
# remove_group.tcl           Bad spare input, last spare group removed
# =============================================================================

# Run in openroad. SPARE_BAD_DB names the final database and SPARE_BAD_DIR
# the folder that receives remove_group.odb. The list is left as it was, so
# the check must find the group missing. The last group is one of the extra
# groups of a likely-change region, whose loss leaves the coverage bar met,
# so only the comparison with the list can find it.

# The spare cells and their tie nets are dont_touch, and odb refuses to
# disconnect from such a net, so the flag is cleared before each cell goes.

read_db $::env(SPARE_BAD_DB)
set block [ord::get_db_block]

set numbers {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
        lappend numbers [scan $number %d]
    }
}
if {[llength $numbers] == 0} {
    error "no spare cell in $::env(SPARE_BAD_DB)"
}
set group spare_[format %02d [tcl::mathfunc::max {*}$numbers]]

set removed 0
foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no cell of $group in $::env(SPARE_BAD_DB)"
}

file mkdir $::env(SPARE_BAD_DIR)
write_db $::env(SPARE_BAD_DIR)/remove_group.odb
puts "remove_group: $removed cells of $group removed"
