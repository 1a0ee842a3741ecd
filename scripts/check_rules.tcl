set level $::env(LEVEL)
if {$level ni {engine cluster}} {
    error "check_rules: LEVEL must be engine or cluster, not '$level'"
}
set top [dict get {engine vpu_engine cluster vpu_cluster} $level]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "R L"}]
set def_path [expr {[info exists ::env(RULES_DEF)] ? $::env(RULES_DEF) : "build/$level/final.def"}]
set rules_report [expr {[info exists ::env(RULES_REPORT)] ? $::env(RULES_REPORT) : "build/$level/6_route.yield_rules.rpt"}]
set sdc_files [expr {[info exists ::env(RULES_SDC)] ? $::env(RULES_SDC) : "constraints/$top.func.sdc constraints/$top.shift.sdc"}]
set listing [expr {[info exists ::env(RULES_LISTING)] ? $::env(RULES_LISTING) : ""}]

# rules of the level
set clock_layers [dict get {engine {M5 M6} cluster {M6 M7}} $level]
set reserved_layer [dict get {engine M6 cluster M7} $level]
set reserved_first 3
set reserved_step 4
# A clock wire below the clock layers may only reach a pin, and no further than this.
set stub_limit_um 0.5

set passed 0
set failed 0
proc result {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}
proc finish {} {
    puts "check_rules $::level: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}
set listing_lines {}
proc list_item {text} {
    lappend ::listing_lines $text
}

# inputs
foreach path [concat $def_path $rules_report $sdc_files] {
    if {![file readable $path]} {
        result 0 inputs "$path can't be read"
    }
}
if {$failed} {
    finish
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    set macro_lefs $::env(MACRO_LEFS)
} elseif {$level eq "engine"} {
    set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
} else {
    set macro_lefs [list $platform/lef/fakeram_256x64.lef build/engine/views/vpu_engine.lef]
}
foreach lef $macro_lefs {
    read_lef $lef
}
if {[catch {read_def $def_path} message]} {
    result 0 inputs "$def_path: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    result 0 inputs "$def_path does not hold $top"
    finish
}
set tech [[ord::get_db] getTech]
proc um {value} { format %.3f [$::block dbuToMicrons $value] }
proc level_of {name} { [$::tech findLayer $name] getRoutingLevel }
set clock_bottom [level_of [lindex $clock_layers 0]]
set clock_top [level_of [lindex $clock_layers end]]
set stub_limit [$block micronsToDbu $stub_limit_um]

# boxes of a via placed at x y, as {layer_level x0 y0 x1 y1}, metal layers only
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getRoutingLevel] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Shapes of a net's routing: {kind level x0 y0 x1 y1 via_bottom via_top}. A via gives one
# entry for each metal box, all carrying the via's own bottom and top level.
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                set boxes [via_boxes $via $x $y]
                set levels [lsort -integer [lsort -unique [lmap box $boxes {lindex $box 0}]]]
                foreach box $boxes {
                    lappend shapes [list via {*}$box [lindex $levels 0] [lindex $levels end]]
                }
            } else {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$shape xMax] <= [$shape xMin] && [$shape yMax] <= [$shape yMin]} continue
                set level [$layer getRoutingLevel]
                lappend shapes [list wire $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $level $level]
            }
        }
    }
    return $shapes
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# (a) clock nets above the leaf level
# The clock nets are traced from the clock ports of the constraints through buffers,
# inverters and clock gates. A net is at the leaf level when it reaches a clock pin of a
# register or a macro; every other clock net is above it.
set clock_ports {}
foreach path $sdc_files {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([A-Za-z_0-9]+)\}?\s*\]} $line -> port]} {
            lappend clock_ports $port
        }
    }
    close $file
}
set clock_ports [lsort -unique $clock_ports]
proc tree_cell {master} { regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName] }
proc register_cell {master} { regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName] }

set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 clock_trace "clock port $port of the constraints is not in $def_path"
        continue
    }
    lappend queue [$bterm getNet]
}
set clock_nets [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    set leaf_loads 0
    set other_loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [register_cell $master]} {
            incr leaf_loads
        } elseif {[tree_cell $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            incr tree_loads
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            incr other_loads
        }
    }
    dict set clock_nets [$net getName] [list $net $leaf_loads $tree_loads $other_loads]
}

