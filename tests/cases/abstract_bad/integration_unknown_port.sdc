# bad case of check-handoff-integration-selftest: issue_tags is no port of vpu_cluster
create_clock -name clk -period 1111.0 [get_ports clk]
set_input_delay -clock clk -max 500.0 [get_ports issue_tags]
