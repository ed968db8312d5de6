# saury_slice implementation settings, by stage

# Threads, pinned for repeatable runs
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Floorplan
# The core was sized once, from the first synthesis with MISS_ENTRIES = 8:
# 3,642 um2 of cells with scan flops and 3,652 um2 of macros at 54%. It stays
# fixed so that the top floorplan does not move with the RTL. Empty sizes make
# the floorplan derive them again from the netlist at this utilization.
set slice_utilization 0.54
set slice_aspect [expr {114.0 / 125.0}]
set slice_core_margin 2.16
set slice_core_width 121.824
set slice_core_height 112.320

# Macros
# Macro origins sit on a 0.432 x 2.16 um grid, the common multiple of the site
# and the M5 pitch across and of the row and the M4 pitch up, so that the
# macros' M4 pins meet tracks and the rows are cut cleanly.
set macro_halo 2.16
set macro_north_margin 21.6
set macro_south_margin 10.8
set macro_x_grid 0.432
set macro_y_grid 2.16
set macro_stack_gap 1.0

# Pins
set pin_layer M5
set north_pins {req_* cfg_* scan_in* scan_en test_mode clk rst_n slice_id*}
set south_pins {fill_* ar_* evt_* scan_out*}

# Power grid
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# Routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4

# Placement
# Setup is repaired to 30 ps of slack at placement, to leave room for the
# skew and wire that the clock tree and routing add.
set place_density 0.62
set place_setup_margin 30

# Repair
# The resizer may size the SDFH scan flops, which the platform keeps out of
# its reach. As SDFHx1 the launch flop of the worst setup path drove 11 fF at
# a 149 ps slew. The HB delay cells are freed for hold repair alone.
set repair_cells {SDFH*_ASAP7_75t_*}
set hold_cells {HB*xp67_ASAP7_75t_*}

proc set_slice_dont_use {} {
  set_platform_dont_use
  unset_dont_use [get_lib_cells */$::repair_cells]
}

proc free_hold_cells {} {
  unset_dont_use [get_lib_cells */$::hold_cells]
}

# Margins, with SS and FF loaded together for repair. Setup keeps the widest
# margin after the tree, because global-route parasitics put setup 85 to
# 130 ps below the placement estimate. Hold keeps at least 10 ps at FF for
# the few picoseconds that flat timing at the top loses inside a slice.
set cts_setup_margin 40
set cts_hold_margin 15
set route_setup_margin 25
set route_hold_margin 12
set eco_setup_margin 10
set eco_hold_margin 10
