# Cubeb-TRK congestion at placement

read_db $::env(CONGESTION_ODB)
source $::env(PROJECT_DIR)/flow/fastroute.tcl

# Route globally without repair, and report the overflow by layer
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(CONGESTION_REPORT)
report_wire_length -net * -global_route -summary
