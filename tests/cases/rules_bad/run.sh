#!/bin/bash
# Runs the yield-rule check on bad copies of the routed engine. Each run must fail on the
# item of its case and pass the others.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/rules_bad
out=${OUT_DIR:-build/owncheck/rules_bad}
source_def=${SOURCE_DEF:-build/engine/final.def}
threads=${THREADS:-4}
missed=0

# check NAME DEF REPORT PATTERN...
check() {
    local name=$1 def=$2 report=$3
    shift 3
    local log=$out/$name/check.log
    mkdir -p "$out/$name"
    if LEVEL=engine RULES_DEF=$def RULES_REPORT=$report openroad -exit -no_init -threads "$threads" scripts/check_rules.tcl > "$log" 2>&1; then
        echo "FAIL $name: the check passed a bad input"
        missed=1
        return
    fi
    for pattern in "$@"; do
        if grep -Eq -- "$pattern" "$log"; then
            echo "PASS $name: reported '$(grep -Eo -- "$pattern" "$log" | head -1)'"
        else
            echo "FAIL $name: did not report '$pattern'"
            grep -E '^(PASS|FAIL)' "$log" | cut -c1-200
            missed=1
        fi
    done
}

if [ ! -s "$source_def" ]; then
    echo "FAIL rules self-test: no routed engine $source_def"
    exit 1
fi
rm -rf "$out"
report=build/engine/6_route.yield_rules.rpt

for fault in clock_trunk padding reserved_signal reserved_power; do
    mkdir -p "$out/$fault"
    if ! FAULT=$fault SOURCE_DEF=$source_def OUT_DEF=$out/$fault/final.def \
        openroad -exit -no_init -threads "$threads" $cases/make_bad.tcl > "$out/$fault/make_bad.log" 2>&1; then
        tail -5 "$out/$fault/make_bad.log"
        echo "FAIL $fault: the bad case could not be built"
        missed=1
    fi
done

check clock_trunk $out/clock_trunk/final.def $report '^FAIL clock_layers: .* 1 faults .*(away from its pins|stub of)' \
    '^PASS padding' '^PASS reserved_tracks'
check padding $out/padding/final.def $report '^FAIL padding: .* 1 without a free site .*bad_padding_neighbour' \
    '^PASS clock_layers' '^PASS reserved_tracks'
check reserved_signal $out/reserved_signal/final.def $report '^FAIL reserved_tracks: .*1 on a reserved track \(1 signal_wire\)' \
    '^PASS clock_layers' '^PASS padding'
check reserved_power $out/reserved_power/final.def $report '^FAIL reserved_tracks: .*1 on a reserved track \(1 power_wire\)' \
    '^PASS clock_layers' '^PASS padding'

# inputs that stop the check
check missing_def $out/missing_def/final.def $report '^FAIL inputs: .* can.t be read'
mkdir -p "$out/no_tracks"
grep -v '^reserved_track ' $report > "$out/no_tracks/yield_rules.rpt"
check no_tracks "$source_def" "$out/no_tracks/yield_rules.rpt" '^FAIL reserved_tracks: .* lists no reserved track'

if [ $missed -ne 0 ]; then
    echo "rules self-test: FAIL"
    exit 1
fi
echo "rules self-test: PASS"
