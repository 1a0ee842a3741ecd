# slow and fast corners in one session
# The corners must exist before the first library is read, and with two of them every
# read_liberty needs -corner, so the slow reads of the common setup go to the slow corner.
# The engine's own view differs by corner, so the fast corner takes FAST_MACRO_LIBS.
define_corners slow fast
rename read_liberty read_liberty_any_corner
proc read_liberty {args} {
    read_liberty_any_corner -corner slow {*}$args
}
source flow/common.tcl
rename read_liberty {}
rename read_liberty_any_corner read_liberty
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# settings of the layout tool, kept in its own folder and read once the database is loaded
proc source_layout_hooks {} {
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        foreach hook $::env(LAYOUT_HOOKS) {
            source $hook
        }
    }
}

# timing behind the tree: port budgets count from the propagated clock
proc timing_setup_propagated {} {
    set ::clock_tree_built 1
    timing_setup
    set_propagated_clock [all_clocks]
}

# worst setup and hold slack of a mode at each corner, added to the stage's timing summary;
# the functional mode's lines keep their names, those of other modes are prefixed
proc report_corner_slacks {name {mode func}} {
    set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
    set report [open $::build/$name.timing.txt a]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
                set path_slack [get_property $path slack]
                if {$worst eq "" || $path_slack < $worst} {
                    set worst $path_slack
                }
            }
            set slack [expr {$worst eq "" ? "none" : [format %.4f [expr {$worst / 1000.0}]]}]
            puts $report "${prefix}worst_${check}_slack_${corner}_ns $slack"
        }
    }
    puts $report "${prefix}hold_tns_ns [format %.4f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
    close $report
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
        > $::build/$name.${prefix}hold_paths.txt
}

# The scan ports are false paths in the functional constraints, so the shift mode gets its
# own look at hold, as in the engine. Its constraints replace the functional ones for the
# rest of the session.
# While shifting, every flop takes its scan input, so only the scan paths are repaired in this
# mode. Padding the data inputs for the shift clock would only cost functional setup, and
# the functional repair has already given them their hold.
proc time_shift_mode {} {
    set_mode shift
    read_constraints $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# Hold at the registers that capture input ports, for the repair on the routed database
# The port budgets count from the register nearest the mean clock arrival. Read with the
# engines' views, that mean is the top's own registers'; read flat, the engines' 19,000
# flops weigh in, and the mean came 16 ps earlier at the slow corner (402.9 against
# 386.9 ps). A port path that the top met by 10 ps then missed by 4.6 ps in flat timing.
# The ECO stage (eco.tcl) therefore times hold at these registers with port_hold_extra_ps
# more uncertainty than the constraints' 8 ps. Given to the clock and route stages as well,
# 15 ps more put 2,973 hold buffers into the top. The final report and the sign-off read
# the constraints alone.
set ::port_hold_extra_ps 8.0
proc time_port_registers_for_flat_hold {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[llength [get_clocks -quiet [get_full_name $port]]] == 0} {
            lappend inputs $port
        }
    }
    set clock_pins {}
    foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        lappend clock_pins {*}[get_pins -quiet -of_objects $register -filter "is_register_clock"]
    }
    set clock_pins [lsort -unique $clock_pins]
    if {![llength $clock_pins]} {
        error "time_port_registers_for_flat_hold: no register captures an input port"
    }
    set_clock_uncertainty -hold [expr {8.0 + $::port_hold_extra_ps}] $clock_pins
    puts "time_port_registers_for_flat_hold: [llength $clock_pins] registers timed with $::port_hold_extra_ps ps more hold uncertainty"
}

# Hold repair may use the delay cells, which synthesis leaves out: one stands for several
# buffers in the crowded port strip. It mends the ends under the margin, with the options
# of the layout hooks (hold_repair_options), which keep it from padding ends that meet it.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    set options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
    repair_timing -hold -hold_margin $margin {*}$options
    set_dont_use $delay_cells
}

# Port buffers
# A port that switches and meets logic gets a buffer of its own beside its pin: an input
# where any load is not a buffer (a cell, an engine or a bank), an output whose driver is
# not one. The clocks are left to the tree and outputs driven by a tie cell never switch.
# The buffers are put in by hand on the database, so inputs under case analysis (test_mode,
# scan_en) and the scan ports get theirs too, which the layout tool's port buffering leaves
# out. As in the engine, the port keeps the net of its own name and the logic moves to a
# new net, since a written netlist with a plain net named like a port bit reads back as two
# drivers. The buffers are kept from the repairs, which otherwise remove buffers they did
# not place themselves, and so stay beside their pins through every later stage.
proc is_buffer_master {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# The ports that switch and meet logic with no buffer between, as a list of names. With
# keep_buffers, a buffer that the placement's repair put at a port serves as its port buffer
# and is kept from the later repairs as well: left free, the clock stage's setup repair
# removed the one on rst_n and left the synchronizer's first stage on the port.
proc unbuffered_ports {{keep_buffers 0}} {
    set ports {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set input [expr {[$term getIoType] eq "INPUT"}]
        set bare 0
        set buffers {}
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                set bare 0
                set buffers {}
                break
            }
            set driving [$pin isOutputSignal]
            if {$input ? !$driving : $driving} {
                if {!$input && [string match TIE* [$master getName]]} {
                    continue
                }
                if {[is_buffer_master $master]} {
                    lappend buffers [$pin getInst]
                } else {
                    set bare 1
                }
            }
        }
        if {$bare} {
            lappend ports [$term getName]
        } elseif {$keep_buffers} {
            foreach buffer $buffers {
                $buffer setDoNotTouch 1
            }
        }
    }
    return $ports
}

