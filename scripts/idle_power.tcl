set top $::env(POWER_TOP)
set block_name $::env(POWER_BLOCK)
set block_instances $::env(POWER_INSTANCES)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set block_netlist $::env(BLOCK_NETLIST)
set block_spef $::env(BLOCK_SPEF)
set sdc $::env(POWER_SDC)
set libraries $::env(POWER_LIBS)
set activity_files $::env(POWER_ACTIVITY)
set out_path $::env(POWER_OUT)

proc stop {reason} {
    puts "FAIL idle power: $reason"
    exit 1
}

# inputs
if {![llength $libraries]} {
    stop "no Liberty file for the typical corner"
}
foreach path [concat $top_netlist $top_spef $block_netlist $block_spef $sdc $libraries $activity_files] {
    if {![file readable $path]} {
        stop "$path can't be read"
    }
}

# views older than their level's routed DEF belong to an earlier layout, and an activity file
# older than a netlist was mapped onto an earlier one
foreach {view layout} [list $top_netlist TOP_DEF $top_spef TOP_DEF $block_netlist BLOCK_DEF $block_spef BLOCK_DEF] {
    if {[info exists ::env($layout)] && [file exists $::env($layout)] && [file mtime $view] < [file mtime $::env($layout)]} {
        stop "$view is older than $::env($layout), so it does not show the current layout"
    }
}
foreach path $activity_files {
    foreach netlist [list $top_netlist $block_netlist] {
        if {[file mtime $path] < [file mtime $netlist]} {
            stop "$path is older than $netlist; remove it to map the activity again"
        }
    }
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $block_netlist
read_verilog $top_netlist
if {![link_design $top]} {
    stop "$top does not link"
}
foreach instance $block_instances {
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1 || [get_property $found ref_name] ne $block_name} {
        stop "$instance is not an instance of $block_name in $top_netlist"
    }
}

# parasitics of the top, then of each engine copy
if {[catch {read_spef $top_spef} message]} {
    stop "$top_spef: $message"
}
foreach instance $block_instances {
    if {[catch {read_spef -path $instance $block_spef} message]} {
        stop "$block_spef for $instance: $message"
    }
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "can't read the annotation report: [string range $annotation 0 200]"
}
puts "drivers without parasitics: $unannotated"

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "$sdc: $message"
}
set_propagated_clock [all_clocks]

