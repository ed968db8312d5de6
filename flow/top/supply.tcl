# saury_top supply grid, finished on the ECO's database
# Two changes to the grid of the floorplan stage, on metal that no signal uses, so that no cell or
# signal wire moves:
# - pdngen joins each M5 strap (the strips' own and the slices' supply pins) to the M8 straps
#   above with one column of cuts the whole height of the M8 strap, up to 21 rows. Its M6
#   landings are then up to 1.536 um tall, and the deck allows M6 640 nm across its preferred
#   direction (M6.W.2). Where the two vias of a stack had 11 and 12 rows (or 20 and 21), the last
#   V7 cut also lacked its M7 enclosure (V7.M7.EN.1). Each via of the stack over M6 is cut back
#   to 8 rows (600 nm), centred where it was.
# - With M9 straps of 1.6 um every 10 um for each net, the top dropped up to 2.06% (VDD) at the
#   slices' supply landings, against the top's 2.0% share. A second M9 strap of 1.4 um for each
#   net goes into each 3.4 um gap, 1.0 um from both neighbours (the layer's spacing beside a
#   strap wider than 1 um), with V8 arrays at each M8 strap of its net.
set max_rows 8
set added_width 1.4
set wide_spacing 1.0

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Via stacks
set changed 0
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  set bottom [[$params getBottomLayer] getName]
  set top [[$params getTopLayer] getName]
  if {"$bottom $top" ni {{M5 M6} {M6 M7} {M7 M8}}} continue
  if {[$params getNumCutRows] <= $max_rows} continue
  puts "supply: [$via getName] $bottom-$top [$params getNumCutRows] rows cut to $max_rows"
  $params setNumCutRows $max_rows
  $via setViaParams $params
  incr changed
}
set limit [expr {round(0.640 * $dbu)}]
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M6" && [$box getDY] > $limit} {
      error "supply: [$via getName] still has an M6 shape [$box getDY] tall"
    }
  }
}
puts "supply: $changed via definitions cut back"

# pdngen also draws each stack's M6 landing as a wire of its own, as tall as the vias were. Each is
# cut to the height of the 8-row vias (600 nm), centred where it was.
set height [expr {round(0.600 * $dbu)}]
set shortened 0
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6" || [$wire getDY] <= $limit} continue
    set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
    odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [expr {$centre - $height / 2}] \
      [$wire xMax] [expr {$centre + $height / 2}] [$wire getWireShapeType]
    odb::dbSBox_destroy $wire
    incr shortened
  }
}
puts "supply: $shortened M6 landings cut to [expr {double($height) / $dbu}] um"

# Rail vias
# The ECO's cut of strap ends over slice pins (strap_ends.tcl) also destroyed every via whose
# box overlaps the cut strap in x and whose centre lies in the cut part. That caught the M1-M2
# via arrays of whole followpin rails (one array the full width of the core), and the cells on
# those rails lost their supply (1,027 VSS pins, sign-off's grid and lvs checks). Each M1 rail
# without its M1-M2 array gets the array again, from the same definition as the other rails of
# that width.
proc restore_rail_vias {} {
  set block [ord::get_db_block]
  set restored 0
  foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set rails {}
    set arrays {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [string match via1_2_* [$via getName]]} {
          lappend arrays [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $via [$wire getWireShapeType]]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M1" && [$wire getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
    foreach rail $rails {
      lassign $rail left bottom right top
      set centre_y [expr {($bottom + $top) / 2}]
      set template ""
      set covered 0
      foreach array $arrays {
        lassign $array a_left a_bottom a_right a_top via shape
        if {abs(($a_left + $a_right) - ($left + $right)) > 20 || abs(($a_right - $a_left) - ($right - $left)) > 40} continue
        set template $array
        if {abs(($a_bottom + $a_top) / 2 - $centre_y) <= 2} { set covered 1; break }
      }
      if {$covered} continue
      if {$template eq ""} { error "supply: no M1-M2 array like the one that $net's rail at $left $bottom lacks" }
      lassign $template a_left a_bottom a_right a_top via shape
      odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] $centre_y $shape
      puts "supply: $net M1-M2 array [$via getName] put back on the rail at y [expr {double($centre_y) / [$block getDefUnits]}] um"
      incr restored
    }
  }
  return $restored
}
puts "supply: [restore_rail_vias] rail via arrays put back"

