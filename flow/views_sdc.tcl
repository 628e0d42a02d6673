# =============================================================================
# views_sdc.tcl              Constraints of one mode as the chip is timed
# =============================================================================

# Each mode is read in a session of its own on the final database, with the
# clocks propagated through the built tree, as sign-off times it.
source $::env(FLOW_DIR)/kit.tcl

set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set mode  $::env(MODE)
file mkdir $views

set_thread_count $::env(THREADS)
read_db $build/11_final.odb
foreach lib [corner_libs slow] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/grackler_$mode.sdc
