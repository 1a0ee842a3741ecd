#!/bin/bash
# Resolves each bad change list on the routed engine, and compares a bad abstract with the routed one.
# Every run must fail with the fault of its case.
set -u
cd "$(dirname "$0")/../.."
cases=eco/tests
out=${OUT_DIR:-build/eco/selftest}
missed=0

# expect_failure NAME PATTERN
expect_failure() {
    local name=$1 pattern=$2
    local dir=$out/$name
    mkdir -p "$dir"
    if BUILD_DIR=$dir ECO_CHANGES=$cases/$name.txt $LAYOUT_COMMAND eco/engine_edit.tcl > "$dir/edit.log" 2>&1; then
        echo "FAIL $name: the bad change list was applied"
        missed=1
    elif grep -qF -- "$pattern" "$dir/edit.log"; then
        echo "PASS $name: reported '$pattern'"
    else
        echo "FAIL $name: did not report '$pattern'"
        tail -3 "$dir/edit.log"
        missed=1
    fi
}

rm -rf "$out"
expect_failure other_cell 'u_arith.stage_uses[0]$_DFFE_PP_/D is driven by _52001_, a OAI22x1_ASAP7_75t_R, not a OAI21x1'
expect_failure unknown_register 'register u_arith.stage_uses[2]$_DFFE_PP_ matches 0 cells'
expect_failure no_hold_term 'from u_arith.stage_valid[1]$_DFF_P_/QN reaches 0 inputs of _39046_'
expect_failure unknown_kind "no way to read 'swap"
expect_failure empty 'has no changes'

# an abstract whose clock pin has moved by one grid step
reference=build/engine/views/vpu_engine.lef
mkdir -p "$out/moved_pin"
sed '/^  PIN clk$/,/^  END clk$/s/RECT  4.368 0 4.392 0.084/RECT  4.369 0 4.393 0.084/' $reference > "$out/moved_pin/vpu_engine.lef"
if python3 eco/compare_lef.py $reference "$out/moved_pin/vpu_engine.lef" > "$out/moved_pin/compare.txt"; then
    echo "FAIL moved_pin: the abstracts were found equal"
    missed=1
elif grep -q 'FAIL pin clk differs' "$out/moved_pin/compare.txt"; then
    echo "PASS moved_pin: reported 'pin clk differs'"
else
    echo "FAIL moved_pin: did not report 'pin clk differs'"
    missed=1
fi

if [ $missed -ne 0 ]; then
    exit 1
fi
echo "PASS the change list and the abstract comparison are refused in every bad case"
