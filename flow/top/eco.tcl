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

# A round does some of three steps: clock (clock driver sizes and the slice balance), repair
# (slew, setup and hold in the functional mode) and shift (hold in the shift mode, with that
# mode's SDC). The rounds route and extract in between, so that each step is timed on the routed
# result of the one before. Resized clock drivers move their branches by up to 25 ps once routed,
# which a repair in the same round cannot see.
set steps $::env(ECO_STEPS)
foreach item $steps {
  if {$item ni {clock repair shift}} { error "eco: unknown step $item" }
}
puts "eco: steps $steps"

# Parasitics
# Sign-off's SPEF of each corner, or the one that the final stage extracted. Extracting here would
# drop the router's patches, and the router would then find hundreds of thousands of markers.
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
corner_summary "eco, routed"

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Clock slew
# Routed, some of the tree stage's delay buffers (BUFx2) and leaf cells drive longer wires than the
# placement estimated: in one build a BUFx2 at the foot of a branch took 101 ps and left that
# branch 45 ps behind the others. Every cell that drives a clock pin (a register's, a leaf's or a
# tree buffer's) at over 70 ps of slew at SS gets the next larger size of its kind, until none is
# over. This shortens the late branches and leaves the early ones as they are.
set buffer_sizes {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_sizes {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

proc clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clock_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [lsort -unique $pins]
}

proc slow_clock_drivers {pins limit} {
  set drivers {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $limit} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers [$inst getName] $inst
  }
  return $drivers
}

proc repair_clock_slew {limit} {
  set db [ord::get_db]
  set pins [clock_pins]
  set resized 0
  set kept {}
  for {set round 0} {$round < 6} {incr round} {
    set drivers [slow_clock_drivers $pins $limit]
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set sizes [expr {[string match ICG* $master] ? $::gate_sizes : $::buffer_sizes}]
      set size [lsearch -exact $sizes $master]
      if {$size < 0 || $size + 1 >= [llength $sizes]} {
        dict set kept $name $master
        continue
      }
      $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
      incr changed
    }
    if {$changed == 0} break
  }
  dict for {name master} $kept {
    puts "eco: clock driver $name ($master) left as it is"
  }
  puts "eco: $resized clock drivers resized, [dict size [slow_clock_drivers $pins $limit]] still over $limit ps at SS"
}
if {"clock" in $steps} {
  repair_clock_slew 70
}

# Slice clock balance
# The tree stage balances the slices against the top's registers on estimated wires. Delay buffers
# go ahead of the slice tree's root, beside the clk port, while the slices' registers (clock pin plus
# the view's insertion delay) come before the mean of the top's registers. In the first routed top
# the slices came out 20 to 90 ps after that mean, once the clock nets' parasitics were read (a
# SPEF node named like a cell is read as its pin, which lost those nets' wires).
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

if {"clock" in $steps} {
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
}

# Repair
# Parasitics of nets that the repair splits or adds are not known until the routes are extracted
# again, so the margins here are those of the placement stages. In the functional mode, as sign-off
# times it: scan enable and test mode held at 0, which keeps D and SI checks and leaves the scan
# enable tree out. The request queues' write-enable trees in the north strip reach 0.57 ns of slew
# at SS (320 ps allowed) in the first routed top, so electrical repair comes first.
if {"repair" in $steps} {
  repair_design -slew_margin 20 -cap_margin 10
  corner_summary "eco, slew repaired"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin
  set_platform_dont_use
  corner_summary "eco, repaired"
}

# Shift hold
# The SDC is the shift mode's. Its paths that the functional mode leaves untimed (reset removal
# at the synchronizers, which test mode bypasses) get their hold buffers here, and shift setup has
# over 800 ps to spare.
if {"shift" in $steps} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin
  set_platform_dont_use
  corner_summary "eco, shift hold repaired"
}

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
# Nets that the router could not reach in an earlier run of this stage: it stopped on DRT-1231
# (a pin without an access point) on a net that the repair had not touched. Their wires are
# destroyed too, so that the router computes the pins' access again.
set stuck_pins {u_xbar.g_slice[7].u_column.g_port[1].u_queue.head[60]$_DFF_P_/SE}
foreach name $stuck_pins {
  # the database keeps the netlist's escaped brackets in instance names
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL"} { error "eco: no pin $name" }
  set net [$iterm getNet]
  dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets rewired"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# The router can still stop on DRT-1231 at a pin of a net that it has to rip up. Its partial routes
# then stay, and a second run keeps them as done: after destroying only the nets within 3 um of the
# pin, 1,452 markers stayed through 64 passes. Every signal wire is destroyed instead, and the
# router starts again from the global routes (41 minutes on 14 threads for the whole top).
proc stuck_in {text} {
  return [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
}
# The router's messages are read from a tee, because the stage's log file is not yet flushed when
# the router stops.
utl::teeStringBegin
set failed [catch {detailed_route -verbose 1} message]
set router_messages [utl::teeStringEnd]
if {$failed} {
  set stuck {}
  foreach {match pin} [stuck_in $router_messages] { lappend stuck $pin }
  if {![llength $stuck]} { error "eco: detailed_route stopped: $message" }
  puts "eco: detailed_route stopped at [lsort -unique $stuck], every signal net routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -verbose 1
}
check_antennas

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Net names
# New buffers can take a name that a net has, as the tree stages' did.
source flow/top/net_names.tcl
rename_nets_like_cells

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# Parasitics and the timing of the result
# After the views are written, since extraction drops the router's patches in the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef -corner ss $::env(SPEF_OUT)
read_spef -corner ff $::env(SPEF_OUT)
puts "eco: [dict size [slow_clock_drivers [clock_pins] 70]] clock drivers over 70 ps at SS, extracted"
corner_summary "eco, extracted"
report_checks -path_delay max -scenes ss -digits 1
report_checks -path_delay min -scenes ff -digits 1
report_check_types -max_slew -scenes ss -violators -digits 3
