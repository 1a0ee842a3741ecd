create_clock -name clk -period 1111.0 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_input_delay -clock clk 666.6 [get_ports {issue_* result_ready l1_req_ready l1_rsp_* rst_n scan_in*}]

# status_illegal is left without an output delay
set_output_delay -clock clk 666.6 [get_ports {issue_ready result_valid result_data* result_tag* result_error}]
set_output_delay -clock clk 666.6 [get_ports {l1_req_* status_idle status_dotp scan_out*}]
