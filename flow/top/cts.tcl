# saury_top clock trees, slice clock balance and timing repair after them
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
read_corners {ss ff}
read_sdc $::env(SDC)
set_top_rc
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Slice clock pins
# Left on the net, the tree builder puts the slices on a macro tree and then delays every register
# branch to meet their insertion delay (4,637 delay buffers in a trial). Their pins come off the net
# here and get a tree of their own once the register trees are built.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend slices $inst
  }
}
puts "cts: clock pins of [llength $slices] slices held off the tree"

# Register trees, clk and hclk
# With insertion delay on, the tree builder puts the clock gates on a tree of their own and delays
# the ungated registers by 160 ps at the root to meet them. The two trees then part at the root,
# and derates on 600 ps of unshared clock path doubled the hold misses. One tree serves both, and
# the groups are evened out below.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

# Slice tree
# A hand-built tree of four levels: a root beside the clk port, a hub for each row (the south one
# in the middle channel, reached down the channel between slices 1 and 2), a buffer between each
# pair of slices, and one just outside each slice's clock pin. The south row's path is the longer,
# and the balance below evens them out.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Both trees start at a root buffer beside the clk port, so that delay put ahead of either root
# drives one short wire and comes in even steps.
set clock_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set register_loads [lmap iterm [$clock_net getITerms] {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$clock_net getName] -load_pins $register_loads \
  -location [list [expr {[microns [$port_box xMin]] + 2}] [expr {[microns [$port_box yMin]] - 6}]] \
  -buffer_name clock_registers_root -net_name clock_registers
set register_root [$block findInst clock_registers_root]
set trunk [clock_buffer clock_slices_root BUFx12f_ASAP7_75t_SL \
  [expr {[microns [$port_box xMin]] - 2}] [expr {[microns [$port_box yMin]] - 6}] $clock_net]
set root [$block findInst clock_slices_root]

set boxes [lmap inst $slices {$inst getBBox}]
set xs [lsort -unique -integer [concat [lmap box $boxes {$box xMin}] [lmap box $boxes {$box xMax}]]]
set ys [lsort -unique -integer [concat [lmap box $boxes {$box yMin}] [lmap box $boxes {$box yMax}]]]
set middle_x [microns [expr {([lindex $xs 3] + [lindex $xs 4]) / 2}]]
set middle_y [microns [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]]

set rows [dict create]
foreach inst $slices {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  dict lappend rows $y $inst
}
foreach y [dict keys $rows] {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
  set north [expr {[microns $y] > $middle_y}]
  set hub_y [expr {$north ? [microns $y] + 3 : $middle_y}]
  set hub [clock_buffer clock_hub_[expr {$north ? "north" : "south"}] BUFx12f_ASAP7_75t_SL $middle_x $hub_y $trunk]
  foreach {left right} $row {
    lassign [[$left findITerm clk] getAvgXY] found left_x
    lassign [[$right findITerm clk] getAvgXY] found right_x
    set pair [clock_buffer clock_pair_[regsub -all {\D} [$left getName] {}] BUFx12f_ASAP7_75t_SL \
      [expr {[microns [expr {($left_x + $right_x) / 2}]]}] $hub_y $hub]
    foreach inst [list $left $right] {
      set pin [$inst findITerm clk]
      lassign [$pin getAvgXY] found x y
      $pin connect [clock_buffer clock_slice_[regsub -all {\D} [$inst getName] {}] BUFx8_ASAP7_75t_SL \
        [expr {[microns $x] - 1}] [expr {[microns $y] + 1}] $pair]
    }
  }
}
detailed_placement

# Slice balance
# The view gives the earliest and latest of a slice's registers after its clk pin at SS
# (min_ and max_clock_tree_path), and we take their midpoint as the slices' mean. The slices are
# first trimmed to the latest of them, and then the slice tree and the top's register tree are
# delayed against each other until the slices' registers meet the mean of the top's registers.
proc view_insertion {} {
  set handle [open $::env(SLICE_LIB_SS)]
  set text [read $handle]
  close $handle
  foreach bound {min max} {
    set pattern [string map [list BOUND $bound] \
      {pin\("clk"\)\s*\{.*?BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "cts: no ${bound}_clock_tree_path on the slice clock pin in $::env(SLICE_LIB_SS)"
    }
    set $bound $value
  }
  # A view written without a built tree in the slice gives a zero minimum.
  if {$min <= 0} { set min $max }
  puts [format "cts: slice registers %.1f to %.1f ps after the slice clock pin (view)" $min $max]
  return [expr {($min + $max) / 2 * 1e-12}]
}

proc ss_arrival {pin_name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
  return [dict get $times clk ss]
}

proc top_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [dict get $means ss]
}

# Puts one more delay buffer between the net of the instance pins LOADS and them.
set delay_cell BUFx2_ASAP7_75t_SL
set delay_count 0
proc add_delay {loads location} {
  set name clock_delay_[incr ::delay_count]
  set net [[[lindex $loads 0] getNet] getName]
  set pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $::delay_cell -net $net -load_pins $pins -location $location \
    -buffer_name $name -net_name $name
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set insertion [view_insertion]
puts [format "cts: slice insertion delay from the view %.1f ps" [expr {$insertion * 1e12}]]

set slice_pins [lmap inst $slices {string cat [$inst getName] /clk}]
set latest [tcl::mathfunc::max {*}[lmap pin $slice_pins {ss_arrival $pin}]]
foreach inst $slices pin $slice_pins {
  set input [[$block findInst clock_slice_[regsub -all {\D} [$inst getName] {}]] findITerm A]
  lassign [$input getAvgXY] found x y
  for {set count 0} {$count < 12 && [ss_arrival $pin] < $latest - 6e-12} {incr count} {
    add_delay [list $input] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.5}]]
    estimate_parasitics -placement
  }
}

