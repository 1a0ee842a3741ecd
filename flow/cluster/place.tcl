source flow/common.tcl
source flow/scan_stitch.tcl
load_stage 3_scan
timing_setup
set_routing_layers -signal $signal_layers
apply_yield_rules

global_placement -timing_driven -density $placement_density

# Twelve chains on scan_in[91:80], shared between the two clocks by their flop counts so
# that no chain mixes clk and ring_clk flops.
set numbers {}
for {set bit 80} {$bit < 92} {incr bit} {
    lappend numbers $bit
}
set ring_flops 0
set all_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr all_flops
        if {[clock_root $inst] eq "ring_clk"} {
            incr ring_flops
        }
    }
}
set ring_chains [expr {max(1, round(12.0 * $ring_flops / $all_flops))}]
set chains [dict create \
    clk [lrange $numbers 0 end-$ring_chains] \
    ring_clk [lrange $numbers end-[expr {$ring_chains - 1}] end]]
stitch_scan_chains $chains $build/scan_chains.txt

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_stage_timing 4_place
report_design_area
save_stage 4_place
