# saury_top functional constraints with both reset pins held at 1
source constraints/saury_top_func.sdc
set_case_analysis 1 [get_ports {rst_n hresetn}]
