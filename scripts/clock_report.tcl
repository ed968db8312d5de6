# Clock insertion and skew at the registers of one level, the transitions of its clock network and
# the network's power, from a routed database and its SPEF
foreach name {ODB_IN SPEF LIBS SDC CORNER POWER_REPORT} {
  if {![info exists ::env($name)]} {
    puts "clock_report: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)

read_db $::env(ODB_IN)
set handle [open $::env(LIBS)]
foreach lib [split [string trim [read $handle]] "\n"] {
  read_liberty $lib
}
close $handle
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [[ord::get_db_block] getName]

# Shortest and longest rising clock tree path (ps) of PIN of CELL in the Liberty file LIB
proc view_clock_tree_paths {lib cell pin} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*time_unit\s*:\s*"1ps"} $text]} {
    puts "clock_report: FAIL, $lib does not give time in ps"
    exit 1
  }
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} { set start [string first "cell(\"$cell\")" $text] }
  if {$start < 0} {
    puts "clock_report: FAIL, no cell $cell in $lib"
    exit 1
  }
  set pin_start [string first "pin(\"$pin\")" $text $start]
  if {$pin_start < 0} { set pin_start [string first "pin (\"$pin\")" $text $start] }
  if {$pin_start < 0} {
    puts "clock_report: FAIL, no pin $pin of $cell in $lib"
    exit 1
  }
  set next_pin [string first "pin(" $text [expr {$pin_start + 1}]]
  if {$next_pin < 0} { set next_pin end }
  set body [string range $text $pin_start $next_pin]
  set paths {}
  foreach kind {min max} {
    if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path;\[^v\]*values\\(\"(\[-0-9.eE+\]+)\"\\)" \
        $body -> value]} {
      puts "clock_report: FAIL, no ${kind}_clock_tree_path on $cell/$pin in $lib"
      exit 1
    }
    lappend paths $value
  }
  return $paths
}

# Registers only, as the port budgets count them: clock gates, SRAMs and
# hardened blocks are left out.
proc is_register {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[string match *_ASAP7_75t_* $cell] && ![string match ICG* $cell]}]
}

sta::worst_slack_cmd max
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    puts "clock_report: FAIL, $name is not propagated in $block"
    exit 1
  }
  set early_min inf
  set late_max -inf
  set middle_min inf
  set middle_max -inf
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_register $pin]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      puts "clock_report: FAIL, no $name arrival at [get_full_name $pin]"
      exit 1
    }
    set early [expr {1e12 * [$early arrival]}]
    set late [expr {1e12 * [$late arrival]}]
    set middle [expr {($early + $late) / 2}]
    set early_min [expr {min($early_min, $early)}]
    set late_max [expr {max($late_max, $late)}]
    set middle_min [expr {min($middle_min, $middle)}]
    set middle_max [expr {max($middle_max, $middle)}]
    incr count
  }
  if {$count == 0} {
    puts "clock_report: FAIL, $name reaches no register of $block"
    exit 1
  }
  # The mean is the one that the SDC's port budgets are set from.
  set mean [mean_clock_arrival $name]
  puts [format "clock_report: result %s %s %s %d %.1f %.1f %.1f %.1f" $block $corner $name $count \
    $early_min $late_max $mean [expr {$middle_max - $middle_min}]]

  # Hardened blocks' registers, through their timing view
  # The view gives the tree inside the block only as its shortest and longest clock tree path
  # (min_ and max_clock_tree_path, rising edge). Its registers are taken to sit from the clock pin's
  # mean of early and late plus the shortest path to that mean plus the longest, so a block counts
  # the whole of the view's spread, a wider span than its own report's spread of register means.
  # The row names the clock with "+blocks" and counts each block as its registers' two ends.
  set blocks 0
  set memories 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
      if {$name ni $pin_clocks} continue
      # With no view given, the blocks are the level's memories, which hold no clock tree.
      if {![info exists ::env(BLOCK_LIB)] || $::env(BLOCK_LIB) eq ""} {
        incr memories
        continue
      }
      set master [[$inst getMaster] getName]
      set paths [view_clock_tree_paths $::env(BLOCK_LIB) $master [[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$early eq "NULL" || $late eq "NULL"} {
        puts "clock_report: FAIL, no $name arrival at [get_full_name $pin]"
        exit 1
      }
      set pin_middle [expr {1e12 * ([$early arrival] + [$late arrival]) / 2}]
      set early_min [expr {min($early_min, 1e12 * [$early arrival] + [lindex $paths 0])}]
      set late_max [expr {max($late_max, 1e12 * [$late arrival] + [lindex $paths 1])}]
      set middle_min [expr {min($middle_min, $pin_middle + [lindex $paths 0])}]
      set middle_max [expr {max($middle_max, $pin_middle + [lindex $paths 1])}]
      incr count 2
      incr blocks
    }
  }
  if {$blocks > 0} {
    puts [format "clock_report: result %s %s %s+blocks %d %.1f %.1f %.1f %.1f" $block $corner $name $count \
      $early_min $late_max $mean [expr {$middle_max - $middle_min}]]
  }
  if {$memories > 0} {
    puts "clock_report: $block $corner $name reaches $memories memory clock pins, left out of the register rows"
  }
}
# Every pin of the clock network: tree buffers, clock gates, hardened blocks and registers
set network {}
foreach pin [all_registers -clock_pins] {
  dict set network [get_full_name $pin] $pin
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict set network [get_full_name $pin] $pin
    }
  }
}
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60}]
set worst 0
set worst_pin ""
set over 0
dict for {name pin} $network {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
  }
}
if {[dict size $network] == 0} {
  puts "clock_report: FAIL, no clock network pin in $block"
  exit 1
}

# Power of the clock network, with the clocks' own activity
report_power > $::env(POWER_REPORT)
set handle [open $::env(POWER_REPORT)]
set power_text [read $handle]
close $handle
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> clock_power]} {
  puts "clock_report: FAIL, no clock power in the power report of $block"
  exit 1
}
puts [format "clock_report: network %s %s %d %.1f %s %d %.1f %.3f" $block $corner [dict size $network] \
  $worst $worst_pin $over $limit [expr {1e3 * $clock_power}]]
puts "clock_report: done"
