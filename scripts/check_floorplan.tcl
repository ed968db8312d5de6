# Holds the placed saury_slice and the flow settings to the floorplan and scan targets.
# usage: ODB_IN=build/saury_slice/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
source flow/slice/settings.tcl

if {![info exists ::env(ODB_IN)] || ![file exists $::env(ODB_IN)]} {
  error "check_floorplan: no placed database (ODB_IN)"
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set results {}

proc fail {message} {
  lappend ::failures $message
}

proc note {name value} {
  lappend ::results [format "%-28s %s" $name $value]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Settings against the targets
if {$slice_utilization != 0.54} {
  fail "settings: utilization target is $slice_utilization, not 0.54"
}
if {$max_routing_layer ne "M5" || $pin_layer ne "M5" || $strap_layer ne "M5"} {
  fail "settings: routing, pins and straps must stay on M5 and below"
}
if {$macro_halo < 2.0} {
  fail "settings: macro keep-out of $macro_halo um is under 2 um"
}

# Utilization: standard cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note core_um [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]]
note utilization_pct [format "%.1f" $utilization]
if {abs($utilization - 54.0) > 4.0} {
  fail [format "utilization: %.1f%% is not within 4 points of 54%%" $utilization]
}

# Macro keep-outs
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-out: [$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
note keepout_intruders $intruders

# Macro orientation: signal pins face the middle of the core, except on the centre line
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
  set pins_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins_x [[$iterm getBBox] xMin]
  }
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set pins_mean [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
  set facing [expr {$pins_mean > $middle ? "east" : "west"}]
  set wanted [expr {$middle < $core_middle ? "east" : "west"}]
  if {$facing ne $wanted && abs($middle - $core_middle) > [$box getDX]} {
    fail "macro: [$macro getName] ([$macro getOrient]) faces $facing, away from the core"
  }
  if {[[$macro getMaster] getName] eq "fakeram_256x64" && [$box xMin] > [$core xMin] + $dbu && [$box xMax] < [$core xMax] - $dbu} {
    fail "macro: data macro [$macro getName] is not on a side edge"
  }
}
note macros [llength $macros]

# Pin sides by interface, pin layers, and pins clear of the straps
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $pin_layer && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set sides {north 0 south 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach pattern $north_pins {
    if {[string match $pattern $name]} {
      set wanted north
    }
  }
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  if {$wanted eq ""} {
    fail "pins: $name belongs to no interface"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pins: $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $pin_layer} {
        fail "pins: $name is on $layer"
      }
      foreach strap $straps {
        lassign $strap strap_left strap_right
        if {[$box xMin] < $strap_right && [$box xMax] > $strap_left} {
          fail "pins: $name is in line with a supply strap"
        }
      }
      if {$wanted eq "north" && [$box yMax] != [$die yMax]} {
        fail "pins: $name is not on the north edge"
      } elseif {$wanted eq "south" && [$box yMin] != [$die yMin]} {
        fail "pins: $name is not on the south edge"
      }
    }
  }
  dict incr sides $wanted
}
note pins_north [dict get $sides north]
note pins_south [dict get $sides south]

# Nothing above the top routing layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {![$wire isVia] && [$layer getRoutingLevel] > $top_level} {
        fail "layers: [$net getName] has a wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "layers: [$net getName] is routed on [$layer getName]"
      }
    }
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level && [$block findTrackGrid $layer] ne "NULL"} {
    fail "layers: tracks are defined on [$layer getName]"
  }
}

# Scan: every flop is a scan flop with SE on scan_en, on one of four chains
# Hold repair puts HB delay cells on the chains and on scan_en
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sinks of a net through buffers: {kind object} pairs
proc sinks_of {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [buffer_output $inst]
      } else {
        lappend found iterm $iterm
      }
    }
  }
  return $found
}

set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "scan: [$inst getName] is a plain flop ($master)"
  } elseif {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  }
}
note scan_flops [dict size $flops]

set enabled 0
foreach {kind object} [sinks_of [[$block findBTerm scan_en] getNet]] {
  if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SE" && [dict exists $flops [[$object getInst] getName]]} {
    incr enabled
  }
}
if {$enabled != [dict size $flops]} {
  fail "scan: scan_en reaches SE of $enabled of [dict size $flops] scan flops"
}

for {set chain 0} {$chain < 4} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan: chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next {}
    foreach {kind object} [sinks_of $net] {
      if {$kind eq "port" && $object eq $scan_out} {
        set ended 1
      } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
    if {$ended && [llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      fail "scan: chain $chain forks or stops after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $flops [$flop getName]] || [dict get $flops [$flop getName]]} {
      fail "scan: chain $chain reaches [$flop getName] twice or off the scan flops"
      break
    }
    dict set flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    set ended 0
  }
  note scan_chain_$chain $length
}
set unchained 0
dict for {name on_chain} $flops {
  if {!$on_chain} {
    incr unchained
  }
}
if {$unchained} {
  fail "scan: $unchained scan flops are on no chain"
}

foreach line $results {
  puts "check_floorplan: $line"
}
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: pass"
