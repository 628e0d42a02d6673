#!/bin/bash
# =============================================================================
# release_digest_check.sh    Rebuilt release GDS against the recorded checksums
# =============================================================================
# release_digest_check.sh EXPECTED 1.0=GDS 1.1=GDS
# EXPECTED holds lines "RELEASE SHA256" (# starts a comment). Every release
# named on the command line must be listed there and its GDS digest, with
# record timestamps zeroed, must equal the listed one.
set -u
expected=$1; shift
[ -f "$expected" ] || { echo "FAIL: $expected can't be read"; exit 1; }
status=0
for item in "$@"; do
    release=${item%%=*}
    gds=${item#*=}
    want=$(awk -v r="$release" '$1 == r { print $2 }' "$expected")
    if [ -z "$want" ]; then
        echo "FAIL: release $release is not listed in $expected"; status=1; continue
    fi
    if [ ! -f "$gds" ]; then
        echo "FAIL: release $release: $gds does not exist"; status=1; continue
    fi
    got=$(python3 "$(dirname "$0")/gds_digest.py" "$gds" | awk '{ print $1 }')
    if [ "$got" = "$want" ]; then
        echo "equal: release $release $gds $got"
    else
        echo "FAIL: release $release $gds digest $got differs from $want"; status=1
    fi
done
[ $# -gt 0 ] || { echo "FAIL: no release named"; status=1; }
[ $status -eq 0 ] && echo "PASS: $# release GDS equal to $expected"
exit $status
