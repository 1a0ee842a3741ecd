# Writes a copy of a routed engine DEF with one fault of the yield rules, named by FAULT:
# clock_trunk, padding, reserved_signal or reserved_power.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "R L"}]
set fault $::env(FAULT)
set source_def $::env(SOURCE_DEF)
set out_def $::env(OUT_DEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $source_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
proc dbu {microns} { $::block micronsToDbu $microns }

# first reserved M6 track, as the rule script counts them
set m6 [$tech findLayer M6]
set reserved_track [lindex [[$block findTrackGrid $m6] getGridY] 3]

switch $fault {
    clock_trunk {
        # a 5 um run on M3 of a trunk net, 1 um beside its driver
        set trunk "NULL"
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL" || [$rule getName] ne "clock_spacing" || [$net getWire] eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set trunk $net
                    set driver $iterm
                }
            }
            if {$trunk ne "NULL"} break
        }
        if {$trunk eq "NULL"} {
            error "make_bad: no routed net carries the trunk rule"
        }
        set box [$driver getBBox]
        set x [expr {[$box xMax] + [dbu 1.0]}]
        set y [$box yMin]
        set encoder [odb::dbWireEncoder]
        $encoder append [$trunk getWire]
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y + [dbu 5.0]}]
        $encoder end
        puts "fault: [$trunk getName] has 5 um of M3 at [$block dbuToMicrons $x] [$block dbuToMicrons $y]"
    }
    padding {
        # an inverter put right against the west side of a scan flop, in place of its fillers
        set flop "NULL"
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set flop $inst
                break
            }
        }
        set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
        set flop_box [$flop getBBox]
        set x1 [$flop_box xMin]
        set x0 [expr {$x1 - [$master getWidth]}]
        set y [$flop_box yMin]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box yMin] == $y && [$box xMin] < $x1 && [$box xMax] > $x0} {
                if {![string match FILLER* [[$inst getMaster] getName]]} {
                    error "make_bad: [$inst getName] already stands west of [$flop getName]"
                }
                odb::dbInst_destroy $inst
            }
        }
        set inverter [odb::dbInst_create $block $master bad_padding_neighbour]
        $inverter setOrient [$flop getOrient]
        $inverter setLocation $x0 $y
        $inverter setPlacementStatus PLACED
        puts "fault: bad_padding_neighbour abuts [$flop getName]"
    }
    reserved_signal {
        # a 2 um M6 run of a signal net along the first reserved track
        set victim "NULL"
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                set victim $net
                break
            }
        }
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$victim getWire]
        $encoder newPath $m6 ROUTED
        $encoder addPoint $x $reserved_track
        $encoder addPoint [expr {$x + [dbu 2.0]}] $reserved_track
        $encoder end
        puts "fault: [$victim getName] runs on M6 at [$block dbuToMicrons $reserved_track]"
    }
    reserved_power {
        # a short M6 strap of VDD across the first reserved track
        set swire [lindex [[$block findNet VDD] getSWires] 0]
        set half [expr {[$m6 getWidth] / 2}]
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        odb::dbSBox_create $swire $m6 $x [expr {$reserved_track - $half}] [expr {$x + [dbu 3.0]}] [expr {$reserved_track + $half}] STRIPE
        puts "fault: VDD strap on M6 at [$block dbuToMicrons $reserved_track]"
    }
    default {
        error "make_bad: unknown fault '$fault'"
    }
}

file mkdir [file dirname $out_def]
write_def $out_def
