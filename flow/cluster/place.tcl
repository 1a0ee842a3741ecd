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

# The slices' muxes and output inverters lose their names in synthesis. Left free, those of
# the east engines gathered at the mouth of the mid-height channel (251 AO32 and 151 INV
# cells in 10 um of the strip), and detailed routing could not wire them there. Every such
# cell on a data net of one slice's flops alone joins that slice's fence.
set slice_owner [dict create]
dict for {engine members} $slices {
    foreach inst $members {
        dict set slice_owner [$inst getName] $engine
    }
}
set claims [dict create]
dict for {engine members} $slices {
    foreach inst $members {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] in {CLK SE SI}} continue
            if {[llength [$net getITerms]] > 4} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                set name [$cell getName]
                if {[dict exists $slice_owner $name] || [[$cell getMaster] isBlock] || [[$cell getMaster] getType] ne "CORE"} continue
                dict lappend claims $name $engine
            }
        }
    }
}
dict for {name owners} $claims {
    set owners [lsort -unique $owners]
    if {[llength $owners] == 1} {
        dict lappend slices $owners [$block findInst $name]
    }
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
set spans [dict create]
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
    dict set spans $engine [list $low $high]
}

# The fences nearest the mid-height channel hold the slices of the east engines, whose
# bundles turn into the channel there. Over their pins' span alone they were filled to 82%
# after hold repair, before their muxes joined them. Each gets 20 more rows on its side
# away from the channel, and the fence beyond it moves out by as much.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set growth [expr {20 * $row_dbu}]
foreach side {above below} {
    set ordered {}
    dict for {engine span} $spans {
        lassign $span low high
        if {($side eq "above") == ($low >= $middle)} {
            lappend ordered [list [expr {$side eq "above" ? $low - $middle : $middle - $high}] $engine]
        }
    }
    set nearest 1
    foreach entry [lsort -integer -index 0 $ordered] {
        set engine [lindex $entry 1]
        lassign [dict get $spans $engine] low high
        if {$side eq "above"} {
            set high [expr {$high + $growth}]
            if {!$nearest} {
                set low [expr {$low + $growth}]
            }
        } else {
            set low [expr {$low - $growth}]
            if {!$nearest} {
                set high [expr {$high - $growth}]
            }
        }
        dict set spans $engine [list $low $high]
        set nearest 0
    }
}

set fences {}
dict for {engine members} $slices {
    lassign [dict get $spans $engine] low high
    if {$low < [$core yMin] || $high > [$core yMax]} {
        error "the slice fence of engine $engine leaves the core"
    }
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

source flow/spares.tcl

# Timing-driven placement weights nets by slack, but keeps none of its repairs' buffers and
# sizes. Kept, its first repair added 32% of area in repeaters, made for an ideal clock and
# a placement still in progress: 14,236 rebuffer cells in release 1.2 and 14,313 on the
# sources of release 1.0. The clock stage's setup repair took 8,190 of them out of 1.0's
# layout, where two ends still missed after sizing, and none out of 1.2's, where sizing
# alone met every end. The repairs behind the tree (cts.tcl) buffer for the built clock.
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0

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