# The same cut left the M3 and M6 pieces of the via stacks that it destroyed, each touching no
# via. Every such piece of supply metal on M3, M4, M6 or M7 is removed.
proc remove_orphan_pieces {} {
  set block [ord::get_db_block]
  set bucket [expr {2 * [$block getDefUnits]}]
  set removed 0
  foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
    set vias {}
    set pieces {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        for {set x [expr {[$wire xMin] / $bucket}]} {$x <= [$wire xMax] / $bucket} {incr x} {
          for {set y [expr {[$wire yMin] / $bucket}]} {$y <= [$wire yMax] / $bucket} {incr y} {
            dict lappend vias $x,$y [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $layers]
          }
        }
      } elseif {[[$wire getTechLayer] getName] in {M3 M4 M6 M7} && [$wire getDX] < $bucket && [$wire getDY] < $bucket} {
        lappend pieces $wire
      }
    }
    foreach wire $pieces {
      set touched 0
      foreach key [list [expr {[$wire xMin] / $bucket}],[expr {[$wire yMin] / $bucket}] \
                       [expr {[$wire xMax] / $bucket}],[expr {[$wire yMax] / $bucket}]] {
        if {![dict exists $vias $key]} continue
        foreach box [dict get $vias $key] {
          lassign $box left bottom right top layers
          if {[[$wire getTechLayer] getName] ni $layers} continue
          if {$left <= [$wire xMax] && $right >= [$wire xMin] && $bottom <= [$wire yMax] && $top >= [$wire yMin]} {
            set touched 1
            break
          }
        }
        if {$touched} break
      }
      if {!$touched} {
        odb::dbSBox_destroy $wire
        incr removed
      }
    }
  }
  return $removed
}
puts "supply: [remove_orphan_pieces] supply pieces without a via removed"

# Second M9 straps
proc straps {net layer} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {![llength $found]} { error "supply: $net has no $layer strap" }
  return [lsort -integer -index 0 $found]
}

set m9 [[ord::get_db_tech] findLayer M9]
set template [$block findVia via8_9_1600_1600_14_14_114_114]
if {$template eq "NULL"} { error "supply: no M8-M9 via of pdngen's to copy" }
set params [$template getViaParams]
set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
set width [expr {round($added_width * $dbu)}]
set spacing [expr {round($wide_spacing * $dbu)}]
set columns [expr {($width - [$params getXCutSize] - 2 * [$params getXTopEnclosure]) / $pitch + 1}]
$params setNumCutCols $columns
set via [odb::dbVia_create $block via8_9_${width}_1600_14_${columns}_114_114]
$via setViaParams $params

set all_m9 [concat [straps VDD M9] [straps VSS M9]]
set right_end [tcl::mathfunc::max {*}[lmap strap $all_m9 {lindex $strap 2}]]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set m8 [straps $net M8]
  set added 0
  set arrays 0
  foreach strap [straps $net M9] {
    lassign $strap left bottom right top
    set new_left [expr {$right + $spacing}]
    set new_right [expr {$new_left + $width}]
    if {$new_right > $right_end} continue
    # the next strap to the right, of either net, stays a spacing away
    foreach other $all_m9 {
      if {[lindex $other 0] > $right && [lindex $other 0] < $new_right + $spacing} {
        error "supply: no room for a $net strap at [expr {double($new_left) / $dbu}] um"
      }
    }
    odb::dbSBox_create $swire $m9 $new_left $bottom $new_right $top STRIPE
    set centre [expr {($new_left + $new_right) / 2}]
    foreach bar $m8 {
      lassign $bar bar_left bar_bottom bar_right bar_top
      if {$bar_left > $new_left || $bar_right < $new_right} continue
      odb::dbSBox_create $swire $via $centre [expr {($bar_bottom + $bar_top) / 2}] STRIPE
      incr arrays
    }
    incr added
  }
  puts "supply: $net $added M9 straps of $added_width um added, $arrays V8 arrays of $columns x 14"
}

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
