set level $::env(LEVEL)
if {$level ni {engine cluster}} {
    error "check_floorplan: LEVEL must be engine or cluster, not '$level'"
}
set def_path [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "build/$level/4_place.def"}]
set settings_files [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/common.tcl"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "R L"}]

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

# targets
set top_layer [dict get {engine M6 cluster M7} $level]
set chain_limit 400
set site_padding 1
if {$level eq "engine"} {
    set pin_sides {
        west {issue_* result_*}
        east {l1_*}
        south {clk rst_n scan_* test_mode status_*}
    }
} else {
    set pin_sides {
        west {issue_* result_* clk rst_n}
        north {axi_*}
        south {ring_* scan_* test_mode cluster_id*}
    }
}

# flow settings
# The settings are lines 'set NAME VALUE' of the flow's scripts, evaluated with the level
# known, so that the check reads the same values as the flow.
set settings [interp create -safe]
$settings eval [list set level $level]
foreach path $settings_files {
    if {![file readable $path]} {
        result 0 settings "$path can't be read"
        continue
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^set (signal_layers|macro_halo|scan_chain_limit|synchronizer_first_stage) (.+)$} $line -> name value]} {
            if {[catch {$settings eval "set $name $value"} message]} {
                result 0 settings "can't read '$line': $message"
            }
        }
    }
    close $file
}
proc setting {name} {
    if {![$::settings eval [list info exists $name]]} {
        result 0 settings "$name is not set in $::settings_files"
        return ""
    }
    return [$::settings eval [list set $name]]
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    set macro_lefs $::env(MACRO_LEFS)
} elseif {$level eq "engine"} {
    set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
} else {
    set macro_lefs [list $platform/lef/fakeram_256x64.lef build/engine/vpu_engine.lef]
}
foreach lef $macro_lefs {
    read_lef $lef
}
if {![file readable $def_path]} {
    puts "FAIL design: $def_path can't be read"
    puts "check_floorplan $level: 0 passed, 1 failed"
    exit 1
}
read_def $def_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { format %.3f [$::block dbuToMicrons $value] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx])}]
set die_height [expr {double([$die dy])}]

# outline and aspect
if {$level eq "engine"} {
    set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
    result [expr {$aspect <= 1.5}] aspect [format "%.3f (%s x %s um), at most 1.5" $aspect [um [$die dx]] [um [$die dy]]]
} else {
    set aspect [expr {$die_width / $die_height}]
    result [expr {abs($aspect - 1.25) <= 0.02}] aspect [format "width / height %.3f (%s x %s um), 1.25 within 0.02" $aspect [um [$die dx]] [um [$die dy]]]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set standard_cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        lappend standard_cells $inst
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The engine's outline was sized for 52% after the scan swap, before placement and its
# repairs: that stage's DEF is read for the figure when given.
set utilization_stage [file tail $def_path]
if {[info exists ::env(UTILIZATION_DEF)]} {
    set utilization_stage [file tail $::env(UTILIZATION_DEF)]
    if {[catch {open $::env(UTILIZATION_DEF)} stage_def]} {
        result 0 utilization "$::env(UTILIZATION_DEF) can't be read"
        set stage_def ""
    }
    if {$stage_def ne ""} {
        set stage_text [read $stage_def]
        close $stage_def
        set start [string first "\nCOMPONENTS " $stage_text]
        set finish [string first "\nEND COMPONENTS" $stage_text]
        if {$start < 0 || $finish < 0} {
            error "$::env(UTILIZATION_DEF) has no COMPONENTS section"
        }
        set stage_area 0.0
        set counted 0
        foreach {match name master_name} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} [string range $stage_text $start $finish]] {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "$::env(UTILIZATION_DEF): no LEF for $master_name of $name"
            }
            set stage_area [expr {$stage_area + double([$master getWidth]) * [$master getHeight]}]
            incr counted
        }
        if {$counted == 0} {
            error "$::env(UTILIZATION_DEF) lists no component"
        }
        set utilization [expr {100.0 * $stage_area / $core_area}]
    }
}
if {$level eq "engine"} {
    result [expr {abs($utilization - 52.0) <= 1.0}] utilization [format "%.1f%% of the core at %s, 52%% within 1 point" $utilization $utilization_stage]
} else {
    puts [format "NOTE utilization: %.1f%% of the core; the top has no utilization target" $utilization]
}

# keep-outs around macros
set halo [setting macro_halo]
if {$halo ne ""} {
    set halo_dbu [$block micronsToDbu $halo]
    set intruders {}
    foreach macro $macros {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo_dbu}]
        set y0 [expr {[$box yMin] - $halo_dbu}]
        set x1 [expr {[$box xMax] + $halo_dbu}]
        set y1 [expr {[$box yMax] + $halo_dbu}]
        foreach inst $standard_cells {
            set cell [$inst getBBox]
            if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
                lappend intruders "[$inst getName] at [$macro getName]"
            }
        }
    }
    result [expr {![llength $intruders]}] keepout "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"
}

