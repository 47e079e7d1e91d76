# Cubeb-TRK compact derivative layout settings

include $(dir $(DESIGN_CONFIG))config.mk

# Outline for 2,206,700 um2 at 1.4:1 with the margins of release 1.0: 326 rows
# and 3,621 sites give a core of 1,738.08 x 1,232.28 um and a die of
# 1,758.24 x 1,254.96 um (2,206,521 um2, 1.401:1)
export DIE_AREA = 0 0 1758.24 1254.96
export CORE_AREA = 10.08 11.34 1748.16 1243.62
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/compact_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/compact_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/compact_scan.tcl

# Place a little denser than release 1.0. At 0.60 the placer spread the cells
# evenly over the sample channel too, and the nets that this drew across the
# second row overflowed global routing (runs compact-t4a to compact-t5a).
export PLACE_DENSITY = 0.68

# Drive the reset trees with 4x buffers, which keeps the pulse that a reset pin
# needs in scan mode within the interface guide's 1 ns (run reset-width-compact-2)
export RESET_TREE_BUFFER = sg13g2_buf_4
