# libraries and barred cells come from the environment, as in synth.tcl
lassign $argv top lanes netlist stages
set sources [lrange $argv 4 end]

set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# register settings of synth.tcl, so that every register of the RTL has its own flip-flop
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter LANES=$lanes {*}$sources
link_design $top

synthesize -stages $stages
write_netlist $netlist
report_results
