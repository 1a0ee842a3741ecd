source flow/common.tcl
source eco/common.tcl
set round $::env(ECO_ROUND)
read_def $build/6_round$round.def
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set ::env(YIELD_RULES_REPORT) $build/6_round$round.route.yield_rules.rpt
apply_yield_rules

# nets to route
set routed [dict create]
foreach name [read_lines $build/6_round$round.nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
        error "$name still has a wire"
    }
    dict set routed $name $net
}

# An incremental route also rewrites wires of neighbours (seen on the engine), so every
# other net is held: its shapes become special wires, which the routers leave in place.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed [$net getName]]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held, nets to route: [dict size $routed]"

global_route -verbose
detailed_route -output_drc $build/6_round$round.route.drc.rpt -verbose 1

set markers [router_markers $build/6_round$round.route.drc.rpt]
if {$markers > 0} {
    error "the route of the touched nets left $markers router markers"
}

set routes [open $build/6_round$round.routes w]
foreach net [dict values $routed] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "[$net getName] was not routed"
    }
    puts $routes [list [$net getName] [wire_items $wire]]
}
close $routes
