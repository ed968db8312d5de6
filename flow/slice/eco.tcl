# saury_slice timing ECO on the routed database
source flow/common/platform.tcl
source flow/slice/settings.tcl

read_db $::env(ODB_IN)
read_platform {ss ff}
set_platform_rc
set_slice_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

proc corner_summary {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Parasitics of the routed slice
# Sign-off's own SPEF when given (SPEF_SS and SPEF_FF), else ours. The nets
# that repair changes are estimated from placement. Estimated from the
# database's global routes, rebuffering stopped at a net whose stored guide
# reached one of its two pins (RSZ-0074).
define_process_corner -ext_model_index 0 X
if {[info exists ::env(SPEF_SS)]} {
  set spef_ss $::env(SPEF_SS)
  set spef_ff $::env(SPEF_FF)
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef_ss [file rootname $::env(ODB_OUT)]_in.spef
  write_spef $spef_ss
  set spef_ff $spef_ss
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ss $spef_ss
read_spef -corner ff $spef_ff
corner_summary "eco, routed"

# Repair
# Shift paths are timed with the functional ones for hold, as in the clock
# tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_utilization 78
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 78
unset_case_analysis [get_ports {scan_en test_mode}]
free_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 80
set_slice_dont_use
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize new and resized cells only
# Cells left as they were are locked, so that only the repair's own cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
corner_summary "eco, repaired"

# Nets of the cells that are new, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets changed"
global_route -end_incremental -allow_congestion

# Detailed route
# Every signal wire is destroyed and the slice routed again on its guides,
# the untouched nets' from global route and the rewired ones' from the
# incremental pass. Routed on top of the wires in place, the router stopped
# in its first pass at an SE pin of an untouched net, for which it found no
# access point among those wires (DRT-1231).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS)/7_eco_route_drc.rpt -verbose 1
check_antennas

# Fill
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# Parasitics of the patched slice, for the views and reports
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file rootname $::env(ODB_OUT)].spef
