# Classes of the top's repair buffers, by the worst path through each one: the setup repair's
# rebuffer cells by the worst setup path at the slow corner, the hold repair's hold cells by
# the worst hold path at the fast corner. The top's routed netlist and parasitics are read
# with the engine's Liberty view of that corner, so that a path into or out of an engine ends
# at the engine's pin. A report for the run records, not a check: it stops on any input that
# can't be read or a buffer without a path, and never counts such a buffer as a class.
set top $::env(CLASS_TOP)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set sdc $::env(CLASS_SDC)
set kind $::env(CLASS_KIND)
set libraries $::env(CLASS_LIBS)
set out_path $::env(CLASS_OUT)

proc stop {reason} {
    puts "FAIL buffer classes: $reason"
    exit 1
}

switch -- $kind {
    rebuffer {set delay max}
    hold {set delay min}
    default {stop "CLASS_KIND is $kind, not rebuffer or hold"}
}
foreach path [concat $top_netlist $top_spef $sdc $libraries] {
    if {![file readable $path]} {
        stop "$path can't be read"
    }
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $top_netlist
if {![link_design $top]} {
    stop "$top does not link"
}
if {[catch {read_spef $top_spef} message]} {
    stop "$top_spef: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "$sdc: $message"
}
set_propagated_clock [all_clocks]

# the group of a path's start or end: a port by its name, an instance by the top's unit, an
# engine pin by its port group, a scan pin of a flop as scan
proc pin_group {pin} {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        switch -regexp -- $name {
            {^(scan_|test_mode)} {return scan}
            {^(issue|result)_} {return "issue/result ports"}
            {^axi_} {return "AXI ports"}
            {^(ring_|cluster_id)} {return "ring ports"}
            default {return "port $name"}
        }
    }
    set name [get_full_name $pin]
    set instance [get_full_name [get_cells -of_objects $pin]]
    set port [get_property $pin lib_pin_name]
    if {[regexp {^u_engine[0-9]+$} $instance]} {
        switch -regexp -- $port {
            {^l1_} {return "engine L1 pins"}
            {^(issue|result)_} {return "engine issue/result pins"}
            {^(scan|test_mode)} {return scan}
            default {return "engine $port"}
        }
    }
    if {$port in {SE SI}} {
        return scan
    }
    switch -regexp -- $instance {
        {^g_l1\[[0-9]+\]\.u_bank\.} {return banks}
        {^u_crossbar\.} {return crossbar}
        {^g_pin\[[0-9]+\]\.u_issue_slice\.} {return "issue slices"}
        {^g_pin\[[0-9]+\]\.u_result_slice\.} {return "result slices"}
        {^u_axi_port\.} {return AXI}
        {^u_(ring_|crossing_)} {return ring}
        default {return other}
    }
}

# the class of a path from its start and end groups, in this order of precedence
proc path_class {from to} {
    if {$from eq "scan" || $to eq "scan"} {return "scan"}
    if {$to eq "banks"} {return "crossbar to banks"}
    if {$from eq "banks"} {return "banks to crossbar"}
    if {"engine L1 pins" in [list $from $to]} {return "engine L1"}
    foreach group [list $from $to] {
        if {$group in {"issue slices" "result slices" "issue/result ports" "engine issue/result pins"}} {
            return "port strip"
        }
    }
    foreach group [list $from $to] {
        if {$group in {AXI "AXI ports"}} {return "AXI"}
    }
    foreach group [list $from $to] {
        if {$group in {ring "ring ports"}} {return "ring"}
    }
    if {$from eq "crossbar" || $to eq "crossbar"} {return "crossbar other"}
    return "other"
}

# the load pins and ports beyond a buffer's output, through any further buffers
proc buffered_ends {output} {
    set ends {}
    set todo [list $output]
    while {[llength $todo]} {
        set todo [lassign $todo pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                lappend todo {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend ends $load
            }
        }
        foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend ends "port [get_full_name $port]"
        }
    }
    return $ends
}

proc all_scan {ends} {
    foreach end $ends {
        if {[string match "port *" $end]} {
            if {![regexp {^port (scan_|test_mode)} $end]} {
                return 0
            }
        } elseif {[pin_group $end] ne "scan"} {
            return 0
        }
    }
    return 1
}

set cells [get_cells -quiet ${kind}*]
if {![llength $cells]} {
    puts "buffer classes: no $kind cell in $top"
}
set classes [dict create]
set pairs [dict create]
set total 0
set unclassified {}
foreach cell $cells {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        lappend unclassified "[get_full_name $cell]: [llength $outputs] outputs"
        continue
    }
    set paths [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        # no path in the functional mode: a buffer of the scan enable or the chains, where the
        # pins beyond its chain of buffers are scan pins or scan ports
        set ends [buffered_ends $outputs]
        if {[llength $ends] && [all_scan $ends]} {
            dict incr classes "scan"
            dict incr pairs "scan|scan (no functional path) -> scan"
            incr total
        } else {
            lappend unclassified "[get_full_name $cell]: no timed path, ends [lrange [lmap end $ends {expr {[string match "port *" $end] ? $end : [get_full_name $end]}}] 0 3]"
        }
        continue
    }
    set path [lindex $paths 0]
    set from [pin_group [get_property $path startpoint]]
    set to [pin_group [get_property $path endpoint]]
    set class [path_class $from $to]
    dict incr classes $class
    dict incr pairs "$class|$from -> $to"
    incr total
}

set out [open $out_path w]
puts $out "# $kind cells of $top by the worst $delay path through each ([llength $cells] cells)"
foreach class [lsort [dict keys $classes]] {
    puts $out [format "class %-20s %6d" $class [dict get $classes $class]]
}
foreach pair [lsort [dict keys $pairs]] {
    lassign [split $pair |] class groups
    puts $out [format "pair %-20s %-50s %6d" $class $groups [dict get $pairs $pair]]
}
foreach line $unclassified {
    puts $out "unclassified $line"
}
close $out
if {[llength $unclassified]} {
    stop "[llength $unclassified] $kind cells without a class, listed in $out_path"
}
puts "buffer classes: $total $kind cells in [dict size $classes] classes, written to $out_path"
