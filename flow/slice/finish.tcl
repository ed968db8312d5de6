# saury_slice fill, final database, netlist, DEF and parasitics
source flow/common/platform.tcl
source flow/slice/settings.tcl

read_db $::env(ODB_IN)

# Fill
# Plain fillers only, in every threshold voltage, because the placer fills a
# gap only with the implant of its neighbours. The kit's decap cells carry M1
# shapes that can break spacing to wires already routed.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# The router's patches are lost once parasitics are extracted, so the views
# are written first.
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# Parasitics of the routed slice
# The kit has one set of extraction rules, so one SPEF serves every corner.
# Each corner is then judged in a session of its own (report_corner.tcl).
read_platform ss
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file rootname $::env(ODB_OUT)].spef
