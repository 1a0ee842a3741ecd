source flow/engine/backend.tcl
source eco/common.tcl
set round $::env(ECO_ROUND)
set name 6_round$round
read_db $build/$name.odb
timing_setup_propagated
set ::env(YIELD_RULES_REPORT) $build/$name.yield_rules.rpt
apply_yield_rules
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set summary [open $build/6_eco.txt a]

# routes of the held-net session
foreach line [read_lines $build/$name.routes] {
    lassign $line net_name items
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "routes of $name: no net $net_name"
    }
    write_wire $net $items
}

# nets routed in this round and the rounds before
set rerouted [dict create]
for {set earlier 1} {$earlier <= $round} {incr earlier} {
    foreach net_name [read_lines $build/6_round$earlier.nets] {
        dict set rerouted $net_name 1
    }
}

# wiring against the start: every net outside the rerouted ones keeps its wire item for item
set start_wires [dict create]
foreach line [read_lines $build/6_start.wires] {
    dict set start_wires {*}$line
}
set changed {}
set others {}
set clocks {}
set layers [dict create]
foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    set items [expr {$wire eq "NULL" ? {} : [wire_items $wire]}]
    if {[dict exists $start_wires $net_name] && [dict get $start_wires $net_name] eq $items} {
        dict unset start_wires $net_name
        continue
    }
    dict unset start_wires $net_name
    lappend changed $net_name
    if {![dict exists $rerouted $net_name]} {
        lappend others $net_name
    }
    if {[$net getSigType] eq "CLOCK"} {
        lappend clocks $net_name
    }
    foreach item $items {
        switch [lindex $item 0] {
            PATH - JUNCTION - SHORT - VWIRE {dict incr layers [lindex $item 1]}
            TECH_VIA {dict incr layers [lindex $item 1]}
        }
    }
}
foreach net_name [dict keys $start_wires] {
    lappend changed $net_name
    if {![dict exists $rerouted $net_name]} {
        lappend others $net_name
    }
}
set listing [open $build/$name.changed_nets.txt w]
puts $listing [join [lsort $changed] \n]
close $listing
set named [expr {[llength $changed] <= 20 ? " ([join [lsort $changed] { }])" : ""}]
puts $summary "round $round: nets with changed wiring [llength $changed]$named, other nets [llength $others], clock nets [llength $clocks]"
puts $summary "round $round: wire and via count by layer on the changed nets: $layers"
if {[llength $others] > 0} {
    close $summary
    error "[llength $others] nets outside the ECO changed their wiring: [lrange $others 0 19]"
}
if {[llength $clocks] > 0} {
    close $summary
    error "the ECO changed the wiring of clock nets: [lrange $clocks 0 19]"
}

# The signal layers end at M6, the top's alone above it.
set top_layer [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
dict for {layer_name count} $layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        set layer [[$tech findVia $layer_name] getTopLayer]
    }
    if {[$layer getRoutingLevel] > $top_layer} {
        close $summary
        error "a changed net is routed on $layer_name, above $signal_layers"
    }
}

# placement against the start
set start_cells [dict create]
foreach line [read_lines $build/6_start.cells] {
    dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $start_cells $inst_name]} {
        lappend added $inst_name
        continue
    }
    lassign [dict get $start_cells $inst_name] master x y orient
    dict unset start_cells $inst_name
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $inst_name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst_name
    }
}
set removed [dict keys $start_cells]
puts $summary "round $round: cells added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized]"
foreach inst_name $resized {
    foreach term [[$block findInst $inst_name] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            close $summary
            error "the ECO resized $inst_name of the clock tree"
        }
    }
}

# design rules around the rerouted nets, with every other wire in place
set xs {}
set ys {}
dict for {net_name -} $rerouted {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set box [[$net getWire] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
drt::check_drc -box $area -output_file $build/$name.drc.rpt
set markers [router_markers $build/$name.drc.rpt]
puts $summary "round $round: router markers [router_markers $build/$name.route.drc.rpt] in the route,\
    $markers within ([join [lmap value $area {$block dbuToMicrons $value}] { }]) um with every wire"
if {$markers > 0} {
    close $summary
    error "$markers router markers around the rerouted nets"
}

# timing on extracted parasitics, the functional mode first, then the shift mode
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
proc read_round_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/$::name.spef
    }
}
set placed [dict create]
set pins [dict create]
set wired [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    if {[$net getWire] ne "NULL"} {
        dict set wired [$net getName] 1
    }
}
set repaired 0
proc repair_mode {mode} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $::summary [format "round %d %s setup_ps %.2f hold_ps %.2f" $::round $mode $setup $hold]
    if {$hold >= $::hold_margin && $setup >= $::setup_margin} {
        return
    }
    if {!$::repaired} {
        global_route -start_incremental
        set ::repaired 1
    }
    if {$hold < $::hold_margin} {
        repair_timing -hold -hold_margin $::hold_margin
    }
    if {$setup < $::setup_margin} {
        repair_timing -setup -setup_margin $::setup_margin
    }
}
set eco_nets [read_lines $build/6_round1.nets]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$name.spef
read_round_parasitics
report_corner_slacks $name
puts $summary [join [net_slacks "round $round func" $eco_nets] \n]
repair_mode func
time_shift_mode
read_round_parasitics
report_corner_slacks $name shift
puts $summary [join [net_slacks "round $round shift" $eco_nets] \n]
repair_mode shift

if {!$repaired} {
    set marks [open $build/6_eco.marks w]
    foreach line [lrange [read_lines $build/changes.txt] 2 end] {
        dict set marked_cells [lindex $line 0] 1
    }
    foreach inst_name [concat $added $moved $resized] {
        dict set marked_cells [string map {\\ ""} $inst_name] 1
    }
    foreach inst_name [dict keys $marked_cells] {
        puts $marks "cell $inst_name"
    }
    foreach net_name [lsort [dict keys $rerouted]] {
        puts $marks "net [string map {\\ ""} $net_name]"
    }
    close $marks
    puts $summary "after: cells added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized], nets rerouted [llength $changed], other nets changed [llength $others], router markers $markers"
    close $summary
    save_stage 6_eco
    exit
}

# Repairs are legalized with the old cells locked, so that only new and resized cells move.
# The nets whose pins were added, removed or moved lose their wires and go to the next round,
# and so do those whose wires the repair removed, which it does also to nets that it changed
# and restored.
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set touched [dict create]
foreach net [$block getNets] {
    set net_name [$net getName]
    set now [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    if {![dict exists $pins $net_name] || [dict get $pins $net_name] ne $now} {
        dict set touched $net_name $net
    }
    if {[dict exists $wired $net_name] && [$net getWire] eq "NULL"} {
        dict set touched $net_name $net
    }
}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $placed $inst_name] && [dict get $placed $inst_name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
set next [expr {$round + 1}]
set nets [open $build/6_round$next.nets w]
dict for {net_name net} $touched {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $nets $net_name
    }
}
close $nets
global_route -end_incremental
puts $summary "round $round: repaired, cells added [expr {[llength [$block getInsts]] - [dict size $placed]}], nets for round $next: [dict size $touched]"
close $summary
save_stage 6_round$next
