# saury_slice functional budgets, one of which also names a port the slice does not have (req_last)
create_clock -name clk -period 1176 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_input_delay -clock clk 700 [all_inputs -no_clocks]
set_output_delay -clock clk 700 [all_outputs]
set_load 5 [get_ports {req_ready req_last}]
