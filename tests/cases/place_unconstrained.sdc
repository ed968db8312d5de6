# saury_slice functional budgets without an output delay on req_ready, which leaves that endpoint unconstrained
create_clock -name clk -period 1176 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_input_delay -clock clk 700 [all_inputs -no_clocks]
set_output_delay -clock clk 700 [get_ports {fill_ready ar_valid ar_addr[*] ar_len[*] ar_fetch ar_entry[*] ar_user[*]}]
set_output_delay -clock clk 700 [get_ports {evt_* scan_out[*]}]
