# Cubeb-TRK layout settings

# Design
export DESIGN_NAME = cubeb_trk
export DESIGN_NICKNAME = cubeb_trk
export PLATFORM = ihp-sg13g2
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export PROJECT_SDC = $(SDC_FILE)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))

# Memories
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Corners, memories in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

# Floorplan at RTL freeze, from scripts/outline.py (make outline): 559,425 um2 of
# cells with scan flops and 956,869 um2 of memories need 2,860,931 um2 of core at
# 53%. A core 1.4 times as wide as high, snapped up to whole sites and rows, is
# 2,001.60 x 1,432.62 um (52.9%), with 10.08 and 11.34 um to the die edge.
export DIE_AREA = 0 0 2021.76 1455.30
export CORE_AREA = 10.08 11.34 2011.68 1443.96
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Routing layers, for the placer's congestion estimate as well
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl

# Global placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair after it, run by flow/cts.tcl. The memories' extra hold
# margin is in the layout constraints.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03

# Routing: the resources again, since the floorplan stores its own copy, then
# antenna repair after both routes, and fill cells without decaps, which
# break the kit's Metal1 spacing rule
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1
