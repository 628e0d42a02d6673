# =============================================================================
# clock_slew.tcl             Clock tree slew against the SDC limit
# =============================================================================

# Run in openroad from the project's root. CLOCK_SLEW_DB names the database,
# build/grackler/11_final.odb by default. CLOCK_SLEW_PARASITICS names the
# folder of sign-off's extracted SPEF files, build/signoff/grackler/parasitics
# by default, and a corner whose file is missing there reads the flow's own
# SPEF beside the database. With CLOCK_SLEW_PARASITICS=placement the nets are
# estimated from the placement instead. CLOCK_SLEW_EXTRA_SDC is read after
# each mode's constraints. CLOCK_SLEW_DIR is the folder of the tables and
# logs, build/grackler/reports by default.

if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) flow
}
source $::env(FLOW_DIR)/kit.tcl

set modes {func shift}
set corners {slow typ fast}
array set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
array set signoff_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
array set flow_spef {
    slow 11_final.slow.spef
    typ  11_final.spef
    fast 11_final.fast.spef
}

set design build/grackler/11_final.odb
if {[info exists ::env(CLOCK_SLEW_DB)]} {
    set design $::env(CLOCK_SLEW_DB)
}
set parasitics build/signoff/grackler/parasitics
if {[info exists ::env(CLOCK_SLEW_PARASITICS)]} {
    set parasitics $::env(CLOCK_SLEW_PARASITICS)
}
set reports build/grackler/reports
if {[info exists ::env(CLOCK_SLEW_DIR)]} {
    set reports $::env(CLOCK_SLEW_DIR)
}
file mkdir $reports

# -----------------------------------------------------------------------------
# One session a mode and corner
# -----------------------------------------------------------------------------

if {![info exists ::env(CLOCK_SLEW_MODE)]} {
    set failed 0
    set summary {}
    foreach mode $modes {
        foreach corner $corners {
            set table $reports/clock_slew_${mode}_$corner.txt
            file delete -force $table
            set ::env(CLOCK_SLEW_MODE) $mode
            set ::env(CLOCK_SLEW_CORNER) $corner
            catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] \
                       >& $reports/clock_slew_${mode}_$corner.log}
            set verdict "clock_slew: FAIL in $mode at $corner, the session stopped, see $reports/clock_slew_${mode}_$corner.log"
            if {[file exists $table]} {
                set channel [open $table]
                set text [string trimright [read $channel]]
                close $channel
                puts "$text\n"
                regexp -line "^clock_slew: (PASS|FAIL) in $mode at $corner.*$" $text verdict
            }
            if {![string match "clock_slew: PASS*" $verdict]} {
                set failed 1
            }
            lappend summary $verdict
        }
    }
    puts [join $summary "\n"]
    if {$failed} {
        puts "clock_slew: FAIL, see $reports/clock_slew_*.txt"
        exit 1
    }
    puts "clock_slew: PASS in every mode at every corner"
    exit 0
}

set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set table [open $reports/clock_slew_${mode}_$corner.txt w]

proc line {text} {
    puts $text
    puts $::table $text
}

proc fail {message} {
    line "clock_slew: FAIL in $::mode at $::corner, $message"
    close $::table
    exit 1
}

# -----------------------------------------------------------------------------
# Design, views and constraints
# -----------------------------------------------------------------------------

if {$mode ni $modes} {
    fail "no mode $mode"
}
if {$corner ni $corners} {
    fail "no corner $corner"
}
source [file join [file dirname [info script]] open_design.tcl]
open_design CLOCK_SLEW_DB
set block [ord::get_db_block]

lassign $corner_files($corner) cells pads srams_corner
define_corners $corner
read_liberty -corner $corner $platform/lib/$cells.lib
read_liberty -corner $corner $platform/lib/$pads.lib
foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_$srams_corner.lib
}

