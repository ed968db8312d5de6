# saury_top placement

source flow/common/platform.tcl
source flow/common/scan_swap.tcl
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] strips.tcl]
read_db $::env(ODB_IN)
read_platform {ss}
read_liberty $::env(SLICE_LIB)
read_sdc $::env(SDC)
read_sdc $::env(LIMITS_SDC)
set_platform_rc
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]

# scan flops
set swapped [scan_swap_flops [[$block findBTerm scan_en] getNet]]
puts "place: $swapped flops swapped for scan flops"

# slice array and channels
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slices [$inst getBBox] }
}
set xs [lsort -unique -integer [concat [lmap box $slices {$box xMin}] [lmap box $slices {$box xMax}]]]
set ys [lsort -unique -integer [concat [lmap box $slices {$box yMin}] [lmap box $slices {$box yMax}]]]
lassign $ys array_bottom south_row_top north_row_bottom array_top
set array_left [lindex $xs 0]
set array_right [lindex $xs end]
set channels {}
foreach {left right} [lrange $xs 1 end-1] {
  lappend channels [list $left $array_bottom $right $array_top]
}
lappend channels [list $array_left $south_row_top $array_right $north_row_bottom]

# Soft blockages keep logic out of the channels during global placement. Legalization ignores
# them, so that buffers can be placed there.
foreach channel $channels {
  [odb::dbBlockage_create $block {*}$channel] setSoft
}

# global placement
global_placement -density 0.70 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# strip assignment
# The north row's south pins and the south row's north pins both face the middle channel, about
# as far from one strip as from the other, so the placer can split a unit between the strips.
# Every cell found in the wrong strip is mirrored into its own, keeping its place relative to
# the strip, and the result is legalized.
set core [$block getCoreArea]
set south_height [expr {$array_bottom - [$core yMin]}]
set north_height [expr {[$core yMax] - $array_top}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set strip [cell_strip $inst]
  if {$strip eq "south" && $y >= $array_bottom} {
    set y [expr {[$core yMin] + int(double(min($y, [$core yMax]) - $array_top) / $north_height * $south_height)}]
  } elseif {$strip eq "north" && $y < $array_top} {
    set y [expr {$array_top + int(double(max($y, [$core yMin]) - [$core yMin]) / $south_height * $north_height)}]
  } else {
    continue
  }
  $inst setLocation $x [expr {max([$core yMin], min($y, [$core yMax] - 270))}]
  incr moved
}
puts "place: $moved cells moved to their own strip"
detailed_placement

# One tie cell for every load, next to it, because a single tie net would span the die.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
stitch_top_chains

# electrical repair and legal placement
# Case analysis holds scan_en and test_mode constant, and the resizer leaves constant nets alone.
# Both are released for port buffering and electrical repair, so that the scan enable gets its
# buffer tree, and set again for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair drops buffers along nets that cross the array, often over a slice. Each cell over a
# slice is moved to the nearest channel or strip, and every cell but a buffer or inverter that
# legalization leaves in a channel is moved on to the nearer strip, 2 um past its edge so that
# legalization does not pull it back, until none is left.
proc inside {x y box} {
  lassign $box left bottom right top
  return [expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}]
}

proc legalize_outside_slices {} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach inst [$::block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set to_strip [expr {$y - $::array_bottom < $::array_top - $y ? $::array_bottom - [$box getDY] - 2000 : $::array_top + 2000}]
      set target ""
      foreach slice $::slices {
        if {![inside $x $y [list [$slice xMin] [$slice yMin] [$slice xMax] [$slice yMax]]]} continue
        set choices [list [list [expr {abs($y - $to_strip)}] [$box xMin] $to_strip]]
        foreach edge [list [expr {[$slice xMin] - [$box getDX]}] [$slice xMax]] {
          if {$edge > $::array_left && $edge < $::array_right - [$box getDX]} {
            lappend choices [list [expr {abs($x - $edge)}] $edge [$box yMin]]
          }
        }
        foreach edge [list [expr {[$slice yMin] - [$box getDY]}] [$slice yMax]] {
          if {$edge > $::south_row_top - [$box getDY] && $edge < $::north_row_bottom} {
            lappend choices [list [expr {abs($y - $edge)}] [$box xMin] $edge]
          }
        }
        set target [lrange [lindex [lsort -real -index 0 $choices] 0] 1 2]
      }
      if {$target eq "" && ![string match {BUF*} [[$inst getMaster] getName]] \
          && ![string match {INV*} [[$inst getMaster] getName]]} {
        foreach channel $::channels {
          if {[inside $x $y $channel]} { set target [list [$box xMin] $to_strip] }
        }
      }
      if {$target eq ""} continue
      $inst setLocation {*}$target
      incr moved
    }
    puts "place: $moved cells moved off the slices and out of the channels"
    # Buffers from the last repair are legalized here too, even when nothing moved.
    detailed_placement
    if {$moved == 0} return
  }
  error "place: logic is still left in the channels"
}

legalize_outside_slices
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
legalize_outside_slices
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
legalize_outside_slices
optimize_mirroring
check_placement -verbose

write_db $::env(ODB_OUT)
