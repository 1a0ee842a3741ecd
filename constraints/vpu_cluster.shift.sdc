source /opt/signoff/sdc.tcl

set clk_period 10000.0
set clk_setup_uncertainty 300.0
set ring_period 10000.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The L1 macros have a typical view only, so they are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: every clock gate held open through its test enable
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Functional ports keep their share of the period while shifting, so that no port is left
# without a clock.

# issue and result ports, west edge
set issue_inputs [get_ports {issue_valid* issue_instr* issue_rs1* issue_rs2* issue_tag* result_ready*}]
set issue_outputs [get_ports {issue_ready* result_valid* result_data* result_tag* result_error*}]
set_input_delay {*}$core_reference -max [expr {0.40 * $clk_period}] $issue_inputs
set_input_delay {*}$core_reference -min 0.0 $issue_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $clk_period}] $issue_outputs
set_output_delay {*}$core_reference -min 0.0 $issue_outputs

# axi subordinate, north edge
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_reference -max [expr {0.55 * $clk_period}] $axi_inputs
set_input_delay {*}$core_reference -min 0.0 $axi_inputs
set_output_delay {*}$core_reference -max [expr {0.55 * $clk_period}] $axi_outputs
set_output_delay {*}$core_reference -min 0.0 $axi_outputs

# register ring, south edge
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_reference -max [expr {0.45 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max [expr {0.45 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# scan chains, south edge
# Chain 93 holds the ring node's flops and is timed on ring_clk, the others on clk. No
# budget is locked for scan ports, so they take the issue ports' 40%. This is the only mode
# that times them.
set ring_chain 93
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max [expr {0.40 * $clk_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max [expr {0.40 * $clk_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_reference -max [expr {0.40 * $ring_period}] [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_reference -min 0.0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_reference -max [expr {0.40 * $ring_period}] [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_reference -min 0.0 [get_ports "scan_out\[$ring_chain\]"]

# resets and strap
# The bound of the functional mode is kept while shifting, since the crossings are the same wires.
set core_bound 1111.0
set asynchronous_inputs [get_ports {rst_n ring_rst_n cluster_id*}]
# The resets are asynchronous and enter two-flop synchronizers in their own domains, and
# cluster_id changes only while both domains are in reset. They are bounded to one core
# period instead of having a budget.
set_max_delay $core_bound -ignore_clock_latency -from $asynchronous_inputs
# asynchronous inputs: no hold relation to either clock, the bound above stays
set_false_path -hold -from $asynchronous_inputs

# ring crossing
# The request and acknowledge pass two-flop synchronizers, and the fields are held stable
# while they are sampled, so a path between the clocks must settle within one functional core
# period. Both clocks run at 10 ns while shifting but stay asynchronous.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring side
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks: no hold relation, the bounds above stay
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# asynchronous clocks: no hold relation, the bounds above stay
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
