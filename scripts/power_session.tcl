# =============================================================================
# power_session.tcl          Placed database with a workload's activity
# =============================================================================

# Sourced by the power trials, each of which defines its own fail. The
# session holds the typical corner's Liberty, the macro views and port
# loads of the sign-off folder, the database named by the environment
# variable on the placement's wire estimate, and the activity file.
source [file join [file dirname [info script]] open_design.tcl]

proc open_power_session {signoff variable activity} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    foreach file [list $activity $signoff/power/ports.sdc] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }
    set macro_libs [glob -nocomplain $signoff/power/macro*.lib]
    if {[llength $macro_libs] == 0} {
        fail "no macro views in $signoff/power"
    }

    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach lib $macro_libs {
        read_liberty $lib
    }
    open_design $variable
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $signoff/power/ports.sdc
    namespace eval ::so {}
    uplevel #0 [list source $activity]
}
