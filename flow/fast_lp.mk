# Cubeb-TRK low-power speed grade layout settings: the speed grade's outline,
# pins, macros, grid and constraints, with the clock gates' enables held to
# the tree's time before it is built

include $(dir $(DESIGN_CONFIG))fast.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/fast_lp/flow.sdc
export PROJECT_SDC = $(SDC_FILE)

# The Makefile reads these settings from this file and flow/config.mk alone,
# so those of the compact settings that its own stages use stand here again
export RESET_TREE_BUFFER = sg13g2_buf_4

# Buffer wires over 600 um before routing. Trial fast-lp-2 left the port
# register of smp_armed 1.27 mm from its pin on one unbuffered wire, which had
# slack at the tree and, routed, lost 1.9 ns; the routed repair does not cut a
# routed net for length and stopped 0.044 ns short.
export CTS_MAX_WIRE_LENGTH = 600
