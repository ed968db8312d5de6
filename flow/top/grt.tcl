# saury_top global route
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_top_rc
set_platform_dont_use
set reports $::env(REPORTS)

# Over the slices only M6 and M7 are free, so the lower layers keep more of their room for the
# strips and channels.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-$max_routing_layer 0.2
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
corner_summary "global route"

report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes ss -digits 1 -fields {cap slew fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 -format end

# Clock drivers
# Routed, the tree's drivers came out slower than these estimates: the last top built to 6_final
# had 61 clock pins over the 60 ps limit at TT (64.5 ps), and the ECO that resized 99 drivers
# after routing moved branches by up to 25 ps and cost a second full detailed route. They are
# sized here, on the global routes, so that the router and the repairs see the tree as it will
# be. The limit is the clock-pin slew limit at TT, taken at SS, which leaves the difference between
# the corners (about a fifth) for the routed wires. Sized inside the repair stage's incremental
# routing, the swaps stopped its repair_design on EST-0104 (inconsistent parasitics state), so they
# are made here, legalized and routed again. Routed again in the repair stage's session instead,
# its incremental routing refused to start (GRT-0232).
source flow/top/clock_slew.tcl
repair_clock_slew 60
detailed_placement
check_placement -verbose
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $reports/5_1_congestion_sized.rpt -verbose
write_db $::env(ODB_OUT)
