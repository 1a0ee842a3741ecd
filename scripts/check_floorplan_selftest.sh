#!/bin/bash
# Builds the deliberately bad engine of tests/cases/floorplan_bad and runs the floorplan
# check on it. The check must exit non-zero and name every target that the case breaks.
set -u
cd "$(dirname "$0")/.."
out=${OUT_DIR:-build/tests/floorplan_bad}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"

if ! OUT_DIR="$out" openroad -exit -no_init tests/cases/floorplan_bad/make_def.tcl > "$out/make_def.log" 2>&1; then
    tail -20 "$out/make_def.log"
    echo "FAIL the bad case could not be built"
    exit 1
fi

LEVEL=engine FLOORPLAN_DEF="$out/bad_engine.def" VT_FLAVOURS=R \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$out/check.log" 2>&1
status=$?

missed=0
if [ $status -eq 0 ]; then
    echo "FAIL the check passed the bad case"
    missed=1
fi
for expected in '^FAIL aspect:' '^FAIL utilization:' '^FAIL keepout:' '^FAIL padding: 1 of' \
    '^FAIL pin_sides:.*scan_in\[0\] west' '^FAIL macro_orientation:.*R90' \
    '^FAIL scan_chains:.*has 401 flops' '^FAIL scan_chains:.*ends on synchronizer stage' \
    '^FAIL layers:.*M7' '^FAIL reserved_tracks: 0 of'; do
    if ! grep -q -- "$expected" "$out/check.log"; then
        echo "FAIL the check did not report: $expected"
        missed=1
    fi
done
grep -E '^(PASS|FAIL|NOTE)' "$out/check.log"
if [ $missed -ne 0 ]; then
    exit 1
fi
echo "PASS the floorplan check rejects the bad case on every target"
