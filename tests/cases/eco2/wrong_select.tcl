# =============================================================================
# wrong_select.tcl           Bad ECO input, write select on write_data[4]
# =============================================================================

# Run in openroad. ECO2_BAD_DB names the release 1.4 final database,
# ECO2_BAD_USED its list of used spares and ECO2_BAD_OUT the copy to write.
# The spare MUX2 that writes CONTROL bit 5 takes write_data[4] as its
# select in place of the CONTROL write strobe, so the bit loads on the wrong
# condition and equivalence with the release 1.4 RTL must fail.

read_db $::env(ECO2_BAD_DB)
set block [ord::get_db_block]

set mux ""
set file [open $::env(ECO2_BAD_USED)]
foreach name [split [read $file] "\n"] {
    if {[string match spare_*_mux $name]} {
        set mux [$block findInst $name]
    }
}
close $file
if {$mux eq "" || $mux eq "NULL"} {
    error "no used spare MUX2 in $::env(ECO2_BAD_USED)"
}

set flop ""
foreach inst [$block getInsts] {
    if {[string match {u_core.u_spi.write_data\\\[4\\\]$*} [$inst getName]]} {
        set flop $inst
    }
}
if {$flop eq ""} {
    error "no flop of u_core.u_spi.write_data\[4\]"
}
set wrong [[$flop findITerm Q] getNet]

# The spare and its old net are dont_touch, and odb refuses to disconnect
# either, so both flags are cleared first
set select [$mux findITerm S]
$mux setDoNotTouch 0
[$select getNet] setDoNotTouch 0
$select disconnect
$select connect $wrong

write_db $::env(ECO2_BAD_OUT)
puts "wrong_select: [$mux getName]/S moved to [$wrong getName]"
