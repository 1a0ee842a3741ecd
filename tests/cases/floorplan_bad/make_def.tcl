# A small engine whose floorplan breaks every target that scripts/check_floorplan.tcl holds:
# outline too long, utilization low, a cell inside the macro keep-out, a padded cell without
# its free sites, pins on wrong edges and above M6, a rotated macro, a chain of 401 flops,
# a chain that ends on a synchronizer stage and no reserved tracks.
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set chain_length 401
set netlist [open $out_dir/bad_engine.v w]
puts $netlist "module vpu_engine (clk, scan_en, scan_in, scan_out, issue_valid, l1_req_valid, status_idle);"
puts $netlist "  input clk, scan_en, issue_valid;"
puts $netlist "  input \[1:0\] scan_in;"
puts $netlist "  output \[1:0\] scan_out;"
puts $netlist "  output l1_req_valid, status_idle;"
puts $netlist "  wire \[$chain_length:0\] long;"
puts $netlist "  wire \[2:0\] short;"
puts $netlist "  wire \[63:0\] rdata;"
puts $netlist "  assign long\[0\] = scan_in\[0\];"
puts $netlist "  assign scan_out\[0\] = long\[$chain_length\];"
for {set index 0} {$index < $chain_length} {incr index} {
    puts $netlist "  SDFHx1_ASAP7_75t_R u_long_$index (.CLK(clk), .D(issue_valid), .SE(scan_en), .SI(long\[$index\]), .QN(long\[[expr {$index + 1}]\]));"
}
puts $netlist "  assign short\[0\] = scan_in\[1\];"
puts $netlist "  SDFHx1_ASAP7_75t_R u_data (.CLK(clk), .D(issue_valid), .SE(scan_en), .SI(short\[0\]), .QN(short\[1\]));"
puts $netlist "  SDFHx1_ASAP7_75t_R u_sync_stage1 (.CLK(clk), .D(issue_valid), .SE(scan_en), .SI(short\[1\]), .QN(short\[2\]));"
puts $netlist "  assign scan_out\[1\] = short\[2\];"
puts $netlist "  AOI22xp5_ASAP7_75t_R u_wide (.A1(long\[1\]), .A2(long\[2\]), .B1(long\[3\]), .B2(long\[4\]), .Y(status_idle));"
puts $netlist "  INVx1_ASAP7_75t_R u_neighbour (.A(long\[5\]), .Y(l1_req_valid));"
puts $netlist "  fakeregfile_64x64 u_rf (.rclk(clk), .wclk(clk), .ren_in(issue_valid), .wen_in(issue_valid), .raddr_in(6'd0), .waddr_in(6'd0), .wdata_in(64'd0), .wmask_in(64'd0), .rdata_out(rdata));"
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $out_dir/bad_engine.v
link_design vpu_engine
initialize_floorplan -site asap7sc7p5t -die_area {0 0 200 40} -core_area {1.08 1.08 198.92 38.92}
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
proc put {name x y {orientation R0}} {
    set inst [$::block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [$::block micronsToDbu $x] [$::block micronsToDbu $y]
    $inst setPlacementStatus PLACED
}

# flops in rows, on the site grid
set site 0.054
set row 0.270
for {set index 0} {$index < $chain_length} {incr index} {
    put u_long_$index [expr {1.08 + ($index % 100) * 30 * $site}] [expr {1.08 + 2 * $row * ($index / 100)}]
}
put u_data 100.008 20.06
put u_sync_stage1 110.052 20.06

# padded cell abutting its neighbour
put u_wide 150.012 20.06
set wide_width [[[$block findInst u_wide] getMaster] getWidth]
put u_neighbour [expr {150.012 + [$block dbuToMicrons $wide_width]}] 20.06

# macro turned on its side, with a flop inside its keep-out
put u_rf 40.0 5.0 R90
put u_long_399 39.042 15.07

# pins: scan on the west edge instead of the south, one on M7
place_pin -pin_name clk -layer M4 -location {0 10} -pin_size {0.048 0.024}
place_pin -pin_name scan_en -layer M4 -location {0 12} -pin_size {0.048 0.024}
place_pin -pin_name {scan_in[0]} -layer M4 -location {0 14} -pin_size {0.048 0.024}
place_pin -pin_name {scan_in[1]} -layer M4 -location {0 16} -pin_size {0.048 0.024}
place_pin -pin_name {scan_out[0]} -layer M5 -location {30 0} -pin_size {0.024 0.048}
place_pin -pin_name {scan_out[1]} -layer M5 -location {31 0} -pin_size {0.024 0.048}
place_pin -pin_name issue_valid -layer M4 -location {0 30} -pin_size {0.048 0.024}
place_pin -pin_name l1_req_valid -layer M4 -location {200 30} -pin_size {0.048 0.024}
place_pin -pin_name status_idle -layer M7 -location {60 0} -pin_size {0.032 0.064}

write_def $out_dir/bad_engine.def
