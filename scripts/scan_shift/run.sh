#!/bin/bash
# =============================================================================
# run.sh                     Scan shift simulation of the gate netlist
# =============================================================================

# Usage: scripts/scan_shift/run.sh [DATABASE_OR_NETLIST [CHAIN_LIST]]
# Without arguments the final database is used, or the placed one until the
# final one exists.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/grackler
design=${1:-}
chain_list=${2:-$build/scan_chains.txt}
work=${SCAN_SHIFT_WORK:-$build/own_checks/scan_shift}
threads=${THREADS:-4}

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

[ -f "$chain_list" ] || fail "no chain list $chain_list"

# -----------------------------------------------------------------------------
# Netlist and cell models
# -----------------------------------------------------------------------------

name=scan_shift
source scripts/cells/netlist.sh

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

lengths=()
for chain in $(seq 0 10); do
    count=$(awk -v chain="$chain" '$1 == chain { n++ } END { print n + 0 }' "$chain_list")
    [ "$count" -gt 0 ] || fail "chain $chain is not in $chain_list"
    lengths+=("+length$chain=$count")
done

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

echo "scan_shift: $netlist with chains from $chain_list"
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_shift_tb -Mdir "$work/obj" \
    -f "$work/cells/cells.f" "$netlist" scripts/scan_shift/scan_shift_tb.sv \
    > "$work/build.log" 2>&1 || fail "Verilator could not build the netlist, see $work/build.log"

# SCAN_SHIFT_PLUSARGS adds bench options, such as +reset_low=CYCLE
"$work/obj/Vscan_shift_tb" "${lengths[@]}" ${SCAN_SHIFT_PLUSARGS:-} 2>&1 | tee "$work/scan_shift.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "see $work/scan_shift.log"
grep -q "^scan_shift: PASS" "$work/scan_shift.log" || fail "the simulation gave no verdict"
