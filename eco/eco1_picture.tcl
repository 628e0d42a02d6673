# =============================================================================
# eco1_picture.tcl           Picture of the cells that the ECO added
# =============================================================================

# Usage: openroad -gui -no_init -no_splash -exit eco/eco1_picture.tcl with
# QT_QPA_PLATFORM=offscreen, ECO1_PICTURE_DB set to the ECO's final database
# and ECO1_PICTURE_PNG to the picture to write.

foreach name {ECO1_PICTURE_DB ECO1_PICTURE_PNG} {
    if {![info exists ::env($name)]} {
        puts "eco1_picture: FAIL, $name is not set"
        exit 1
    }
}
read_db $::env(ECO1_PICTURE_DB)
set block [ord::get_db_block]

# The new cells and the counter flops that they feed, each in a colour of
# its own, over the release 1.0 cells and the signal wiring
set new_cells {}
set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_eco1_* $name]} {
        lappend new_cells $inst
    } elseif {[regexp {^u_core\.(u_frame\.(frame|drop)_count\\\[|u_capture\.adcs.*slip_count_q)} $name]} {
        lappend flops $inst
    }
}
if {[llength $new_cells] == 0} {
    puts "eco1_picture: FAIL, no u_eco1_ cell in $::env(ECO1_PICTURE_DB)"
    exit 1
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Layers/Metal3" visible true
gui::clear_highlights -1
foreach inst $flops {
    gui::highlight_inst [$inst getName] 3
}
foreach inst $new_cells {
    gui::highlight_inst [$inst getName] 1
}

# The counters and the register file, with a margin
set x_min 1e9
set y_min 1e9
set x_max 0
set y_max 0
foreach inst [concat $new_cells $flops] {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [ord::microns_to_dbu 20]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                          [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {
    ord::dbu_to_microns $value
}]
file delete -force $::env(ECO1_PICTURE_PNG)
save_image -area $area -width 1400 $::env(ECO1_PICTURE_PNG)
if {![file exists $::env(ECO1_PICTURE_PNG)]} {
    puts "eco1_picture: FAIL, no picture written"
    exit 1
}
puts "eco1_picture: [llength $new_cells] new cells and [llength $flops] counter flops in $area um"
