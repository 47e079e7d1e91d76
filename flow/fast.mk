# Cubeb-TRK speed grade layout settings: the compact derivative's outline,
# pins, macros and grid, with the constraints of the 7.636 ns core clock

include $(dir $(DESIGN_CONFIG))compact.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export PROJECT_SDC = $(SDC_FILE)

# The Makefile reads these settings from this file and flow/config.mk alone,
# so those of the compact settings that its own stages use stand here again
export RESET_TREE_BUFFER = sg13g2_buf_4
