source flow/common.tcl
source flow/scan_stitch.tcl
load_stage 3_scan
timing_setup
set_routing_layers -signal $signal_layers
apply_yield_rules
source flow/spares.tcl

global_placement -timing_driven -density $placement_density

# chains in location order: 20 on clk, scan_in[i] to scan_out[i]
set chains [dict create clk [lsort -integer [lmap port [get_ports scan_in*] {
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    set bit
}]]]
stitch_scan_chains $chains $build/scan_chains.txt

# placed and stitched, before the design repair below; the timing-driven placer has already
# buffered some nets
write_def $build/4_place_unrepaired.def

# scan enable and the other high fanout nets get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_stage_timing 4_place
report_design_area
save_stage 4_place

# netlist for the equivalence check, without the tap cells
write_verilog -remove_cells $tap_cell $build/4_place.v