set trunks {}
set leaf_nets 0
set typed_clock 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr typed_clock
    }
}
dict for {name entry} $clock_nets {
    lassign $entry net leaf_loads
    if {$leaf_loads > 0} {
        incr leaf_nets
    } else {
        lappend trunks $net
    }
}

set stub_count 0
set stub_total 0
set stub_longest 0
set bad_nets {}
set unrouted {}
set trunk_wire 0
foreach net $trunks {
    set name [$net getName]
    set shapes [net_shapes $net]
    if {![llength $shapes]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # wire below the clock layers, and any above them
    set low {}
    set above 0
    foreach shape $shapes {
        lassign $shape kind shape_level x0 y0 x1 y1 bottom
        if {$kind eq "wire"} {
            set length [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
            if {$shape_level < $clock_bottom} {
                lappend low [list $shape_level [list $x0 $y0 $x1 $y1] $length]
            } elseif {$shape_level > $clock_top} {
                incr above $length
            } else {
                incr trunk_wire $length
            }
        } elseif {$bottom < $clock_bottom && $shape_level < $clock_bottom} {
            lappend low [list $shape_level [list $x0 $y0 $x1 $y1] 0]
        }
    }
    if {$above > 0} {
        lappend bad_nets "$name [um $above] um above [lindex $clock_layers end]"
        list_item "above $name [um $above]"
    }

    # Each group of touching low shapes, on one layer or joined by a via box, is a stub. A
    # stub is allowed only where it touches a pin of the net and is short.
    set count [llength $low]
    set group {}
    for {set i 0} {$i < $count} {incr i} {
        lappend group $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $low $i] level_i box_i
            lassign [lindex $low $j] level_j box_j
            if {abs($level_i - $level_j) <= 1 && [overlaps $box_i $box_j]} {
                set from [lindex $group $j]
                set to [lindex $group $i]
                if {$from != $to} {
                    set group [lmap value $group {expr {$value == $from ? $to : $value}}]
                }
            }
        }
    }
    foreach id [lsort -unique -integer $group] {
        set length 0
        set at_pin 0
        foreach index [lsearch -all -integer $group $id] {
            lassign [lindex $low $index] shape_level box piece
            incr length $piece
            foreach pin $pins {
                if {[overlaps $box $pin]} {
                    set at_pin 1
                }
            }
        }
        incr stub_count
        incr stub_total $length
        set stub_longest [expr {max($stub_longest, $length)}]
        if {!$at_pin} {
            lappend bad_nets "$name [um $length] um away from its pins"
            list_item "detached $name [um $length]"
        } elseif {$length > $stub_limit} {
            lappend bad_nets "$name stub of [um $length] um"
            list_item "long_stub $name [um $length]"
        }
    }
}
if {![llength $clock_ports] || ![dict size $clock_nets]} {
    result 0 clock_layers "no clock net traced from the constraints' clock ports"
} else {
    result [expr {[llength $trunks] > 0 && ![llength $bad_nets] && ![llength $unrouted]}] clock_layers \
        [format "%d clock nets from %s (%d typed CLOCK), %d above the leaf level with %s um on %s; %d stubs below %s, %s um in all, longest %s um (limit %.1f um at a pin); %d faults %s; %d unrouted %s" \
            [dict size $clock_nets] [join $clock_ports ,] $typed_clock [llength $trunks] [um $trunk_wire] [join $clock_layers -] \
            $stub_count [lindex $clock_layers 0] [um $stub_total] [um $stub_longest] $stub_limit_um \
            [llength $bad_nets] [lrange $bad_nets 0 4] [llength $unrouted] [lrange $unrouted 0 4]]
}

