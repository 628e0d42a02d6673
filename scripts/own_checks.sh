#!/bin/bash
# =============================================================================
# own_checks.sh              The project's own measurements on the final build
# =============================================================================

# Usage: scripts/own_checks.sh
# FINAL_DB names the final database, build/grackler/11_final.odb by default,
# as in the sign-off configuration. Every check runs, and the script exits
# non-zero when any of them fails or cannot run. Each check's output is in
# build/grackler/own_checks/NAME.log, or in OWN_CHECKS_DIR/NAME.log.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/grackler
final=${FINAL_DB:-$build/11_final.odb}
placed=$build/6_place.odb
logs=${OWN_CHECKS_DIR:-$build/own_checks}
mkdir -p "$logs"
export SCAN_SHIFT_WORK=$logs/scan_shift RESET_X_WORK=$logs/reset_x

openroad_run="openroad -no_init -no_splash -exit -threads 4"

names=()
verdicts=()

check() {
    local name=$1
    shift
    echo "--- $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        verdicts+=(PASS)
    else
        verdicts+=(FAIL)
    fi
    names+=("$name")
    grep -E "^FAIL  |^PASS  starting utilization|^[a-z_0-9]+: (PASS|FAIL|note)" "$logs/$name.log" || true
}

# -----------------------------------------------------------------------------
# Floorplan, on the placed database
# -----------------------------------------------------------------------------

# The floorplan check holds the starting utilization among its items, so it
# stands for the utilization target here.
check floorplan_check env FLOORPLAN_CHECK_DB=$placed $openroad_run scripts/floorplan_check.tcl

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

check clock_report      env CLOCK_REPORT_DB=$final CLOCK_REPORT_DIR=${OWN_CHECKS_DIR:-$build}/reports \
                            $openroad_run scripts/clock_report.tcl
check hold_buffers      env HOLD_BUFFERS_DB=$final $openroad_run scripts/hold_buffers.tcl
check topmetal2_spacing scripts/topmetal2_spacing.sh $final $placed
check scan_shift        scripts/scan_shift/run.sh $final
check reset_x           scripts/reset_x/run.sh $final
check signal_layers     env SIGNAL_LAYERS_DB=$final $openroad_run scripts/signal_layers.tcl
check spare_check       env SPARE_CHECK_DB=$final SPARE_CHECK_LIST=$build/spare_cells.txt \
                            $openroad_run scripts/spare_check.tcl
check pad_list_check    scripts/pad_list_check.sh doc/pad_list.rst $final $logs

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

check clock_slew        env CLOCK_SLEW_DB=$final CLOCK_SLEW_DIR=$logs/clock_slew $openroad_run scripts/clock_slew.tcl

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

echo
failed=0
for index in "${!names[@]}"; do
    printf "%-20s %s\n" "${names[$index]}" "${verdicts[$index]}"
    [ "${verdicts[$index]}" = PASS ] || failed=1
done
if [ "$failed" -ne 0 ]; then
    echo "own_checks: FAIL"
    exit 1
fi
echo "own_checks: PASS"
