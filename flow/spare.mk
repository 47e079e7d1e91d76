# Cubeb-TRK spare-cell base layout settings: the low-power speed grade's
# outline, pins, macros, grid, clock gates and constraints, with the revision
# field kept and the spare-cell clusters placed at the end of the floorplan

include $(dir $(DESIGN_CONFIG))fast_lp.mk

# Keep the revision field's tie cells and nets from the tie repair
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/revision_keep.tcl

# Build the grid, then place the spare-cell clusters as fixed instances
export PDN_TCL = $(PROJECT_DIR)/flow/spare_pdn.tcl

# Stitch the chains, then set each revision bit's free tie cell beside its partner
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_global_place.tcl

# The Makefile reads these settings from this file and flow/config.mk alone,
# so those of the low-power speed grade that its own stages use stand here
# again
export RESET_TREE_BUFFER = sg13g2_buf_4
export CTS_MAX_WIRE_LENGTH = 600
