source flow/common.tcl
source flow/scan_stitch.tcl
load_stage 3_scan
timing_setup
set_routing_layers -signal $signal_layers
apply_yield_rules

global_placement -timing_driven -density $placement_density

# The constraints time the last chain on ring_clk, so it holds the ring node's flops alone.
# The core clock's flops share the chains from 80 up to it, because chains 0 to 79 pass
# through the engines.
set bits [lsort -integer [lmap port [get_ports scan_in*] {
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    set bit
}]]
set core_chains [lmap bit [lrange $bits 0 end-1] {
    if {$bit < 80} continue
    set bit
}]
set chains [dict create clk $core_chains ring_clk [lindex $bits end]]
stitch_scan_chains $chains $build/scan_chains.txt

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_stage_timing 4_place
report_design_area
save_stage 4_place

# netlist for the equivalence check, without the tap cells
write_verilog -remove_cells $tap_cell $build/4_place.v
