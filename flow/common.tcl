set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set top [dict get {engine vpu_engine cluster vpu_cluster} $level]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set_thread_count $::env(THREADS)

# kit and macro views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# slow corner, unless the session asks for another
set cell_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set macro_halo 2.0

# A fixed outline, as die width and height in um, replaces the one derived from the netlist.
set die_size [expr {[info exists ::env(DIE_SIZE)] ? $::env(DIE_SIZE) : ""}]

# placement
set placement_density 0.62

# scan
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_master_format {SDFHx%s_ASAP7_75t_%s}
set scan_chain_limit 400
set synchronizer_first_stage {*stage1*}

# signal routing: M1 holds the cell pins, M7 is the top's alone
set signal_layers [dict get {engine M2-M6 cluster M2-M7} $level]

proc load_design {} {
    read_verilog $::build/synth.v
    link_design $::top
}

proc load_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc timing_setup {} {
    source $::platform/setRC.tcl
    read_constraints $::env(SDC)
}

# Each object query of the constraints is wrapped while they are read, so that a pattern
# that matches nothing stops the run instead of leaving a silent hole in the timing.
proc read_constraints {sdc} {
    set ::unmatched_constraints {}
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename $finder real_$finder
        proc $finder {args} [string map [list FINDER $finder] {
            set found [real_FINDER {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched_constraints "FINDER $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $sdc} message]
    foreach finder $finders {
        rename $finder {}
        rename real_$finder $finder
    }
    if {$status} {
        error $message
    }
    foreach query $::unmatched_constraints {
        puts "constraint matches nothing: $query"
    }
    if {[llength $::unmatched_constraints] > 0} {
        error "[llength $::unmatched_constraints] constraints in $sdc match nothing"
    }
}

proc report_stage_timing {name} {
    set report [open $::build/$name.timing.txt w]
    puts $report "worst_slack_ns [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
    puts $report "total_negative_slack_ns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
    close $report
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
        > $::build/$name.paths.txt
}

proc apply_yield_rules {} {
    source $::build/yield_rules.tcl
}

# Trunk pins kept apart
# A trunk net (one with the clock rule) is held to the clock layers, but where the tree puts
# a load's input pin within a row or two of its driver's output pin, the router joins both
# pins directly on M2 to M4 as pin access: at the top, a BUFx12f and a leaf buffer two rows
# below it were joined by 0.547 um of M2 to M4, over the yield rules' 0.5 um for clock wire
# below the clock layers at a pin. Every load of a trunk net whose input pin lies within
# min_um (gap between the pin boxes, x plus y) of the driver's output pin is moved away from
# the driver by whole rows, or along its row where no row is left, until the gap is at least
# min_um; the next legalisation puts it on a site. With move 0 nothing moves, and the pairs
# still closer than min_um are returned, for the check after the last legalisation. Round n
# moves n times as far, and an even round to the driver's other side (keep_trunk_pins_apart).
proc space_trunk_pins {min_um {move 1} {round 1}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set limit [$block micronsToDbu $min_um]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set close {}
    set moved 0
    set nets 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_spacing"} continue
        incr nets
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq ""} continue
        set d [$driver getBBox]
        foreach load $loads {
            set l [$load getBBox]
            set dx [expr {max(0, [$l xMin] - [$d xMax], [$d xMin] - [$l xMax])}]
            set dy [expr {max(0, [$l yMin] - [$d yMax], [$d yMin] - [$l yMax])}]
            if {$dx + $dy >= $limit} continue
            set inst [$load getInst]
            set pair "[[$driver getInst] getName]/[[$driver getMTerm] getName] [$inst getName]/[[$load getMTerm] getName] [format %.3f [$block dbuToMicrons [expr {$dx + $dy}]]]"
            if {!$move} {
                lappend close $pair
                continue
            }
            if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} {
                error "space_trunk_pins: $pair, and [$inst getName] may not move"
            }
            # away from the driver in y by whole rows, the gap in x counting already
            lassign [$inst getLocation] x y
            set need [expr {$limit - $dx}]
            set rows [expr {$round * (int(ceil(double($need + [$l yMax] - [$l yMin] + [$d yMax] - [$d yMin]) / $row_height)) + 1)}]
            set up [expr {[$l yMin] + [$l yMax] >= [$d yMin] + [$d yMax]}]
            # round n goes n times as far, and an even round to the driver's other side
            if {$round % 2 == 0} {
                set up [expr {!$up}]
            }
            set step [expr {($up ? 1 : -1) * $rows * $row_height}]
            set height [[$inst getMaster] getHeight]
            if {$y + $step < [$core yMin] || $y + $step + $height > [$core yMax]} {
                set step [expr {-$step}]
            }
            if {$y + $step < [$core yMin] || $y + $step + $height > [$core yMax]} {
                # no room above or below: along the row instead
                set right [expr {[$l xMin] + [$l xMax] >= [$d xMin] + [$d xMax]}]
                set shift [expr {($right ? 1 : -1) * ($limit + [$d xMax] - [$d xMin] + [$l xMax] - [$l xMin])}]
                $inst setLocation [expr {$x + $shift}] $y
            } else {
                $inst setLocation $x [expr {$y + $step}]
            }
            puts "space_trunk_pins: $pair um, [$inst getName] moved from $x $y to [$inst getLocation]"
            incr moved
        }
    }
    if {$move} {
        puts "space_trunk_pins: $nets trunk nets, $moved loads moved to at least $min_um um from their drivers"
    }
    return $close
}

# after the last legalisation of a stage: no trunk load may have come back within min_um
proc check_trunk_pins {min_um} {
    set close [space_trunk_pins $min_um 0]
    if {[llength $close]} {
        error "check_trunk_pins: [llength $close] trunk loads within $min_um um of their drivers: [join $close {; }]"
    }
    puts "check_trunk_pins: every trunk load at least $min_um um from its driver"
}

# after the repairs of a stage and their legalisation: a legalisation can put a spaced load
# back beside its driver, where the rows it was sent to are full, or a resized driver can
# reach it, so the loads are spaced and legalised again until no pair is closer than min_um,
# each round on the driver's other side and further away (space_trunk_pins), and the stage
# stops if the rounds do not end it
proc keep_trunk_pins_apart {min_um {rounds 6}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set close [space_trunk_pins $min_um 0]
        if {![llength $close]} {
            puts "keep_trunk_pins_apart: every trunk load at least $min_um um from its driver after [expr {$round - 1}] rounds"
            return
        }
        puts "keep_trunk_pins_apart: round $round, [llength $close] loads within $min_um um: [join $close {; }]"
        space_trunk_pins $min_um 1 $round
        detailed_placement
    }
    check_trunk_pins $min_um
}