# (b) padding
# Filler cells hold no devices and count as empty. Taps, decaps and every other cell count
# as occupied, because a tap's diffusion and contacts beside a padded cell are what the free
# site keeps away. A side that ends at the row's end with nothing beyond it is free.
proc padded {master} {
    set name [$master getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} {
        return 1
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    return [expr {$signal_pins >= 5}]
}
proc kind_of {master} {
    set name [$master getName]
    if {[string match FILLER* $name]} { return filler }
    if {[string match TAPCELL* $name]} { return tap }
    if {[string match DECAP* $name]} { return decap }
    if {[$master isBlock]} { return macro }
    return cell
}

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_spans [dict create]
foreach row $rows {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set padded_masters [dict create]
set cells [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
        continue
    }
    if {![dict exists $padded_masters [$master getName]]} {
        dict set padded_masters [$master getName] [padded $master]
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend cells $y [list [$box xMin] [$box xMax] $inst]
    }
}

set padded_count 0
set crowded {}
set neighbour_kinds [dict create]
set row_ends 0
proc side_free {row_cells index x0 x1 y} {
    # occupants of x0..x1 in this row, found by walking out from the padded cell
    set occupants {}
    foreach step {-1 1} {
        for {set k [expr {$index + $step}]} {$k >= 0 && $k < [llength $row_cells]} {incr k $step} {
            lassign [lindex $row_cells $k] cx0 cx1 inst
            if {$step < 0 && $cx1 <= $x0 || $step > 0 && $cx0 >= $x1} break
            if {$cx0 < $x1 && $cx1 > $x0} {
                lappend occupants $inst
            }
        }
    }
    foreach macro $::macros {
        lassign $macro mx0 my0 mx1 my1 inst
        if {$mx0 < $x1 && $mx1 > $x0 && $my0 <= $y && $my1 > $y} {
            lappend occupants $inst
        }
    }
    return $occupants
}
dict for {y row_cells} $cells {
    set row_cells [lsort -integer -index 0 $row_cells]
    set count [llength $row_cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $row_cells $index] x0 x1 inst
        set master [$inst getMaster]
        if {![dict get $padded_masters [$master getName]] || [[$inst getBBox] yMin] != $y} continue
        incr padded_count
        set faults {}
        foreach {side sx0 sx1} [list left [expr {$x0 - $site_width}] $x0 right $x1 [expr {$x1 + $site_width}]] {
            set in_row 0
            if {[dict exists $row_spans $y]} {
                foreach span [dict get $row_spans $y] {
                    if {[lindex $span 0] <= $sx0 && $sx1 <= [lindex $span 1]} {
                        set in_row 1
                    }
                }
            }
            set occupants [side_free $row_cells $index $sx0 $sx1 $y]
            if {!$in_row && ![llength $occupants]} {
                incr row_ends
                continue
            }
            foreach occupant $occupants {
                set kind [kind_of [$occupant getMaster]]
                if {$kind ne "filler"} {
                    dict incr neighbour_kinds $kind
                    lappend faults "$side [$occupant getName] ($kind)"
                }
            }
        }
        if {[llength $faults]} {
            lappend crowded "[$inst getName] [join $faults {, }]"
            list_item "padding [$inst getName] [$master getName] [join $faults {, }]"
        }
    }
}
set kinds [join [lmap {kind number} $neighbour_kinds {list $number $kind}] {, }]
result [expr {$padded_count > 0 && ![llength $crowded]}] padding \
    [format "%d padded cells (%d padded masters in use), %d without a free site on a side (occupied by: %s); %d sides at a row end; %s" \
        $padded_count [llength [lmap {name flag} $padded_masters {if {!$flag} continue; set name}]] \
        [llength $crowded] [expr {$kinds eq "" ? "none" : $kinds}] $row_ends [lrange $crowded 0 2]]

# (c) reserved tracks
# The tracks are indexed as the rule script does: the layer's track grid in its preferred
# direction, every fourth from index 3.
set layer [$tech findLayer $reserved_layer]
set reserved_level [$layer getRoutingLevel]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
if {$grid eq "NULL"} {
    result 0 reserved_tracks "$reserved_layer has no track grid in $def_path"
    finish
}
set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set reserved {}
for {set index $reserved_first} {$index < [llength $tracks]} {incr index $reserved_step} {
    lappend reserved [lindex $tracks $index]
}

# the tracks the rule script reserved, from its report
set reported {}
set file [open $rules_report]
foreach line [split [read $file] \n] {
    if {[regexp {^reserved_track (\S+) ([0-9.]+)$} $line -> name value]} {
        if {$name ne $reserved_layer} {
            result 0 reserved_tracks "$rules_report reserves tracks on $name, expected $reserved_layer"
        }
        lappend reported [$block micronsToDbu $value]
    }
}
close $file
set reported [lsort -integer $reported]
if {![llength $reported]} {
    result 0 reserved_tracks "$rules_report lists no reserved track"
} elseif {$reported ne $reserved} {
    result 0 reserved_tracks "the grid of $def_path gives [llength $reserved] reserved tracks, $rules_report lists [llength $reported]; the first differ at [um [lindex $reserved 0]] / [um [lindex $reported 0]] um"
}

set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set first_track [lindex $tracks $reserved_first]
set reserved_pitch [expr {$reserved_step * $pitch}]
set last_track [lindex $reserved end]

