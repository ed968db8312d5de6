# saury_slice global route and repair on the global routes
source flow/common/platform.tcl
source flow/slice/settings.tcl

read_db $::env(ODB_IN)
read_platform {ss ff}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_platform_rc
set_slice_dont_use
set reports $::env(REPORTS)

proc corner_summary {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Global route
# Signals stay on M2 to M5, so nothing of the slice reaches the top's M6 and M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
corner_summary "global route"

# Repair on the global routes
# As in the clock tree stage, scan enable and test mode are free for
# electrical and hold repair, so that shift paths are repaired too.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_utilization 75
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_utilization 75
unset_case_analysis [get_ports {scan_en test_mode}]
free_hold_cells
repair_timing -hold -hold_margin $route_hold_margin -max_utilization 78
set_slice_dont_use
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
# The incremental pass runs no congestion iterations of its own, and left six
# overflows on M2 and M3 in one spot after about 90 new buffers. It may end
# congested, and detailed routing clears so few.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_1_congestion_repaired.rpt -verbose
global_connect
estimate_parasitics -global_routing
corner_summary "global route, repaired"
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {cap slew fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1

write_db $::env(ODB_OUT)
