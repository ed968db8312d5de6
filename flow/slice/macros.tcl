# Macro placement, sourced by the floorplan

proc macros_matching {master_name path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macros: %-50s %-8s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle_x [expr {($core_left + $core_right) / 2}]
set core_middle_y [expr {($core_bottom + $core_top) / 2}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size fakeram_256x64] ram_width ram_height
lassign [master_size fakeregfile_128x64] regfile_width regfile_height

# Data banks, two macros stacked about the middle of each side edge
# Both macro types have every signal pin on their west edge, so bank 0 on the
# west side is mirrored (MY) and bank 1 is placed as drawn. Both then face the
# bank select in the middle over equal wires.
set bank0 [macros_matching fakeram_256x64 {bank\D*0}]
set bank1 [macros_matching fakeram_256x64 {bank\D*1}]
if {[llength $bank0] != 2 || [llength $bank1] != 2} {
  error "macros: expected two fakeram_256x64 in each bank, found [llength $bank0] and [llength $bank1]"
}
# The upper macro of a bank sits a gap above the lower one. Stacked flush,
# the wire to the lower macro's top pin ended within M4 spacing of the upper
# macro's obstruction, and the router could not clear it.
set bank_bottom [snap [expr {$core_middle_y - $ram_height}] $macro_y_grid]
set bank_upper [expr {ceil(($bank_bottom + $ram_height + $macro_stack_gap) / $macro_y_grid) * $macro_y_grid}]
set east_x [expr {floor(($core_right - $ram_width) / $macro_x_grid) * $macro_x_grid}]
foreach inst $bank0 y [list $bank_bottom $bank_upper] {
  place_at $inst $core_left $y MY
}
foreach inst $bank1 y [list $bank_bottom $bank_upper] {
  place_at $inst $east_x $y R0
}

# Tag macros, pins facing each other across the lookup channel. The one with
# ways 0 and 1 goes west beside data bank 0, the other east beside bank 1.
set west_tag [macros_matching fakeregfile_128x64 {tag_low}]
set east_tag [macros_matching fakeregfile_128x64 {tag_high}]
if {[llength $west_tag] != 1 || [llength $east_tag] != 1} {
  error "macros: expected tag_low and tag_high macros, found [llength $west_tag] and [llength $east_tag]"
}
set channel 17.28
set tag_bottom [snap [expr {$core_top - $macro_north_margin - $regfile_height}] $macro_y_grid]
set west_tag_x [snap [expr {$core_middle_x - $channel / 2 - $regfile_width}] $macro_x_grid]
set east_tag_x [snap [expr {$core_middle_x + $channel / 2}] $macro_x_grid]
place_at $west_tag $west_tag_x $tag_bottom MY
place_at $east_tag $east_tag_x $tag_bottom R0

# Replay queue, south of centre beside the miss tracker
set replay [macros_matching fakeregfile_128x64 {replay}]
if {[llength $replay] != 1} {
  error "macros: expected one replay macro, found [llength $replay]"
}
place_at $replay [snap [expr {$core_middle_x - $regfile_width / 2}] $macro_x_grid] \
  [snap [expr {$core_bottom + $macro_south_margin}] $macro_y_grid] R0

