set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(FLAT_TOP)
set block_name $::env(FLAT_BLOCK)
set block_instances $::env(FLAT_INSTANCES)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set block_netlist $::env(BLOCK_NETLIST)
set block_spef $::env(BLOCK_SPEF)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$::env(FLAT_SDC_DIR)/$top.$mode.sdc"}]
set libraries $::env(FLAT_LIBS_$corner)
set block_macros $::env(FLAT_BLOCK_MACROS)
set label "flat timing $mode $corner"

proc stop {reason} {
    puts "FAIL $::label: $reason"
    exit 1
}

# inputs
# The top's netlist and parasitics are written from its routed database, so until the top is
# routed and extracted the check stops here.
if {![llength $libraries]} {
    stop "no Liberty file for corner $corner"
}
foreach path [concat $top_netlist $top_spef $block_netlist $block_spef $sdc $libraries] {
    if {![file readable $path]} {
        stop "$path can't be read; the views of each level are written from its routed and extracted database"
    }
}

# views older than their level's routed DEF belong to an earlier layout
foreach {view layout} [list $top_netlist TOP_DEF $top_spef TOP_DEF $block_netlist BLOCK_DEF $block_spef BLOCK_DEF] {
    if {[info exists ::env($layout)] && [file exists $::env($layout)] && [file mtime $view] < [file mtime $::env($layout)]} {
        stop "$view is older than $::env($layout), so it does not show the current layout"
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

# parasitics: the top's own nets, then each copy of the block under its instance
if {[catch {read_spef $top_spef} message]} {
    stop "$top_spef: $message"
}
foreach instance $block_instances {
    if {[catch {read_spef -path $instance $block_spef} message]} {
        stop "$block_spef for $instance: $message"
    }
}

# The constraints are read as at sign-off, after the tree, so every port budget counts from
# the registers' mean clock arrival. The block's register macros have a typical view only
# and get the 10% derate that the block's own constraints give them.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "$sdc: $message"
}
set_propagated_clock [all_clocks]
foreach macro $block_macros {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Every driven net must be annotated, because a SPEF that matches no net leaves its wires
# without load and the slack too good.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "can't read the annotation report: [string range $annotation 0 200]"
}
# A driver whose net has no load (an unused output, such as a full adder's CON) has no wire
# in the SPEF and moves no slack, so only drivers with loads count.
set unannotated_part [lindex [split [string map {"partially unannotated" \x01} $annotation] \x01] 0]
set listed [regexp -all -inline {\S+/\S+} $unannotated_part]
if {[llength $listed] != $unannotated} {
    stop "the annotation report lists [llength $listed] pins for $unannotated unannotated drivers"
}
set loaded {}
foreach name $listed {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        stop "unannotated driver $name is not a pin of the design"
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    set loads 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load]} {
            incr loads
        }
    }
    $pins finish
    if {$loads > 0} {
        lappend loaded $name
    }
}
puts "unannotated drivers: $unannotated, [expr {$unannotated - [llength $loaded]}] of them without a load"
if {[llength $loaded] > 0} {
    stop "[llength $loaded] drivers with loads are not annotated by the parasitics, for example [lrange $loaded 0 2]"
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup eq "" || $hold eq "" || [string is double -strict $setup] == 0 || [string is double -strict $hold] == 0} {
    stop "no slack was computed (setup '$setup', hold '$hold')"
}
if {abs($setup) > 1e-6 || abs($hold) > 1e-6} {
    stop "no constrained path was timed (setup slack $setup s, hold slack $hold s)"
}
set setup_ns [expr {$setup * 1e9}]
set hold_ns [expr {$hold * 1e9}]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
set verdict [expr {$setup_ns >= 0.0 && $hold_ns >= 0.0 ? "PASS" : "FAIL"}]
puts [format "%s %s: worst setup %.3f ns, worst hold %.3f ns (%d drivers partly annotated)" $verdict $label $setup_ns $hold_ns $partial]
exit [expr {$verdict ne "PASS"}]
