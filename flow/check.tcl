source flow/common.tcl
load_stage 4_place
timing_setup

set block [ord::get_db_block]
set failures {}

# every endpoint timed, every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    lappend failures "unconstrained endpoints or unclocked registers"
}

# macros inside the core, on the grid, apart from each other and fixed
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# every supply pin on its supply net
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "$net_name grid: $message"
    }
}

set report [open $build/checks.txt w]
puts $report "failures [llength $failures]"
foreach failure $failures {
    puts $report $failure
}
close $report
if {[llength $failures] > 0} {
    error "[llength $failures] flow checks failed, see $build/checks.txt"
}
