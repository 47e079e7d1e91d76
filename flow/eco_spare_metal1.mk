# Cubeb-TRK metal-only ECO 1 layout stage and mask comparison

SPARE_METAL1_VARIANT := spare_metal1
SPARE_METAL1_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/$(SPARE_METAL1_VARIANT)
SPARE_METAL1_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/cubeb_trk/$(SPARE_METAL1_VARIANT)
SPARE_METAL1_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/cubeb_trk/$(SPARE_METAL1_VARIANT)

# Revision that the tie cells are set to, and how the changed nets are
# routed: auto tries the incremental route and holds every other wire if that
# moved any, incremental or held forces one of the two
SPARE_METAL1_REVISION ?= 0x02
SPARE_METAL1_ROUTE ?= auto

# Layers that must come out as the base has them. The STATUS pin lies under
# its old net's own Metal2 line, and the router reaches it only after moving
# that net's drop from Metal4 (runs/spare-metal1.rst), so Metal4 and Via3 are
# not held.
SPARE_METAL1_FROZEN_LAYERS ?= Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# Spares tried in turn, nearest first, until one routes clean
SPARE_METAL1_TRIES ?= 3

# Layers that the ECO may change in the GDS, every datatype of each
SPARE_METAL1_MASKS ?= Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4

# Edit and route the base's final database in metal alone, then write the
# variant's final database, DEF, netlist and GDS as the flow's finishing
# stage does
spare-metal1: $(SPARE_RESULTS)/6_final.odb
	mkdir -p $(SPARE_METAL1_RESULTS) $(SPARE_METAL1_REPORTS) $(SPARE_METAL1_LOGS)
	set -o pipefail; RESULTS_DIR=$(SPARE_METAL1_RESULTS) REPORTS_DIR=$(SPARE_METAL1_REPORTS) \
	  START_ODB=$(SPARE_RESULTS)/6_final.odb PROJECT_SDC=$(PROJECT)/$(LP_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal1 \
	  ECO_REVISION=$(SPARE_METAL1_REVISION) ECO_ROUTE=$(SPARE_METAL1_ROUTE) ECO_SPARE_TRIES=$(SPARE_METAL1_TRIES) \
	  ECO_FROZEN_LAYERS="$(SPARE_METAL1_FROZEN_LAYERS)" \
	  $(PINNED) $(PNR_CMD) -threads $(THREADS) flow/eco_spare_metal1.tcl 2>&1 | tee $(SPARE_METAL1_LOGS)/6_0_eco.log
	cp $(SPARE_METAL1_RESULTS)/6_1_fill.sdc $(SPARE_METAL1_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory FLOW_VARIANT=$(SPARE_METAL1_VARIANT) FLOW_CONFIG=flow/spare.mk \
	  SDC_DIR=$(FAST_SDC_DIR) FLOW_SDC=$(LP_SDC) spare-metal1-finish

spare-metal1-finish:
	$(ORFS) do-6_report do-gds

# Compare the ECO's GDS with the base's, layer by layer; a difference on a
# layer outside SPARE_METAL1_MASKS fails
spare-metal1-masks:
	mkdir -p $(SPARE_METAL1_LOGS)
	set -o pipefail; $(PINNED) python3 scripts/gds_masks.py $(SPARE_RESULTS)/6_final.gds \
	  $(SPARE_METAL1_RESULTS)/6_final.gds --allowed $(SPARE_METAL1_MASKS) 2>&1 | tee $(SPARE_METAL1_LOGS)/masks.log

# See the comparison fail on copies of the base with one shape moved
spare-metal1-masks-test:
	MASKS_ALLOWED=$(SPARE_METAL1_MASKS) $(PINNED) bash tests/spare/masks.sh

# Draw the nets on the pins that the ECO moved, with the cells that hold them
spare-metal1-picture: $(SPARE_METAL1_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_PINS=$(SPARE_METAL1_RESULTS)/eco_pins.txt PICTURE_FILE=runs/spare-metal1.png \
	  $(VIEW_GUI_CMD) flow/spare_metal1_picture.tcl > $(SPARE_METAL1_LOGS)/picture.log 2>&1

.PHONY: spare-metal1 spare-metal1-finish spare-metal1-masks spare-metal1-masks-test spare-metal1-picture
