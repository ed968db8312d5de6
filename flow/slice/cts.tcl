# saury_slice clock tree and timing repair after it
source flow/common/platform.tcl
source flow/slice/settings.tcl

read_db $::env(ODB_IN)
read_platform {ss ff}
read_sdc $::env(SDC)
set_platform_rc
set_slice_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM clock pins
# Left on the net, the tree builder gives the seven macros a tree of their own
# that clocks them well ahead of the flops, and hold repair then pays for that
# on every macro input. Their clock pins come off the net here. Once the tree
# is built, each macro gets a buffer of its own beside its pins, fed from the
# net that feeds the leaf buffer of its nearest flop. A macro clock pin loads
# 25 fF, as much as 40 flops, so hung on a tree net it would slow every flop
# on that net.
set macro_hookups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins [lsearch -all -inline -regexp [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {clk$}]
  set iterm [$inst findITerm [lindex $clock_pins 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best_distance inf
  foreach sink [[$iterm getNet] getITerms] {
    set flop [$sink getInst]
    if {![string match SDF* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $flop
    }
  }
  if {$nearest eq ""} {
    error "cts: no flop shares the clock of [$inst getName]"
  }
  lappend macro_hookups $inst $clock_pins $nearest [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  foreach pin $clock_pins {
    [$inst findITerm $pin] disconnect
  }
}
puts "cts: clock pins of [expr {[llength $macro_hookups] / 4}] macros held off the tree"

# Tree
# SLVT buffers, because with LVT the deepest register was clocked 293 ps
# after the clk pin at SS.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

set index 0
foreach {inst clock_pins flop location} $macro_hookups {
  set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL" || [set feed [[$leaf getInst] findITerm A]] eq "NULL"} {
    error "cts: the clock of [$flop getName] is not driven by a buffer"
  }
  set loads {}
  foreach pin $clock_pins {
    [$inst findITerm $pin] connect [$feed getNet]
    lappend loads [sta::find_pin [$inst getName]/$pin]
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [[$feed getNet] getName] -load_pins $loads \
    -location $location -buffer_name clock_macro_$index -net_name clock_macro_$index
  incr index
}
detailed_placement

# Constraints again with the tree in place
# The port budgets count from the mean arrival at the port registers, which
# only exists once the tree does.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1
report_clock_skew -setup -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1

# Repair
# Scan enable and test mode are left free for electrical and hold repair, so
# that the scan enable tree is buffered and the shift paths get their hold
# buffers in the same pass as the functional ones. Setup is repaired in the
# functional mode alone. The HB delay cells are freed for hold, where one
# stands in for four or five BUFx2 on a macro input.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_utilization 70
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_utilization 70
unset_case_analysis [get_ports {scan_en test_mode}]
free_hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization 75
set_slice_dont_use
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect

# Results
estimate_parasitics -placement
report_design_area
report_clock_latency -scenes ss -digits 1
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "cts: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

write_db $::env(ODB_OUT)
