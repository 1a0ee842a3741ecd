source flow/common.tcl
load_stage 4_place
timing_setup

# The kit's estimates give M8 and M9 no resistance, which stops the drop analysis, so they
# take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The engine's timing view carries no power, so each engine counts 20 mW. Its placed cells
# come to about 9 mW at the typical corner with default activity, and its six register
# macros to 9 mW.
set engine_power 0.020
set bank_power 0.003
foreach engine [get_cells -filter "ref_name == vpu_engine" *] {
    set_pdnsim_inst_power -inst [get_full_name $engine] -power $engine_power
}
foreach bank [get_cells -filter "ref_name == fakeram_256x64" *] {
    set_pdnsim_inst_power -inst [get_full_name $bank] -power $bank_power
}

# fed at the M9 straps, the top's supply pins, at the typical supply
set supply 0.70
set drop_limit_pct 2.0
set report [open $build/ir.txt w]
foreach net_name {VDD VSS} nominal [list $supply 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $nominal
    analyze_power_grid -net $net_name -source_type STRAPS -voltage_file $build/ir_$net_name.csv

    set worst 0.0
    set file [open $build/ir_$net_name.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $nominal))}]
    }
    close $file
    set percent [expr {100.0 * $worst / $supply}]
    puts $report [format "%s worst_drop_mv %.2f worst_drop_pct %.2f" $net_name [expr {$worst * 1000}] $percent]
    if {$percent > $drop_limit_pct} {
        lappend failures "$net_name drops [format %.2f $percent]% of the supply, over $drop_limit_pct%"
    }
}
close $report
if {[info exists failures]} {
    error [join $failures "; "]
}
