# saury_top clock driver sizing, sourced by the global route stage and the ECO
# Every cell that drives a clock pin (a register's, a leaf's or a tree buffer's) at over a slew
# limit at SS gets the next larger size of its kind, until none is over. This shortens the late
# branches and leaves the early ones as they are. Routed, some of the tree stage's delay buffers
# (BUFx2) and leaf cells drive longer wires than the placement estimated: in one build a BUFx2 at
# the foot of a branch took 101 ps and left that branch 45 ps behind the others.
set ::buffer_sizes {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::gate_sizes {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

proc clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clock_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [lsort -unique $pins]
}

proc slow_clock_drivers {pins limit} {
  set drivers {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $limit} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers [$inst getName] $inst
  }
  return $drivers
}

# With REFRESH, a script that legalizes, routes and estimates again, each round reads the wires
# of the last one; without it, as in the ECO on the extracted routes, the parasitics stay as read.
# Drivers at the largest size are left as they are. Splitting them on the global routes, with a
# second driver at the middle of the farther half of the loads, moved the branches apart: in one
# trial 36 splits took the top from -36.5 to -90.9 ps of setup at SS and from -48.0 to -151.5 ps
# of hold at FF, with no branch balance after it.
proc repair_clock_slew {limit {refresh ""}} {
  set db [ord::get_db]
  set resized 0
  set kept {}
  for {set round 0} {$round < 6} {incr round} {
    set pins [clock_pins]
    set drivers [slow_clock_drivers $pins $limit]
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set sizes [expr {[string match ICG* $master] ? $::gate_sizes : $::buffer_sizes}]
      set size [lsearch -exact $sizes $master]
      if {$size >= 0 && $size + 1 < [llength $sizes]} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        incr resized
        incr changed
      } else {
        dict set kept $name $master
      }
    }
    if {$changed == 0} break
    if {$refresh ne ""} {
      uplevel #0 $refresh
    }
  }
  dict for {name master} $kept {
    puts "clock slew: driver $name ($master) left as it is"
  }
  puts "clock slew: $resized clock drivers resized,\
    [dict size [slow_clock_drivers [clock_pins] $limit]] still over $limit ps at SS"
}
