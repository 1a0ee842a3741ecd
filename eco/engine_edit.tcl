source flow/engine/backend.tcl
source eco/common.tcl
read_db $::env(ECO_START)
timing_setup_propagated
set block [ord::get_db_block]

# change list
proc find_register {name} {
    set found [get_cells -quiet $name]
    if {[llength $found] != 1} {
        error "change list: register $name matches [llength $found] cells"
    }
    return [[ord::get_db_block] findInst [get_full_name $found]]
}

proc pin_net {inst pin_name} {
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "change list: [plain_name $inst] has no connected pin $pin_name"
    }
    return [$term getNet]
}

# The D driver of a register, of the given cell, and the driver's one input that
# carries the register's own QN.
proc hold_input {register cell} {
    set d_net [pin_net $register D]
    set drivers {}
    foreach term [$d_net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "change list: [$d_net getName] at [plain_name $register]/D has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {![string match ${cell}_ASAP7_* $master]} {
        error "change list: [plain_name $register]/D is driven by [plain_name $driver], a $master, not a $cell"
    }
    set qn_net [pin_net $register QN]
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] eq $qn_net} {
            lappend inputs [[$term getMTerm] getName]
        }
    }
    if {[llength $inputs] != 1} {
        error "change list: [$qn_net getName] from [plain_name $register]/QN reaches [llength $inputs] inputs of [plain_name $driver]"
    }
    return [list $driver [lindex $inputs 0] $d_net $qn_net]
}

# Each register keeps its own QN in its hold term and takes the other register's new-value
# logic, so the two D drivers exchange their QN inputs and the two registers their D nets.
set edits {}
set change_file [open $::env(ECO_CHANGES)]
foreach line [split [read $change_file] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} {
        continue
    }
    if {[lindex $words 0] ne "exchange" || [llength $words] != 5} {
        error "change list: no way to read '$line'"
    }
    lassign $words - name_a cell_a name_b cell_b
    set register_a [find_register $name_a]
    set register_b [find_register $name_b]
    lassign [hold_input $register_a $cell_a] driver_a pin_a d_a qn_a
    lassign [hold_input $register_b $cell_b] driver_b pin_b d_b qn_b
    if {$driver_a eq $driver_b} {
        error "change list: $name_a and $name_b share the D driver [plain_name $driver_a]"
    }
    foreach {driver qn} [list $driver_a $qn_b $driver_b $qn_a] {
        foreach term [$driver getITerms] {
            if {[$term getNet] eq $qn} {
                error "change list: [$qn getName] reaches [plain_name $driver] already"
            }
        }
    }
    lappend edits [list $driver_a $pin_a $qn_a $qn_b] [list $driver_b $pin_b $qn_b $qn_a] \
        [list $register_a D $d_a $d_b] [list $register_b D $d_b $d_a]
}
close $change_file
if {![llength $edits]} {
    error "change list $::env(ECO_CHANGES) has no changes"
}

set touched [dict create]
set edited [dict create]
foreach edit $edits {
    lassign $edit inst pin old new
    if {[dict exists $edited $inst/$pin]} {
        error "change list: [plain_name $inst]/$pin is changed twice"
    }
    dict set edited $inst/$pin 1
    dict set touched [$old getName] $old
    dict set touched [$new getName] $new
}

# timing of the start, both modes on extracted parasitics
proc read_start_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/6_start.spef
    }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_start.spef
read_start_parasitics
report_corner_slacks 6_start
set summary [open $build/6_eco.txt w]
puts $summary [format "before func setup_ps %.2f hold_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [join [net_slacks "before func" [dict keys $touched]] \n]
time_shift_mode
read_start_parasitics
report_corner_slacks 6_start shift
puts $summary [format "before shift setup_ps %.2f hold_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [join [net_slacks "before shift" [dict keys $touched]] \n]

# wiring and placement of the start
set wires [open $build/6_start.wires w]
foreach net [$block getNets] {
    set wire [$net getWire]
    puts $wires [list [$net getName] [expr {$wire eq "NULL" ? {} : [wire_items $wire]}]]
}
close $wires
set cells [open $build/6_start.cells w]
foreach inst [$block getInsts] {
    puts $cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $cells

# resolved changes, applied
set resolved [open $build/changes.txt w]
puts $resolved "# $::env(ECO_CHANGES) resolved on $::env(ECO_START)"
puts $resolved [format "%-36s %-22s %-4s %-10s %-10s" instance cell pin old_net new_net]
foreach edit $edits {
    lassign $edit inst pin old new
    puts $resolved [format "%-36s %-22s %-4s %-10s %-10s" [plain_name $inst] [[$inst getMaster] getName] $pin \
        [$old getName] [$new getName]]
    [$inst findITerm $pin] disconnect
}
close $resolved
foreach edit $edits {
    lassign $edit inst pin old new
    [$inst findITerm $pin] connect $new
}
foreach edit $edits {
    lassign $edit inst pin old new
    if {[[$inst findITerm $pin] getNet] ne $new} {
        error "[plain_name $inst]/$pin is not on [$new getName] after the change"
    }
}
puts $summary "changes: [llength $edits] pins reconnected, [dict size $touched] nets to route"
close $summary

# The touched nets lose their wires here and are routed in a session of their own.
set nets [open $build/6_round1.nets w]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $nets $name
}
close $nets
save_stage 6_round1
