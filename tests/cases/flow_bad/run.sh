#!/bin/bash
# Runs the flow's checks on each bad case. Every run must fail and report the fault of its case.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/flow_bad
out=${OUT_DIR:-build/flowdev/flow_bad}
placed=$(realpath build/engine/4_place.odb)
missed=0

# expect_failure NAME SDC PATTERN...
expect_failure() {
    local name=$1 sdc=$2
    shift 2
    local dir=$out/$name
    if BUILD_DIR=$dir SDC=$sdc $LAYOUT_COMMAND flow/check.tcl > "$dir/check.log" 2>&1; then
        echo "FAIL $name: the checks passed the bad case"
        missed=1
        return
    fi
    for pattern in "$@"; do
        if grep -q -- "$pattern" "$dir/check.log" "$dir/checks.txt" 2> /dev/null; then
            echo "PASS $name: reported '$pattern'"
        else
            echo "FAIL $name: did not report '$pattern'"
            missed=1
        fi
    done
}

rm -rf "$out"
for name in unmatched unconstrained layout; do
    mkdir -p "$out/$name"
done

# constraints on the placed engine
ln -s "$placed" "$out/unmatched/4_place.odb"
ln -s "$placed" "$out/unconstrained/4_place.odb"
expect_failure unmatched $cases/unmatched.sdc 'constraint matches nothing: get_ports issue_opcode'
expect_failure unconstrained $cases/unconstrained.sdc 'unconstrained endpoint status_illegal'

# placed engine with an overlapping, unfixed macro and a cell off its supply
if ! BUILD_DIR=$out/layout $LAYOUT_COMMAND $cases/break_layout.tcl > "$out/layout/break_layout.log" 2>&1; then
    tail -20 "$out/layout/break_layout.log"
    echo "FAIL layout: the bad case could not be built"
    exit 1
fi
expect_failure layout "$SDC" 'overlaps' 'is not fixed' 'is not on a POWER net'

if [ $missed -ne 0 ]; then
    exit 1
fi
echo "PASS the flow's checks reject every bad case"
