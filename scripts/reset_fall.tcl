# Lead that a reset pin's fall needs before a clock edge, for the pins whose flops it clears
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
read_db $::env(ODB_IN)
read_platform $corner
read_liberty $::env(SLICE_LIB_[string toupper $corner])
set_top_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# OpenSTA times no path through a clear pin unless asked to. Sign-off leaves them untimed, since
# the fall of a reset is asynchronous.
set sta_preset_clear_arcs_enabled 1

# A pin reads its reset value at edge E when the reset falls at least (pin delay + output budget -
# mean register clock arrival) before E at the clock pin, because the budgets count from that mean.
set handle [open $::env(REPORT) w]
puts $handle "saury_top, func mode, $corner, extracted parasitics"
puts $handle ""
foreach {reset clock budget pins} {
  rst_n clk 590 {req0_ready req1_ready fill0_ready fill1_ready m0_arvalid m1_arvalid}
  hresetn hclk 1250 {cfg_hresp}
} {
  set mean [mean_clock_arrival $clock]
  set worst 0
  foreach pin $pins {
    set path [lindex [find_timing_paths -fall_from [get_ports $reset] -to [get_ports $pin] -path_delay max] 0]
    if {$path eq ""} {
      puts "reset_fall: FAIL, no path from the fall of $reset to $pin"
      exit 1
    }
    set arrival [expr {1e12 * [$path data_arrival_time]}]
    set worst [expr {max($worst, $arrival)}]
    puts $handle [format "%-8s to %-12s %7.1f ps" $reset $pin $arrival]
  }
  puts $handle [format "%-8s lead %7.1f ps = worst %.1f + budget %.1f - mean %s arrival %.1f" $reset \
    [expr {$worst + $budget - $mean}] $worst $budget $clock $mean]
}
close $handle
puts [exec cat $::env(REPORT)]
