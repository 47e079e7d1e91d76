# Cubeb-TRK speed grade global routing: the resources of every level, then the
# net rules of the crosstalk plan
source $::env(PROJECT_DIR)/flow/fastroute.tcl
source $::env(PROJECT_DIR)/flow/fast_net_rules.tcl
