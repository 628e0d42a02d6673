#!/bin/bash
# =============================================================================
# power_trial_cts.sh         Clock tree trial on a copy of the placement
# =============================================================================

# power_trial_cts.sh BUILD TRIAL VARIANT SIGNOFF
#   BUILD    folder of release 1.3's flow build, holding 6_place.odb
#   TRIAL    folder of this trial, emptied first
#   VARIANT  base, leaf4, leaf2 or leaf4_tree8
#   SIGNOFF  sign-off folder whose activity prices the clock network

set -euo pipefail

build=$1
trial=$2
variant=$3
signoff=$4

rm -rf "$trial"
mkdir -p "$trial/build"
cp -r flow "$trial/flow"
cp "$build/6_place.odb" "$build/6_place.sdc" "$trial/build/"

# Leaf buffers are the tree builder's sink buffers
case $variant in
    base)
        ;;
    leaf4)
        sed -i 's/-root_buf sg13g2_buf_16 \\/-root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \\/' \
            "$trial/flow/cts.tcl"
        ;;
    leaf2)
        sed -i 's/-root_buf sg13g2_buf_16 \\/-root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_2 \\/' \
            "$trial/flow/cts.tcl"
        ;;
    leaf4_tree8)
        sed -i 's/-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}/-buf_list {sg13g2_buf_4 sg13g2_buf_8}/;
                s/-root_buf sg13g2_buf_16 \\/-root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \\/' \
            "$trial/flow/cts.tcl"
        ;;
    *)
        echo "power_trial_cts: FAIL, unknown variant $variant"
        exit 1
        ;;
esac
if [ "$variant" != base ] && cmp -s flow/cts.tcl "$trial/flow/cts.tcl"; then
    echo "power_trial_cts: FAIL, the variant $variant left cts.tcl as it was"
    exit 1
fi

env FLOW_DIR="$trial/flow" BUILD_DIR="$trial/build" THREADS=4 FUNC_SDC=constraints/func.sdc \
    openroad -no_init -no_splash -exit -threads 4 "$trial/flow/cts.tcl" > "$trial/cts.log" 2>&1 || {
    tail -20 "$trial/cts.log"
    echo "power_trial_cts: FAIL, the clock tree stage stopped"
    exit 1
}

env POWER_TRIAL_DB="$trial/build/7_1_tree.odb" POWER_TRIAL_SIGNOFF="$signoff" \
    openroad -no_init -no_splash -exit -threads 4 scripts/power_trial.tcl > "$trial/power.log" 2>&1

grep "CTS-005[01]" "$trial/cts.log" | sed "s/^/power_trial_cts: $variant /"
head -3 "$trial/build/reports/7_1_tree_clock.txt" | sed "s/^/power_trial_cts: $variant /"
grep "^power_trial:" "$trial/power.log" | sed "s/^power_trial:/power_trial_cts: $variant/"
