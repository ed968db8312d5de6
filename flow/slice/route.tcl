# saury_slice detailed routing
source flow/common/platform.tcl
source flow/slice/settings.tcl

read_db $::env(ODB_IN)
set reports $::env(REPORTS)

# Detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules and its library no diode, so
# there is nothing for repair_antennas to work with. The check still runs,
# so that rules added to the kit later are not passed over.
check_antennas

write_db $::env(ODB_OUT)
