# saury_top timing at one mode and corner, one corner a session as sign-off times it
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

set mode $::env(MODE)
set corner $::env(CORNER)
read_db $::env(ODB_IN)
read_platform $corner
read_liberty $::env(SLICE_LIB_[string toupper $corner])
set_top_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# In shift the clock gates' SE pin is held at 1, and OpenSTA passes no clock edge through such a
# gate, so the registers behind the gates are untimed in this report. Sign-off and the flat timing
# script time them.

set report $::env(REPORT)
set handle [open $report w]
set clock_rows {}
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  # One corner is loaded, whatever its name in the session.
  set values [lmap {pin corners} $pins {lindex [dict values $corners] 0}]
  lappend clock_rows [format "%-6s registers %5d  mean %6.1f  min %6.1f  max %6.1f ps" $clock [llength $values] \
    [expr {1e12 * [lindex [dict values $means] 0]}] [expr {1e12 * [tcl::mathfunc::min {*}$values]}] \
    [expr {1e12 * [tcl::mathfunc::max {*}$values]}]]
}
puts $handle "saury_top, $mode mode, $corner, [expr {[info exists ::env(SPEF)] ? "extracted" : "placement"}] parasitics"
puts $handle ""
puts $handle [format "%-24s %9.1f ps" setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $handle [format "%-24s %9.1f ps" setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $handle [format "%-24s %9.1f ps" hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $handle [format "%-24s %9.1f ps" hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
puts $handle ""
puts $handle "clock arrival at the top's registers (mean of early and late)"
puts $handle [join $clock_rows "\n"]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==saury_slice"] -filter "name==clk"] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  puts $handle [format "%-24s %6.1f ps" [get_full_name $pin] [expr {1e12 * [lindex [dict values [dict get $times clk]] 0]}]]
}
puts $handle ""
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