# Band of the reserved track whose wire a shape's span across the tracks meets, with the
# layer's spacing added for clearance; -1 for none.
proc track_hit {low high margin} {
    set reach [expr {$::half_width + $margin}]
    set k [expr {int(ceil(double($low - $reach - $::first_track) / $::reserved_pitch))}]
    set k [expr {max($k, 0)}]
    set track [expr {$::first_track + $k * $::reserved_pitch}]
    if {$track <= $::last_track && $track - $reach < $high && $low < $track + $reach} {
        return $track
    }
    return -1
}

set on_track [dict create]
set near_track [dict create]
set examples {}
set checked 0
set judged [dict create]
proc judge {kind name x0 y0 x1 y1} {
    incr ::checked
    dict incr ::judged $kind
    if {$::horizontal} {
        set low $y0
        set high $y1
    } else {
        set low $x0
        set high $x1
    }
    set track [track_hit $low $high 0]
    if {$track >= 0} {
        dict incr ::on_track $kind
        if {[llength $::examples] < 6} {
            lappend ::examples "$kind $name at [um $track]"
        }
        list_item "on_track $kind $name track [um $track] box [um $x0] [um $y0] [um $x1] [um $y1]"
        return
    }
    if {[track_hit $low $high $::spacing] >= 0} {
        dict incr ::near_track $kind
        list_item "near_track $kind $name box [um $x0] [um $y0] [um $x1] [um $y1]"
    }
}

# signal and clock wires and their vias
foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
        lassign $shape kind shape_level x0 y0 x1 y1
        if {$shape_level == $reserved_level} {
            judge [expr {$kind eq "via" ? "signal_via" : "signal_wire"}] [$net getName] $x0 $y0 $x1 $y1
        }
    }
}

# power straps and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [via_boxes $via $x $y] {
                    lassign $via_box shape_level x0 y0 x1 y1
                    if {$shape_level == $reserved_level} {
                        judge power_via [$net getName] $x0 $y0 $x1 $y1
                    }
                }
            } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] == $reserved_level} {
                judge power_wire [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] == $reserved_level} {
                judge pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# pins and obstructions of placed masters on the layer, turned with each instance
proc master_boxes {master level} {
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] == $level} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] == $level} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
proc place_box {inst box} {
    lassign $box x0 y0 x1 y1
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0 { set b [list $x0 $y0 $x1 $y1] }
        MX { set b [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        MY { set b [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
        R180 { set b [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
        default { error "check_rules: orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
    set origin [$inst getBBox]
    lassign $b bx0 by0 bx1 by1
    list [expr {[$origin xMin] + $bx0}] [expr {[$origin yMin] + $by0}] [expr {[$origin xMin] + $bx1}] [expr {[$origin yMin] + $by1}]
}
set master_shapes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_shapes $name]} {
        dict set master_shapes $name [master_boxes $master $reserved_level]
    }
    foreach box [dict get $master_shapes $name] {
        judge instance [$inst getName] {*}[place_box $inst $box]
    }
}

set obstructions 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        incr obstructions
    }
}
set judged_text [join [lmap {kind number} $judged {list $number $kind}] {, }]
set on_text [join [lmap {kind number} $on_track {list $number $kind}] {, }]
set near_text [join [lmap {kind number} $near_track {list $number $kind}] {, }]
result [expr {[llength $reserved] > 0 && $checked > 0 && ![dict size $on_track]}] reserved_tracks \
    [format "%d of %d %s tracks reserved (every %d from index %d, first at %s um, %d obstructions in the DEF); %d shapes on %s judged (%s), %d on a reserved track (%s) %s" \
        [llength $reserved] [llength $tracks] $reserved_layer $reserved_step $reserved_first [um $first_track] $obstructions \
        $checked $reserved_layer $judged_text [tcl::mathop::+ 0 {*}[dict values $on_track]] [expr {$on_text eq "" ? "none" : $on_text}] $examples]
result [expr {[llength $reserved] > 0 && ![dict size $near_track]}] reserved_clearance \
    [format "%d shapes closer than the %s spacing (%s um) to a reserved track's wire (%s)" \
        [tcl::mathop::+ 0 {*}[dict values $near_track]] $reserved_layer [um $spacing] [expr {$near_text eq "" ? "none" : $near_text}]]

if {$listing ne ""} {
    file mkdir [file dirname $listing]
    set file [open $listing w]
    puts $file [join $listing_lines \n]
    close $file
}
finish
