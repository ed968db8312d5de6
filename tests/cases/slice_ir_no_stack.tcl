# The top's floorplan without the VDD via stack at one landing on g_slice[0].u_slice
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set slice {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {g_slice[0].u_slice}} { set slice $inst }
}
if {$slice eq ""} { error "slice_ir_no_stack: no g_slice\[0\].u_slice in $::env(ODB_IN)" }
set outline [$slice getBBox]

# leftmost M5 via of VDD over the slice
set landings {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    set via [$wire getBlockVia]
    if {$via eq "NULL"} { set via [$wire getTechVia] }
    if {[[$via getBottomLayer] getName] ne "M5"} continue
    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
    if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
    lappend landings [list $x $y]
  }
}
if {![llength $landings]} { error "slice_ir_no_stack: no VDD stack over g_slice\[0\].u_slice" }
lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $landings]] 0] x y

# every via of the stack, M5 to M8
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] && ([$wire xMin] + [$wire xMax]) / 2 == $x && ([$wire yMin] + [$wire yMax]) / 2 == $y} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts [format "slice_ir_no_stack: %d vias removed at %.3f %.3f um" $removed \
  [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
write_db $::env(ODB_OUT)
