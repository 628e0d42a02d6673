#!/usr/bin/env bash
# =============================================================================
# views_readback.sh          Hand-off views read back by integration tools
# =============================================================================

set -u

VIEWS_DIR=${1:-${VIEWS_DIR:-build/grackler/views}}
BUILD_DIR=${BUILD_DIR:-build/grackler}
FLOW_DIR=${FLOW_DIR:-flow}
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
PYTHON=${PYTHON_EXE:-python3}
export VIEWS_DIR FLOW_DIR

fail() {
    echo "views_readback: FAIL  $*"
    exit 1
}

step_start() {
    step_name=$1
    step_begin=$(date +%s.%N)
}

step_end() {
    printf "step  %-28s %6.1f s\n" "$step_name" "$(echo "$(date +%s.%N) - $step_begin" | bc)"
}

# -----------------------------------------------------------------------------
# Tools and files
# -----------------------------------------------------------------------------

for tool in "$OPENROAD" "$STA" "$PYTHON" bc; do
    command -v "$tool" > /dev/null || fail "no tool $tool"
done

views="grackler.gds grackler.lef grackler.v grackler_slow.lib grackler_fast.lib
       grackler_slow.spef grackler_fast.spef grackler_func.sdc grackler_shift.sdc"
for view in $views; do
    [ -s "$VIEWS_DIR/$view" ] || fail "no view $VIEWS_DIR/$view"
done
echo "views  $(cd "$VIEWS_DIR" && ls -sh $views | tr -s ' \n' ' ')"

logs=$VIEWS_DIR/readback
mkdir -p "$logs"

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

step_start gds
gds_size=$("$PYTHON" - "$VIEWS_DIR/grackler.gds" <<'EOF' 2> "$logs/gds.log"
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "grackler":
    sys.exit("top cells " + " ".join(cell.name for cell in tops))
box = tops[0].dbbox()
print(f"{box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} {layout.cells()}")
EOF
) || fail "$VIEWS_DIR/grackler.gds does not read: $(tail -1 "$logs/gds.log")"
read -r left bottom right top cells <<< "$gds_size"
echo "GDS  top cell grackler, $cells cells, extent ($left, $bottom) to ($right, $top) um"
step_end

lef_size=$(awk '$1 == "SIZE" {print $2, $4; exit}' "$VIEWS_DIR/grackler.lef")
[ "$lef_size" = "$(printf '%.2f %.2f' "$right" "$top")" ] && [ "$left $bottom" = "0.00 0.00" ] ||
    fail "GDS extent ($left, $bottom) to ($right, $top) is not the LEF outline $lef_size"

# -----------------------------------------------------------------------------
# LEF and netlist in OpenROAD
# -----------------------------------------------------------------------------

step_start "lef and netlist"
"$OPENROAD" -no_init -no_splash -exit -threads 1 "$FLOW_DIR/views_readback_openroad.tcl" \
    > "$logs/openroad.log" 2>&1
status=$?
grep -E "^(LEF|netlist|ports|views_readback)" "$logs/openroad.log"
[ $status -eq 0 ] || fail "OpenROAD exited with $status, see $logs/openroad.log"
grep -q "^ports " "$logs/openroad.log" || fail "OpenROAD did not finish, see $logs/openroad.log"
step_end

# -----------------------------------------------------------------------------
# Liberty, netlist, SPEF and SDC in OpenSTA
# -----------------------------------------------------------------------------

# Each corner's model, SPEF and one mode's constraints are read once. The
# worst slacks must equal the flow's own reports of the final stage.
for pair in func:slow shift:fast; do
    mode=${pair%:*}
    corner=${pair#*:}
    step_start "sta $mode $corner"
    log=$logs/sta_${mode}_$corner.log
    env MODE=$mode CORNER=$corner "$STA" -no_init -no_splash -exit -threads 1 \
        "$FLOW_DIR/views_readback_sta.tcl" > "$log" 2>&1
    status=$?
    grep -E "^(Liberty|clock-to-output|netlist|SPEF|SDC|timing|checks|views_readback)" "$log"
    grep -E "^(Warning|Error)" "$log" | sort | uniq -c | head -5
    [ $status -eq 0 ] || fail "OpenSTA exited with $status, see $log"
    grep -q "^checks " "$log" || fail "OpenSTA did not finish, see $log"

    report=$BUILD_DIR/reports/11_final_${mode}_$corner.txt
    [ -s "$report" ] || fail "no flow report $report"
    flow_setup=$(awk '/^worst slack max/ {print $4}' "$report")
    flow_hold=$(awk '/^worst slack min/ {print $4}' "$report")
    read -r view_setup view_hold <<< "$(awk '/^timing / {gsub(",", ""); print $7, $12}' "$log")"
    [ -n "$flow_setup" ] && [ -n "$flow_hold" ] || fail "no worst slacks in $report"
    if [ "$view_setup" != "$flow_setup" ] || [ "$view_hold" != "$flow_hold" ]; then
        fail "$mode $corner views give $view_setup / $view_hold ns, the flow $flow_setup / $flow_hold ns"
    fi
    echo "timing  $mode $corner equals the flow's final report ($flow_setup / $flow_hold ns)"
    step_end
done

# The fast model must have the shorter clock-to-output on every pin
# sampled, since with both corners loaded it would carry the slow delays.
while read -r pin slow fast; do
    [ -n "$fast" ] || fail "no clock-to-output of $pin at both corners"
    [ "$(echo "$fast < $slow" | bc)" -eq 1 ] || fail "clock-to-output of $pin is $fast ns fast, $slow ns slow"
done < <(LC_ALL=C join -a 1 -a 2 <(awk '/^clock-to-output/ {print $3, $4}' "$logs/sta_func_slow.log" | LC_ALL=C sort) \
              <(awk '/^clock-to-output/ {print $3, $4}' "$logs/sta_shift_fast.log" | LC_ALL=C sort))

echo "views_readback: PASS  every view in $VIEWS_DIR reads back"
