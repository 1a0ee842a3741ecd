#!/bin/bash
# equiv_arith.sh WORK_DIR equal|different "LANE COUNTS" "CELL LIBERTY" "DONT USE" PREVIOUS_PATCH [GOLDEN_PATCH]
# Proves vpu_arith of the RTL with PREVIOUS_PATCH applied, synthesized, equal to the RTL at each
# lane count with eqcheck. GOLDEN_PATCH changes the RTL of the reference, for the self-test.
set -u
work_dir=$1
expect=$2
lane_counts=$3
cell_libs=$4
dont_use=$5
previous_patch=$6
golden_patch=${7:-}

top=vpu_arith
sources="rtl/vpu_arith.v $(echo rtl/vpu_mx_*.v)"

# eqcheck refuses a path through a symbolic link and inputs in its working folder
work=$(realpath -m "$work_dir")
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "FAIL equivalence of $top across the spacing mend: $1"
    exit 1
}

case $expect in
    equal|different) ;;
    *) fail "unknown expectation '$expect'" ;;
esac
[ -n "$cell_libs" ] || fail "no cell libraries given"
for file in $sources "$previous_patch" $golden_patch; do
    [ -s "$file" ] || fail "no file $file"
done

lib_options=()
for lib in $cell_libs; do
    lib_options+=(--lib "$lib")
done
quoted_libs=$(printf "'%s', " $cell_libs)

# copy COPY PATCH: the sources in COPY/rtl, with PATCH applied if one is given
copy() {
    mkdir -p "$1/rtl"
    cp $sources "$1/rtl/"
    if [ -n "$2" ]; then
        patch -s --forward -p1 -d "$1" < "$2" || fail "$2 does not apply to the RTL"
    fi
}

copy "$work/previous" "$previous_patch"
copy "$work/current" "$golden_patch"
previous_sources=$(for file in $sources; do echo "$work/previous/$file"; done)
current_sources=$(for file in $sources; do echo "$work/current/$file"; done)

failed=0
for lanes in $lane_counts; do
    job=$work/lanes$lanes
    mkdir -p "$job/in"
    start=$SECONDS

    # candidate: the previous form, synthesized with the register settings of synth.tcl
    THREADS=${THREADS:-8} SLOW_LIBS="$cell_libs" DONT_USE_CELLS="$dont_use" \
        gatesyn tools/equiv_arith_synth.tcl $top "$lanes" "$job/in/netlist.v" "$job/in/stages" \
        $previous_sources > "$job/synth.log" 2>&1 \
        || { tail -20 "$job/synth.log"; fail "synthesis of the previous form at $lanes lanes failed"; }
    [ -s "$job/in/netlist.v" ] || fail "no netlist of the previous form at $lanes lanes"

    # reference: the RTL as it stands
    gatesyn ref --top $top -G LANES="$lanes" "${lib_options[@]}" --findings "$job/in/ref.findings" \
        -o "$job/in/ref.v" $current_sources > "$job/ref.log" 2>&1 \
        || { tail -20 "$job/ref.log"; fail "the reference at $lanes lanes could not be written"; }

    # The job keeps golden_x free, so any finding beyond the names in use stops the check.
    unexpected=$(grep -Ev '^(wire|memory|module|file|box) ' "$job/in/ref.findings")
    [ -z "$unexpected" ] || { echo "$unexpected" | head -10; fail "the reference findings at $lanes lanes name more than names"; }

    clocks="'clk'"
    for ((lane = 0; lane < lanes; lane++)); do
        clocks="$clocks, 'lane_clk[$lane]'"
    done

    # The reference names its registers by cell number, so a register-by-register job paired
    # some of them by behaviour to the wrong flip-flops and ended without an answer. The
    # registers are therefore free (mode replace), and the control rule, which refuses the
    # lane clocks beside clk, is replaced by plain controls in both designs.
    cat > "$job/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
controls: plain
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-600}
report_json: 'report.json'
log_file: 'eqcheck.log'
hints: ['in/stages']
JOB

    # only exit 0 is a proof; 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run
    (cd "$job" && eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    verdict=$(grep -o 'Verdict: .*' "$job/run.log" | tail -1)
    echo "lanes $lanes: exit $status, $((SECONDS - start)) s: ${verdict:-no verdict line in $job/run.log}"
    case $expect:$status in
        equal:0|different:1) ;;
        equal:1) echo "lanes $lanes: the previous form differs from the RTL, see $job/run.log"; failed=1 ;;
        different:0) echo "lanes $lanes: the check passed a reference with $golden_patch applied"; failed=1 ;;
        *:2) echo "lanes $lanes: no answer within the budget, see $job/run.log"; failed=1 ;;
        *) echo "lanes $lanes: eqcheck refused the job or could not run, see $job/run.log"; failed=1 ;;
    esac
done

[ $failed -eq 0 ] || fail "see the lines above"
if [ "$expect" = equal ]; then
    echo "PASS equivalence of $top across the spacing mend at lane counts $lane_counts"
else
    echo "PASS self-test: a difference was found at lane counts $lane_counts with $golden_patch applied"
fi
