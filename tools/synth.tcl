# libraries, barred cells and black boxes come from the environment that the Makefile exports
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# slow corner, cells first: the first library sets the time unit (ps)
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written and store the true value, for the rtl check and eqcheck
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# each tied output gets its own tie cell, so scan stitching can lift it off a scan_out port
set_tie_cells -per_port

foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.txt

report_results
report_cell_usage
report_checks -path_count 5

# cell counts by kind and threshold flavour
set counts [dict create]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob $master {
        DFF*    {set kind registers}
        SDF*    {set kind registers}
        ICG*    {set kind clock_gates}
        TIE*    {set kind tie_cells}
        BUF*    {set kind buffers}
        INV*    {set kind inverters}
        *_ASAP7_75t_* {set kind logic}
        default {set kind "macro $master"}
    }
    dict incr counts $kind
    dict incr counts total
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts "standard_cells"
        dict incr counts "vt_$flavour"
    }
    set library_cell [get_lib_cells $master]
    if {$library_cell ne ""} {
        set area [expr {$area + [get_property $library_cell area]}]
    }
}
set report [open $out_dir/cells.txt w]
puts $report "top $top"
dict for {kind count} $counts {
    puts $report "$kind $count"
}
puts $report [format "area_um2 %.1f" $area]
close $report
