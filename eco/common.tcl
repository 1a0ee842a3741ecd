# A wire as a list of items that name their layers, vias, rules and pins, so that it can be
# compared between databases and written into another one unchanged.

set wire_opcodes [dict create]
foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_opcodes [set ::odb::dbWireDecoder_$kind] $kind
}

proc wire_items {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {1} {
        set opcode [$decoder next]
        if {![dict exists $::wire_opcodes $opcode]} {
            error "wire of [[$wire getNet] getName]: unknown opcode $opcode"
        }
        set kind [dict get $::wire_opcodes $opcode]
        switch $kind {
            PATH - JUNCTION - SHORT - VWIRE {
                set item [list $kind [[$decoder getLayer] getName] [$decoder getWireType]]
                if {$kind ne "PATH"} {
                    lappend item [$decoder getJunctionValue]
                }
                set rule [$decoder getRule]
                if {$rule ne "NULL"} {
                    lappend item [[$rule getNonDefaultRule] getName]
                }
                lappend items $item
            }
            POINT {
                lappend items [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
            }
            POINT_EXT {
                lappend items [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
            }
            VIA {
                lappend items [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
            }
            TECH_VIA {
                lappend items [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            }
            RECT {
                lappend items [list RECT {*}[$decoder getRect]]
            }
            ITERM {
                set iterm [$decoder getITerm]
                lappend items [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM {
                lappend items [list BTERM [[$decoder getBTerm] getName]]
            }
            RULE {
                # the rule of the path just begun, which the decoder gives as an item of its own
                set path [lindex $items end]
                set fields [expr {[lindex $path 0] eq "PATH" ? 3 : 4}]
                if {[lindex $path 0] ni {PATH JUNCTION SHORT VWIRE} || [llength $path] > $fields + 1} {
                    error "wire of [[$wire getNet] getName]: a rule outside the start of a path"
                }
                set name [[[$decoder getRule] getNonDefaultRule] getName]
                if {[llength $path] == $fields} {
                    lset items end [linsert $path end $name]
                } elseif {[lindex $path end] ne $name} {
                    error "wire of [[$wire getNet] getName]: two rules at the start of a path"
                }
            }
            END_DECODE {
                break
            }
        }
    }
    return $items
}

# a wire for the net from the items of wire_items, which must have no wire yet
proc write_wire {net items} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    if {[$net getWire] ne "NULL"} {
        error "[$net getName] has a wire already"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    foreach item $items {
        set kind [lindex $item 0]
        switch $kind {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$tech findLayer [lindex $item 1]]
                set type [lindex $item 2]
                set rest [lrange $item 3 end]
                if {$kind ne "PATH"} {
                    set junction [dict get $junctions [lindex $rest 0]]
                    set rest [lrange $rest 1 end]
                }
                set rule {}
                if {[llength $rest]} {
                    set ndr [$block findNonDefaultRule [lindex $rest 0]]
                    if {$ndr eq "NULL"} {
                        error "[$net getName]: no non-default rule [lindex $rest 0]"
                    }
                    set rule [list [$ndr getLayerRule $layer]]
                }
                switch $kind {
                    PATH {$encoder newPath $layer $type {*}$rule}
                    JUNCTION {$encoder newPath $junction $type {*}$rule}
                    SHORT {$encoder newPathShort $junction $layer $type {*}$rule}
                    VWIRE {$encoder newPathVirtualWire $junction $layer $type {*}$rule}
                }
            }
            POINT {
                dict set junctions [lindex $item 3] [$encoder addPoint [lindex $item 1] [lindex $item 2]]
            }
            POINT_EXT {
                dict set junctions [lindex $item 4] [$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]]
            }
            VIA {
                dict set junctions [lindex $item 2] [$encoder addVia [$block findVia [lindex $item 1]]]
            }
            TECH_VIA {
                dict set junctions [lindex $item 2] [$encoder addTechVia [$tech findVia [lindex $item 1]]]
            }
            RECT {
                $encoder addRect {*}[lrange $item 1 4]
            }
            ITERM {
                set inst [$block findInst [lindex $item 1]]
                if {$inst eq "NULL"} {
                    error "[$net getName]: no instance [lindex $item 1]"
                }
                $encoder addITerm [$inst findITerm [lindex $item 2]]
            }
            BTERM {
                $encoder addBTerm [$block findBTerm [lindex $item 1]]
            }
            default {
                error "[$net getName]: no way to write a wire item $kind"
            }
        }
    }
    $encoder end
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# worst setup and hold slack in ps of the paths through each net, over both corners
proc net_slacks {mode net_names} {
    set lines {}
    foreach net_name $net_names {
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -through [get_nets $net_name] -path_delay $side -group_path_count 1]
            lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        lappend lines [format "%s net %-10s setup_ps %8s hold_ps %8s" $mode $net_name {*}$slacks]
    }
    return $lines
}

# name of an instance or net without the escapes of the database, as the netlist gives it
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# markers in a router's report, of which every line must be read
proc router_markers {path} {
    set count 0
    foreach line [read_lines $path] {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {![regexp {^\s*(srcs:|bbox =|$)} $line]} {
            error "$path: unread line '$line'"
        }
    }
    return $count
}