# register macros of the engines, left out of the figures with the L1 banks
set engine_macros {}
foreach instance $block_instances {
    foreach cell [get_cells $instance/*] {
        if {[string match fake* [get_property $cell ref_name]]} {
            lappend engine_macros $cell
        }
    }
}
if {![llength $engine_macros]} {
    stop "no register macro found in $block_instances"
}

# The top's own standard cells by kind, for the breakdown of its figure: the clock tree
# (buffers and gates of the clock nets), registers, repeaters that the layout put in
# (buffers of timing, limits, hold and ports), the spare groups, and the rest. Each cell is
# counted once, in the first kind that takes it.
set top_kinds {clock_tree registers repeaters spares other}
set top_cells [dict create]
foreach kind $top_kinds {
    dict set top_cells $kind {}
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {$name in $block_instances || [string match fake* $ref]} continue
    if {[string match spare_* $name]} {
        set kind spares
    } elseif {[regexp {^(clkbuf|clkload|clkinv|delaybuf)} $name] || [string match ICG* $ref]} {
        set kind clock_tree
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $ref]} {
        set kind registers
    } elseif {[regexp {^(rebuffer|hold|load_slew|max_length|wire|split|fanout|input|output)\d} $name]
        || [string match port_buffer_* $name]} {
        set kind repeaters
    } else {
        set kind other
    }
    dict lappend top_cells $kind $cell
}
set top_cell_count 0
foreach kind $top_kinds {
    incr top_cell_count [llength [dict get $top_cells $kind]]
}
if {![llength [dict get $top_cells registers]] || ![llength [dict get $top_cells clock_tree]]} {
    stop "the top's registers or clock tree were not found among its $top_cell_count cells"
}
set spare_flops {}
foreach cell [dict get $top_cells spares] {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        lappend spare_flops $cell
    }
}

proc power_of {cells} {
    sta::redirect_string_begin
    report_power -instances $cells -digits 9
    set text [sta::redirect_string_end]
    set total 0.0
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage power name]
            && [string is double -strict $power]} {
            set total [expr {$total + $power}]
            incr count
        }
    }
    if {$count != [llength $cells]} {
        stop "report_power gives $count of [llength $cells] instances: [string range $text 0 300]"
    }
    return $total
}

proc find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        stop "the pin $name of the activity file is not in the netlist"
    }
    return $pin
}

# Each window annotates the same pins, so none keeps the activity of the window before it.
set results {}
set annotated {}
foreach path $activity_files {
    source $path
    lassign $activity_window window start_ns end_ns cycles
    set names [lsort [lmap entry $activity_pins {lindex $entry 0}]]
    if {$annotated ne "" && $names ne $annotated} {
        stop "$path annotates other pins than the window before it"
    }
    set annotated $names
    foreach entry $activity_pins {
        lassign $entry name activity duty
        set_power_activity -pins [find_pin $name] -activity $activity -duty $duty
    }
    foreach entry $activity_ports {
        lassign $entry name activity duty
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            stop "the port $name of the activity file is not in the netlist"
        }
        set_power_activity -input_ports $port -activity $activity -duty $duty
    }

    # totals by group
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    puts "== $window window, $cycles cycles from $start_ns ns"
    puts $text
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups [string tolower $group] $total
        }
    }
    foreach group {sequential combinational clock macro total} {
        if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
            stop "can't read the $group power from report_power: [string range $text 0 300]"
        }
    }
    set standard [expr {[dict get $groups sequential] + [dict get $groups combinational] + [dict get $groups clock]}]

    # The timer applies an annotation only where its propagation reaches the pin, so every
    # annotated pin is read back, the gated clocks and the macro outputs among them.
    set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
    set constant 0
    foreach entry $activity_pins {
        lassign $entry name activity
        lassign [get_property [find_pin $name] activity] density duty origin
        if {$origin eq "constant" && $activity == 0.0} {
            incr constant
        } elseif {abs($density * $period - $activity) > 0.01 * max($activity, 0.01)} {
            stop "$name carries [format %.4f [expr {$density * $period}]] transitions a cycle ($origin), not $activity"
        }
    }
    puts "[llength $activity_pins] annotated pins read back, $constant of them constant"

    # the engines' share: their instances less their register macros
    set engines 0.0
    foreach instance $block_instances {
        set engines [expr {$engines + [power_of [get_cells $instance]]}]
    }
    set engines [expr {$engines - [power_of $engine_macros]}]
    # the top's own cells by kind; together they must give the top's figure
    set kinds [dict create]
    set sum 0.0
    foreach kind $top_kinds {
        set cells [dict get $top_cells $kind]
        set value [expr {[llength $cells] ? [power_of $cells] : 0.0}]
        dict set kinds $kind $value
        set sum [expr {$sum + $value}]
    }
    dict set kinds spare_flops [expr {[llength $spare_flops] ? [power_of $spare_flops] : 0.0}]
    set top_own [expr {$standard - $engines}]
    if {abs($sum - $top_own) > 0.001 * $top_own} {
        stop [format "the top's cells by kind sum to %.6f mW in the %s window, not its %.6f mW" \
            [expr {1000.0 * $sum}] $window [expr {1000.0 * $top_own}]]
    }
    puts [format "%s, top by kind: %s" $window [join [lmap {kind value} $kinds {
        format "%s %.3f mW" $kind [expr {1000.0 * $value}]}] {, }]]
    dict set results $window [dict create standard $standard engines $engines top [expr {$standard - $engines}] \
        kinds $kinds \
        clock [dict get $groups clock] sequential [dict get $groups sequential] \
        combinational [dict get $groups combinational] macro [dict get $groups macro] \
        cycles $cycles window "$start_ns $end_ns" unknown $activity_unknown_bits pins [llength $activity_pins]]
    puts [format "%s: %.3f mW of standard cells (top %.3f, engines %.3f, clock %.3f), macros %.3f mW left out" \
        $window [expr {1000.0 * $standard}] [expr {1000.0 * ($standard - $engines)}] [expr {1000.0 * $engines}] \
        [expr {1000.0 * [dict get $groups clock]}] [expr {1000.0 * [dict get $groups macro]}]]
}

foreach window {idle workload} {
    if {![dict exists $results $window]} {
        stop "no $window window among $activity_files"
    }
}

set file [open $out_path w]
foreach path [list $top_netlist $top_spef $block_netlist $block_spef] {
    puts $file "sha256 $path [lindex [exec sha256sum $path] 0]"
}
puts $file "corner TT"
foreach window [dict keys $results] {
    set result [dict get $results $window]
    foreach key {standard top engines clock sequential combinational macro} {
        puts $file "${window}_${key}_mw [format %.6f [expr {1000.0 * [dict get $result $key]}]]"
    }
    dict for {kind value} [dict get $result kinds] {
        puts $file "${window}_top_${kind}_mw [format %.6f [expr {1000.0 * $value}]]"
    }
    foreach key {cycles pins unknown} {
        puts $file "${window}_$key [dict get $result $key]"
    }
    puts $file "${window}_window_ns [dict get $result window]"
}
close $file

set idle [dict get $results idle]
set workload [dict get $results workload]
puts [format "PASS idle power: cluster %.3f of %.3f mW (%.1f%%), top %.3f of %.3f mW, engines %.3f of %.3f mW" \
    [expr {1000.0 * [dict get $idle standard]}] [expr {1000.0 * [dict get $workload standard]}] \
    [expr {100.0 * [dict get $idle standard] / [dict get $workload standard]}] \
    [expr {1000.0 * [dict get $idle top]}] [expr {1000.0 * [dict get $workload top]}] \
    [expr {1000.0 * [dict get $idle engines]}] [expr {1000.0 * [dict get $workload engines]}]]
