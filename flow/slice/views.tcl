# saury_slice views for the top: abstract LEF, or a timing model at one corner
source flow/common/platform.tcl

read_db $::env(ODB_IN)
set view $::env(VIEW)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  exit
}

# One corner a session, or the fast model would take the slow clock-to-output.
# The SDC leaves the driving cell off clk here, since the model would count it
# into every arc.
read_platform $view
set_platform_rc
set ::saury_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
# CI writes views of the placed slice, with estimated parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Figures the model carries. write_timing_model takes no derate: each arc holds the latest
# path's delay as it is, and the top's constraints add the slice's margins.
report_clock_latency -digits 1
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5 -digits 1
report_checks -path_delay min -to [all_outputs] -format end -group_path_count 5 -digits 1

write_timing_model -library_name saury_slice_$view -cell_name saury_slice $::env(LIB_OUT)
