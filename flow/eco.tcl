source flow/$::env(LEVEL)/backend.tcl
load_stage 6_route
# the top's layout hooks, as in its other back-end stages (its hold repair takes their options)
if {[info procs source_layout_hooks] ne ""} {
    source_layout_hooks
}
timing_setup_propagated
# the top's repairs time its input ports' registers for flat timing (cluster/backend.tcl)
proc time_level_repairs {} {
    if {[info procs time_port_registers_for_flat_hold] ne ""} {
        time_port_registers_for_flat_hold
    }
}
time_level_repairs

# padding and clock layers for the cells and nets of a repair
set ::env(YIELD_RULES_REPORT) $build/6_eco.yield_rules.rpt
apply_yield_rules

# Repairs on the routed database, judged on extracted parasitics at both corners. A database
# with nothing to repair is saved as it is, so a clean layout passes this stage unchanged.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]

proc extract_eco_parasitics {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/6_eco.spef
}

proc read_eco_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/6_eco.spef
    }
}

proc worst_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# markers in a router's report
proc router_markers {path} {
    set count 0
    set report [open $path]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# The session times one mode at a time: the functional mode is judged and repaired first,
# then the shift mode, whose constraints replace the functional ones.
extract_eco_parasitics
read_eco_parasitics
lassign [worst_slacks] func_setup func_hold
set markers [router_markers $build/6_route.drc.rpt]
set report [open $build/6_eco.txt w]
puts $report "before func_setup_ps $func_setup func_hold_ps $func_hold router_markers $markers"
if {$markers > 0} {
    close $report
    error "the routed database has $markers router markers, which no timing repair mends"
}

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_routing_layers -signal $signal_layers
set started 0
proc start_repair {} {
    if {!$::started} {
        global_route -start_incremental
        set ::started 1
    }
}

# the top's hold repair may use delay cells (repair_hold in its back-end script)
proc repair_eco_hold {margin} {
    if {[info procs repair_hold] ne ""} {
        repair_hold $margin
    } else {
        repair_timing -hold -hold_margin $margin
    }
}

# Slew on the extracted parasitics, where a level asks for it. The case analysis holds the
# scan enable and test mode trees constant, so the repairs before never saw their slew,
# which the sign-off still judges: at the top they reached 0.36 ns at SS once routed. They
# are repaired here with the two ports free, and held again for the timing repairs.
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
    start_repair
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$func_hold < $hold_margin} {
    start_repair
    repair_eco_hold $hold_margin
}
if {$func_setup < $setup_margin} {
    start_repair
    repair_timing -setup -setup_margin $setup_margin
}

time_shift_mode
time_level_repairs
read_eco_parasitics
lassign [worst_slacks] shift_setup shift_hold
puts $report "before shift_setup_ps $shift_setup shift_hold_ps $shift_hold"
if {$shift_hold < $hold_margin} {
    start_repair
    repair_eco_hold $hold_margin
}
if {$shift_setup < $setup_margin} {
    start_repair
    repair_timing -setup -setup_margin $setup_margin
}

if {!$started} {
    puts $report "nothing to repair"
    close $report
    save_stage 6_eco
    exit
}

# Legalize with the old cells locked, so that only new and resized cells move, then reroute
# the nets whose pins were added or moved. Only placed cells are locked and released, because
# releasing every cell left the macros, taps and spare cells unfixed in the final database.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "cells added: [expr {[llength [$block getInsts]] - [dict size $placed]}], nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build/6_eco.drc.rpt -verbose 1
set markers [router_markers $build/6_eco.drc.rpt]

# the shift mode after the round; the functional mode is judged again at the finish
extract_eco_parasitics
read_eco_parasitics
lassign [worst_slacks] shift_setup shift_hold
puts $report "after shift_setup_ps $shift_setup shift_hold_ps $shift_hold router_markers $markers"
close $report
if {$markers > 0} {
    error "the ECO's detailed route left $markers router markers"
}
save_stage 6_eco
