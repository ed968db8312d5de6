# saury_top floorplan

source flow/common/platform.tcl
read_platform {ss}
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design saury_top

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# slices by their slice_id ties
proc tie_value {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {![$pin isOutputSignal]} continue
    switch -glob [[[$pin getInst] getMaster] getName] {
      TIEHI* { return 1 }
      TIELO* { return 0 }
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied to a constant"
}

set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "saury_slice"} continue
  set id 0
  foreach bit {2 1 0} {
    set id [expr {2 * $id + [tie_value [$inst findITerm "slice_id\[$bit\]"]]}]
  }
  if {[dict exists $slices $id]} { error "slices [$inst getName] and [[dict get $slices $id] getName] share slice_id $id" }
  dict set slices $id $inst
}
if {[dict size $slices] != 8} { error "found [dict size $slices] saury_slice instances, expected 8" }

# slice array
# Channels come out at 9.936 um across and 9.99 um up.
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set channel 10.0
# Slice origins sit on a 0.432 um grid across (eight sites, nine M5 tracks), so that the slices'
# M5 pins land on the top's M5 tracks. Off track by 6 nm, a few of the 0.096 um pitched pins
# could not be reached by the detailed router (DRT-0255).
set slice_x_grid 0.432
set pitch_x [snap [expr {$slice_width + $channel}] $slice_x_grid]
set pitch_y [snap [expr {$slice_height + $channel}] $row_height]
set array_width [expr {3 * $pitch_x + $slice_width}]
set array_height [expr {$pitch_y + $slice_height}]

# logic area, with the scan flops that replace the plain ones
set sdfh_area [expr {double([[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]) * $row_height / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQN* [$master getName]]} { set area [expr {max($area, $sdfh_area)}] }
  set cell_area [expr {$cell_area + $area}]
}

# outline
# The die is twice as wide as it is tall. It starts as narrow as the slice array and widens
# until the strips hold the logic at the target utilization. Each strip is at least 20 um tall.
# The strips carry the wide buses along the die (AR merges and fill returns in the south,
# request and configuration broadcasts in the north) on M2, M4 and M6. At 7.8 um the south strip
# left 293 overflows in global routing and the 15.9 um north strip 209.
set margin [expr {4 * $row_height}]
set strip_utilization 0.35
set minimum_strip [expr {74 * $row_height}]
set rows [expr {int(ceil(($array_height + 2 * $minimum_strip) / $row_height))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {2 * $die_height}]
  set core_width [expr {$die_width - 2 * $margin}]
  set strip_area [expr {$core_width * $core_height - $array_width * $array_height}]
  if {$core_width >= $array_width && $strip_area * $strip_utilization >= $cell_area} break
  incr rows
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# strip split
# The south strip gets the south registers' share of the register area, the north strip the rest.
source [file join [file dirname [info script]] strips.tcl]
set south_area 0.0
set register_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set register_area [expr {$register_area + $area}]
  if {[in_south_strip $inst]} { set south_area [expr {$south_area + $area}] }
}
if {$south_area == 0} { error "no register matches the south strip's $south_registers" }
set strips [expr {$core_height - $array_height}]
set south_strip [expr {max($minimum_strip, [snap [expr {$strips * $south_area / $register_area}] $row_height])}]
set north_strip [expr {$strips - $south_strip}]
if {$north_strip < $minimum_strip} { error "north strip of $north_strip um is below $minimum_strip um" }

# slice placement
# Slices 0 to 3 form the north row and 4 to 7 the south row, west to east, all R0.
set array_x [snap [expr {$margin + ($core_width - $array_width) / 2}] $slice_x_grid]
set south_y [expr {$margin + $south_strip}]
set north_y [expr {$south_y + $pitch_y}]
dict for {id inst} $slices {
  set column [expr {$id % 4}]
  set x [expr {$array_x + $column * $pitch_x}]
  set y [expr {$id < 4 ? $north_y : $south_y}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: slice %.3f x %.3f um, channels %.3f and %.3f um" $slice_width $slice_height \
  [expr {$pitch_x - $slice_width}] [expr {$pitch_y - $slice_height}]]
puts [format "floorplan: north strip %.3f um, south strip %.3f um, logic %.0f um2 in %.0f um2" \
  $north_strip $south_strip $cell_area $strip_area]

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# pins
source [file join [file dirname [info script]] pins.tcl]

# power grid
source [file join [file dirname [info script]] pdn.tcl]

write_db $::env(ODB_OUT)
