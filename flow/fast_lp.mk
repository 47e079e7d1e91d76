# Cubeb-TRK low-power speed grade layout settings: the speed grade's outline,
# pins, macros, grid and constraints, with the clock gates' enables held to
# the tree's time before it is built

include $(dir $(DESIGN_CONFIG))fast.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/fast_lp/flow.sdc
export PROJECT_SDC = $(SDC_FILE)

# The Makefile reads these settings from this file and flow/config.mk alone,
# so those of the compact settings that its own stages use stand here again
export RESET_TREE_BUFFER = sg13g2_buf_4
