source /opt/signoff/sdc.tcl

set clk_period 10000.0
set clk_setup_uncertainty 300.0

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register macros have a typical view only, so they are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: every clock gate held open through its test enable
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

set core_reference [at_mean_arrival clk]

# Every engine port is one register-to-register path with a register of the top (issue and
# result slices, crossbar input slice, L1 response, reset stage, register block). The engine
# keeps 40% of the period between its pin and its own register, and the other 60% is left
# to the top's register, the channel wiring and its repeaters.
set outside_share 0.60

# issue and result ports, west edge
set issue_inputs [get_ports {issue_valid issue_instr* issue_rs1* issue_rs2* issue_tag* result_ready}]
set issue_outputs [get_ports {issue_ready result_valid result_data* result_tag* result_error}]
set_input_delay {*}$core_reference -max [expr {$outside_share * $clk_period}] $issue_inputs
set_input_delay {*}$core_reference -min 0.0 $issue_inputs
set_output_delay {*}$core_reference -max [expr {$outside_share * $clk_period}] $issue_outputs
set_output_delay {*}$core_reference -min 0.0 $issue_outputs

# l1 port, east edge
set l1_inputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data* l1_write_done}]
set l1_outputs [get_ports {l1_req_valid l1_req_write l1_req_addr* l1_req_wdata* l1_req_wstrb*}]
set_input_delay {*}$core_reference -max [expr {$outside_share * $clk_period}] $l1_inputs
set_input_delay {*}$core_reference -min 0.0 $l1_inputs
set_output_delay {*}$core_reference -max [expr {$outside_share * $clk_period}] $l1_outputs
set_output_delay {*}$core_reference -min 0.0 $l1_outputs

# reset and status, south edge
# rst_n is already synchronized at the top and arrives from its reset stage register.
set_input_delay {*}$core_reference -max [expr {$outside_share * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_n]
set status_outputs [get_ports {status_idle status_dotp status_illegal}]
set_output_delay {*}$core_reference -max [expr {$outside_share * $clk_period}] $status_outputs
set_output_delay {*}$core_reference -min 0.0 $status_outputs

# scan chains, south edge
set_input_delay {*}$core_reference -max [expr {$outside_share * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max [expr {$outside_share * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]
