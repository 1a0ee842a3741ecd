set yield_level $::env(LEVEL)
if {$yield_level eq "engine"} {
    set clock_layers {M5 M6}
    set reserved_layer M6
} elseif {$yield_level eq "cluster"} {
    set clock_layers {M6 M7}
    set reserved_layer M7
} else {
    error "yield rules: LEVEL must be engine or cluster, not '$yield_level'"
}

# kit
# Run on its own, the script reads the kit and writes the rules to OUT for later sessions.
# Sourced into a session with a design, it applies them at once.
set yield_db [ord::get_db]
if {[$yield_db getTech] eq "NULL"} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $::env(VT_FLAVOURS) {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
}

# padded masters: scan flops, clock gates and cells with five or more signal pins
set padded_masters {}
foreach library [$yield_db getLibs] {
    foreach master [$library getMasters] {
        if {![$master isCore]} continue
        set name [$master getName]
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {[string match SDFH* $name] || [string match ICG* $name] || $signal_pins >= 5} {
            lappend padded_masters $name
        }
    }
}
set padded_masters [lsort -unique $padded_masters]
if {![llength $padded_masters]} {
    error "yield rules: no scan flop, clock gate or wide cell found in the loaded libraries"
}

proc apply_rules {level clock_layers reserved_layer padded_masters report_path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set lines [list "level $level"]

    # clock layers
    set_routing_layers -clock [join $clock_layers -]
    lappend lines "clock_layers [join $clock_layers -]"

    # The clock rule only widens the spacing, because a wider wire would not fit between
    # the reserved tracks. Every routing layer needs an entry for the rule to survive DEF.
    set rule_name clock_spacing
    if {[$block findNonDefaultRule $rule_name] eq "NULL"} {
        set rule [odb::dbTechNonDefaultRule_create $block $rule_name]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            set layer_rule [odb::dbTechLayerRule_create $rule $layer]
            $layer_rule setWidth [$layer getWidth]
            if {[$layer getName] in $clock_layers} {
                $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
            } else {
                $layer_rule setSpacing [$layer getSpacing]
            }
        }
    }
    foreach name $clock_layers {
        set layer [$tech findLayer $name]
        lappend lines [format "clock_rule %s %s width_um %.3f spacing_um %.3f" $rule_name $name \
            [$block dbuToMicrons [$layer getWidth]] [$block dbuToMicrons [expr {2 * [$layer getSpacing]}]]]
    }

    # A clock net is above the leaf level when every load is a clock buffer, inverter or
    # gate. No net qualifies before the tree is built, so the flow applies the rules again after it.
    set trunks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[[$iterm getInst] getMaster] getName]
            }
        }
        if {![llength $loads]} continue
        set trunk 1
        foreach name $loads {
            if {![regexp {^(BUF|INV|ICG|HB)} $name]} {
                set trunk 0
            }
        }
        if {$trunk} {
            $net setNonDefaultRule [$block findNonDefaultRule $rule_name]
            incr trunks
        }
    }
    lappend lines "clock_rule_nets $trunks"

    # padding
    set present [lmap name $padded_masters {
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        set name
    }]
    set_placement_padding -masters $present -left 1 -right 1
    lappend lines "padding_sites_each_side 1"
    lappend lines "padded_masters [llength $present]"
    foreach name $present {
        lappend lines "padded_master $name"
    }

    # reserved tracks
    set layer [$tech findLayer $reserved_layer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "yield rules: $reserved_layer has no track grid, so the rules must follow make_tracks"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set die [$block getDieArea]
    set half_width [expr {[$layer getWidth] / 2}]
    set existing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    set reserved {}
    for {set index 3} {$index < [llength $tracks]} {incr index 4} {
        set track [lindex $tracks $index]
        lappend reserved $track
        if {$horizontal} {
            set box [list [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]]
        } else {
            set box [list [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]]
        }
        if {![dict exists $existing $box]} {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
    lappend lines [format "reserved_tracks %s %s %d of %d pitch_um %.3f" $reserved_layer \
        [string tolower [$layer getDirection]] [llength $reserved] [llength $tracks] \
        [$block dbuToMicrons [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]]
    foreach track $reserved {
        lappend lines [format "reserved_track %s %.3f" $reserved_layer [$block dbuToMicrons $track]]
    }

    set report [open $report_path w]
    puts $report [join $lines \n]
    close $report
}

if {[info exists ::env(OUT)]} {
    set out [open $::env(OUT) w]
    puts $out "# generated by flow/rules/yield_rules.tcl for the $yield_level level from the installed kit"
    puts $out [list proc apply_rules [info args apply_rules] [info body apply_rules]]
    puts $out "set rules_report \[expr {\[info exists ::env(YIELD_RULES_REPORT)\] ? \$::env(YIELD_RULES_REPORT) : \"\$::build/yield_rules.rpt\"}\]"
    puts $out [list apply_rules $yield_level $clock_layers $reserved_layer $padded_masters]\ \$rules_report
    close $out
} else {
    if {[info exists ::env(YIELD_RULES_REPORT)]} {
        set rules_report $::env(YIELD_RULES_REPORT)
    } else {
        set rules_report $::build/yield_rules.rpt
    }
    apply_rules $yield_level $clock_layers $reserved_layer $padded_masters $rules_report
}
