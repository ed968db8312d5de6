# saury_top settings shared by the stages after placement

# Both corners, slices included
proc read_corners {corners} {
  read_platform $corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
  }
}

# M6 and M7 carry the top's routes over the slices
proc set_top_rc {} {
  set_platform_rc
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  set_layer_rc -via V5 -resistance 1.18E-02
  set_layer_rc -via V6 -resistance 8.20E-03
}

proc corner_summary {stage {corners {ss ff}}} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# Repair margins
# Setup keeps a little for routing, hold a little for extraction.
set setup_margin 15
set hold_margin 8

# Fill
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
