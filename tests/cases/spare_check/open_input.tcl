# =============================================================================
# open_input.tcl             Bad spare input, one gate input left open
# =============================================================================

# Run in openroad. SPARE_BAD_DB names the final database and SPARE_BAD_DIR
# the folder that receives open_input.odb.

set pin spare_00_nand0/B

read_db $::env(SPARE_BAD_DB)
set block [ord::get_db_block]

lassign [split $pin /] name terminal
set inst [$block findInst $name]
if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
    error "no pin $pin in $::env(SPARE_BAD_DB)"
}
set iterm [$inst findITerm $terminal]

# The gate and its tie net are dont_touch, and odb refuses to disconnect
# either, so both flags are cleared first.
$inst setDoNotTouch 0
if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
}
$iterm disconnect

file mkdir $::env(SPARE_BAD_DIR)
write_db $::env(SPARE_BAD_DIR)/open_input.odb
puts "open_input: $pin disconnected"
