# saury_top timing repair on the global routes
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The slices' pins get the design's slew limit (constraints/saury_top_limits.sdc)
read_sdc $::env(LIMITS_SDC)
set_top_rc
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-$max_routing_layer 0.2
set reports $::env(REPORTS)
set estimates [file rootname $::env(ODB_OUT)]_parasitics
estimate_global_routes $estimates
corner_summary "global route"

# Repair
# As in the tree stage, scan enable is free for hold repair and held for setup.
global_route -start_incremental


# Long nets are buffered here, on the global routes, so that the new buffers are routed with the
# rest and the routed top starts its ECO without slew or capacitance violations. A margin of 20%
# left 81 pins over 0.32 ns at SS once routed (scan enable trees of the crossbar's queues, up to
# 0.427 ns), hence 30%.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
# Margins from the estimate's gap to the final extraction, which the class estimate leaves at
# about 45 ps of setup on the worst paths at SS and 20 ps of hold at FF (plan, "Wire RC on the
# global routes"). Hold is repaired here in full, so that the routed top's ECO has few buffers to
# add and route.
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 30 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $grt_hold_margin
set_platform_dont_use
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_2_congestion.rpt -verbose
global_connect
estimate_global_routes $estimates
corner_summary "global route, repaired"
report_check_types -max_slew -max_capacitance -violators -scenes ss
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes ss -digits 1 -fields {cap slew fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 -format end

write_db $::env(ODB_OUT)
