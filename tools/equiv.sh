#!/bin/bash
# equiv.sh TOP LEVEL_DIR NETLIST "SOURCES" "MACRO LIBERTY" "CELL LIBERTY" "CLOCKS" GATE_RTL GATE_CELL
# Proves a placed, stitched netlist equal to the RTL with eqcheck, in functional mode.
set -u
top=$1
level_dir=$2
netlist=$3
sources=$4
macro_libs=$5
cell_libs=$6
clocks=$7
gate_rtl=$8
gate_cell=$9

# eqcheck refuses a path through a symbolic link and inputs in its working folder
work=$(realpath -m "$level_dir/equiv")
rm -rf "$work"
rm -f "$level_dir/equiv.txt"

fail() {
    echo "FAIL equivalence of $top: $1"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -d "$level_dir/stages" ] || fail "no synthesis stages in $level_dir/stages"

lib_options=()
for lib in $cell_libs $macro_libs; do
    lib_options+=(--lib "$lib")
done
quoted_libs=$(printf "'%s', " $cell_libs $macro_libs)
quoted_clocks=$(printf "'%s', " $clocks)

# job NAME DESIGN_TOP CLOCKS EXTRA_LINES: writes work/NAME/job.yaml for in/ref.v against in/netlist.v
job() {
    cat > "$work/$1/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$2'
verilog_design2_top: '$2'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$3]
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-600}
report_json: 'report.json'
log_file: 'eqcheck.log'
$4
JOB
}

# prove NAME: only exit 0 is a proof; 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run
prove() {
    (cd "$work/$1" && eqcheck --config job.yaml > run.log 2>&1)
    local status=$?
    grep -o 'Verdict: .*' "$work/$1/run.log" | tail -1
    case $status in
        0) ;;
        1) fail "$1: the netlist differs from the reference (exit 1), see $work/$1/run.log" ;;
        2) fail "$1: no answer within the budget (exit 2), see $work/$1/run.log" ;;
        *) fail "$1: eqcheck refused the job or could not run (exit $status), see $work/$1/run.log" ;;
    esac
}

# The clock gate wrapper is a latch and an AND in the RTL and an ICG cell in the netlist, and
# no clock gate is recognized in the latch form. Its cell view is proved equal to its RTL
# here, and the design proof below reads the cell view in its place. The control rule is off
# for this proof alone, because the latch of the RTL model has no partner as a clock gate.
mkdir -p "$work/clock_gate/in"
gatesyn ref --top clock_gate "${lib_options[@]}" --findings "$work/clock_gate/in/ref.findings" \
    -o "$work/clock_gate/in/ref.v" "$gate_rtl" > "$work/clock_gate/ref.log" 2>&1 \
    || { tail -20 "$work/clock_gate/ref.log"; fail "the clock gate reference could not be written"; }
cp "$gate_cell" "$work/clock_gate/in/netlist.v"
job clock_gate clock_gate "'clk'" "control_rule: off"
prove clock_gate

# reference from the RTL without scan outputs, which the RTL ties and the layout stitches
mkdir -p "$work/design/in"
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
    --findings "$work/design/in/ref.findings" -o "$work/design/in/ref.v" $sources > "$work/design/ref.log" 2>&1 \
    || { tail -20 "$work/design/ref.log"; fail "the reference could not be written"; }

# copy of the netlist without the scan outputs
python3 scripts/strip_scan_outputs.py "$netlist" "$work/design/in/netlist.v" \
    || fail "the scan outputs could not be taken off a copy of $netlist"
cp -r "$level_dir/stages" "$work/design/in/stages"

job design "$top" "${quoted_clocks%, }" "constants: {scan_en: 0}
hints: ['in/stages']"
prove design

echo "PASS equivalence of $top: $netlist equals the RTL" | tee "$level_dir/equiv.txt"
