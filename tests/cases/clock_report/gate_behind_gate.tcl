# =============================================================================
# gate_behind_gate.tcl       Bad clock tree, one gate behind another
# =============================================================================

# Run in openroad. CLOCK_BAD_DB names the final database and CLOCK_BAD_DIR
# the folder that receives gate_behind_gate.odb. The first two clock gates
# by name are taken, and the second one's clock pin moves to the first
# one's gated clock.

read_db $::env(CLOCK_BAD_DB)
set block [ord::get_db_block]

set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set inst
}]]
if {[llength $gates] < 2} {
    error "fewer than two clock gates in $::env(CLOCK_BAD_DB)"
}
lassign $gates upper lower

set clock_pin [$lower findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$upper findITerm GCLK] getNet]

file mkdir $::env(CLOCK_BAD_DIR)
write_db $::env(CLOCK_BAD_DIR)/gate_behind_gate.odb
puts "gate_behind_gate: [$lower getName] now below [$upper getName]"
