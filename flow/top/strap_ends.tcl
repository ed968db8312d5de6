# Supply strap ends at the slices' pins
# The top's M5 straps in the channels and strips stop 96 nm short of a slice's edge, and where a
# slice pin on M5 lies under a strap's end the router can neither leave the pin upwards on M5 nor
# drop a via onto its 84 nm without breaking spacing (five M5 markers left in the first routed
# top). Each such strap end is cut back by 0.6 um, with the vias in the cut part.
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
      foreach entry $cuts {
        lassign $entry wire bottom top
        set left [$wire xMin]
        set right [$wire xMax]
        set layer [$wire getTechLayer]
        set shape [$wire getWireShapeType]
        set old_bottom [$wire yMin]
        set old_top [$wire yMax]
        foreach via [$swire getWires] {
          if {![$via isVia] || [$via xMax] < $left || [$via xMin] > $right} continue
          set centre [expr {([$via yMin] + [$via yMax]) / 2}]
          if {($centre < $bottom && $centre >= $old_bottom) || ($centre > $top && $centre <= $old_top)} {
            odb::dbSBox_destroy $via
            incr vias
          }
        }
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $layer $left $bottom $right $top $shape
        incr trimmed
      }
    }
  }
  puts "strap_ends: $trimmed strap ends cut back, $vias vias removed"
}
