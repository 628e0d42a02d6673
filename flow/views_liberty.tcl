# =============================================================================
# views_liberty.tcl          Timing model of the chip at one corner
# =============================================================================

# Generated clocks take their latency from whichever corner is loaded, so
# each corner is modelled in a session of its own. With both loaded, the
# fast model would carry the slow clock-to-output delays.
source $::env(FLOW_DIR)/kit.tcl

set build  $::env(BUILD_DIR)
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
file mkdir $views

set_thread_count $::env(THREADS)
read_db $build/11_final.odb
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------

# write_timing_model adds the driving cell of the clock port to every arc,
# so the model is built from a copy of the functional constraints without
# set_driving_cell. The copy sources no other file, so it reads the same
# from the views folder as from the repository.
set file [open constraints/func.sdc]
set lines [split [read $file] "\n"]
close $file
set kept {}
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend kept $line
    }
}
if {[llength $kept] == [llength $lines]} {
    error "no set_driving_cell in constraints/func.sdc"
}
set model_sdc $views/func_model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file

set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc

# The forwarded clocks are defined on the output ports themselves, and the
# model would then time dac_clk and host_clk against their own pins. They
# are removed, so both ports get a clock-to-output arc from clk. Integration
# defines them again on the chip's pins with the functional constraints.
delete_generated_clock [get_clocks {clk_dac clk_host}]
set_propagated_clock [all_clocks]

read_spef $build/11_final.$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

set raw_lib $views/grackler_$corner.raw.lib
write_timing_model -library_name grackler_$corner -cell_name grackler $raw_lib
set file [open $raw_lib]
set text [read $file]
close $file
file delete $raw_lib

# write_timing_model lists the supply ports as data inputs and leaves the
# cell's area without its semicolon. Supplies become pg_pins at the
# corner's voltages.
array set supply_voltages {
    slow {VDD 1.08 VSS 0.0 IOVDD 3.0 IOVSS 0.0}
    fast {VDD 1.32 VSS 0.0 IOVDD 3.6 IOVSS 0.0}
}
array set supply_types {
    VDD   primary_power
    VSS   primary_ground
    IOVDD primary_power
    IOVSS primary_ground
}

set voltage_maps ""
foreach {supply volts} $supply_voltages($corner) {
    append voltage_maps "  voltage_map($supply, $volts);\n"
    set pattern "\n    pin\\(\"$supply\"\\) \\{\n\[^\}\]*direction : input;\[^\}\]*\n    \\}"
    set pg_pin "\n    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n"
    append pg_pin "      pg_type : $supply_types($supply);\n    }"
    if {[regsub $pattern $text $pg_pin text] != 1} {
        error "no supply pin $supply in the timing model"
    }
}

set edits [list \
    {\n  comment\s*:[^\n]*\n} \
    "\n  comment : \"Written by views_liberty.tcl from 11_final.odb and 11_final.$corner.spef\";\n" \
    {\n(  nom_voltage\s*:[^\n]*\n)} \
    "\n\\1$voltage_maps" \
    {\n(    area : [0-9.]+)\s*\n} \
    "\n\\1;\n"]
foreach {pattern replacement} $edits {
    if {[regsub $pattern $text $replacement text] != 1} {
        error "no match for $pattern in the timing model"
    }
}

# The timing groups of a pin come out in an order that changes from run to
# run, so they are sorted to make the model repeat exactly.
set lines  {}
set groups {}
set group  {}
foreach line [split $text "\n"] {
    if {$line eq "      timing() \{"} {
        set group [list $line]
    } elseif {[llength $group] > 0} {
        lappend group $line
        if {$line eq "      \}"} {
            lappend groups [join $group "\n"]
            set group {}
        }
    } else {
        lappend lines {*}[lsort $groups] $line
        set groups {}
    }
}

set file [open $views/grackler_$corner.lib w]
puts -nonewline $file [join $lines "\n"]
close $file
