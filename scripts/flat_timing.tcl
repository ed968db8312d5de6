# Flat timing of saury_top with every slice copy in OpenSTA, one corner and mode a session
foreach name {FLAT_LIBS FLAT_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_SPEF FLAT_SLICE_SPEF FLAT_SLICES
              FLAT_SDC FLAT_CORNER FLAT_MODE FLAT_PATHS FLAT_UNANNOTATED FLAT_UNANNOTATED_LIMIT} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set start [clock seconds]

# The list holds the cells' Liberty ahead of the macros'. Read first, the
# macros' ns and pF would set the session's units and scale every SDC number.
suppress_msg 1212
set handle [open $::env(FLAT_LIBS)]
foreach lib [split [string trim [read $handle]] "\n"] {
  read_liberty $lib
}
close $handle
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
  puts "flat_timing: FAIL, the session's units are not ps and fF"
  exit 1
}

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design saury_top
foreach slice $::env(FLAT_SLICES) {
  if {[llength [get_cells -quiet $slice]] != 1 || [get_property [get_cells $slice] ref_name] ne "saury_slice"} {
    puts "flat_timing: FAIL, no saury_slice instance $slice in saury_top"
    exit 1
  }
}
if {[llength [get_cells -hierarchical -quiet -filter "ref_name==saury_slice"]] != [llength $::env(FLAT_SLICES)]} {
  puts "flat_timing: FAIL, saury_top holds slices other than $::env(FLAT_SLICES)"
  exit 1
}

# Parasitics, stitched at the slice pins. Read level by level, a net that
# crosses a slice pin would keep only one level's part of its wire.
if {$::env(FLAT_SPEF) ne "none"} {
  read_spef $::env(FLAT_SPEF)
} else {
  foreach slice $::env(FLAT_SLICES) {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

# Unannotated drivers by level. A copy read under the wrong path leaves
# nearly all of its 27,000 nets without parasitics, while a good one lacks
# only unloaded macro outputs and the tie cells on outputs that the top
# leaves unloaded (60 and 12 a copy), and without the top's SPEF its port nets.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set handle [open $::env(FLAT_UNANNOTATED) w]
puts -nonewline $handle $listing
close $handle
set unannotated [dict create top 0]
foreach slice $::env(FLAT_SLICES) {
  dict set unannotated $slice 0
}
set partial 0
set partial_drivers {}
set section none
foreach line [split $listing "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> pin]} {
    set level top
    foreach slice $::env(FLAT_SLICES) {
      if {[string first "$slice/" [string map {\\ {}} $pin]] == 0} {
        set level $slice
      }
    }
    dict incr unannotated $level
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend partial_drivers $pin
  } elseif {$line ne "" && !($section eq "partial" && [regexp {^  \S+$} $line])} {
    puts "flat_timing: FAIL, unparsed annotation line: $line"
    exit 1
  }
}
set copies [lmap slice $::env(FLAT_SLICES) {dict get $unannotated $slice}]
puts "flat_timing: unannotated drivers, slices [join $copies /], top [dict get $unannotated top], $partial partially"
foreach slice $::env(FLAT_SLICES) count $copies {
  if {$count > $limit} {
    puts "flat_timing: FAIL, $count drivers of $slice have no parasitics (limit $limit)"
    exit 1
  }
}
if {$::env(FLAT_SPEF) ne "none" && [dict get $unannotated top] > $limit} {
  puts "flat_timing: FAIL, [dict get $unannotated top] drivers of saury_top have no parasitics (limit $limit)"
  exit 1
}
if {[llength $partial_drivers] != $partial} {
  puts "flat_timing: FAIL, $partial partially unannotated drivers reported and [llength $partial_drivers] listed"
  exit 1
}

# A driver whose network misses some of its loads has lost the wire on one
# side of a slice pin. Without the top's parasitics every boundary net does.
if {$::env(FLAT_SPEF) ne "none" && $partial > 0} {
  puts "flat_timing: FAIL, $partial drivers are partially unannotated, first [lindex $partial_drivers 0]"
  exit 1
}

puts "flat_timing: netlists and parasitics read in [expr {[clock seconds] - $start}] s"

# constraints
# clk and hclk are asynchronous and bounded by set_max_delay, so OpenSTA's
# note that they share no period is expected. The early derate and the clock
# uncertainty that the SDC sets on the slice instances and their clk pins
# stand for the views. They are left in place because OpenSTA applies neither
# to the cells and registers inside a hierarchical instance.
suppress_msg 1010
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Every register clock pin must see a rising clock, so that no flop goes
# untimed behind a clock gate.
set setup_wns [sta::worst_slack_cmd max]
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr registers
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts "flat_timing: FAIL, [llength $unclocked] of $registers register clock pins see no clock, first [lindex $unclocked 0]"
  exit 1
}

puts "flat_timing: constraints read and timed in [expr {[clock seconds] - $start}] s"

# slack
set hold_wns [sta::worst_slack_cmd min]
if {$setup_wns > 1e10 || $hold_wns > 1e10} {
  puts "flat_timing: FAIL, no constrained path in $mode at $corner"
  exit 1
}
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "flat_timing: result %s %s %d %.1f %.1f %.1f %.1f" $corner $mode $registers \
  [expr {1e12 * $setup_wns}] [expr {1e12 * $setup_tns}] [expr {1e12 * $hold_wns}] [expr {1e12 * $hold_tns}]]

# worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew capacitance} > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew capacitance} >> $::env(FLAT_PATHS)
puts "flat_timing: done"
