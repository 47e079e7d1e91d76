# Cubeb-TRK metal-only ECO 2 layout stage and mask comparison

SPARE_METAL2_VARIANT := spare_metal2
SPARE_METAL2_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/$(SPARE_METAL2_VARIANT)
SPARE_METAL2_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/cubeb_trk/$(SPARE_METAL2_VARIANT)
SPARE_METAL2_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/cubeb_trk/$(SPARE_METAL2_VARIANT)

# How the changed nets are routed, as in ECO 1
SPARE_METAL2_ROUTE ?= auto

# Layers that must come out as ECO 1 has them
SPARE_METAL2_FROZEN_LAYERS ?= Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# Layers that the ECO may change in the GDS, every datatype of each
SPARE_METAL2_MASKS ?= Metal1,Via1,Metal2,Via2,Metal3

# Most loads that a tie cell may drive once the ECO has joined reset pins to it
SPARE_METAL2_TIE_FANOUT ?= 8

# Edit and route ECO 1's final database in metal alone, then write the
# variant's final database, DEF, netlist and GDS as the flow's finishing
# stage does
spare-metal2: $(SPARE_METAL1_RESULTS)/6_final.odb
	mkdir -p $(SPARE_METAL2_RESULTS) $(SPARE_METAL2_REPORTS) $(SPARE_METAL2_LOGS)
	set -o pipefail; RESULTS_DIR=$(SPARE_METAL2_RESULTS) REPORTS_DIR=$(SPARE_METAL2_REPORTS) \
	  START_ODB=$(SPARE_METAL1_RESULTS)/6_final.odb PROJECT_SDC=$(PROJECT)/$(LP_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal1 \
	  ECO_ROUTE=$(SPARE_METAL2_ROUTE) ECO_FROZEN_LAYERS="$(SPARE_METAL2_FROZEN_LAYERS)" \
	  ECO_TIE_FANOUT=$(SPARE_METAL2_TIE_FANOUT) \
	  $(PINNED) $(PNR_CMD) -threads $(THREADS) flow/eco_spare_metal2.tcl 2>&1 | tee $(SPARE_METAL2_LOGS)/6_0_eco.log
	cp $(SPARE_METAL2_RESULTS)/6_1_fill.sdc $(SPARE_METAL2_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory FLOW_VARIANT=$(SPARE_METAL2_VARIANT) FLOW_CONFIG=flow/spare.mk \
	  SDC_DIR=$(FAST_SDC_DIR) FLOW_SDC=$(LP_SDC) spare-metal2-finish

spare-metal2-finish:
	$(ORFS) do-6_report do-gds

# Compare ECO 2's GDS with ECO 1's, layer by layer; a difference on a layer
# outside SPARE_METAL2_MASKS fails
spare-metal2-masks:
	mkdir -p $(SPARE_METAL2_LOGS)
	set -o pipefail; $(PINNED) python3 scripts/gds_masks.py $(SPARE_METAL1_RESULTS)/6_final.gds \
	  $(SPARE_METAL2_RESULTS)/6_final.gds --allowed $(SPARE_METAL2_MASKS) 2>&1 | tee $(SPARE_METAL2_LOGS)/masks.log

# Draw the nets on the pins that the ECO moved, with the cells that hold them
spare-metal2-picture: $(SPARE_METAL2_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_PINS=$(SPARE_METAL2_RESULTS)/eco_pins.txt PICTURE_FILE=runs/spare-metal2.png \
	  $(VIEW_GUI_CMD) flow/spare_metal1_picture.tcl > $(SPARE_METAL2_LOGS)/picture.log 2>&1

.PHONY: spare-metal2 spare-metal2-finish spare-metal2-masks spare-metal2-picture
