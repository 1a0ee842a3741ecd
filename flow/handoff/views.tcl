source flow/common.tcl
load_stage 7_final
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
file mkdir $handoff $work

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# candidate tracks as {layer position from to source}, in the level's coordinates
# The level's reserved tracks are the obstructions that the yield rules put on them.
set reserved_layer [dict get {engine M6 cluster M7} $level]
set layer [$tech findLayer $reserved_layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set candidates {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {$horizontal} {
        lappend candidates [list $reserved_layer [expr {([$box yMin] + [$box yMax]) / 2}] [$die xMin] [$die xMax] $top]
    } else {
        lappend candidates [list $reserved_layer [expr {([$box xMin] + [$box xMax]) / 2}] [$die yMin] [$die yMax] $top]
    }
}
if {[llength $candidates] == 0} {
    error "no reserved $reserved_layer tracks in the database: the yield rules were not applied"
}

# The engine's open M6 tracks, from the engine's hand-off, are carried into each copy's
# place at the top. Only the top's metal can close them there.
set block_masters {}
set block_layers {}
if {$level eq "cluster"} {
    set engine_tracks [open $::env(ENGINE_TRACKS)]
    set engine_open {}
    while {[gets $engine_tracks line] >= 0} {
        if {[lindex $line 0] ne "track"} continue
        lassign $line - layer_name direction position from to state
        if {$state eq "open"} {
            lappend engine_open [list $layer_name $direction $position $from $to]
            lappend block_layers $layer_name
        }
    }
    close $engine_tracks
    if {[llength $engine_open] == 0} {
        error "$::env(ENGINE_TRACKS) lists no open track"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "vpu_engine"} continue
        lappend block_masters vpu_engine
        set transform [$inst getTransform]
        foreach track $engine_open {
            lassign $track layer_name direction position from to
            set position [expr {round($position * $dbu)}]
            set from [expr {round($from * $dbu)}]
            set to [expr {round($to * $dbu)}]
            if {$direction eq "horizontal"} {
                set rect [odb::Rect $from $position $to $position]
            } else {
                set rect [odb::Rect $position $from $position $to]
            }
            $transform apply $rect
            if {$direction eq "horizontal"} {
                lappend candidates [list $layer_name [$rect yMin] [$rect xMin] [$rect xMax] [$inst getName]]
            } else {
                lappend candidates [list $layer_name [$rect xMin] [$rect yMin] [$rect yMax] [$inst getName]]
            }
        }
    }
    set block_masters [lsort -unique $block_masters]
    set block_layers [lsort -unique $block_layers]
}

