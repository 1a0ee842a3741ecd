source flow/engine/backend.tcl
load_stage 5_cts
timing_setup_propagated
set_routing_layers -signal $signal_layers
set ::env(YIELD_RULES_REPORT) $build/6_route.yield_rules.rpt
apply_yield_rules

# trunk layers
# The router takes the clock pin of a clock gate for a leaf, so the nets into the gates
# would be routed on signal layers. Every net with the trunk rule is held to the clock
# layers by name through the tool's hook.
source $::env(LAYOUT_HOOKS)
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_spacing"} {
        lappend trunk_nets [$net getName]
    }
}
puts "trunk nets: [llength $trunk_nets]"
hold_nets_to_layers $trunk_nets M5-M6

# global route
global_route -congestion_report_file $build/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 6_global_first
report_corner_slacks 6_global_first

# repair on global routes, at both corners, then hold in shift mode
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_route.congestion_repaired.rpt
estimate_parasitics -global_routing
report_clock_tree 6_global
report_stage_timing 6_global
report_corner_slacks 6_global
set period [get_property [get_clocks clk] period]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

time_shift_mode
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_route.congestion_shift.rpt
estimate_parasitics -global_routing
report_corner_slacks 6_global shift
set hold_slack [expr {min($hold_slack, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]

# Detailed routing starts only from a global route without overflow, which global_route
# guarantees by stopping otherwise, and with setup and hold within 1% of the period.
if {$setup_slack < -0.01 * $period || $hold_slack < -0.01 * $period} {
    error "global route: setup slack $setup_slack ps, hold slack $hold_slack ps, too far from the period for detailed routing"
}

# antennas
# The kit's LEF has no antenna rules and no diode cell, so the checks below find nothing to
# repair. They stay so that a kit with rules stops here.
check_antennas -report_file $build/6_global.antenna.rpt

# detailed route
detailed_route -output_drc $build/6_route.drc.rpt -verbose 1
check_antennas -report_file $build/6_route.antenna.rpt

save_stage 6_route
