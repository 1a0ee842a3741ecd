#!/bin/bash
# Builds the deliberately bad engine of tests/cases/floorplan_bad and a bad top, and runs the
# floorplan check on each. The check must exit non-zero and name every target that a case breaks.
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

LEVEL=engine FLOORPLAN_DEF="$out/bad_engine.def" UTILIZATION_DEF="$out/bad_engine.def" VT_FLAVOURS=R \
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

# A small top: two banks face the crossbar on the west side of the L1 column, a third turns
# its pins away from it and a fourth is turned on its side, a signal pin lies on M8, and the
# supply pins on M9 are allowed.
cat > "$out/make_cluster_def.tcl" <<'EOF_TCL'
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set netlist [open $out_dir/bad_cluster.v w]
puts $netlist "module vpu_cluster (axi_bad);"
puts $netlist "  output axi_bad;"
foreach name {u_bank_north u_bank_south u_bank_away u_bank_turned} {
    puts $netlist "  fakeram_256x64 $name ();"
}
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $out_dir/bad_cluster.v
link_design vpu_cluster
initialize_floorplan -site asap7sc7p5t -die_area {0 0 200 160} -core_area {1.08 1.08 198.92 158.92}
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc put {name x y orientation} {
    set inst [$::block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [$::block micronsToDbu $x] [$::block micronsToDbu $y]
    $inst setPlacementStatus FIRM
}
put u_bank_north 100.0 90.0 R0
put u_bank_south 100.0 30.0 MX
put u_bank_away 130.0 90.0 MY
put u_bank_turned 160.0 90.0 R90

proc pin {term layer x0 y0 x1 y1} {
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$::tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {$::block micronsToDbu $value}]
    $pin setPlacementStatus FIRM
}
pin [$block findBTerm axi_bad] M8 120.0 159.84 120.16 160.0
foreach supply {VDD VSS} type {POWER GROUND} x {20.0 40.0} {
    set net [odb::dbNet_create $block $supply]
    $net setSpecial
    $net setSigType $type
    set term [odb::dbBTerm_create $net $supply]
    $term setIoType INOUT
    $term setSigType $type
    pin $term M9 $x 1.08 [expr {$x + 1.6}] 158.92
}
write_def $out_dir/bad_cluster.def
EOF_TCL

if ! OUT_DIR="$out" openroad -exit -no_init "$out/make_cluster_def.tcl" > "$out/make_cluster_def.log" 2>&1; then
    tail -20 "$out/make_cluster_def.log"
    echo "FAIL the bad top could not be built"
    exit 1
fi

LEVEL=cluster FLOORPLAN_DEF="$out/bad_cluster.def" VT_FLAVOURS=R MACRO_LEFS="$PLATFORM_DIR/lef/fakeram_256x64.lef" \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$out/check_cluster.log" 2>&1
status=$?

if [ $status -eq 0 ]; then
    echo "FAIL the check passed the bad top"
    missed=1
fi
for expected in '^FAIL macro_orientation: 4 macros, 2 wrong .*u_bank_away MY pins east' \
    '^FAIL macro_orientation: .*u_bank_turned R90 turned' \
    '^FAIL layers: 1 shapes .*pin axi_bad on M8'; do
    if ! grep -q -- "$expected" "$out/check_cluster.log"; then
        echo "FAIL the check did not report on the top: $expected"
        missed=1
    fi
done
grep -E '^(PASS|FAIL|NOTE)' "$out/check_cluster.log"
if [ $missed -ne 0 ]; then
    exit 1
fi
echo "PASS the floorplan check rejects the bad cases on every target"
