create_clock -name clk -period 1111.0 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the engine has no port of this name
set_input_delay -clock clk 666.6 [get_ports issue_opcode]
