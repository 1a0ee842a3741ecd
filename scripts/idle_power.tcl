set level $::env(LEVEL)
set top [dict get {engine vpu_engine cluster vpu_cluster} $level]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_path $::env(IDLE_DEF)
set spef_path $::env(IDLE_SPEF)
set gates_path $::env(IDLE_GATES)
set sdc_path $::env(IDLE_SDC)
set out_path $::env(IDLE_OUT)

proc stop {reason} {
    puts "FAIL idle power $::level: $reason"
    exit 1
}
foreach path [concat $def_path $spef_path $gates_path $sdc_path $::env(IDLE_LEFS) $::env(IDLE_LIBS)] {
    if {![file readable $path]} {
        stop "$path can't be read"
    }
}

foreach lef $::env(IDLE_LEFS) {
    read_lef $lef
}
read_def $def_path
foreach lib $::env(IDLE_LIBS) {
    read_liberty $lib
}
read_spef $spef_path
read_sdc $sdc_path
set_propagated_clock [all_clocks]
source $gates_path

# Nothing is issued in the idle window, so no data net toggles there and only the clocks run.
# A gate that stayed closed through the window stops its clock: its arc from the clock to the
# gated clock is disabled, so the nets below it keep the zero activity of data nets.
# The timer takes no lower activity on a clock net, so a gate open for part of the window
# is counted as open all through it.
set_power_activity -global -activity 0.0 -duty 0.5
set_power_activity -input -activity 0.0 -duty 0.5
set block [ord::get_db_block]
set listed {}
set closed 0
set partly_open 0
foreach entry $idle_gates {
    lassign $entry name share
    # the DEF keeps the escapes of bus brackets in instance names
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        stop "the clock gate $name of the idle run is not in $def_path"
    }
    lappend listed [$inst getName]
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
        set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
    }
    if {[llength $cell] != 1} {
        stop "can't find the clock gate $name in the timer"
    }
    if {$share == 0.0} {
        set_disable_timing -from CLK -to GCLK $cell
        incr closed
    } elseif {$share < 1.0} {
        incr partly_open
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $listed} {
        stop "the clock gate [$inst getName] has no state from the idle run"
    }
}

# totals by group
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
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
set digest [lindex [exec sha256sum $def_path] 0]
set file [open $out_path w]
puts $file "def_sha256 $digest"
puts $file "standard_cell_power_mw [format %.6f [expr {1000.0 * $standard}]]"
foreach group {clock sequential combinational macro total} {
    puts $file "${group}_power_mw [format %.6f [expr {1000.0 * [dict get $groups $group]}]]"
}
puts $file "gates [llength $listed]"
puts $file "gates_closed $closed"
puts $file "gates_partly_open $partly_open"
puts $file "spef $spef_path"
puts $file "window_ns $idle_window_ns"
close $file
puts [format "PASS idle power %s: %.3f mW of standard cells (clock %.3f mW), %d gates, %d closed all through the window, %d partly open" \
    $level [expr {1000.0 * $standard}] [expr {1000.0 * [dict get $groups clock]}] [llength $listed] $closed $partly_open]
