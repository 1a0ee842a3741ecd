# slow and fast corners in one session
# The corners must exist before the first library is read, and with two of them every
# read_liberty needs -corner, so the slow reads of the common setup are sent to the slow corner.
define_corners slow fast
rename read_liberty read_liberty_any_corner
proc read_liberty {args} {
    read_liberty_any_corner -corner slow {*}$args
}
source flow/common.tcl
rename read_liberty {}
rename read_liberty_any_corner read_liberty

# The register macros have a typical view only, which stands for the fast corner too.
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# timing of a stage behind the tree: port budgets count from the propagated clock
proc timing_setup_propagated {} {
    set ::clock_tree_built 1
    timing_setup
    set_propagated_clock [all_clocks]
}

# worst setup and hold slack of a mode at each corner, added to the stage's timing summary
proc report_corner_slacks {name {mode func}} {
    set report [open $::build/$name.timing.txt a]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set path [lindex [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format %.4f [expr {[get_property $path slack] / 1000.0}]]}]
            puts $report "${mode}_worst_${check}_slack_${corner}_ns $slack"
        }
    }
    puts $report "${mode}_hold_tns_ns [format %.4f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
    close $report
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
        > $::build/$name.${mode}_hold_paths.txt
}

# The scan ports are false paths in the functional constraints, so the shift mode gets its
# own look at hold. Its constraints replace the functional ones for the rest of the session.
proc time_shift_mode {} {
    set_mode shift
    read_constraints $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
}

# clock gate or port at the head of a sink's branch, traced back through the tree's buffers
proc clock_branch {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return "undriven"
}

# early and late rising clock arrival at a pin, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in corner $corner"
    }
    return [list $early $late]
}

# Insertion delay and skew of every branch at each corner, registers and macros apart. The
# sign-off figures count one level's registers only, so the macros' clock pins and the
# branches behind each gate are reported here.
proc report_clock_tree {name} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
        dict lappend sinks "[clock_branch $inst [get_property $pin lib_pin_name]] $kind" $pin
    }
    set report [open $::build/$name.clock.txt w]
    puts $report [format "%-6s %-36s %-9s %6s %8s %8s %8s %8s" corner branch sinks count early_ps late_ps mean_ps skew_ps]
    foreach corner {slow fast} {
        set all_early {}
        set all_late {}
        dict for {key pins} $sinks {
            lassign $key branch kind
            set early {}
            set late {}
            foreach pin $pins {
                lassign [clock_arrival $pin $corner] pin_early pin_late
                lappend early $pin_early
                lappend late $pin_late
            }
            set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
            puts $report [format "%-6s %-36s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $branch $kind [llength $pins] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
                [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
            if {$kind eq "registers"} {
                lappend all_early {*}$early
                lappend all_late {*}$late
            }
        }
        puts $report [format "%-6s %-36s %-9s %6d %8.1f %8.1f %8s %8.1f" $corner all registers [llength $all_early] \
            [tcl::mathfunc::min {*}$all_early] [tcl::mathfunc::max {*}$all_late] "" \
            [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]
    }
    close $report
    foreach corner {slow fast} {
        report_clock_latency -corner $corner
        report_clock_skew -corner $corner
    }
}
