# Supply strap ends at the slices' pins
# The top's M5 straps in the channels and strips stop 96 nm short of a slice's edge, and where a
# slice pin on M5 lies under a strap's end the router can neither leave the pin upwards on M5 nor
# drop a via onto its 84 nm without breaking spacing (five M5 markers in the first routed top).
# Each such strap end is cut back by 0.6 um, together with the via stacks that land on the cut
# part of that strap. Run right after pdngen.
proc cut_strap_ends_at_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # slice pins on M5
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] eq "M5"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # strap ends within 0.2 um of a pin in y and 0.1 um in x
  set near_y [expr {round(0.2 * $dbu)}]
  set near_x [expr {round(0.1 * $dbu)}]
  set cut [expr {round(0.6 * $dbu)}]
  set trimmed 0
  set vias 0
  set pieces 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      set cuts {}
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDY] <= [$wire getDX]} continue
        set bottom [$wire yMin]
        set top [$wire yMax]
        foreach pin $pins {
          lassign $pin left pin_bottom right pin_top
          if {$left > [$wire xMax] + $near_x || $right < [$wire xMin] - $near_x} continue
          if {$pin_top <= $bottom && $bottom - $pin_top <= $near_y} { set bottom [expr {[$wire yMin] + $cut}] }
          if {$pin_bottom >= $top && $pin_bottom - $top <= $near_y} { set top [expr {[$wire yMax] - $cut}] }
        }
        if {$bottom == [$wire yMin] && $top == [$wire yMax]} continue
        if {$top <= $bottom} { error "strap_ends: strap at [$wire xMin] [$wire yMin] is too short to cut" }
        lappend cuts [list $wire $bottom $top]
      }
      if {![llength $cuts]} continue

      # Vias and landing pieces of this swire by centre. A stack (M2 to M5 at a rail, M5 to M8 at
      # an M8 strap) has one centre for all its vias and pieces. M1-M2 arrays are never taken:
      # a rail's array is centred on the rail, which can fall on a strap's end.
      set by_centre [dict create]
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} { set via [$shape getTechVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {"M1" in $layers} continue
        } else {
          set layers [list [[$shape getTechLayer] getName]]
          if {[lindex $layers 0] ni {M3 M4 M6 M7}} continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        dict lappend by_centre $x,$y [list $shape $layers]
      }

      foreach entry $cuts {
        lassign $entry wire bottom top
        set left [$wire xMin]
        set right [$wire xMax]
        set layer [$wire getTechLayer]
        set shape_type [$wire getWireShapeType]
        set old_bottom [$wire yMin]
        set old_top [$wire yMax]

        # stacks whose M5 via sits on the cut part of this strap
        set doomed {}
        dict for {key shapes} $by_centre {
          lassign [split $key ,] x y
          if {$x < $left || $x > $right} continue
          if {!(($y < $bottom && $y >= $old_bottom) || ($y > $top && $y <= $old_top))} continue
          set on_strap 0
          foreach item $shapes {
            lassign $item shape layers
            if {[$shape isVia] && "M5" in $layers} { set on_strap 1 }
          }
          if {!$on_strap} continue
          lappend doomed $key
        }
        foreach key $doomed {
          foreach item [dict get $by_centre $key] {
            lassign $item shape layers
            if {[$shape isVia]} { incr vias } else { incr pieces }
            odb::dbSBox_destroy $shape
          }
          dict unset by_centre $key
        }

        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $layer $left $bottom $right $top $shape_type
        incr trimmed
      }
    }
  }
  puts "strap_ends: $trimmed strap ends cut back, $vias vias and $pieces landing pieces removed"
  check_rail_vias
}

# Every M1 rail keeps its M1-M2 array
# Fails the stage when any M1 rail has no M1-M2 via array over its full length, because the cells
# on such a rail lose their supply and only sign-off's grid and lvs checks would show it.
proc check_rail_vias {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set rails 0
  set bare {}
  foreach net {VDD VSS} {
    set arrays {}
    set net_rails {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} { set via [$shape getTechVia] }
          if {[[$via getBottomLayer] getName] eq "M1" && [[$via getTopLayer] getName] eq "M2"} {
            lappend arrays [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } elseif {[[$shape getTechLayer] getName] eq "M1"} {
          lappend net_rails [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    # an array covers its rail across and to within 0.1 um of both ends
    set slack [expr {round(0.1 * $dbu)}]
    foreach rail $net_rails {
      incr rails
      lassign $rail left bottom right top
      set covered 0
      foreach array $arrays {
        lassign $array a_left a_bottom a_right a_top
        if {$a_bottom <= $bottom && $a_top >= $top && $a_left <= $left + $slack && $a_right >= $right - $slack} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend bare [format "%s rail at %.3f %.3f um" $net [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
      }
    }
  }
  if {$rails == 0} { error "rail vias: no M1 rail found" }
  if {[llength $bare]} {
    foreach rail [lrange $bare 0 19] { puts "rail vias: $rail has no M1-M2 array" }
    error "rail vias: [llength $bare] of $rails M1 rails without their M1-M2 array"
  }
  puts "rail vias: all $rails M1 rails have their M1-M2 array"
}
