# =============================================================================
# synth.tcl                  Flat synthesis of the chip to kit cells
# =============================================================================

yosys -import
source $::env(FLOW_DIR)/kit.tcl

set top     grackler
set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

set slow_libs [corner_libs slow]
foreach lib $slow_libs {
    read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top $top {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

synth -flatten -top $top -run :fine
# Adders get a Kogge-Stone carry tree, because the default ripple carry of
# the generic map leaves the 32- and 34-bit accumulators over the period
synth -top $top -run fine:check -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Registers take the name of the net they drive, one bit each, so the
# equivalence check can pair them with the RTL.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# -----------------------------------------------------------------------------
# Cells not for mapping
# -----------------------------------------------------------------------------

# Flops with Q_N, drive 2 or a scan input have no one-to-one scan twin, and
# the scan stage swaps every flop to sg13g2_sdfrbpq_1. Pads, clock gates,
# latches, delay and tristate cells are only instantiated by hand or by
# repair.
set dont_use_patterns {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dl*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}
set dont_use {}
foreach lib $slow_libs {
    set file [open $lib]
    foreach {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $file]] {
        foreach pattern $dont_use_patterns {
            if {[string match $pattern $name]} {
                lappend dont_use -dont_use $name
                break
            }
        }
    }
    close $file
}

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

set cell_lib [lindex $slow_libs 0]
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# The kit's speed script gives slow logic on this library. The area script
# maps for delay, and repair later sizes what it leaves.
set period_ps   9615
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib \
    {*}$dont_use -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty $cell_lib

# ABC adds about one buffer per logic cell, and the floorplan stage removes
# them, so the logic count leaves buffers and ties out.
set counts [dict create]
foreach line [split [read [set file [open $reports/synth_stat.txt]]] \n] {
    if {[regexp {^\s+(\d+)\s+(?:\S+\s+)?(sg13g2_\w+|RM_IHPSG13_\w+)\s*$} $line -> count cell]} {
        dict incr counts $cell $count
    }
}
close $file
set logic 0
set buffers 0
set flops 0
set macros 0
set pads 0
dict for {cell count} $counts {
    switch -glob $cell {
        sg13g2_buf_* { incr buffers $count }
        sg13g2_tie*  { }
        sg13g2_IOPad* { incr pads $count }
        RM_IHPSG13_* { incr macros $count }
        sg13g2_dfrbpq_* {
            incr flops $count
            incr logic $count
        }
        default { incr logic $count }
    }
}
set file [open $reports/synth_cells.txt w]
puts $file [format "%-24s %8d" "logic cells" $logic]
puts $file [format "%-24s %8d" "flip-flops" $flops]
puts $file [format "%-24s %8d" "buffers" $buffers]
puts $file [format "%-24s %8d" "macros" $macros]
puts $file [format "%-24s %8d" "pads" $pads]
close $file

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# -----------------------------------------------------------------------------
# Canonical order
# -----------------------------------------------------------------------------

# splitnets keeps the wires it splits in a map keyed by their address, so the
# single-bit wires enter the module in heap order, which changes from run to
# run of equal inputs. The cells come out equal, but the assign statements of
# aliased nets are written in a varying order, and the later stages read that
# order. No option of the pass sorts its work list, so the netlist's assign
# statements, which write_verilog puts in one block at the end of the module,
# are sorted here.
set file [open $build/1_synth.v]
set lines [split [read $file] \n]
close $file
set first -1
set last -1
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[string match "  assign *" [lindex $lines $index]]} {
        if {$first < 0} {
            set first $index
        } elseif {$last != $index - 1} {
            error "assign statements of 1_synth.v are not one block (line [expr {$index + 1}])"
        }
        set last $index
    }
}
if {$first < 0} {
    error "1_synth.v has no assign statements to sort"
}
set lines [lreplace $lines $first $last {*}[lsort [lrange $lines $first $last]]]
set file [open $build/1_synth.v w]
puts -nonewline $file [join $lines \n]
close $file
