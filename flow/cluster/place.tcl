source flow/common.tcl
source flow/scan_stitch.tcl
load_stage 3_scan
timing_setup
set_routing_layers -signal $signal_layers
apply_yield_rules

# port strip
# Each engine's issue and result slices are fenced in the port strip beside their pins, from
# the west edge to the west engines and over the pins' span. Left free, the engines' pins pull
# them into the channels, away from the ports, and a fence of the whole strip spreads them
# over its height.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_engine"} {
        set strip_east [expr {min($strip_east, [[$inst getBBox] xMin] - [$block micronsToDbu $macro_halo])}]
    }
}
set slices [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_pin\\?\[(\d+)\\?\]\.u_(issue|result)_slice\.} [$inst getName] -> engine]} {
        dict lappend slices $engine $inst
    }
}
if {[dict size $slices] != 4} {
    error "expected the issue and result slices of 4 engines, found [dict size $slices]"
}

# the packed buses hold engine e in slice e
set bus_bits [dict create]
foreach port [$block getBTerms] {
    if {[regexp {^((issue|result)_\w+)\[(\d+)\]$} [$port getName] -> bus]} {
        dict incr bus_bits $bus
    }
}
set engine_pins [dict create]
foreach port [$block getBTerms] {
    if {[regexp {^((issue|result)_\w+)\[(\d+)\]$} [$port getName] -> bus kind bit]} {
        dict lappend engine_pins [expr {$bit / ([dict get $bus_bits $bus] / 4)}] {*}[$port getBPins]
    }
}

set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set fences {}
dict for {engine members} $slices {
    set low [$core yMax]
    set high [$core yMin]
    foreach pin [dict get $engine_pins $engine] {
        set low [expr {min($low, [[$pin getBBox] yMin])}]
        set high [expr {max($high, [[$pin getBBox] yMax])}]
    }
    if {$low >= $high} {
        error "the slices of engine $engine reach no pin"
    }
    set low [expr {max([$core yMin], [$core yMin] + ($low - [$core yMin]) / $row_dbu * $row_dbu)}]
    set high [expr {min([$core yMax], [$core yMin] + ($high - [$core yMin] + $row_dbu - 1) / $row_dbu * $row_dbu)}]
    foreach other $fences {
        if {$low < [lindex $other 1] && [lindex $other 0] < $high} {
            error "the slice fence of engine $engine overlaps another"
        }
    }
    lappend fences [list $low $high]
    set region [odb::dbRegion_create $block port_slices_$engine]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] $low $strip_east $high
    set group [odb::dbGroup_create $region port_slices_$engine]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "engine %s slices: %d cells fenced in x %.2f-%.2f, y %.2f-%.2f um" $engine [llength $members] \
        [$block dbuToMicrons [$core xMin]] [$block dbuToMicrons $strip_east] [$block dbuToMicrons $low] [$block dbuToMicrons $high]]
}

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
