# The placed slice with u_tag_low moved right onto u_tag_high, still locked
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set macro [$block findInst u_cache.u_tag_low.u_macro]
if {$macro eq "NULL"} { error "place_macro_illegal: no u_cache.u_tag_low.u_macro in $::env(ODB_IN)" }

# The move is 42 steps of the 0.432 um macro grid, so the macro stays on its
# grid and only overlaps. OpenDB refuses to move a fixed instance, so the
# macro is placed for the move and locked again.
set dbu [$block getDbUnitsPerMicron]
lassign [$macro getLocation] x y
set moved [expr {$x + 42 * round(0.432 * $dbu)}]
$macro setPlacementStatus PLACED
$macro setLocation $moved $y
$macro setPlacementStatus LOCKED
puts [format "place_macro_illegal: %s moved from x = %.3f to %.3f um" [$macro getName] \
  [expr {double($x) / $dbu}] [expr {double($moved) / $dbu}]]
write_db $::env(ODB_OUT)
