# The placed slice with u_tag_low moved 0.1 um right, off the macro grid and clear of u_tag_high
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set macro [$block findInst u_cache.u_tag_low.u_macro]
if {$macro eq "NULL"} { error "place_macro_off_grid: no u_cache.u_tag_low.u_macro in $::env(ODB_IN)" }

# OpenDB refuses to move a fixed instance, so the macro is placed for the move and locked again.
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + round(0.1 * [$block getDbUnitsPerMicron])}] $y
$macro setPlacementStatus LOCKED
write_db $::env(ODB_OUT)
