# =============================================================================
# power_netlist.tcl          Connectivity of a database for the power tables
# =============================================================================

# POWER_NETLIST_DB names the database and POWER_NETLIST_OUT the file. Names
# are written without the database's escapes, as sign-off's instance table
# and activity name them.

proc fail {message} {
    puts "power_netlist: FAIL, $message"
    exit 1
}

foreach variable {POWER_NETLIST_DB POWER_NETLIST_OUT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
source [file join [file dirname [info script]] open_design.tcl]
set design [open_design POWER_NETLIST_DB]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc plain {name} {
    string map {\\ {}} $name
}

# -----------------------------------------------------------------------------
# Instances, pins and ports
# -----------------------------------------------------------------------------

# I instance master type x y (um, cell centre)
# P instance pin direction net
# B port direction net
set out [open $::env(POWER_NETLIST_OUT).part w]
fconfigure $out -buffersize 1000000
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $out [format "I\t%s\t%s\t%s\t%.2f\t%.2f" $name [$master getName] [$master getType] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out "P\t$name\t[[$iterm getMTerm] getName]\t[[$iterm getMTerm] getIoType]\t[plain [$net getName]]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "B\t[plain [$bterm getName]]\t[$bterm getIoType]\t[plain [$net getName]]"
}
close $out
file rename -force $::env(POWER_NETLIST_OUT).part $::env(POWER_NETLIST_OUT)
puts "power_netlist: [llength [$block getInsts]] instances of [plain [$block getName]] written to $::env(POWER_NETLIST_OUT)"
