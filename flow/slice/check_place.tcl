# saury_slice placement gate for CI: constraints, macros and supplies
source flow/common/platform.tcl
source flow/slice/settings.tcl

read_db $::env(ODB_IN)
read_platform ss
set_platform_rc
set mode $::env(MODE)
set sdc constraints/saury_slice_$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set failures {}

# Constraints that match nothing
# Each pattern of every object query in the SDC must find something, so a
# renamed port or cell cannot drop a constraint without notice.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    foreach arg $args {
      if {[string match -* $arg] || [llength $flags] && [lindex $flags end] in {-filter -of_objects}} {
        lappend flags $arg
      } else {
        lappend patterns $arg
      }
    }
    if {[llength $patterns] == 0 || [lsearch $flags -of_objects] >= 0} {
      return [sdc_QUERY {*}$args]
    }
    set found {}
    foreach pattern [concat {*}$patterns] {
      set matched [sdc_QUERY {*}$flags -quiet $pattern]
      if {[llength $matched] == 0} {
        lappend ::failures "sdc: QUERY $pattern matches nothing"
      }
      lappend found {*}$matched
    }
    return $found
  }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}

# Unconstrained endpoints
if {$mode eq "shift"} {
  clock_through_held_gates clk
}
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "timing: check_setup found unconstrained or unclocked logic in $mode"
}

# Macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid_x [expr {round($macro_x_grid * $dbu)}]
set grid_y [expr {round($macro_y_grid * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid_x || $y % $grid_y} {
    lappend failures "macro: $name is off the macro grid ($macro_x_grid x $macro_y_grid um)"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name is [$inst getOrient]; its pins need R0 or MY"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_place: [llength $failures] failures in $mode"
}
puts "check_place: $mode clean"
