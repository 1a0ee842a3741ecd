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

# worst setup and hold slack at each corner, added to the stage's timing summary
proc report_corner_slacks {name} {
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
            puts $report "worst_${check}_slack_${corner}_ns $slack"
        }
    }
    puts $report "hold_tns_ns [format %.4f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
    close $report
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
        > $::build/$name.hold_paths.txt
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