# Register groups
# The tree builder leaves each clock gate's registers within a few picoseconds of each other, but
# the ungated registers about 150 ps ahead of the gated ones. Each group gets delay buffers ahead
# of it until its mean arrival meets the latest group's. A group is a clock gate (delay goes ahead
# of its CLK pin) or the ungated registers of one leaf net (delay goes ahead of their clock pins
# alone), so that no delay reaches another group. A first pass guesses the delay of a buffer, and
# later ones measure it.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    return "NULL"
  }
  return ""
}

# {group {arrival loads register}} at SS
proc register_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  set loads {}
  set sample {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set gate [clock_gate $inst]
    if {$gate eq "NULL"} continue
    if {$gate ne ""} {
      set group [$gate getName]
      dict set loads $group [list [$gate findITerm CLK]]
    } else {
      set group [[[$inst findITerm CLK] getNet] getName]
      dict lappend loads $group [$inst findITerm CLK]
    }
    dict lappend times $group [dict get $corners ss]
    dict set sample $group [$inst getName]
  }
  set groups {}
  dict for {group values} $times {
    dict set groups $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [dict get $loads $group] [dict get $sample $group]]
  }
  return $groups
}

proc register_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners ss]
  }
  return $found
}

set step 30e-12
set groups [register_groups]
set arrivals [lmap {group entry} $groups {lindex $entry 0}]
set latest [tcl::mathfunc::max {*}$arrivals]
for {set pass 0} {$pass < 4} {incr pass} {
  puts [format "cts: %d register groups from %.1f to %.1f ps" [dict size $groups] \
    [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]]
  set counts {}
  dict for {group entry} $groups {
    lassign $entry arrival loads register
    set count [expr {int(($latest - $arrival) / $step + ($pass ? 0.5 : 0.0))}]
    if {$count <= 0} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      add_delay $loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    dict set counts $register [list $count $arrival]
  }
  if {![dict size $counts]} break
  set total [tcl::mathop::+ {*}[lmap {register entry} $counts {lindex $entry 0}]]
  puts "cts: $total delay buffers ahead of [dict size $counts] register groups"
  estimate_parasitics -placement
  set now [register_arrivals]
  set gained 0.0
  dict for {register entry} $counts {
    set gained [expr {$gained + [dict get $now $register] - [lindex $entry 1]}]
  }
  set step [expr {max(5e-12, $gained / $total)}]
  puts [format "cts: %.1f ps a delay buffer" [expr {$step * 1e12}]]
  set groups [register_groups]
  set arrivals [lmap {group entry} $groups {lindex $entry 0}]
}
puts [format "cts: register groups from %.1f to %.1f ps" [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] \
  [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]]

# Each round adds as many buffers as the last round's delay a buffer says are needed. The count is
# capped, because a view with a wrong clock pin load can ask for a nanosecond.
set port_location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu - 3}]]
set step 20e-12
set added 0
proc slice_offset {} {
  set slice_mean [expr {[tcl::mathop::+ {*}[lmap pin $::slice_pins {ss_arrival $pin}]] / [llength $::slice_pins]}]
  return [expr {$slice_mean + $::insertion - [top_mean]}]
}
set offset [slice_offset]
while {abs($offset) >= max(8e-12, $step / 2) && $added < 24} {
  puts [format "cts: slice registers %.1f ps after the top's registers" [expr {$offset * 1e12}]]
  set count [expr {max(1, min(24 - $added, int(abs($offset) / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    add_delay [list [[expr {$offset > 0 ? $register_root : $root}] findITerm A]] $port_location
  }
  incr added $count
  estimate_parasitics -placement
  set previous $offset
  set offset [slice_offset]
  set step [expr {max(5e-12, abs($previous - $offset) / $count)}]
}
puts [format "cts: slice registers %.1f ps after the top's registers, %d delay buffers at the roots" \
  [expr {$offset * 1e12}] $added]
detailed_placement

# The port budgets were read with the trees in place, against a register near the mean. Delay at
# the root moves every register alike, so they stand.
report_clock_latency -scenes ss -digits 1
report_clock_skew -setup -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1
foreach pin $slice_pins {
  set arrival [ss_arrival $pin]
  puts [format "cts: %s at %.1f ps (SS)" $pin [expr {$arrival * 1e12}]]
}
corner_summary "cts, before repair"

# Repair
# Scan enable and test mode are free for electrical and hold repair, so that the shift paths get
# their hold buffers in the same pass, and held at 0 for setup repair. The HB delay cells are freed
# for hold only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
set_platform_dont_use
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Hold buffers that land on a shared driver can cost a clock gate's enable its setup slack, so
# setup is repaired once more, keeping the hold buffers, and then the hold that its resizing cost.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
set_platform_dont_use
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect

# Results
estimate_parasitics -placement
report_design_area
corner_summary "cts"

write_db $::env(ODB_OUT)
