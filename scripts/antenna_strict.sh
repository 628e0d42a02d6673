#!/bin/bash
# =============================================================================
# antenna_strict.sh          Kit antenna deck without higher-metal protection
# =============================================================================

# Usage: scripts/antenna_strict.sh GDS FOLDER
# The kit's antenna deck takes a net as protected when a diode joins it on
# any layer, so a gate that a diode reaches only through a higher metal
# passes at every lower metal. This copy of the deck counts a diode on a
# layer only where it is joined up to that layer. The deck, its log and its
# markers (antenna.lyrdb) are written to FOLDER, and the script fails on any
# marker. KLAYOUT names the program, klayout by default.

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/antenna_strict.sh GDS FOLDER"
    exit 2
fi
gds=$1
folder=$2
klayout=${KLAYOUT:-klayout}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

echo "antenna_strict: checking $gds into $folder"
if [ ! -f "$gds" ]; then
    echo "antenna_strict: FAIL, $gds can't be read"
    exit 1
fi
mkdir -p "$folder"

# -----------------------------------------------------------------------------
# Stricter deck
# -----------------------------------------------------------------------------

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$folder/strict.drc"

# Each of the four edits must have hit one line, else the kit's deck has
# changed under them
changed=$(diff "$deck_dir/antenna.drc" "$folder/strict.drc" | grep -c '^>')
if [ "$changed" -ne 4 ]; then
    echo "antenna_strict: FAIL, the edits changed $changed lines of the kit's deck, not 4"
    exit 1
fi

# -----------------------------------------------------------------------------
# Run and markers
# -----------------------------------------------------------------------------

report=$(realpath "$folder")/antenna.lyrdb
rm -f "$report"
if ! "$klayout" -b -r "$folder/strict.drc" -rd input="$(realpath "$gds")" -rd topcell=grackler \
        -rd report="$report" > "$folder/antenna.log" 2>&1; then
    tail -5 "$folder/antenna.log"
    echo "antenna_strict: FAIL, the deck stopped on $gds, see $folder/antenna.log"
    exit 1
fi
if [ ! -f "$report" ]; then
    echo "antenna_strict: FAIL, the deck wrote no $report"
    exit 1
fi

python3 - "$report" "$gds" <<'PYTHON'
import collections
import sys
import xml.etree.ElementTree as tree

report, gds = sys.argv[1:]
root = tree.parse(report).getroot()
if root.find("categories") is None:
    sys.exit(f"antenna_strict: FAIL, {report} holds no rule categories")
markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
for rule, count in sorted(markers.items()):
    print(f"antenna_strict: {rule:20s} {count:6d} markers")
total = sum(markers.values())
if total:
    sys.exit(f"antenna_strict: FAIL, {total} markers in {gds}, see {report}")
print(f"antenna_strict: PASS, no marker in {gds}")
PYTHON
