# saury_slice routed timing at one corner in one mode, with only that corner loaded
source flow/common/platform.tcl
source flow/slice/settings.tcl

read_db $::env(ODB_IN)
set corner $::env(CORNER)
set mode $::env(MODE)
read_platform $corner
set_platform_rc
set ::clock_tree_built 1
read_sdc constraints/saury_slice_$mode.sdc

# OpenSTA passes no clock through a gate whose SE is held at 1, so in shift
# mode scan_en is held at the scan flops alone. The gates then pass the clock
# with their own delay, as they do on silicon.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name=~SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name==SE"]
  puts "report: scan_en held at 1 on [llength $scan_flops] scan flops"
  # scan_en is steady through the shift, so its path to the gates is not timed
  set_false_path -from [get_ports scan_en]
}
read_spef $::env(SPEF)

set report $::env(REPORT)
file delete $report
proc to_report {args} {
  tee -append -file $::report $args
}

# Summary
to_report puts [format "slack %s %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $mode $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
to_report puts [format "violating endpoints %s %s: setup %d, hold %d" $mode $corner \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# Clock tree
to_report report_clock_latency -digits 1
to_report report_clock_skew -setup -digits 1
to_report report_clock_skew -hold -digits 1
to_report report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Worst paths
to_report report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1
to_report report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 1

# Area and threshold voltages, fill and taps aside
if {$corner eq "ss" && $mode eq "func"} {
  to_report report_design_area
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  to_report puts "cells $cells: [join [lmap {vt count} $counts {format "%sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]}] {, }]"
}
