# The placed slice with the VDD pin of its first standard cell taken off the VDD net
read_db $::env(ODB_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set pin [$inst findITerm VDD]
    break
  }
}
if {![info exists pin] || $pin eq "NULL"} { error "place_supply_open: no standard cell with a VDD pin in $::env(ODB_IN)" }
$pin disconnect
puts "place_supply_open: [$inst getName]/VDD disconnected"
write_db $::env(ODB_OUT)
