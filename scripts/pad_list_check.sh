#!/bin/bash
# =============================================================================
# pad_list_check.sh          Committed pad list against the final database
# =============================================================================

# Usage: scripts/pad_list_check.sh [COMMITTED_LIST [DATABASE [FOLDER]]]
# The committed list is doc/pad_list.rst, the database
# build/grackler/11_final.odb and the folder of the fresh list
# build/grackler/own_checks by default. Only the header line that names the
# run may differ.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

committed=${1:-doc/pad_list.rst}
design=${2:-build/grackler/11_final.odb}
folder=${3:-build/grackler/own_checks}
fresh=$folder/pad_list.rst
run_line='^   Run: '

fail() {
    echo "pad_list_check: FAIL, $1"
    exit 1
}

# -----------------------------------------------------------------------------
# Fresh list
# -----------------------------------------------------------------------------

command -v openroad > /dev/null || fail "no openroad on the PATH"
[ -f "$committed" ] || fail "no committed list $committed"
mkdir -p "$folder" || fail "can't create $folder"
rm -f "$fresh"

output=$(PAD_LIST_DB=$design PAD_LIST_OUT=$fresh \
    timeout 600 openroad -no_init -no_splash -exit -threads 4 scripts/pad_list.tcl 2>&1)
status=$?
grep -E "^pad_list: |^\[ERROR" <<< "$output"
[ $status -eq 0 ] || fail "scripts/pad_list.tcl stopped with status $status"
[ -s "$fresh" ] || fail "scripts/pad_list.tcl wrote no list"

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

for list in "$committed" "$fresh"; do
    count=$(grep -c -E "$run_line" "$list")
    [ "$count" -eq 1 ] || fail "$list has $count run lines, one expected"
done

# The run line is blanked rather than dropped, so that diff gives the
# committed list's own line numbers.
blank_run="s/$run_line.*/   Run: not compared/"
differences=$(diff <(sed -E "$blank_run" "$committed") <(sed -E "$blank_run" "$fresh"))
status=$?
if [ $status -gt 1 ]; then
    fail "diff could not compare $committed with $fresh"
fi
if [ $status -eq 1 ]; then
    echo "< $committed"
    echo "> $fresh"
    echo "$differences"
    fail "$committed differs from the list of $design in the lines above"
fi

echo "pad_list_check: PASS, $committed matches $design"
