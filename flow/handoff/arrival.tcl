source flow/common.tcl
load_stage 7_final

# The constraints are read as the sign-off reads them, so that each port budget's clock
# reference is the one it would count from, and the mean arrivals are then taken as numbers.
set procedures_before [info procs]
set ::clock_tree_built 1
timing_setup
set procedures [lmap name [info procs] {
    if {$name in $procedures_before} continue
    set name
}]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
puts $out [list procedures {*}[lsort $procedures]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrival [mean_clock_arrival $name]
    puts "mean arrival of $name: $arrival ps"
    puts $out [list arrival $name [format %.1f $arrival]]
}
close $out
