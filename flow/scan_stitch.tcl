# clock source port of a flop, traced back through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    error "no clock port reaches [$inst getName]"
}

# net on a port, made if the port has none
proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Every plain flop becomes the SDFH of the same drive and flavour, under the same name.
# The scan flop has two more pins, so the instance is made anew rather than swapped.
# Scan enable joins now, scan in is stitched by location after global placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp $::scan_flop_pattern [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
                lappend connections [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        set master [$db findMaster [format $::scan_master_format $drive $flavour]]
        set scan_flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    if {$swapped == 0} {
        error "no flop was swapped to a scan flop"
    }
    global_connect
    return $swapped
}

# net on an output pin, made if the pin has none
proc output_net {block inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# The scan outputs come from synthesis tied low, each by a tie cell of its own. The tie is
# lifted off and the port joins the last flop of its chain.
proc drive_scan_out {block name net} {
    set term [$block findBTerm $name]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        foreach pin [$old getITerms] {
            set inst [$pin getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}

# Scan flops are ordered along a serpentine over horizontal strips and cut into chains of
# equal length, each chain on one clock. ports is a dict from clock port to the chain
# numbers of that clock's scan_in and scan_out bits.
proc stitch_scan_chains {ports report_file} {
    set block [ord::get_db_block]
    set strip [expr {10 * 270}]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend flops [clock_root $inst] $inst
        }
    }

    dict for {clock numbers} $ports {
        if {![dict exists $flops $clock]} {
            error "no scan flop on clock $clock for chains $numbers"
        }
    }

    set report [open $report_file w]
    dict for {clock members} $flops {
        if {![dict exists $ports $clock]} {
            error "scan flops on clock $clock, which has no scan ports"
        }
        set numbers [dict get $ports $clock]
        set keyed {}
        foreach inst $members {
            lassign [$inst getLocation] x y
            set band [expr {$y / $strip}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $key $inst]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }

        set count [llength $numbers]
        set total [llength $ordered]
        set length [expr {int(ceil(double($total) / $count))}]
        if {$length > $::scan_chain_limit} {
            error "$total flops on $clock need chains of $length, over $::scan_chain_limit"
        }
        for {set chain 0} {$chain < $count} {incr chain} {
            set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            if {[llength $members] == 0} {
                continue
            }

            # a chain never ends on the first stage of a synchronizer
            set last [expr {[llength $members] - 1}]
            for {set i $last} {$i >= 0} {incr i -1} {
                if {![string match $::synchronizer_first_stage [[lindex $members $i] getName]]} {
                    break
                }
            }
            if {$i < 0} {
                error "chain $chain holds only synchronizer first stages"
            }
            set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]

            set number [lindex $numbers $chain]
            set previous [port_net $block "scan_in\[$number\]"]
            foreach inst $members {
                set scan_in [$inst findITerm SI]
                if {[$scan_in getNet] ne "NULL"} {
                    $scan_in disconnect
                }
                $scan_in connect $previous
                set previous [output_net $block $inst QN]
            }
            drive_scan_out $block "scan_out\[$number\]" $previous
            puts $report "chain $number clock $clock length [llength $members]"
            foreach inst $members {
                puts $report "  [$inst getName]"
            }
        }
    }
    close $report
}
