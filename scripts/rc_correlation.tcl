# saury_top wire lengths, parasitics and worst endpoints of one database, for rc_correlation.py
# With SPEF unset the parasitics are the global route's estimate, written out as SPEF.
source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/net_names.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT)
set tag $::env(TAG)
file mkdir $out

read_db $::env(ODB_IN)
read_corners {ss ff}
set_top_rc
if {[info exists ::env(RC_TCL)] && $::env(RC_TCL) ne ""} {
  source $::env(RC_TCL)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Parasitics
# The final stage renames nets that carry a cell's name, so the estimate is named alike.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner ss $::env(SPEF)
  read_spef -corner ff $::env(SPEF)
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/${tag}_length.txt
  file copy -force $::env(SPEF) $out/${tag}_ss.spef
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "layer"} {
  rename_nets_like_cells
  estimate_parasitics -global_routing -spef_file $out/$tag.spef
  report_wire_length -net [get_nets *] -global_route -verbose -file $out/${tag}_length.txt
} else {
  rename_nets_like_cells
  estimate_global_routes $out/${tag}_classes
  file copy -force $out/${tag}_classes/ss.spef $out/${tag}_ss.spef
  report_wire_length -net [get_nets *] -global_route -verbose -file $out/${tag}_length.txt
}
corner_summary $tag

# Clock nets by class, for the split between clock and data wires
clock_net_classes $out/${tag}_clock_nets.txt

# Worst endpoints, and the other database's worst ones
report_checks -path_delay max -scenes ss -format end > /dev/null
report_checks -path_delay max -scenes ss -group_path_count 40 -endpoint_path_count 1 -format json \
  > $out/${tag}_setup_ss.json
report_checks -path_delay min -scenes ff -group_path_count 40 -endpoint_path_count 1 -format json \
  > $out/${tag}_hold_ff.json
if {[info exists ::env(OTHER)] && $::env(OTHER) ne ""} {
  foreach {kind delay scene} {setup max ss hold min ff} {
    set endpoints {}
    set stream [open $::env(OTHER)_${kind}_endpoints.txt]
    foreach name [split [string trim [read $stream]] "\n"] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      lappend endpoints $pin
    }
    close $stream
    report_checks -path_delay $delay -scenes $scene -to $endpoints -group_path_count [llength $endpoints] \
      -endpoint_path_count 1 -format json > $out/${tag}_${kind}_other.json
  }
}

# Each layer's share of the estimate, with every other layer's RC set to nothing, so that the fit
# works on the estimator's own wire model. This comes last, since it leaves the probes' parasitics.
if {[info exists ::env(PROBE)] && $::env(PROBE) ne "" && !([info exists ::env(SPEF)] && $::env(SPEF) ne "")} {
  set nothing 1e-12
  set layers {M2 M3 M4 M5 M6 M7}
  set vias {V1 V2 V3 V4 V5 V6}
  foreach {probe kind} [concat {*}[lmap layer $layers {list $layer c $layer r}] {V r}] {
    set_top_rc
    foreach layer $layers {
      set resistance [expr {$kind eq "r" && $layer eq $probe ? 1.0 : $nothing}]
      set capacitance [expr {$kind eq "c" && $layer eq $probe ? 1.0 : $nothing}]
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach via $vias {
      set_layer_rc -via $via -resistance [expr {$probe eq "V" ? 1.0 : $nothing}]
    }
    estimate_parasitics -global_routing -spef_file $out/probe_${kind}_$probe.spef
    file delete $out/probe_${kind}_${probe}_ff.spef
  }
  set_top_rc
}
