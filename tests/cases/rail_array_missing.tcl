# The top's floorplan with one VDD rail's M1-M2 array gone, through pdn.tcl's strap-end step
read_db $::env(ODB_IN)
set block [ord::get_db_block]

# lowest, then leftmost, M1-M2 array of VDD
set arrays {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    set via [$wire getBlockVia]
    if {$via eq "NULL"} { set via [$wire getTechVia] }
    if {[[$via getBottomLayer] getName] eq "M1" && [[$via getTopLayer] getName] eq "M2"} {
      lappend arrays [list [$wire yMin] [$wire xMin] $wire]
    }
  }
}
if {![llength $arrays]} { error "rail_array_missing: no M1-M2 array of VDD in $::env(ODB_IN)" }
lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $arrays]] 0] y x wire
odb::dbSBox_destroy $wire
set dbu [$block getDefUnits]
puts [format "rail_array_missing: VDD array at %.3f %.3f um removed" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
write_db $::env(ODB_OUT)

source flow/top/strap_ends.tcl
cut_strap_ends_at_pins