# Every fourth track of the reserved layer is blocked, and only minimum-width wires fit
# between two blocked tracks. The grid generator puts no via on such a wire, so these
# supply straps, their vias and the supply pins are drawn here: for each supply a group of
# three wires on the tracks between two reserved ones, joined by single-cut vias to the
# same supply's shapes (straps and block pins) on each layer of connections, a list of
# layer, via and cut pitch in um. Two cuts closer than the cut pitch are never both drawn,
# so the middle wire's vias are set aside along it. The wires are the level's supply pins
# unless a grid above them carries the pins. A target at least two_cut_width um wide gets two
# cuts a quarter of the overlap either side of its middle, for the kit's minimum-cut rule.
# Each position of extra_centres (um) gets a pair of groups of its own, VSS and VDD on either
# side of the reserved track nearest to it.
proc draw_supply_groups {layer_name group_pitch connections {with_pins 1} {two_cut_width 0} {extra_centres {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set track_pitch [$layer getPitch]
    set half_width [expr {[$layer getWidth] / 2}]
    set cut 32
    set group_pitch [expr {round($group_pitch * $dbu)}]

    set reserved {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            lappend reserved [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {[llength $reserved] < 2} {
        error "no reserved $layer_name tracks found: the yield rules were not applied"
    }
    set reserved [lsort -integer $reserved]
    set anchors {}
    foreach reserved_position $reserved {
        if {($reserved_position - [lindex $reserved 0]) % $group_pitch == 0} {
            lappend anchors $reserved_position
        }
    }
    foreach centre_um $extra_centres {
        set centre [expr {round($centre_um * $dbu)}]
        set nearest [lindex $reserved 0]
        foreach reserved_position $reserved {
            if {abs($reserved_position - $centre) < abs($nearest - $centre)} {
                set nearest $reserved_position
            }
        }
        set anchor [expr {$nearest - 4 * $track_pitch}]
        set clear 1
        foreach other $anchors {
            if {abs($other - $anchor) < 8 * $track_pitch} {
                set clear 0
            }
        }
        if {$clear} {
            lappend anchors $anchor
        }
    }
    set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
    set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
    set start [expr {$horizontal ? [$core xMin] : [$core yMin]}]
    set end [expr {$horizontal ? [$core xMax] : [$core yMax]}]

    foreach net_name {VSS VDD} group_start {0 4} {
        set net [$block findNet $net_name]

        # targets on the joined layers, as {via clearance x_min y_min x_max y_max}
        set targets {}
        foreach {target_name via_name cut_pitch} $connections {
            set target_layer [$tech findLayer $target_name]
            set via [$tech findVia $via_name]
            set clearance [expr {round($cut_pitch * $dbu)}]
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $target_layer} {
                        lappend targets [list $via $clearance [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![[$inst getMaster] isBlock]} {
                    continue
                }
                set transform [$inst getTransform]
                foreach pin [[$term getMTerm] getMPins] {
                    foreach box [$pin getGeometry] {
                        if {[$box getTechLayer] eq $target_layer} {
                            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                            $transform apply $rect
                            lappend targets [list $via $clearance [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                        }
                    }
                }
            }
        }

        set wire [odb::dbSWire_create $net ROUTED]
        set term [$block findBTerm $net_name]
        if {$with_pins && $term eq "NULL"} {
            set term [odb::dbBTerm_create $net $net_name]
        }
        if {$with_pins} {
            $term setIoType INOUT
            $term setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
        }
        set cuts [dict create]
        foreach reserved_position $anchors {
            foreach track {1 2 3} {
                set centre [expr {$reserved_position + ($group_start + $track) * $track_pitch}]
                if {$centre - $half_width < $low || $centre + $half_width > $high} {
                    continue
                }
                if {$horizontal} {
                    set strap [list $start [expr {$centre - $half_width}] $end [expr {$centre + $half_width}]]
                } else {
                    set strap [list [expr {$centre - $half_width}] $start [expr {$centre + $half_width}] $end]
                }
                odb::dbSBox_create $wire $layer {*}$strap STRIPE
                if {$with_pins} {
                    set pin [odb::dbBPin_create $term]
                    odb::dbBox_create $pin $layer {*}$strap
                    $pin setPlacementStatus FIRM
                }

                foreach target $targets {
                    lassign $target via clearance x_min y_min x_max y_max
                    if {$horizontal} {
                        lassign [list $y_min $y_max $x_min $x_max] across_min across_max along_min along_max
                    } else {
                        lassign [list $x_min $x_max $y_min $y_max] across_min across_max along_min along_max
                    }
                    if {$centre - $cut < $across_min || $centre + $cut > $across_max} {
                        continue
                    }
                    set two_cuts [expr {$two_cut_width > 0 && $along_max - $along_min >= round($two_cut_width * $dbu)}]
                    set along_min [expr {max($along_min, $start + $cut)}]
                    set along_max [expr {min($along_max, $end - $cut)}]
                    set span [expr {$along_max - $along_min}]
                    if {$span < $cut} {
                        continue
                    }
                    set shift [expr {min(50, $span / 2 - $cut / 2)}]
                    set middle [expr {($along_min + $along_max) / 2 + ($track == 2 ? $shift : -$shift)}]
                    set positions [list $middle]
                    if {$two_cuts} {
                        set positions [list [expr {$middle - $span / 4}] [expr {$middle + $span / 4}]]
                    }
                    foreach along $positions {
                        set clear 1
                        foreach placed [expr {[dict exists $cuts $via] ? [dict get $cuts $via] : {}}] {
                            if {abs([lindex $placed 0] - $centre) < $clearance && abs([lindex $placed 1] - $along) < $clearance} {
                                set clear 0
                                break
                            }
                        }
                        if {!$clear} {
                            continue
                        }
                        dict lappend cuts $via [list $centre $along]
                        if {$horizontal} {
                            odb::dbSBox_create $wire $via $along $centre STRIPE
                        } else {
                            odb::dbSBox_create $wire $via $centre $along STRIPE
                        }
                    }
                }
            }
        }
    }
}

# A view written again with the same content keeps its file, so that the runs which judged
# it still name it; only its date moves, for make.
proc replace_if_changed {path} {
    if {[file exists $path] && ![catch {exec cmp -s $path.new $path}]} {
        file delete $path.new
        file mtime $path [clock seconds]
        puts "$path unchanged"
    } else {
        file rename -force $path.new $path
        puts "$path written"
    }
}
