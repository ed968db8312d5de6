# saury_top detailed routing
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
set reports $::env(REPORTS)

detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules, so this finds nothing today. It runs so that
# rules added to the kit are not passed over.
check_antennas

write_db $::env(ODB_OUT)
