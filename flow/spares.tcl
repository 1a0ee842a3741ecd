set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Every placed cell must lie within reach of a group centre. A square grid of pitch p leaves
# at most p / sqrt(2) to the nearest centre, so the pitch is the reach times sqrt(2) at most.
set spare_reach [dict get {engine 15.0 cluster 35.0} $level]
set spare_area_limit 0.02

# group contents, left to right on one row: kind, master, inputs and the tie that holds them
# The AOI22, OAI22 and the flop are padded by the yield rules, so each keeps one free site
# on either side, and none of them ends the group, so that the neighbours are spares too.
set spare_cells {
    tiehi TIEHIx1_ASAP7_75t_R {}
    nand2 NAND2x1_ASAP7_75t_R {A high B high}
    aoi22 AOI22x1_ASAP7_75t_R {A1 high A2 high B1 high B2 high}
    nand2 NAND2x1_ASAP7_75t_R {A high B high}
    inv INVx1_ASAP7_75t_R {A high}
    flop SDFHx1_ASAP7_75t_R {D low}
    inv INVx1_ASAP7_75t_R {A high}
    nor2 NOR2x1_ASAP7_75t_R {A low B low}
    oai22 OAI22x1_ASAP7_75t_R {A1 low A2 low B1 low B2 low}
    nor2 NOR2x1_ASAP7_75t_R {A low B low}
    buf BUFx2_ASAP7_75t_R {A low}
    xor2 XOR2x2_ASAP7_75t_R {A low B low}
    tielo TIELOx1_ASAP7_75t_R {}
}
set padded_kinds {aoi22 oai22 flop}

set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set group_sites 0
set group_area 0
set previous_padded 0
foreach {kind master_name inputs} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set padded [expr {$kind in $padded_kinds}]
    if {$padded || $previous_padded} {
        incr group_sites
    }
    incr group_sites [expr {[$master getWidth] / $site_dbu}]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set previous_padded $padded
}
set group_width [expr {$group_sites * $site_dbu}]

# obstacles: fixed cells, macros with their halo, placement blockages
set halo_dbu [$block micronsToDbu $macro_halo]
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo_dbu : 0}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free spans of each row, as {y orient origin {x_min x_max ...}}
set row_spans {}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [llength $row_spans]
    lappend row_spans [list [$box yMin] [$row getOrient] [$box xMin] [list [$box xMin] [$box xMax]]]
}

proc cut_span {row_index x_min x_max} {
    lassign [lindex $::row_spans $row_index] y orient origin spans
    set kept {}
    foreach {low high} $spans {
        if {$x_max <= $low || $x_min >= $high} {
            lappend kept $low $high
            continue
        }
        if {$x_min > $low} {
            lappend kept $low $x_min
        }
        if {$x_max < $high} {
            lappend kept $x_max $high
        }
    }
    lset ::row_spans $row_index [list $y $orient $origin $kept]
}

proc block_area {x_min y_min x_max y_max} {
    dict for {y indices} $::rows_at {
        if {$y + $::row_dbu <= $y_min || $y >= $y_max} continue
        foreach index $indices {
            cut_span $index $x_min $x_max
        }
    }
}

foreach box $obstacles {
    block_area {*}$box
}

