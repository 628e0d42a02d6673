# =============================================================================
# views_readback_sta.tcl     Timing views read into OpenSTA, one corner
# =============================================================================

source $::env(FLOW_DIR)/kit.tcl

set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode   $::env(MODE)

proc fail {message} {
    puts "views_readback: FAIL  $message"
    exit 1
}

proc report_file {name} {
    return $::views/readback/${name}_${::mode}_$::corner.rpt
}
file mkdir $views/readback

# -----------------------------------------------------------------------------
# Chip timing model
# -----------------------------------------------------------------------------

# The model is linked into a board netlist that holds the chip alone, with
# every pin on a board net of the same name, as the next level would use it.
set model $views/grackler_$corner.lib
if {[catch {read_liberty $model} message]} {
    fail "$model does not read: $message"
}
set cell [get_lib_cells -quiet grackler_$corner/grackler]
if {$cell eq ""} {
    fail "$model holds no cell grackler"
}

# Buses are listed with their bits, and only the bits are kept
set names [lmap port [get_lib_pins grackler_$corner/grackler/*] {get_name $port}]
set inputs  {}
set outputs {}
foreach port [get_lib_pins grackler_$corner/grackler/*] {
    set name [get_name $port]
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    set direction [get_property $port direction]
    switch -- $direction {
        input   {lappend inputs $name}
        output  {lappend outputs $name}
        default {fail "model pin $name is $direction"}
    }
}
if {[llength $inputs] + [llength $outputs] != 55} {
    fail "model has [llength $inputs] inputs and [llength $outputs] outputs, not 55 signal pins"
}
puts "Liberty  $model: cell grackler, [llength $inputs] inputs, [llength $outputs] outputs"

# Bus bits are gathered back into buses for the board ports
set board $views/readback/board_$corner.v
set buses {}
foreach name [concat $inputs $outputs] {
    set direction [expr {$name in $inputs ? "input" : "output"}]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $direction $bit]
    } else {
        dict set buses $name [list [list $direction {}]]
    }
}
set file [open $board w]
puts $file "module board ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
    set direction [lindex $bits 0 0]
    set indices [lmap bit $bits {lindex $bit 1}]
    if {[lindex $indices 0] eq ""} {
        puts $file "  $direction $base;"
    } else {
        puts $file "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
}
set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
puts $file "  grackler u_chip ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $board
link_design board

# Every input takes a check against a clock pin or is a clock, except the
# test controls, which the functional model holds constant. Every output
# takes an arc from a clock pin.
array set arcs {}
set edges [join [get_timing_edges -of_objects [get_cells u_chip]]]
foreach edge $edges {
    regexp {^u_chip/(\S+) -> u_chip/(\S+) (.*)$} [$edge to_string] -> from to role
    lappend arcs($to) "$from $role"
}
set roles {}
foreach to [lsort -dictionary [array names arcs]] {
    foreach arc [lsort -unique $arcs($to)] {
        dict incr roles [lrange $arc 1 end]
    }
}
puts "Liberty  [llength $edges] arcs by role: $roles"
foreach name $outputs {
    if {![info exists arcs($name)]} {
        fail "model output $name has no arc"
    }
    foreach arc $arcs($name) {
        if {[lindex $arc 0] ni {clk spi_sclk adc0_clk adc1_clk}} {
            fail "model output $name has an arc from [lindex $arc 0]"
        }
    }
}
foreach name $inputs {
    if {$name in {test_mode scan_enable clk spi_sclk adc0_clk adc1_clk}} continue
    if {![info exists arcs($name)]} {
        fail "model input $name has no check"
    }
}
foreach name {dac_clk host_clk} {
    puts "Liberty  arcs to $name: [lsort -unique $arcs($name)]"
}

# Clock-to-output delays at the board load, for comparing the corners
create_clock -name clk_core -period 9.615 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 10.0 [all_outputs]
foreach name {dac_clk dac_data[0] host_clk host_data[0] spi_miso} {
    set pin [get_pins u_chip/$name]
    set delay [get_property [lindex [join [get_timing_edges -to $pin]] 0] delay_max_rise]
    puts [format "clock-to-output  %-6s %-13s %s" $corner $name $delay]
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# -----------------------------------------------------------------------------

set netlist $views/grackler.v
set spef    $views/grackler_$corner.spef
set sdc     $views/grackler_$mode.sdc
foreach view [list $netlist $spef $sdc] {
    if {![file exists $view] || [file size $view] == 0} {
        fail "no view $view"
    }
}

if {[catch {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design grackler
} message]} {
    fail "$netlist does not link: $message"
}
puts "netlist  $netlist: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

if {[catch {read_spef $spef} message]} {
    fail "$spef does not read: $message"
}
report_parasitic_annotation -report_unannotated > [report_file annotation]
set file [open [report_file annotation]]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation summary for $spef"
}
puts "SPEF  $spef: [llength [get_nets *]] nets, $unannotated drivers without parasitics"

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
}
puts "SDC  $sdc: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

report_checks -path_delay max -digits 3 > [report_file setup]
report_checks -path_delay min -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file drv]
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "timing  %-5s %-4s worst setup slack %.3f ns, worst hold slack %.3f ns" \
          $mode $corner $setup $hold]
set file [open [report_file drv]]
set section ""
set violators {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> section]} continue
    if {[string match *VIOLATED* $line]} {
        dict incr violators $section
    }
}
close $file
puts "checks  $mode $corner violators: [expr {[dict size $violators] ? $violators : "none"}]"
