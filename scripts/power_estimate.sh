#!/bin/bash
# =============================================================================
# power_estimate.sh          Workload power of a placed database
# =============================================================================

# power_estimate.sh DATABASE TRIAL REFERENCE
#   DATABASE   placed or clock-tree database (7_1_tree.odb), with the flow's
#              1_synth.v in the same folder
#   TRIAL      folder of this estimate, emptied first
#   REFERENCE  a routed design's sign-off folder, for the macro views and
#              port loads of sign-off's power run
#
# Sign-off's power check simulates the bench's workload on the database's
# netlist and then stops at extraction, since nothing is routed. Its
# activity prices the database on the placement's wire estimate.

set -euo pipefail

database=$1
trial=$2
reference=$3

rm -rf "$trial"
mkdir -p "$trial/build"
cp "$database" "$trial/build/11_final.odb"
cp "$(dirname "$database")/1_synth.v" "$trial/build/"

status=0
signoff run signoff/grackler.toml --only power -D build="$trial/build" -j 4 --out "$trial/signoff" \
    > "$trial/signoff.log" 2>&1 || status=$?
activity=$trial/signoff/activity/activity.tcl
if [ ! -s "$activity" ] || ! grep -q "extraction found no routed net" "$trial/signoff.log"; then
    tail -n 5 "$trial/signoff.log"
    echo "power_estimate: FAIL, sign-off gave no workload activity (exit $status)"
    exit 1
fi

env POWER_ESTIMATE_DB="$trial/build/11_final.odb" POWER_ESTIMATE_ACTIVITY="$activity" \
    POWER_ESTIMATE_SIGNOFF="$reference" \
    openroad -no_init -no_splash -exit -threads 4 scripts/power_estimate.tcl > "$trial/power.log" 2>&1 || {
    tail -n 5 "$trial/power.log"
    echo "power_estimate: FAIL, the estimate stopped"
    exit 1
}
grep "^power_estimate:" "$trial/power.log"
