#!/bin/bash
set -u
cd "$(dirname "$0")/.."
export CI=true
export HOME=${HOME:-/root}
export THREADS=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=()

# step NAME TIMEOUT_SECONDS COMMAND...
step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    echo "== $name"
    timeout "$limit" "$@" > "$logs/$name.log" 2>&1
    local status=$?
    tail -15 "$logs/$name.log"
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        if [ $status -eq 124 ]; then
            echo "FAIL $name: timed out after $limit s"
        else
            echo "FAIL $name: exit $status ($((SECONDS - start)) s)"
        fi
    fi
}


# specification and sources
step lock 120 signoff lock
step engine-design-bench 900 signoff run signoff/vpu_engine.toml --only lock,design,bench,coverage -j "$THREADS" --out build/signoff/ci-engine
step cluster-design-bench-mutants 2700 signoff run signoff/vpu_cluster.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci-cluster

# engine through global placement, then equivalence of its last netlist
step flow 1200 make ci-flow THREADS="$THREADS"
step flow-bad-cases 600 make ci-flow-selftest THREADS="$THREADS"
step equivalence 900 make "${EQUIVALENCE_TARGET:-equiv-engine}" THREADS="$THREADS"

# constraints of both levels: the engine on its placed layout, the top on its netlist
step engine-early-def 600 make early-engine THREADS="$THREADS"
step engine-early 600 signoff run signoff/vpu_engine.toml --early build/engine/early.def -j "$THREADS" --out build/signoff/ci-engine-early
step engine-views 600 make views-engine THREADS="$THREADS"
step cluster-synthesis 900 make synth-cluster THREADS="$THREADS"
step cluster-early 900 signoff run signoff/vpu_cluster.toml --early build/cluster/synth.v -j "$THREADS" --out build/signoff/ci-cluster-early

# probe bench and four-state reset, each with its deliberate bugs
step probes-bad-cases 600 make check-probes-selftest
step probes 900 make check-probes
step fourstate-bad-cases 600 make check-fourstate-selftest
step fourstate 900 make check-fourstate

# floorplan and scan targets, and the check's own bad case
step floorplan 300 env LEVEL=engine FLOORPLAN_DEF=build/engine/4_place_unrepaired.def openroad -exit -no_init -threads "$THREADS" scripts/check_floorplan.tcl
step floorplan-bad-case 300 scripts/check_floorplan_selftest.sh

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
