# saury_top fill, final database, netlist and DEF, parasitics and the routed timing
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)

# Net names
# The tree stages name a clock buffer and its output net alike. Yosys does not read a netlist with a
# cell and a wire of the same name, and a SPEF node such as clock_hub_north:227 is then read as a
# pin of the cell, so the net's parasitics are lost. Renamed before anything is written.
source flow/top/net_names.tcl
rename_nets_like_cells

# Fill
# Plain fillers in every threshold voltage, as in the slice. Decap cells carry M1 shapes that can
# break spacing to wires already routed.
filler_placement $filler_cells
global_connect
check_placement -verbose

# The router's patches are lost once parasitics are extracted, so the views are written first.
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# Parasitics
read_corners {ss ff}
set_top_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef -corner ss $::env(SPEF_OUT)
read_spef -corner ff $::env(SPEF_OUT)

# Routed timing, both corners in one session
# Sign-off's figures come from one corner a session (report.tcl); these are the flow's own.
report_clock_latency -scenes ss -digits 1
report_clock_skew -setup -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1
report_design_area
corner_summary "final"
report_checks -path_delay max -scenes ss -digits 1
report_checks -path_delay min -scenes ff -digits 1
report_check_types -max_slew -max_capacitance -scenes ss -violators -digits 3
source flow/top/clock_slew.tcl
puts "final: [dict size [slow_clock_drivers [clock_pins] 70]] clock drivers over 70 ps at SS"
