# =============================================================================
# power_trial.tcl            Clock network power of a trial database
# =============================================================================

# POWER_TRIAL_DB names the database and POWER_TRIAL_SIGNOFF the sign-off
# folder whose Liberty, port loads and activity are used. Wires are the
# placement estimate, so only trials timed the same way compare.

proc fail {message} {
    puts "power_trial: FAIL, $message"
    exit 1
}

foreach variable {POWER_TRIAL_DB POWER_TRIAL_SIGNOFF} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set signoff $::env(POWER_TRIAL_SIGNOFF)

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] power_session.tcl]
open_power_session $signoff POWER_TRIAL_DB $signoff/activity/activity.tcl

# -----------------------------------------------------------------------------
# Clock cells
# -----------------------------------------------------------------------------

# The trial's own clock buffers have no activity from the workload. Each
# takes that of the clock pad or gate above it, which the workload gives.
set block [ord::get_db_block]
set clock_cells {}

proc pin_of {inst pin} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"
}

proc annotate {inst rate duty} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set name [[$iterm getMTerm] getName]
        if {$name in {A X Y}} {
            sta::set_power_pin_activity [pin_of $inst $name] $rate $duty
        }
    }
}

proc walk {net rate duty} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[info exists ::seen($inst)]} continue
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
            [string match sg13g2_dlygate* $master]} {
            set ::seen($inst) 1
            lappend ::clock_cells $inst
            annotate $inst $rate $duty
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    walk [$out getNet] $rate $duty
                }
            }
        } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set ::seen($inst) 1
            lappend ::clock_cells $inst
            lassign [get_property [pin_of $inst GCLK] activity] gclk gclk_duty
            walk [[$inst findITerm GCLK] getNet] $gclk $gclk_duty
        }
    }
}

foreach port {clk adc0_clk adc1_clk spi_sclk} {
    set pad [[[$block findBTerm $port] getNet] getITerms]
    foreach iterm $pad {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isPad]} continue
        set rate [lindex $::so::activity($port) 0]
        walk [[$inst findITerm p2c] getNet] $rate 0.5
    }
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set total 0.0
array set by_master {}
foreach inst $clock_cells {
    set figures [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]]
    set total [expr {$total + [lindex $figures 3]}]
    set master [[$inst getMaster] getName]
    if {![info exists by_master($master)]} {
        set by_master($master) {0 0.0}
    }
    lassign $by_master($master) count watts
    set by_master($master) [list [incr count] [expr {$watts + [lindex $figures 3]}]]
}
foreach master [lsort [array names by_master]] {
    lassign $by_master($master) count watts
    puts [format "power_trial: %-20s %5d cells %8.3f mW" $master $count [expr {$watts * 1e3}]]
}
puts [format "power_trial: clock network %d cells %.3f mW" [llength $clock_cells] [expr {$total * 1e3}]]
