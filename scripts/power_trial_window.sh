#!/bin/bash
# =============================================================================
# power_trial_window.sh      Sign-off power over the workload's steady window
# =============================================================================

# power_trial_window.sh COMMIT RELEASE_BUILD ECO_BUILD TRIAL
#   COMMIT         release commit, 2443f2a for release 1.4
#   RELEASE_BUILD  release 1.3's flow build, for the frozen base that the
#                  configuration names
#   ECO_BUILD      release 1.4's build, holding 11_final.odb
#   TRIAL          folder of this trial, emptied first
#
# The copy's configuration adds a window to [power], from the bench's
# FIGURE steady_start_ns to steady_end_ns, and sign-off runs its power
# check alone on it. Its tools are held to 4 jobs.

set -euo pipefail

commit=$1
release_build=$2
eco_build=$3
trial=$4

rm -rf "$trial"
mkdir -p "$trial"
git clone --quiet --no-checkout . "$trial/src"
git -C "$trial/src" checkout --quiet "$commit"
make -C "$trial/src" --no-print-directory eco2-src > "$trial/eco2_src.log" 2>&1

mkdir -p "$trial/src/build/eco2/grackler" "$trial/src/build/grackler"
cp "$eco_build/11_final.odb" "$eco_build/1_synth.v" "$eco_build/grackler.gds" "$trial/src/build/eco2/grackler/"
cp "$release_build/11_final.odb" "$trial/src/build/grackler/"

config=signoff/grackler_eco2_window.toml
cp "$trial/src/signoff/grackler_eco2.toml" "$trial/src/$config"
cat >> "$trial/src/$config" <<'EOF'

[power]
from_ns = "steady_start_ns"
to_ns   = "steady_end_ns"
EOF

cd "$trial/src"
status=0
signoff run "$config" --only power -j 4 --out build/signoff/grackler_eco2_window > ../signoff.log 2>&1 || status=$?
tail -n 5 ../signoff.log
if [ $status -ne 0 ] || ! grep -q "^PASS  power" ../signoff.log; then
    echo "power_trial_window: FAIL, sign-off's power check did not pass (exit $status)"
    exit 1
fi
python3 - build/signoff/grackler_eco2_window/report.json <<'EOF'
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "pad_power_mw", "workload_ns"):
    if name in figures:
        print(f"power_trial_window: {name} {figures[name]:.3f}")
EOF
