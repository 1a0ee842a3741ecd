# the engine's written rules with six loosenings: half the spacing off the clock layers, clock layers up
# to M10, padding of -1, a kit layer and a via changed, and the old blockages removed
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
                $layer_rule setSpacing [expr {[$layer getSpacing] / 2}]
            }
        }
    }
    [$tech findLayer M2] setSpacing 9
    odb::dbTechVia_create $tech VIA12_narrow

    foreach name $clock_layers {
        set layer [$tech findLayer $name]
        lappend lines [format "clock_rule %s %s width_um %.3f spacing_um %.3f" $rule_name $name  [$block dbuToMicrons [$layer getWidth]] [$block dbuToMicrons [expr {2 * [$layer getSpacing]}]]]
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
    set_placement_padding -masters $present -left 1 -right -1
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
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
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
    lappend lines [format "reserved_tracks %s %s %d of %d pitch_um %.3f" $reserved_layer  [string tolower [$layer getDirection]] [llength $reserved] [llength $tracks]  [$block dbuToMicrons [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]]
    foreach track $reserved {
        lappend lines [format "reserved_track %s %.3f" $reserved_layer [$block dbuToMicrons $track]]
    }

    set report [open $report_path w]
    puts $report [join $lines \n]
    close $report
}
set rules_report [expr {[info exists ::env(YIELD_RULES_REPORT)] ? $::env(YIELD_RULES_REPORT) : "$::build/yield_rules.rpt"}]
apply_rules engine {M5 M10} M6 {ICGx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R AO222x2_ASAP7_75t_R OAI333xp33_ASAP7_75t_R} $rules_report