# channels between partitions
if {$level eq "cluster"} {
    set engines [lmap inst $macros {
        if {![string match vpu_engine [[$inst getMaster] getName]]} continue
        set inst
    }]
    set wide {}
    foreach first $engines {
        foreach second $engines {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
            set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            # neighbours face each other across one channel
            if {$gap_x > 0 && $gap_y < 0 || $gap_y > 0 && $gap_x < 0} {
                set gap [expr {max($gap_x, $gap_y)}]
                if {$gap > [$block micronsToDbu 12.0]} {
                    lappend wide "[$first getName]-[$second getName] [um $gap] um"
                }
            }
        }
    }
    result [expr {[llength $engines] == 4 && ![llength $wide]}] channels "[llength $engines] engines, channels over 12 um: [join $wide {, }]"
}

# padding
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
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst $standard_cells {
    dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
}
set overlaps 0
set crowded {}
set padded_count 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst
        if {$index + 1 < $count && [lindex $cells $index+1 0] < $x1} {
            incr overlaps
        }
        if {![padded [$inst getMaster]]} continue
        incr padded_count
        set left [expr {$index > 0 ? $x0 - [lindex $cells $index-1 1] : $site_width}]
        set right [expr {$index + 1 < $count ? [lindex $cells $index+1 0] - $x1 : $site_width}]
        if {$left < $site_padding * $site_width || $right < $site_padding * $site_width} {
            lappend crowded [$inst getName]
        }
    }
}
if {$overlaps} {
    result 0 padding "$overlaps overlapping cells: the placement is not legalized, so padding can't be judged"
} else {
    result [expr {$padded_count > 0 && ![llength $crowded]}] padding \
        "[llength $crowded] of $padded_count padded cells lack one free site on a side [lrange $crowded 0 4]"
}

# pin sides
set misplaced {}
set unassigned {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set expected ""
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        lappend unassigned $name
        continue
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    if {$expected ni $sides} {
        lappend misplaced "$name [expr {[llength $sides] ? [lsort -unique $sides] : {unplaced}}]"
    }
}
result [expr {$pin_count > 0 && ![llength $misplaced] && ![llength $unassigned]}] pin_sides \
    "$pin_count pins, [llength $misplaced] on a wrong edge [lrange $misplaced 0 4], [llength $unassigned] in no group [lrange $unassigned 0 4]"

# macro orientation
# A macro's pin edge is the side of its outline nearest the mean of its signal pins, taken
# in the master and turned with the instance.
proc pin_edge {inst} {
    set master [$inst getMaster]
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        return none
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set width [$master getWidth]
    set height [$master getHeight]
    set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    set turns {
        R0 {west west east east south south north north}
        R90 {west south east north south east north west}
        R180 {west east east west south north north south}
        R270 {west north east south south west north east}
        MX {west west east east south north north south}
        MY {west east east west south south north north}
        MXR90 {west south east north south west north east}
        MYR90 {west north east south south east north west}
    }
    return [dict get [dict get $turns [$inst getOrient]] $edge]
}

# An edge faces a point that lies on its outer side.
proc faces {inst edge x y} {
    set box [$inst getBBox]
    switch $edge {
        west { return [expr {$x <= [$box xMin]}] }
        east { return [expr {$x >= [$box xMax]}] }
        south { return [expr {$y <= [$box yMin]}] }
        north { return [expr {$y >= [$box yMax]}] }
    }
    return 0
}

set wrong {}
set judged 0
if {$level eq "engine"} {
    set centre 0.0
    foreach macro $macros {
        set centre [expr {$centre + ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2.0 / [llength $macros]}]
    }
    foreach macro $macros {
        incr judged
        set box [$macro getBBox]
        set facing [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? "west" : "east"}]
        if {[pin_edge $macro] ne $facing} {
            lappend wrong "[$macro getName] [$macro getOrient] pins [pin_edge $macro], lanes $facing"
        }
    }
} else {
    # The crossbar sits at mid-height on the west side of the L1 column, and every bank's pin
    # edge faces it without the bank being turned.
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set l1_west [$die xMax]
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "vpu_engine"} {
            set l1_west [expr {min($l1_west, [[$macro getBBox] xMin])}]
        }
    }
    foreach macro $macros {
        incr judged
        set box [$macro getBBox]
        if {[[$macro getMaster] getName] eq "vpu_engine"} {
            set expected [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle ? "R0" : "MX"}]
            if {[$macro getOrient] ne $expected} {
                lappend wrong "[$macro getName] [$macro getOrient], expected $expected"
            }
        } elseif {[$macro getOrient] ni {R0 MX MY R180}} {
            # the banks' M4 pins are reached only along the layer, so a turned bank can't be routed
            lappend wrong "[$macro getName] [$macro getOrient] turned, pins unreachable along M4"
        } elseif {![faces $macro [pin_edge $macro] $l1_west $middle]} {
            lappend wrong "[$macro getName] [$macro getOrient] pins [pin_edge $macro], crossbar at [um $l1_west] [um [expr {round($middle)}]] um"
        }
    }
}
result [expr {$judged > 0 && ![llength $wrong]}] macro_orientation "$judged macros, [llength $wrong] wrong [lrange $wrong 0 4]"

