# =============================================================================
# power_estimate.tcl         Power of a placed database before routing
# =============================================================================

# POWER_ESTIMATE_DB names the database, POWER_ESTIMATE_ACTIVITY the
# activity that sign-off's power check simulated on that same database, and
# POWER_ESTIMATE_SIGNOFF a sign-off folder whose macro views and port loads
# are used. Wires are the placement estimate, so the figures are trial
# figures and compare only with trials priced the same way.

proc fail {message} {
    puts "power_estimate: FAIL, $message"
    exit 1
}

foreach variable {POWER_ESTIMATE_DB POWER_ESTIMATE_ACTIVITY POWER_ESTIMATE_SIGNOFF} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set signoff $::env(POWER_ESTIMATE_SIGNOFF)

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] power_session.tcl]
open_power_session $signoff POWER_ESTIMATE_DB $::env(POWER_ESTIMATE_ACTIVITY)

# -----------------------------------------------------------------------------
# Unannotated pins
# -----------------------------------------------------------------------------

# A pin that the activity file misses would be priced at the timer's
# default activity, so the estimate fails instead.
set missing 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr missing
        }
    }
}
if {$missing > 0} {
    fail "$missing pins have no activity from $activity"
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# No clock is defined, as in sign-off's power run, so the groups are
# formed here as sign-off forms them: the clock network is every buffer,
# inverter, delay cell and clock gate reached from a clock pad through such
# cells, and the registers are the flops and latches.
set block [ord::get_db_block]
array set clock_cell {}

proc walk {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists ::clock_cell([$inst getName])]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} continue
        if {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        set ::clock_cell([$inst getName]) 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                walk [$out getNet]
            }
        }
    }
}

foreach port {clk adc0_clk adc1_clk spi_sclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            walk [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
}

set groups {clock sequential combinational macro pad}
foreach group $groups {
    set power($group) 0.0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [get_cells $name]
    if {[[$inst getMaster] isPad]} {
        set group pad
    } elseif {[[$inst getMaster] isBlock]} {
        set group macro
    } elseif {[info exists clock_cell($name)]} {
        set group clock
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} {
        set group sequential
    } else {
        set group combinational
    }
    set power($group) [expr {$power($group) + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
}

set total 0.0
foreach group $groups {
    puts [format "power_estimate: %-14s %8.3f mW" $group [expr {$power($group) * 1e3}]]
    set total [expr {$total + $power($group)}]
}
set core [expr {$power(clock) + $power(sequential) + $power(combinational)}]
puts [format "power_estimate: %-14s %8.3f mW" "core logic" [expr {$core * 1e3}]]
puts [format "power_estimate: %-14s %8.3f mW" total [expr {$total * 1e3}]]
