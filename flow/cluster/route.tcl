source flow/cluster/backend.tcl
load_stage 5_cts
source_layout_hooks
timing_setup_propagated
set_routing_layers -signal $signal_layers
set ::env(YIELD_RULES_REPORT) $build/6_route.yield_rules.rpt
apply_yield_rules

# trunk layers
# The clock layers of the yield rules alone left 32 trunk wires on M2-M5, up to 18.6 um
# long, so every net with the trunk rule is held to the clock layers by name through the hook.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_spacing"} {
        lappend trunk_nets [$net getName]
    }
}
puts "trunk nets: [llength $trunk_nets]"
hold_nets_to_layers $trunk_nets M6-M7

# global route
file delete -force $build/6_route.congestion.rpt $build/6_route.congestion_repaired.rpt \
    $build/6_route.congestion_shift.rpt
global_route -congestion_report_file $build/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 6_global_first
report_corner_slacks 6_global_first

# repair on global routes, at both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_route.congestion_repaired.rpt
estimate_parasitics -global_routing
report_clock_sinks 6_global
report_stage_timing 6_global
report_corner_slacks 6_global
set period [get_property [get_clocks clk] period]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

# hold in shift mode, on the global routes, with the shift constraints in place of the
# functional ones as at the clock tree (cts.tcl)
time_shift_mode
global_route -start_incremental
repair_hold 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_route.congestion_shift.rpt
estimate_parasitics -global_routing
report_corner_slacks 6_global shift
report_buffer_counts 6_global
set hold_slack [expr {min($hold_slack, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]

# Overflow where the plan expects routing to crowd: the port strip at the west edge, and
# the crossbar at mid-height on the west side of the bank columns, where the clock trunks
# and the reserved M7 tracks also claim M6 and M7. Each gcell that the router reports as
# overfull is counted in every region that it touches, by layer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_engines_x [$core xMax]
set banks_x [$core xMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "vpu_engine"} {
        set west_engines_x [expr {min($west_engines_x, [[$inst getBBox] xMin])}]
    } elseif {$master eq "fakeram_256x64"} {
        set banks_x [expr {min($banks_x, [[$inst getBBox] xMin])}]
    }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set regions [dict create \
    port_strip [list [$core xMin] [$core yMin] $west_engines_x [$core yMax]] \
    crossbar [list [expr {$banks_x - [$block micronsToDbu 24.0]}] [expr {$middle - [$block micronsToDbu 40.0]}] \
        [$core xMax] [expr {$middle + [$block micronsToDbu 40.0]}]]]
set counts [dict create]
set markers 0
# The router writes the report only where some gcell is overfull, and stops on overflow
# that it can't pass on to detailed routing, so a missing report means none.
set congestion_lines {}
foreach congestion_file {6_route.congestion_repaired.rpt 6_route.congestion_shift.rpt} {
    if {[file exists $build/$congestion_file]} {
        set congestion [open $build/$congestion_file]
        lappend congestion_lines {*}[split [read $congestion] \n]
        close $congestion
    }
}
foreach line $congestion_lines {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
    incr markers
    dict for {name box} $regions {
        lassign $box left bottom right top
        if {[$block micronsToDbu $x1] > $left && [$block micronsToDbu $x0] < $right &&
            [$block micronsToDbu $y1] > $bottom && [$block micronsToDbu $y0] < $top} {
            dict incr counts "$name $layer"
        }
    }
}
set report [open $build/6_global.regions.txt w]
puts $report "overfull_gcells $markers"
dict for {name box} $regions {
    lassign $box left bottom right top
    puts $report [format "region %s x %.2f-%.2f y %.2f-%.2f um" $name [$block dbuToMicrons $left] [$block dbuToMicrons $right] \
        [$block dbuToMicrons $bottom] [$block dbuToMicrons $top]]
    # the router names no layer ("-") for a gcell that is short on several
    foreach layer {M2 M3 M4 M5 M6 M7 -} {
        set count [expr {[dict exists $counts "$name $layer"] ? [dict get $counts "$name $layer"] : 0}]
        puts $report "  [expr {$layer eq "-" ? "unnamed" : $layer}] overfull_gcells $count"
    }
}
close $report

# Detailed routing starts only from a global route without overflow, which global_route
# guarantees by stopping otherwise, and with setup and hold within 1% of the functional
# period: setup and hold of the functional mode, hold of the shift mode.
if {$setup_slack < -0.01 * $period || $hold_slack < -0.01 * $period} {
    error "global route: setup slack $setup_slack ps, hold slack $hold_slack ps, too far from the period for detailed routing"
}

# antennas on the global routes
check_antennas -report_file $build/6_global.antenna.rpt

# detailed route
# the repairs' legalisations may have moved a trunk load back towards its driver
puts "trunk loads within 1.0 um of their drivers before detailed routing: [join [space_trunk_pins 1.0 0] {; }]"
detailed_route -output_drc $build/6_route.drc.rpt -verbose 1

# A trunk net may leave the clock layers only to reach a pin, but the router also jogged
# between two M6 tracks on M5 beside a leaf buffer's pin. Such a net is routed again alone,
# still held to the clock layers, which in the run that showed it gave a route without the jog.
set detached [detached_trunk_stubs $trunk_nets M6]
puts "trunk nets with wire below the clock layers away from their pins: [llength $detached] $detached"
if {[llength $detached]} {
    global_route -start_incremental
    foreach name $detached {
        odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build/6_route.drc.rpt -verbose 1
    set detached [detached_trunk_stubs $trunk_nets M6]
    if {[llength $detached]} {
        error "trunk nets still with wire below the clock layers away from their pins: $detached"
    }
}
check_antennas -report_file $build/6_route.antenna.rpt

save_stage 6_route