# scan chains
proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Scan successors of a net: scan flop SI pins, block scan_in pins and scan_out ports, seen
# through buffers and inverters. Other loads of a flop's output are functional.
proc successors {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $inst $pin]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[successors [$output getNet]]
                }
            }
        }
    }
    return $found
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return unknown
}

set first_stage [setting synchronizer_first_stage]
set limit_setting [setting scan_chain_limit]
if {$limit_setting ne ""} {
    result [expr {$limit_setting <= $chain_limit}] chain_setting "the flow stitches at most $limit_setting flops a chain, limit $chain_limit"
}
set on_chain {}
set chain_faults {}
set longest 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [$bterm getName] ne "scan_in"} continue
    if {![info exists index]} { set index 0 }
    incr chains
    set length 0
    set roots {}
    set last ""
    set next [successors [$bterm getNet]]
    set end ""
    while {1} {
        if {[llength $next] != 1} {
            lappend chain_faults "scan_in\[$index\] [expr {[llength $next] ? "forks" : "stops"}] after $length flops"
            break
        }
        lassign [lindex $next 0] kind object pin
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "block"} {
            regexp {\[(\d+)\]} $pin -> bit
            set output [$object findITerm "scan_out\[$bit\]"]
            if {$output eq "NULL"} {
                lappend chain_faults "scan_in\[$index\] enters [$object getName] at $pin with no scan_out"
                break
            }
            set next [successors [$output getNet]]
            continue
        }
        if {[dict exists $on_chain [$object getName]]} {
            lappend chain_faults "scan_in\[$index\] loops at [$object getName]"
            break
        }
        dict set on_chain [$object getName] $index
        incr length
        set last [$object getName]
        lappend roots [clock_root [$object findITerm CLK]]
        set next [successors [[$object findITerm QN] getNet]]
    }
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} {
        lappend chain_faults "scan_in\[$index\] has $length flops"
    }
    if {$end ne "" && $end ne "scan_out\[$index\]" && $end ne "scan_out"} {
        lappend chain_faults "scan_in\[$index\] ends at $end"
    }
    if {[llength [lsort -unique $roots]] > 1} {
        lappend chain_faults "scan_in\[$index\] mixes clocks [lsort -unique $roots]"
    }
    if {$first_stage ne "" && $last ne "" && [string match $first_stage $last]} {
        lappend chain_faults "scan_in\[$index\] ends on synchronizer stage $last"
    }
    unset index
}
set loose 0
foreach inst $standard_cells {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
        incr loose
    }
}
if {$loose} {
    lappend chain_faults "$loose scan flops on no chain"
}
result [expr {$chains > 0 && [dict size $on_chain] > 0 && ![llength $chain_faults]}] scan_chains \
    "$chains chains, [dict size $on_chain] flops, longest $longest, limit $chain_limit; [join [lrange $chain_faults 0 5] {; }]"

# routing layers
# Signal pins and wires stay at or below the level's top routing layer. Supply pins and
# straps may reach its supply layer: the engine's grid ends on M6, the top's mesh is on M8
# and M9.
set layers [setting signal_layers]
if {$layers ne ""} {
    result [expr {[lindex [split $layers -] end] eq $top_layer}] layer_setting "the flow routes signals on $layers, top layer $top_layer"
}
set supply_layer [dict get {engine M6 cluster M9} $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getRoutingLevel] > $limit} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}
result [expr {![llength $high]}] layers \
    "[llength $high] shapes above $top_layer (signals) or $supply_layer (supplies) [lrange [lsort -unique $high] 0 4]"

# reserved tracks
set reserved_layer [$tech findLayer $top_layer]
set grid [$block findTrackGrid $reserved_layer]
if {$grid eq "NULL"} {
    result 0 reserved_tracks "$top_layer has no track grid"
} else {
    set horizontal [expr {[$reserved_layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set reserved {}
    for {set index 3} {$index < [llength $tracks]} {incr index 4} {
        dict set reserved [lindex $tracks $index] 1
    }
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $reserved_layer} continue
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $reserved $centre]} {
            incr blocked
        }
    }
    set half [expr {[$reserved_layer getWidth] / 2}]
    set on_track {}
    proc crosses {box} {
        upvar reserved reserved horizontal horizontal half half
        set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
        set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
        dict for {track _} $reserved {
            if {$low < $track + $half && $high > $track - $half} {
                return 1
            }
        }
        return 0
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $reserved_layer && [crosses $box]} {
                    lappend on_track "pin [$bterm getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $reserved_layer && [crosses $box]} {
                    lappend on_track "[$net getName] strap"
                }
            }
        }
    }
    result [expr {$blocked == [dict size $reserved] && ![llength $on_track]}] reserved_tracks \
        "$blocked of [dict size $reserved] reserved $top_layer tracks blocked, [llength $on_track] shapes on them [lrange [lsort -unique $on_track] 0 4]"
}

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
