# saury_top ECO steps on the routed database, sourced by the ECO: repairs, legalization and the
# nets of changed cells (touched)
# A round does some of three steps: clock (clock driver sizes and the slice balance), repair
# (slew, setup and hold in the functional mode) and reset (hold of the reset ports into their
# synchronizers, as the shift mode times it). Resized clock drivers move their branches by up to
# 25 ps once routed, which a repair in the same round cannot see; the global route stage sizes
# them before routing (flow/top/grt.tcl), so that this round finds few and can run all three steps.
set steps $::env(ECO_STEPS)
foreach item $steps {
  if {$item ni {clock repair reset}} { error "eco: unknown step $item" }
}
puts "eco: steps $steps"

# Parasitics
# Sign-off's SPEF of each corner, or the one that the final stage extracted. Extracting here would
# drop the router's patches, and the router would then find hundreds of thousands of markers.
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
# The constraints come after the parasitics, as in sign-off: the ports' budgets follow the register
# clock pin nearest the mean arrival, and chosen without the wires that pin can be a few ps off.
read_sdc $::env(SDC)
read_sdc $::env(LIMITS_SDC)
corner_summary "eco, routed"

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Clock slew
# The global route stage sized the clock drivers on estimated wires (flow/top/clock_slew.tcl);
# this catches those that the routed wires put over the limit.
if {"clock" in $steps} {
  repair_clock_slew 70
}

# Slice clock balance
# The tree stage balances the slices against the top's registers on estimated wires. Delay buffers
# go ahead of the slice tree's root, beside the clk port, while the slices' registers (clock pin plus
# the view's insertion delay) come before the mean of the top's registers, and ahead of the register
# tree's root while they come after it. In the first routed top the slices came out 20 to 90 ps after
# that mean, once the clock nets' parasitics were read (a SPEF node named like a cell is read as its
# pin, which lost those nets' wires); in the rebuild with the smaller sink clusters, 56.2 ps after
# it, which the slices' AR outputs into the AR merge paid for in setup at SS. Delay at the register
# root moves the ports' budgets with the registers, so the constraints are read again after it.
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
  # insert_buffer appends a number to the register root's name (clock_registers_root12346)
  set roots {}
  foreach inst [$block getInsts] {
    foreach name {clock_slices_root clock_registers_root} {
      if {[regexp "^$name\\d*\$" [$inst getName]]} {
        if {[dict exists $roots $name]} { error "eco: two instances named like $name" }
        dict set roots $name $inst
      }
    }
  }
  foreach name {clock_slices_root clock_registers_root} {
    if {![dict exists $roots $name]} { error "eco: no $name" }
  }
  set step 15e-12
  set added 0
  set register_delay 0
  set offset [slice_offset]
  while {abs($offset) >= max(8e-12, $step / 2) && $added < 24} {
    puts [format "eco: slice registers %.1f ps after the top's registers" [expr {$offset * 1e12}]]
    set count [expr {max(1, min(24 - $added, int(abs($offset) / $step)))}]
    set name [expr {$offset > 0 ? "clock_registers_root" : "clock_slices_root"}]
    set input [[dict get $roots $name] findITerm A]
    lassign [$input getAvgXY] found root_x root_y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [[$input getNet] getName] \
        -load_pins [list [sta::find_pin [[dict get $roots $name] getName]/A]] \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
        -buffer_name eco_slice_delay_[incr added] -net_name eco_slice_delay_$added
    }
    if {$offset > 0} { incr register_delay $count }
    set previous $offset
    set offset [slice_offset]
    set step [expr {max(5e-12, abs($offset - $previous) / $count)}]
  }
  puts [format "eco: slice registers %.1f ps after the top's registers, %d delay buffers (%d at the register root)" \
    [expr {$offset * 1e12}] $added $register_delay]
  if {$register_delay} {
    read_sdc $::env(SDC)
    read_sdc $::env(LIMITS_SDC)
  }
  corner_summary "eco, slices balanced"
}

# Repair
# Parasitics of nets that the repair splits or adds are not known until the routes are extracted
# again, so the margins here are those of the placement stages. In the functional mode, as sign-off
# times it: scan enable and test mode held at 0, which keeps D and SI checks and leaves the scan
# enable tree out. The request queues' write-enable trees in the north strip reach 0.57 ns of slew
# at SS (320 ps allowed) in the first routed top, so electrical repair comes first.
# Hold gets 4 ps more than the stages before: flat timing read the slices' AR outputs into the AR
# merges 5.7 ps worse at FF than the views did, since the slices' own early derate on their output
# paths is a few picoseconds short of the top's 0.905.
set eco_hold_margin [expr {$hold_margin + 4}]
if {"repair" in $steps} {
  repair_design -slew_margin 20 -cap_margin 10
  # Here repair_design reads the nets that it leaves alone from a wire-load model (EST-0027), so a
  # routed net over its limit on the extracted wires can pass through it unchanged: in the rebuild
  # of the record "Top: estimate against extraction, hold before routing, the tree's transitions
  # and the ECO's routing", a 162 um M2 and M3 net from a BUFx12f to one load (net11837) stayed at
  # 331 ps at SS against 320. Each net still over its limit on the routed wires gets a buffer.
  set slew_splits 0
  dict for {net item} [slew_violators ss] {
    lassign $item inst worst db_net
    puts [format "eco: net %s at %.1f ps at SS after repair_design" $net $worst]
    split_far_loads $db_net BUFx12f_ASAP7_75t_SL eco_slew_[incr slew_splits]
  }
  puts "eco: $slew_splits nets over their slew limit split"
  corner_summary "eco, slew repaired"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $eco_hold_margin
  set_platform_dont_use
  corner_summary "eco, repaired"
}

# Reset removal
# In shift mode, test mode passes rst_n and hresetn straight to the reset pins, and their removal
# at the synchronizers and at cfg_hreadyout is timed against the ports' budgets (0 ps after the
# clock's mean arrival). The functional SDC leaves these paths without hold check, so the repair
# puts that check back with the shift mode's input delays, and takes it off again for the reports.
# No other pin is reached from these ports while test mode is 0.
if {"reset" in $steps} {
  source /opt/signoff/sdc.tcl
  set reset_ports [get_ports {rst_n hresetn}]
  unset_path_exceptions -hold -from $reset_ports
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]
  report_checks -path_delay min -from $reset_ports -scenes ff -format end -group_path_count 8 -digits 1
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin
  set_platform_dont_use
  report_checks -path_delay min -from $reset_ports -scenes ff -format end -group_path_count 8 -digits 1
  set_false_path -hold -from $reset_ports
  corner_summary "eco, reset removal repaired"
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
