source flow/common.tcl
load_stage 4_place
timing_setup

set block [ord::get_db_block]
set failures {}

# every register clocked
if {![check_setup -verbose -no_clock -generated_clocks]} {
    lappend failures "unclocked registers or generated clocks without a source"
}

# The functional constraints cut the scan_in ports, so the first scan input of each chain is
# untimed there. The shift constraints time it.
proc scan_input_only {endpoint} {
    set starts [get_fanin -to $endpoint -startpoints_only]
    if {[llength $starts] == 0} {
        return 0
    }
    foreach start $starts {
        if {![string match "scan_in*" [get_full_name $start]]} {
            return 0
        }
    }
    return 1
}

# Every endpoint timed. The first stages of the reset synchronizers have no clocked start,
# so the timer lists them although a path delay bounds them: an endpoint that a path delay
# bounds counts as timed.
with_output_to_variable listing {set endpoints_timed [check_setup -verbose -unconstrained_endpoints]}
puts $listing
set unconstrained {}
set in_list 0
foreach line [split $listing \n] {
    if {[regexp {unconstrained endpoints?\.} $line]} {
        set in_list 1
    } elseif {$in_list && [regexp {^  (\S+)$} $line -> name]} {
        lappend unconstrained $name
    } else {
        set in_list 0
    }
}
if {!$endpoints_timed && [llength $unconstrained] == 0} {
    lappend failures "unconstrained endpoints that the check could not read from the timer's listing"
}
foreach name $unconstrained {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
        puts "endpoint bounded by a path delay: $name"
    } elseif {$endpoint ne "" && [scan_input_only $endpoint]} {
        puts "endpoint reached from scan_in alone, cut in this mode and timed in shift: $name"
    } else {
        lappend failures "unconstrained endpoint $name"
    }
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
