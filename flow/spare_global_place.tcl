# Cubeb-TRK spare-cell base after global placement

source $::env(PROJECT_DIR)/flow/stitch.tcl
source $::env(PROJECT_DIR)/flow/revision_place.tcl