# Each clock-path limit is noted as the constraints set it, because the
# timer keeps it without applying it to propagated clocks
set limits {}
rename set_max_transition sta_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::limits [lindex [lmap word $args {
            if {![string is double -strict $word]} continue
            set word
        }] 0]
    }
    uplevel 1 [list sta_set_max_transition {*}$args]
}
read_sdc constraints/$mode.sdc
if {[info exists ::env(CLOCK_SLEW_EXTRA_SDC)]} {
    read_sdc $::env(CLOCK_SLEW_EXTRA_SDC)
}
if {[llength $limits] == 0} {
    fail "constraints/$mode.sdc sets no set_max_transition -clock_path"
}
set limit [tcl::mathfunc::min {*}$limits]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source "estimated from the placement"
} else {
    set spef $parasitics/$signoff_corner($corner).spef
    if {![file exists $spef]} {
        set spef [file dirname $design]/$flow_spef($corner)
    }
    if {![file exists $spef]} {
        fail "no SPEF for $corner in $parasitics or beside $design"
    }
    if {[catch {read_spef $spef} message]} {
        fail "$spef can't be read: $message"
    }
    set source $spef
}

# A pin query before the design is timed crashes the tool once a SPEF is
# read, so the timer's own slew report runs first
report_check_types -max_slew -max_capacitance -max_fanout

# -----------------------------------------------------------------------------
# Clock tree pins
# -----------------------------------------------------------------------------

# Every pin that the timer takes as a clock pin, on every net of a clock,
# from each pad's output to the register and macro clock pins. The nets of
# the ports themselves are left out, because the board's driver that the
# constraints give sets their edge.
set pins {}
set unannotated 0
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[llength [$net getBTerms]] > 0} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double -strict $slew]} {
            incr unannotated
            continue
        }
        lappend pins [list $slew [get_full_name $pin] [[$inst getMaster] getName]]
    }
}
if {[llength $pins] == 0} {
    fail "no clock tree pin in $design"
}
if {$unannotated > 0} {
    fail "$unannotated clock tree pins have no slew"
}
set pins [lsort -real -decreasing -index 0 $pins]

set over [lmap entry $pins {
    if {[lindex $entry 0] <= $limit} continue
    set entry
}]

# By kind of pin
set kinds [dict create]
foreach entry $pins {
    lassign $entry slew name master
    set pin [lindex [split $name /] end]
    if {[string match sg13g2_IOPad* $master]} {
        set kind "clock pad outputs"
    } elseif {[string match RM_IHPSG13_* $master]} {
        set kind "SRAM clock pins"
    } elseif {[string match sg13g2_*slgcp* $master] || [string match sg13g2_lgcp* $master]} {
        set kind "clock gate pins"
    } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
        set kind "register clock pins"
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
              [string match sg13g2_dlygate* $master]} {
        set kind "buffer and inverter pins"
    } else {
        set kind "other cells' pins"
    }
    dict lappend kinds $kind $slew
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

line "Clock tree slew in $mode mode at the $corner corner"
line "design     [checkout_path $design]"
line "parasitics $source"
line [format "limit      %.3f ns (set_max_transition -clock_path)" $limit]
line ""
line [format "%-28s %8s %10s" "pins" "count" "worst ns"]
dict for {kind slews} $kinds {
    line [format "%-28s %8d %10.3f" $kind [llength $slews] [tcl::mathfunc::max {*}$slews]]
}
line [format "%-28s %8d %10.3f" "every clock tree pin" [llength $pins] [lindex $pins 0 0]]
line ""
line [format "%-56s %-22s %8s" "worst pins" "cell" "slew ns"]
foreach entry [lrange $pins 0 9] {
    lassign $entry slew name master
    line [format "%-56s %-22s %8.3f" $name $master $slew]
}
line ""
if {[llength $over] > 0} {
    lassign [lindex $over 0] slew name
    fail [format "%d of %d clock tree pins over %.3f ns, worst %s at %.3f ns" \
        [llength $over] [llength $pins] $limit $name $slew]
}
line [format "clock_slew: PASS in %s at %s, %d clock tree pins, worst %s at %.3f ns against %.3f ns" \
    $mode $corner [llength $pins] [lindex $pins 0 1] [lindex $pins 0 0] $limit]
close $table