proc buffer_port {term master} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set net [$term getNet]
    set name [regsub -all {[][]} [$term getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set logic_net [odb::dbNet_create $block port_logic_$name]
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $logic_net
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $logic_net
    } else {
        [$buffer findITerm A] connect $logic_net
        [$buffer findITerm Y] connect $net
    }
    lassign [list [[$term getBBox] xMin] [[$term getBBox] yMin]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

proc buffer_logic_ports {} {
    set block [ord::get_db_block]
    # The repairs leave the port buffers alone and never see the nets held by case analysis,
    # so test_mode and scan_en, which cross the die to the clock gates and engines, get a
    # strong buffer, and every other port one that needs no upsizing.
    set names [unbuffered_ports 1]
    foreach name $names {
        set master [expr {$name in {test_mode scan_en} ? "BUFx6f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
        buffer_port [$block findBTerm $name] [[ord::get_db] findMaster $master]
    }
    puts "port buffers: [llength $names]"
    return [llength $names]
}

# port buffers, ports still bare and hold buffers, added to the stage's timing summary
proc report_buffer_counts {name} {
    set port_buffers 0
    set hold_buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match port_buffer_* [$inst getName]]} {
            incr port_buffers
        } elseif {[string match hold* [$inst getName]]} {
            incr hold_buffers
        }
    }
    set bare [unbuffered_ports]
    set report [open $::build/$name.timing.txt a]
    puts $report "port_buffers $port_buffers"
    puts $report "unbuffered_ports [llength $bare] [lrange $bare 0 9]"
    puts $report "hold_buffers $hold_buffers"
    close $report
}

# rising clock arrival at a pin as {early late}, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((?:clk|ring_clk) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in corner $corner"
    }
    return [list $early $late]
}

# Clock arrival at the top's registers, the engines' clock pins and the L1 banks' clock
# pins, each clock and corner apart. The sign-off figures count the top's registers alone.
proc report_clock_sinks {name} {
    # registers next to the budgeted ports, which sign-off holds to the mean arrival
    set budget_ports [get_ports {issue_* result_* axi_* ring_in_* ring_out_*}]
    set port_registers [dict create]
    foreach pin [get_fanout -from [get_ports -filter "direction == input" $budget_ports] -endpoints_only -flat] {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
    foreach pin [get_fanin -to [get_ports -filter "direction == output" $budget_ports] -startpoints_only -flat] {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }

    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        set instance [get_property $pin instance]
        set cell [get_property $instance ref_name]
        set kind [expr {$cell eq "vpu_engine" ? "engines" : ($cell eq "fakeram_256x64" ? "banks" : "registers")}]
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        dict lappend sinks "$clock $kind" $pin
        if {$kind eq "registers" && [dict exists $port_registers [get_full_name $instance]]} {
            dict lappend sinks "$clock port_registers" $pin
        }
    }
    set report [open $::build/$name.clock.txt w]
    puts $report [format "%-6s %-9s %-10s %6s %8s %8s %8s %8s" corner clock sinks count early_ps late_ps mean_ps spread_ps]
    foreach corner {slow fast} {
        dict for {key pins} $sinks {
            lassign $key clock kind
            set early {}
            set late {}
            foreach pin $pins {
                lassign [clock_arrival $pin $corner] pin_early pin_late
                lappend early $pin_early
                lappend late $pin_late
            }
            set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
            puts $report [format "%-6s %-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $kind [llength $pins] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
                [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
        }
    }
    close $report
}

# Trunk nets whose wire below the clock layers forms a piece that touches none of their
# pins. Shapes below the bottom clock layer are grouped where they overlap on one layer or on
# layers next to each other, as the yield rules' check groups them.
proc detached_trunk_stubs {names bottom_layer} {
    set block [ord::get_db_block]
    set bottom [[[$block getTech] findLayer $bottom_layer] getRoutingLevel]
    set detached {}
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set low {}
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
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                        set level [$layer getRoutingLevel]
                        if {$level < $bottom} {
                            lappend low [list $level [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                } else {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] < $bottom} {
                        lappend low [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        set pins [lmap term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        set count [llength $low]
        set group [lsearch -all [lrepeat $count x] x]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $low $i] level_i ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $low $j] level_j bx0 by0 bx1 by1
                if {abs($level_i - $level_j) <= 1 && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                    set from [lindex $group $j]
                    set to [lindex $group $i]
                    if {$from != $to} {
                        set group [lmap value $group {expr {$value == $from ? $to : $value}}]
                    }
                }
            }
        }
        foreach id [lsort -unique -integer $group] {
            set at_pin 0
            foreach index [lsearch -all -integer $group $id] {
                lassign [lindex $low $index] level x0 y0 x1 y1
                foreach pin $pins {
                    lassign $pin px0 py0 px1 py1
                    if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
                        set at_pin 1
                    }
                }
            }
            if {!$at_pin} {
                lappend detached $name
                break
            }
        }
    }
    return $detached
}
