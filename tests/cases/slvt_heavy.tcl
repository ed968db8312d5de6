# Database of slvt_heavy.v on a small core, for the Vt share check
set handle [open $::env(PLATFORM_DIR)/lists/lef.txt]
foreach lef [split [string trim [read $handle]] "\n"] {
  read_lef $::env(PLATFORM_DIR)/$lef
}
close $handle
read_verilog tests/cases/slvt_heavy.v
link_design slvt_heavy
initialize_floorplan -die_area {0 0 20 20} -core_area {1 1 19 19} -site asap7sc7p5t
write_db $::env(ODB_OUT)