# legal left edge on a row nearest to a point, as {distance row_index x}
proc nearest_slot {x y} {
    set best {}
    set index -1
    foreach entry $::row_spans {
        incr index
        lassign $entry row_y orient origin spans
        set dy [expr {abs($row_y + $::row_dbu / 2.0 - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        foreach {low high} $spans {
            set low [expr {$origin + (($low - $origin + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
            set high [expr {$origin + (($high - $origin) / $::site_dbu) * $::site_dbu}]
            if {$high - $low < $::group_width} continue
            set left [expr {$origin + round(($x - $::group_width / 2.0 - $origin) / $::site_dbu) * $::site_dbu}]
            set left [expr {min(max($left, $low), $high - $::group_width)}]
            set distance [expr {hypot($left + $::group_width / 2.0 - $x, $dy)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $index $left]
            }
        }
    }
    return $best
}

# grid
set reach_dbu [$block micronsToDbu $spare_reach]
set pitch_limit [expr {$reach_dbu * sqrt(2)}]
set columns [expr {int(ceil([$core dx] / $pitch_limit))}]
set grid_rows [expr {int(ceil([$core dy] / $pitch_limit))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
puts [format "spares: %d x %d grid, pitch %.2f x %.2f um, reach %.1f um" $columns $grid_rows \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $spare_reach]

# slots as {row_index left centre_x centre_y target_x target_y origin}
set slots {}
set moved 0
set dropped 0
set report_lines {}
proc take_slot {slot x y origin} {
    lassign $slot distance row_index left
    set row_y [lindex $::row_spans $row_index 0]
    cut_span $row_index $left [expr {$left + $::group_width}]
    lappend ::slots [list $row_index $left [expr {$left + $::group_width / 2.0}] [expr {$row_y + $::row_dbu / 2.0}] $x $y $origin]
}

# A point on a macro or blockage moves to the nearest free row span, and is dropped when
# that lies beyond the reach, where no cell can need it.
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        set slot [nearest_slot $x $y]
        if {![llength $slot] || [lindex $slot 0] > $reach_dbu} {
            incr dropped
            lappend report_lines [format "dropped grid point %.2f %.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
            continue
        }
        if {[lindex $slot 0] > $group_width} {
            incr moved
        }
        take_slot $slot $x $y grid
    }
}

# row sites, every 18 sites and at each row end, with the distance to the nearest centre
set step [expr {18 * $site_dbu}]
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set sample_y [expr {[$box yMin] + $row_dbu / 2.0}]
    for {set sample_x [$box xMin]} {$sample_x < [$box xMax]} {incr sample_x $step} {
        lappend samples $sample_x $sample_y
    }
    lappend samples [$box xMax] $sample_y
}
set nearest [lrepeat [expr {[llength $samples] / 2}] Inf]
proc cover {centre_x centre_y} {
    set index 0
    foreach {x y} $::samples {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < [lindex $::nearest $index]} {
            lset ::nearest $index $distance
        }
        incr index
    }
}
proc farthest_sample {} {
    set farthest -1.0
    set at 0
    set index 0
    foreach distance $::nearest {
        if {$distance > $farthest} {
            set farthest $distance
            set at $index
        }
        incr index
    }
    return [list $farthest [lindex $::samples [expr {2 * $at}]] [lindex $::samples [expr {2 * $at + 1}]]]
}
foreach slot $slots {
    cover [lindex $slot 2] [lindex $slot 3]
}

# The macros push some points far enough to leave holes in the cover. Each hole gets a
# group of its own at its farthest row site, for as long as the area limit allows. The
# target is half a sample step inside the reach, because the samples may miss the worst site.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getName] ne $tap_cell} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set target [expr {$reach_dbu - $step / 2.0}]
set added 0
set binding ""
while {1} {
    lassign [farthest_sample] farthest x y
    if {$farthest <= $target} break
    if {([llength $slots] + 1) * $group_area > $spare_area_limit * $cell_area} {
        set binding area
        break
    }
    set slot [nearest_slot $x $y]
    if {![llength $slot] || [lindex $slot 0] >= $farthest} {
        set binding reach
        break
    }
    take_slot $slot $x $y hole
    cover [lindex $slots end 2] [lindex $slots end 3]
    incr added
}
lassign [farthest_sample] farthest farthest_x farthest_y

proc add_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: the clk or scan_en port has no net"
}
if {![llength $slots]} {
    error "spares: no group could be placed"
}

# groups
set index 0
foreach slot $slots {
    lassign $slot row_index left centre_x centre_y target_x target_y origin
    lassign [lindex $row_spans $row_index] row_y orient
    set name [format spare_g%02d $index]
    incr index
    set high [odb::dbNet_create $block ${name}_high]
    set low [odb::dbNet_create $block ${name}_low]
    set counts [dict create]
    set position $left
    set previous_padded 0
    foreach {kind master_name inputs} $spare_cells {
        set master [$db findMaster $master_name]
        set padded [expr {$kind in $padded_kinds}]
        if {$padded || $previous_padded} {
            incr position $site_dbu
        }
        set previous_padded $padded
        if {$kind in {tiehi tielo}} {
            set inst_name ${name}_$kind
        } else {
            set inst_name ${name}_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict incr counts $kind
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $position $row_y
        $inst setPlacementStatus FIRM
        incr position [$master getWidth]

        switch $kind {
            tiehi { add_pin $inst H $high }
            tielo { add_pin $inst L $low }
            flop {
                add_pin $inst CLK $clock_net
                add_pin $inst SE $scan_enable
            }
        }
        foreach {pin tie} $inputs {
            add_pin $inst $pin [set $tie]
        }
    }
    lappend report_lines [format "%s %s centre %.3f %.3f target %.2f %.2f shift %.2f" $name $origin \
        [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] \
        [expr {hypot($centre_x - $target_x, $centre_y - $target_y) / $dbu}]]
}
global_connect

# The gates and their tie nets are kept from every repair. The flop stays free, because
# the tree builder stops on a dont_touch sink (ODB-0370).
set kept {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets spare_g*]

# area against the level's standard cells, and the utilization with spares
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set all_area [expr {$all_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_area [expr {[llength $slots] * $group_area}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

lappend report_lines \
    "level $level" \
    [format "grid %d x %d pitch_um %.3f %.3f reach_um %.1f" $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $spare_reach] \
    "groups [llength $slots] grid [expr {[llength $slots] - $added}] moved $moved dropped $dropped added $added" \
    "cells_per_group [expr {[llength $spare_cells] / 3}] cells [expr {[llength $slots] * [llength $spare_cells] / 3}]" \
    [format "group_width_um %.3f group_area_um2 %.4f" [expr {double($group_width) / $dbu}] $group_area] \
    [format "spare_area_um2 %.3f cell_area_um2 %.3f share %.2f%% limit %.1f%%" $spare_area $cell_area \
        [expr {100 * $spare_area / $cell_area}] [expr {100 * $spare_area_limit}]] \
    [format "farthest_row_site_um %.2f at %.2f %.2f" [expr {$farthest / $dbu}] \
        [expr {$farthest_x / $dbu}] [expr {$farthest_y / $dbu}]] \
    [format "utilization_without_spares %.2f%% with_spares %.2f%%" \
        [expr {100 * ($all_area - $spare_area) / $core_area}] [expr {100 * $all_area / $core_area}]]
if {$binding ne ""} {
    lappend report_lines "binding $binding"
}
set report [open $build/spares.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join [lrange $report_lines [expr {[llength $slots] + $dropped}] end] \n]

# A hole left open is reported here and judged by the spare check.
switch $binding {
    area { puts "spares: the area limit binds, a row site lies [format %.2f [expr {$farthest / $dbu}]] um from the nearest centre" }
    reach { puts "spares: the reach binds, no free row near the site [format %.2f [expr {$farthest / $dbu}]] um from the nearest centre" }
}
