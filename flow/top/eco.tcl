# saury_top timing ECO on the routed and filled database
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
read_corners {ss ff}
set_top_rc
set_platform_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Parasitics
# Sign-off's own SPEF of each corner when given (SPEF_SS and SPEF_FF), else our extraction.
if {[info exists ::env(SPEF_SS)]} {
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(ODB_OUT)]_in.spef
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}
corner_summary "eco, routed"

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Repair
# Setup in the functional mode; hold with scan enable and test mode free, as in the clock tree stage.
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
set_platform_dont_use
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

# Rewire the nets of every cell that is new, resized or moved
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
puts "eco: [dict size $touched] nets rewired"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -verbose 1
check_antennas

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
