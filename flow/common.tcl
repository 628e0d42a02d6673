# =============================================================================
# common.tcl                 Session setup shared by the OpenROAD stages
# =============================================================================

source $::env(FLOW_DIR)/kit.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# One thread count for every run, so that placement repeats exactly
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------

proc read_timing_views {} {
    define_corners {*}$::corner_names
    foreach corner $::corner_names {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_checkpoint {name} {
    read_db $::build/$name.odb
    read_timing_views
    read_sdc $::build/$name.sdc
    source $::platform/setRC.tcl
}

proc save_checkpoint {name} {
    write_db $::build/$name.odb
    write_sdc -no_timestamp $::build/$name.sdc
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off extracts with the kit's rules and the cut resistances of the
# technology LEF, and scales capacitance by the rules' spread: 1.12 at the
# slow corner, 0.88 at the fast one. The flow extracts and scales the same
# way, so that its repairs see the loads that sign-off judges. setRC.tcl
# lowers the cut resistances for estimates, so they are set again from the
# LEF first.
array set corner_capacitance {slow 1.12 fast 0.88}

proc lef_cut_resistances {} {
    set resistances {}
    set layer ""
    set cut 0
    set file [open $::tech_lef]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
            dict set resistances $layer $ohms
            set cut 0
        }
    }
    close $file
    if {[dict size $resistances] == 0} {
        error "no cut resistance found in $::tech_lef"
    }
    return $resistances
}

proc write_parasitics {name} {
    dict for {layer ohms} [lef_cut_resistances] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::build/$name.spef
    set file [open $::build/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corner_names {
        set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::corner_capacitance($corner) PF"]
        if {$scaled eq $text} {
            error "no capacitance unit in $::build/$name.spef"
        }
        set file [open $::build/$name.$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
}

proc read_parasitics {name} {
    foreach corner $::corner_names {
        read_spef -corner $corner $::build/$name.$corner.spef
    }
}

# -----------------------------------------------------------------------------
# Object queries
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/query.tcl

# The core-side net of a signal pad, found through the port's pad
proc pad_core_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isPad]} continue
        foreach pin {p2c c2p} {
            set core_pin [$inst findITerm $pin]
            if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
                return [$core_pin getNet]
            }
        }
    }
    error "no pad drives the core from $port"
}

# Cells that repair and the tree builder may not choose
proc set_flow_dont_use {} {
    set_dont_use [get_lib_cells {
        sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*
        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
        sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfbbp_1 sg13g2_sdfrbpq_2
        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
        sg13g2_ebufn_* sg13g2_einvn_* RM_IHPSG13_*
    }]
}

# The reset trees are dont_touch, so that timing repair leaves them whole,
# and the antenna repair can't join a diode to such a net. They are freed
# for the diodes alone.
proc repair_antennas_held {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas {*}$args
    foreach net $held {
        $net setDoNotTouch 1
    }
}

# Antenna repair takes every ratio within 10% of its limit as a violation.
# The router's check passes ratios that the stricter form of the kit's deck
# in the own checks finds just over the limit, since the two count a
# driver's diffusion differently.
set antenna_margin 10

proc diode_count {} {
    return [llength [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set inst
    }]]
}

# Rounds of antenna repair on a routed design, each rerouting the nets that
# it touched, while the router's check finds a violation or a ratio within
# the margin gets a diode
proc repair_routed_antennas {rounds drc_report} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set violations [check_antennas]
        set diodes [diode_count]
        if {$violations > 0} {
            repair_antennas_held -iterations 1 -ratio_margin $::antenna_margin
        } else {
            repair_antennas_held -iterations 1 -ratio_margin $::antenna_margin -diode_only
            if {[diode_count] == $diodes} {
                puts "antenna repair round $round: no ratio within the margin"
                return
            }
        }
        puts "antenna repair round $round: $violations violations, [expr {[diode_count] - $diodes}] diodes added"
        detailed_route -output_drc $drc_report -verbose 1
    }
}
