# saury_top settings shared by the stages after placement
source flow/top/net_names.tcl

# Both corners, slices included
proc read_corners {corners} {
  read_platform $corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
  }
}

# Wire RC of the routing layers, fitted against the extraction of a routed top on the estimator's
# own lengths (plan, "Wire RC on the global routes")
proc set_top_rc {} {
  set_platform_rc
  set_layer_rc -layer M2 -resistance 3.516E-02 -capacitance 1.726E-01
  set_layer_rc -layer M3 -resistance 2.899E-02 -capacitance 1.324E-01
  set_layer_rc -layer M4 -resistance 2.241E-02 -capacitance 2.110E-01
  set_layer_rc -layer M5 -resistance 1.745E-02 -capacitance 1.411E-01
  set_layer_rc -layer M6 -resistance 1.156E-02 -capacitance 2.122E-01
  set_layer_rc -layer M7 -resistance 1.196E-02 -capacitance 1.435E-01
  foreach via {V1 V2 V3 V4 V5 V6} {
    set_layer_rc -via $via -resistance 1.80E-02
  }
}

# Global route estimate by wire class
# Fitted against the extraction of a routed top (plan, "Wire RC on the global routes"). The
# tree's upper nets run in the channels with few neighbours and extract at about half of a
# signal wire's capacitance, so the clock nets take RC of their own. The estimator holds one RC a
# layer, so each class is estimated on its own and the SPEF of the three is read back. Layers that
# a class hardly uses keep the signal values.
set clock_class_rc {
  tree {M4 {1.900E-02 1.462E-01} M5 {1.923E-02 8.880E-02}}
  leaf {M2 {3.784E-02 1.292E-01} M3 {3.043E-02 1.755E-01} M4 {1.839E-02 2.014E-01}}
}

# Leaf nets reach a register, a clock gate or a slice; tree nets only other tree buffers.
proc clock_net_classes {file} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    dict set leaves [get_full_name $pin] 1
  }
  set handle [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set class tree
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]
          || [dict exists $leaves [get_full_name [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]]} {
        set class leaf
      }
    }
    puts $handle "[$net getName] $class"
  }
  close $handle
}

# A SPEF node such as clock_leaf_1:2 is read as a pin of the cell clock_leaf_1, so nets named like
# cells are renamed before each estimate.
proc estimate_global_routes {folder} {
  file mkdir $folder
  rename_nets_like_cells
  clock_net_classes $folder/classes.txt
  set sources {}
  dict for {class layers} $::clock_class_rc {
    set_top_rc
    dict for {layer rc} $layers {
      set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
    estimate_parasitics -global_routing -spef_file $folder/$class.spef
    lappend sources $class
  }
  set_top_rc
  estimate_parasitics -global_routing -spef_file $folder/signal.spef
  foreach corner {ss ff} {
    set pairs {}
    foreach class $sources {
      lappend pairs $folder/${class}_$corner.spef $class
    }
    exec python3 flow/top/spef_classes.py $folder/$corner.spef $folder/signal_$corner.spef \
      $folder/classes.txt {*}$pairs
    read_spef -corner $corner $folder/$corner.spef
  }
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
set grt_setup_margin 20
set grt_hold_margin 15

# Fill
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
