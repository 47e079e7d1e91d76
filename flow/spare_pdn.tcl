# Cubeb-TRK spare-cell base power grid

source $::env(PROJECT_DIR)/flow/pdn.tcl

# Place the spare-cell clusters on the finished floorplan
source $::env(PROJECT_DIR)/flow/spares.tcl
