# =============================================================================
# open_design.tcl            Database or DEF read for the own checks
# =============================================================================

# Sourced after kit.tcl by a check that defines its own fail. The
# environment variable names the design, build/grackler/11_final.odb by
# default, and a DEF is read with the kit's LEFs.
proc open_design {variable} {
    set design build/grackler/11_final.odb
    if {[info exists ::env($variable)]} {
        set design $::env($variable)
    }
    if {![file exists $design]} {
        fail "no database $design"
    }
    if {[file extension $design] eq ".def"} {
        read_lef $::tech_lef
        foreach lef $::cell_lefs {
            read_lef $lef
        }
        set status [catch {read_def $design} message]
    } else {
        set status [catch {read_db $design} message]
    }
    if {$status || [ord::get_db_block] eq "NULL"} {
        fail "$design can't be read: $message"
    }
    return $design
}
