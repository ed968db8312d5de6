# saury_top clock driver sizing and repeaters, sourced by the tree stage, the global route stage and
# the ECO
# Every cell that drives a clock pin (a register's, a leaf's or a tree buffer's) at over a slew
# limit at SS gets the next larger size of its kind, until none is over. This shortens the late
# branches and leaves the early ones as they are. Routed, some of the tree stage's delay buffers
# (BUFx2) and leaf cells drive longer wires than the placement estimated: in one build a BUFx2 at
# the foot of a branch took 101 ps and left that branch 45 ps behind the others.
set ::buffer_sizes {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::gate_sizes {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
# The tree builder's own BUFx4 is sized as BUFx4f, the size of the same drive in the list above. Left
# out, it was never resized, and a leaf buffer of release 1.1 stayed over the tree stage's limit.
set ::size_aliases {BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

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
  # By name: the handles' own strings hold addresses, and an order by them changed from one run to
  # the next, and with it the names and the order of the repeaters and of every later stage.
  set named {}
  foreach pin $pins {
    dict set named [get_full_name $pin] $pin
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# TRUNK_LIMIT, where given, holds the pins of nets that reach no register or slice (reaches_leaf).
proc slow_clock_drivers {pins limit {trunk_limit ""}} {
  set drivers {}
  foreach pin $pins {
    set bound $limit
    if {$trunk_limit ne "" && ![reaches_leaf [sta::sta_to_db_net [get_nets -of_objects $pin]]]} {
      set bound $trunk_limit
    }
    if {[get_property $pin slew_max] <= $bound} continue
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
#
# With REPEAT, as in the tree stage, a buffer at the largest size whose net reaches no register or
# slice gets a repeater instead (split_far_loads), and so does a clock port's net. In the first
# routed top with the register tree's long-wire buffers, trunk nets of 120 to 150 um from a
# BUFx16f reached 123 ps at TT at their far loads (the branch balance's delay buffers), and the
# placement estimate at SS had put them at 121 ps; no size mends such a wire.
set ::repeater_cell BUFx16f_ASAP7_75t_SL
set ::repeater_count 0

proc reaches_leaf {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} { return 1 }
  }
  return 0
}

proc slow_port_nets {pins limit} {
  set nets {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc repair_clock_slew {limit {refresh ""} {repeat 0} {trunk_limit ""}} {
  set db [ord::get_db]
  set resized 0
  set repeated 0
  set kept {}
  # A round either sizes or, once nothing is left to size, repeats: insert_buffer stops on
  # EST-0104 (inconsistent parasitics state) behind a size change that was not estimated again.
  for {set round 0} {$round < 10} {incr round} {
    set pins [clock_pins]
    set drivers [slow_clock_drivers $pins $limit $trunk_limit]
    set changed 0
    set kept {}
    set nets {}
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set sizes [expr {[string match ICG* $master] ? $::gate_sizes : $::buffer_sizes}]
      set size [lsearch -exact $sizes [expr {[dict exists $::size_aliases $master] ?
        [dict get $::size_aliases $master] : $master}]]
      if {$size >= 0 && $size + 1 < [llength $sizes]} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        incr resized
        incr changed
      } elseif {$repeat && $master in $::buffer_sizes && ![reaches_leaf [[$inst findITerm Y] getNet]]} {
        set net [[$inst findITerm Y] getNet]
        dict set nets [$net getName] $net
      } else {
        dict set kept $name $master
      }
    }
    if {$repeat && $changed == 0} {
      set nets [dict merge $nets [slow_port_nets $pins $limit]]
      dict for {name net} $nets {
        split_far_loads $net $::repeater_cell clock_repeat_[incr ::repeater_count]
        incr repeated
        incr changed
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
  puts "clock slew: $resized clock drivers resized, $repeated repeaters,\
    [dict size [slow_clock_drivers [clock_pins] $limit $trunk_limit]] still over $limit ps at SS\
    [expr {$trunk_limit ne "" ? "($trunk_limit ps on trunks)" : ""}]"
}
