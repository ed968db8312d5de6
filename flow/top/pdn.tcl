# saury_top power grid
# Sourced by floorplan.tcl once slices, taps and pins are placed.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strips and channels
# M8 straps alternate every 4 um, so that even the south strip has one of each net above it.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stacked vias from M5 to M8 and the M8 to M9 vias get explicit cut pitches, because the
# default arrays break the deck's V6 and V8 spacing. The stacks stop at 8 rows (600 nm): the
# full height of an M8 strap makes M6 landings of up to 1.5 um, and the deck allows 640 nm
# across M6 (M6.W.2).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# Each slice brings its own M1 to M5 grid. The top reaches its M5 supply pins from the M8 straps.
define_pdn_grid -name slices -macro -cells saury_slice -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# strap ends at slice pins
source [file join [file dirname [info script]] strap_ends.tcl]
cut_strap_ends_at_pins

# second M9 straps
# With one M9 strap of each net every 10 um, the drop at the slices' supply landings was over the
# top's share. A second strap of 1.4 um for each net goes into each 3.4 um gap, 1.0 um from both
# neighbours (the layer's spacing beside a strap wider than 1 um), with a V8 array at each M8 strap
# of its net. They are drawn here because pdngen drops an M9 strap within 1.4 um of another,
# where the deck allows 1.0 um.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set straps [dict create]
set strap_swire [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      dict lappend straps $net,$layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {$layer eq "M9"} { dict set strap_swire $net $swire }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $straps $net,$layer]} { error "pdn: $net has no $layer strap" }
  }
}

set template [$block findVia via8_9_1600_1600_14_14_114_114]
if {$template eq "NULL"} { error "pdn: no M8-M9 via of pdngen's to copy" }
set params [$template getViaParams]
set strap_width [expr {round(1.4 * $dbu)}]
set strap_spacing [expr {round(1.0 * $dbu)}]
set cut_pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
set columns [expr {($strap_width - [$params getXCutSize] - 2 * [$params getXTopEnclosure]) / $cut_pitch + 1}]
$params setNumCutCols $columns
set strap_via [odb::dbVia_create $block via8_9_${strap_width}_1600_14_${columns}_114_114]
$strap_via setViaParams $params

set m9 [[ord::get_db_tech] findLayer M9]
set all_m9 [concat [dict get $straps VDD,M9] [dict get $straps VSS,M9]]
set right_end [tcl::mathfunc::max {*}[lmap strap $all_m9 {lindex $strap 2}]]
foreach net {VDD VSS} {
  set swire [dict get $strap_swire $net]
  set added 0
  set arrays 0
  foreach strap [lsort -integer -index 0 [dict get $straps $net,M9]] {
    lassign $strap left bottom right top
    set new_left [expr {$right + $strap_spacing}]
    set new_right [expr {$new_left + $strap_width}]
    if {$new_right > $right_end} continue
    foreach other $all_m9 {
      if {[lindex $other 0] > $right && [lindex $other 0] < $new_right + $strap_spacing} {
        error "pdn: no room for a $net strap at [expr {double($new_left) / $dbu}] um"
      }
    }
    odb::dbSBox_create $swire $m9 $new_left $bottom $new_right $top STRIPE
    set centre [expr {($new_left + $new_right) / 2}]
    foreach bar [dict get $straps $net,M8] {
      lassign $bar bar_left bar_bottom bar_right bar_top
      if {$bar_left > $new_left || $bar_right < $new_right} continue
      odb::dbSBox_create $swire $strap_via $centre [expr {($bar_bottom + $bar_top) / 2}] STRIPE
      incr arrays
    }
    incr added
  }
  puts "pdn: $net $added M9 straps of 1.4 um added, $arrays V8 arrays of $columns x 14"
}