# keep-clear strip of a track: a wire of the least width and its spacing on either side
set survey_layers [lsort -unique [lmap candidate $candidates {lindex $candidate 0}]]
foreach layer_name $survey_layers {
    set layer [$tech findLayer $layer_name]
    dict set layer_horizontal $layer_name [expr {[$layer getDirection] eq "HORIZONTAL"}]
    dict set layer_reach $layer_name [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

# metal of the level itself on the surveyed layers: wires, supply shapes, vias, ports and
# the cells' shapes (hardened blocks excepted on the layers whose tracks come from their
# hand-off)
set shapes [dict create]
foreach layer_name $survey_layers {
    dict set shapes $layer_name {}
}
proc add_shape {layer_name x_min y_min x_max y_max owner} {
    if {[dict exists $::shapes $layer_name]} {
        dict lappend ::shapes $layer_name [list $x_min $y_min $x_max $y_max $owner]
    }
}
proc via_boxes {via} {
    if {![dict exists $::via_boxes $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set via_layer [$box getTechLayer]
            if {$via_layer eq "NULL" || ![dict exists $::shapes [$via_layer getName]]} continue
            lappend boxes [list [$via_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set bbox [$via getBBox]
        dict set ::via_boxes $via [list [$bbox xMin] [$bbox yMin] $boxes]
    }
    return [dict get $::via_boxes $via]
}
set via_boxes [dict create]

set shape [odb::dbShape]
foreach net [$block getNets] {
    set owner "net [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [via_boxes $via] x_offset y_offset boxes
                set x [expr {[$shape xMin] - $x_offset}]
                set y [expr {[$shape yMin] - $y_offset}]
                foreach box $boxes {
                    lassign $box layer_name x_min y_min x_max y_max
                    add_shape $layer_name [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}] $owner
                }
            } else {
                add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [lindex [via_boxes $via] 2] {
                    lassign $via_box layer_name x_min y_min x_max y_max
                    add_shape $layer_name [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}] $owner
                }
            } else {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "port [$term getName]"
        }
    }
}
set master_boxes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_boxes $master_name]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        dict set master_boxes $master_name [lmap box $boxes {
            set box_layer [$box getTechLayer]
            if {$box_layer eq "NULL" || ![dict exists $shapes [$box_layer getName]]} continue
            if {$master_name in $block_masters && [$box_layer getName] in $block_layers} continue
            list [$box_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
    set boxes [dict get $master_boxes $master_name]
    if {![llength $boxes]} continue
    set transform [$inst getTransform]
    foreach box $boxes {
        lassign $box layer_name x_min y_min x_max y_max
        set rect [odb::Rect $x_min $y_min $x_max $y_max]
        $transform apply $rect
        add_shape $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "instance [$inst getName]"
    }
}

foreach layer_name $survey_layers {
    puts "$layer_name: [llength [dict get $shapes $layer_name]] shapes of the level"
}

# A track is closed where any of that metal comes nearer than the spacing to a wire on it
# anywhere along its span.
set positions [dict create]
set index 0
foreach candidate $candidates {
    lassign $candidate layer_name position
    dict lappend positions $layer_name $position
    dict lappend at_position $layer_name,$position $index
    incr index
}
set blockers [dict create]
foreach layer_name $survey_layers {
    set sorted [lsort -integer -unique [dict get $positions $layer_name]]
    set horizontal [dict get $layer_horizontal $layer_name]
    set reach [dict get $layer_reach $layer_name]
    foreach item [dict get $shapes $layer_name] {
        lassign $item x_min y_min x_max y_max owner
        if {$horizontal} {
            lassign [list $y_min $y_max $x_min $x_max] across_min across_max along_min along_max
        } else {
            lassign [list $x_min $x_max $y_min $y_max] across_min across_max along_min along_max
        }
        set first [expr {[lsearch -integer -sorted -bisect $sorted [expr {$across_min - $reach}]] + 1}]
        for {set slot $first} {$slot < [llength $sorted]} {incr slot} {
            set position [lindex $sorted $slot]
            if {$position >= $across_max + $reach} break
            if {$position <= $across_min - $reach} continue
            foreach candidate_index [dict get $at_position $layer_name,$position] {
                lassign [lindex $candidates $candidate_index] - - from to
                if {$along_max > $from && $along_min < $to && ![dict exists $blockers $candidate_index]} {
                    dict set blockers $candidate_index "$owner ($layer_name [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max])"
                }
            }
        }
    }
}

# track list: the level's reserved tracks, then those of its blocks
set tracks [open $handoff/$top.tracks w]
puts $tracks "# reserved tracks of $top from $build/7_final.odb, written by flow/handoff/views.tcl"
foreach layer_name $survey_layers {
    set layer [$tech findLayer $layer_name]
    puts $tracks [list layer $layer_name [string tolower [$layer getDirection]] width [microns [$layer getWidth]] spacing [microns [$layer getSpacing]]]
}
set index 0
set closed_own 0
foreach candidate $candidates {
    lassign $candidate layer_name position from to source
    set direction [expr {[dict get $layer_horizontal $layer_name] ? "horizontal" : "vertical"}]
    if {[dict exists $blockers $index]} {
        puts $tracks [list track $layer_name $direction [microns $position] [microns $from] [microns $to] closed $source [dict get $blockers $index]]
        if {$source eq $top} {
            incr closed_own
        }
    } else {
        puts $tracks [list track $layer_name $direction [microns $position] [microns $from] [microns $to] open $source]
    }
    incr index
}
close $tracks
puts "reserved tracks: [llength $candidates] surveyed, [dict size $blockers] closed by the level's own metal, $closed_own of them its own reserved tracks"
if {$closed_own > 0} {
    error "$closed_own of the level's own reserved tracks carry its metal, see $handoff/$top.tracks"
}

write_abstract_lef -bloat_occupied_layers $work/$top.bloated.lef

# netlist without fillers and taps
set physical_cells [list $tap_cell]
foreach flavour $::env(VT_FLAVOURS) {
    lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_cells $handoff/$top.v
