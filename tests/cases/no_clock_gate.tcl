# Database of no_clock_gate.v on a small core, for the scan shift check
set handle [open $::env(PLATFORM_DIR)/lists/lef.txt]
foreach lef [split [string trim [read $handle]] "\n"] {
  read_lef $::env(PLATFORM_DIR)/$lef
}
close $handle
read_verilog tests/cases/no_clock_gate.v
link_design saury_slice
initialize_floorplan -die_area {0 0 10 10} -core_area {1 1 9 9} -site asap7sc7p5t
write_db $::env(ODB_OUT)
