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
set dbu [$block getDefUnits]

# Parasitics
# Sign-off's SPEF of each corner, or the one that the final stage extracted. Extracting here would
# drop the router's patches, and the router would then find hundreds of thousands of markers.
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
corner_summary "eco, routed"

# Supply strap ends over slice pins
source flow/top/strap_ends.tcl
cut_strap_ends_at_pins

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Slice clock balance
# The tree stage balances the slices against the top's registers on estimated wires. Routed and
# extracted, the slices' long tree came out about 100 ps faster and the top's registers about 80 ps
# later at SS, which cost hold on the slices' outputs and setup on their inputs. Delay buffers go
# ahead of the slice tree's root, beside the clk port, until the slices' registers (clock pin plus
# the view's insertion delay) meet the mean of the top's registers again.
proc view_insertion {} {
  set handle [open $::env(SLICE_LIB_SS)]
  set text [read $handle]
  close $handle
  foreach bound {min max} {
    set pattern [string map [list BOUND $bound] \
      {pin\("clk"\)\s*\{.*?BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} { error "eco: no ${bound}_clock_tree_path in $::env(SLICE_LIB_SS)" }
    set $bound $value
  }
  return [expr {($min + $max) / 2 * 1e-12}]
}

proc slice_offset {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==saury_slice"] -filter "name==clk"] {
    lappend arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk ss]
  }
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::insertion - [dict get $means ss]}]
}

set insertion [view_insertion]
set slice_root [$block findInst clock_slices_root]
if {$slice_root eq "NULL"} { error "eco: no clock_slices_root" }
lassign [[$slice_root findITerm A] getAvgXY] found root_x root_y
set step 15e-12
set added 0
set offset [slice_offset]
while {$offset < -max(8e-12, $step / 2) && $added < 24} {
  puts [format "eco: slice registers %.1f ps after the top's registers" [expr {$offset * 1e12}]]
  set count [expr {max(1, min(24 - $added, int(-$offset / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set input [$slice_root findITerm A]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [[$input getNet] getName] \
      -load_pins [list [sta::find_pin clock_slices_root/A]] \
      -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
      -buffer_name eco_slice_delay_[incr added] -net_name eco_slice_delay_$added
  }
  set previous $offset
  set offset [slice_offset]
  set step [expr {max(5e-12, abs($offset - $previous) / $count)}]
}
puts [format "eco: slice registers %.1f ps after the top's registers, %d delay buffers" [expr {$offset * 1e12}] $added]
corner_summary "eco, slices balanced"

# Repair
# Setup in the functional mode; hold with scan enable and test mode free, as in the clock tree stage.
# Routed, the request queues' write-enable trees in the north strip reach 0.56 ns of slew at SS
# (570 pins over 0.32 ns in the first routed top), so electrical repair comes first.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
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

# Net names
# The tree stages name a clock buffer and its output net alike, and Yosys does not read a netlist
# with a cell and a wire of the same name.
source flow/top/net_names.tcl
rename_nets_like_cells

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
