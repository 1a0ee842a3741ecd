#!/bin/bash
set -u
cd "$(dirname "$0")/.."
export CI=true
export HOME=${HOME:-/root}
export THREADS=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# step NAME TIMEOUT_SECONDS COMMAND...
# The result goes to a file of its own, since the lanes below run side by side.
step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    timeout "$limit" "$@" > "$logs/$name.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    if [ $status -eq 0 ]; then
        echo "PASS $name ($seconds s)" > "$logs/$name.result"
    elif [ $status -eq 124 ]; then
        echo "FAIL $name: timed out after $limit s" > "$logs/$name.result"
    else
        echo "FAIL $name: exit $status ($seconds s)" > "$logs/$name.result"
    fi
    cat "$logs/$name.result"
    return $status
}

# The three lanes share no build step: the sign-off's simulation checks write only their own
# --out folders, the own benches build in build/checks, and the flow lane owns build/engine
# and build/cluster. Each lane takes THREADS cores.

# lane 1: specification, the engine's bench, the own benches with their deliberate bugs, and
# the arithmetic unit's equivalence across the spacing mend
lane_checks() {
    step lock 120 signoff lock
    step engine-design-bench 1800 signoff run signoff/vpu_engine.toml --only lock,design,bench,coverage -j "$THREADS" --out build/signoff/ci-engine
    step probes-bad-cases 600 make check-probes-selftest
    step probes 900 make check-probes
    step fourstate-bad-cases 600 make check-fourstate-selftest
    step fourstate 900 make check-fourstate
    step lanes 1200 make check-lanes
    step lanes-bad-cases 900 make check-lanes-selftest
    step engine-benches 900 make check-engine-benches
    step engine-benches-bad-cases 900 make check-engine-benches-selftest
    step arith-equivalence 900 make equiv-arith-lanes THREADS="$THREADS"
    step arith-equivalence-bad-case 900 make equiv-arith-lanes-selftest THREADS="$THREADS"
    step floorplan-bad-case 300 scripts/check_floorplan_selftest.sh
    step rule-restrictions-bad-cases 300 make check-rule-restrictions-selftest
    step abstract-tracks-bad-cases 300 make check-abstract-tracks-selftest
    step targets-bad-cases 300 make check-targets-selftest
}

# lane 2: the top's bench, coverage and mutants, the longest single step
lane_mutants() {
    step cluster-design-bench-mutants 3600 signoff run signoff/vpu_cluster.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci-cluster
}

# lane 3: the engine through global placement, its equivalence and constraints, the top's
# netlist and constraints on the engine's views, and the yield rules against the kit
lane_flow() {
    step flow 1200 make ci-flow THREADS="$THREADS" || return
    step flow-bad-cases 600 make ci-flow-selftest THREADS="$THREADS"
    step floorplan 300 env LEVEL=engine FLOORPLAN_DEF=build/engine/4_place.def UTILIZATION_DEF=build/engine/3_scan.def openroad -exit -no_init -threads "$THREADS" scripts/check_floorplan.tcl
    step engine-early-def 600 make early-engine THREADS="$THREADS"
    step engine-early 600 signoff run signoff/vpu_engine.toml --early build/engine/early.def -j "$THREADS" --out build/signoff/ci-engine-early
    step equivalence 900 make "${EQUIVALENCE_TARGET:-equiv-engine}" THREADS="$THREADS"
    step engine-views 600 make views-engine THREADS="$THREADS" || return
    step cluster-synthesis 900 make synth-cluster THREADS="$THREADS" || return
    step cluster-early 900 signoff run signoff/vpu_cluster.toml --early build/cluster/synth.v -j "$THREADS" --out build/signoff/ci-cluster-early
    step rule-restrictions 300 make check-rule-restrictions THREADS="$THREADS"
}

# every step that must report, so that a lane cut short still counts what it did not run
expected="lock engine-design-bench probes-bad-cases probes fourstate-bad-cases fourstate lanes lanes-bad-cases
engine-benches engine-benches-bad-cases arith-equivalence arith-equivalence-bad-case floorplan-bad-case rule-restrictions-bad-cases abstract-tracks-bad-cases targets-bad-cases
cluster-design-bench-mutants flow flow-bad-cases floorplan engine-early-def engine-early equivalence
engine-views cluster-synthesis cluster-early rule-restrictions"

started=$SECONDS
lane_checks > "$logs/lane_checks.out" 2>&1 &
lane_mutants > "$logs/lane_mutants.out" 2>&1 &
lane_flow > "$logs/lane_flow.out" 2>&1 &
wait

passed=0
failed=0
failures=()
for name in $expected; do
    if [ -f "$logs/$name.result" ]; then
        result=$(cat "$logs/$name.result")
    else
        result="FAIL $name: not run, a step it needs failed"
    fi
    echo "$result"
    case $result in
        PASS*) passed=$((passed + 1)) ;;
        *)
            failed=$((failed + 1))
            failures+=("$name")
            [ -f "$logs/$name.log" ] && tail -15 "$logs/$name.log"
            ;;
    esac
done

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ $failed -eq 0 ]
