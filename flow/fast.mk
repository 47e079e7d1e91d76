# Cubeb-TRK speed grade layout settings: the compact derivative's outline,
# pins, macros and grid, with the constraints of the 7.636 ns core clock

include $(dir $(DESIGN_CONFIG))compact.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export PROJECT_SDC = $(SDC_FILE)

# The Makefile reads these settings from this file and flow/config.mk alone,
# so those of the compact settings that its own stages use stand here again
export RESET_TREE_BUFFER = sg13g2_buf_4

# Global routing with the crosstalk plan's net rules, double spacing and the
# layers Metal4 and Metal5 for the nets that its estimate names, where the
# Makefile asks for them (FAST_CROSSTALK_PLAN=1, trials fast-t2a to fast-t2e)
ifeq ($(FAST_PLAN_GRT),1)
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fast_grt.tcl
endif
