# saury_slice placement: global, repair, legalization
source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/common/scan_stitch.tcl

read_db $::env(ODB_IN)
read_platform ss
read_sdc $::env(SDC)
set_platform_rc
set_slice_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Tie cells, one per load
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Global placement
# The synthesis buffers go first. Repair puts back what the placed wires need.
remove_buffers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains, four per slice, stitched by location
scan_stitch 4 scan_in scan_out

# Port buffers
# buffer_ports skips inputs under case analysis, so the two mode inputs get
# theirs by hand. Every switching port must see a buffer.
buffer_ports
foreach port {scan_en test_mode} {
  if {[llength [[[ord::get_db_block] findNet $port] getITerms]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -buffer_name input_$port
  }
}
estimate_parasitics -placement
report_design_area

# Electrical repair
# Scan enable and test mode are free here, or repair would pass over their
# nets as constants and leave scan_en on one buffer for 4,400 flops.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Timing repair at the slow corner
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose

# Supplies of the cells added since the grid was built
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(ODB_OUT)
