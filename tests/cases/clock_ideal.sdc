# saury_slice clock without the port budgets, so it stays ideal
create_clock -name clk -period 1176 [get_ports clk]
