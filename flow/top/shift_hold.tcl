# saury_top hold repair in scan shift mode, at FF
# The tree stage repairs hold against the functional constraints, where the reset ports carry no
# hold check because they assert asynchronously into the synchronizers. In shift, test mode hands
# the raw reset ports to the tester, and their removal checks at the synchronizers' flops count.
# This stage repairs the hold misses of the shift constraints at the fast corner. The registers
# behind clock gates stay untimed here: a generated clock on each gate output lost the latency up
# to the gate, which made 2,880 scan paths miss by up to 330 ps that sign-off does not see.
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
read_platform ff
read_liberty $::env(SLICE_LIB_FF)
set_top_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc $::env(LIMITS_SDC)
estimate_parasitics -placement
set_platform_dont_use
puts [format "shift hold at FF before repair: WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
set_platform_dont_use
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "shift hold at FF after repair: WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay min -digits 1
write_db $::env(ODB_OUT)
