# Cubeb-TRK build

include tools/tools.mk

.DEFAULT_GOAL := all

SHELL := /bin/bash
PROJECT := $(CURDIR)
FLOW_DIR := $(PROJECT)/build/flow
FLOW_VARIANT ?= base
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/$(FLOW_VARIANT)
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/cubeb_trk/$(FLOW_VARIANT)
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/cubeb_trk/$(FLOW_VARIANT)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

LANES ?= 12
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
MODES := func shift capture
CROSSTALK_PLAN_TCL ?=

# Constraints by mode, and the layout's own; the speed grade has a folder of its
# own, which its targets name
SDC_DIR ?= constraints
FLOW_SDC = $(SDC_DIR)/flow.sdc

# Pin flow jobs to 8 cores
CPUS ?= 0-7
THREADS := 8
PINNED := taskset -c $(CPUS)

FLOW_CONFIG ?= flow/config.mk
ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_TOOL) FLOW_VARIANT=$(FLOW_VARIANT) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

export PROJECT_DIR := $(PROJECT)
export PLATFORM_DIR SRAM_DIR LANES DESIGN_FILES SDC_DIR

.PHONY: all synth floorplan place cts grt route route-repair finish skew outline routed-picture congestion-picture views views-check \
  signoff final-checks signoff-run step timing congestion picture ci-flow ci-checks \
  floorplan-check chain-check equivalence early ci unit bench antenna-strict fill-check \
  eco1-source eco1-bench eco1-synth eco1 eco1-finish route-repair eco1-views eco1-checks eco1-signoff-run eco1-unit eco1-picture \
  compact-source compact-synth compact compact-power-sources compact-views compact-checks compact-signoff-run compact-ci compact-ci-steps compact-pictures compact-crosstalk \
  fast-source fast-synth fast fast-power-sources fast-views fast-checks fast-signoff-run fast-ci fast-ci-steps fast-pictures fast-crosstalk fast-trial-crosstalk fast-views-check \
  fast-lp-source fast-lp-synth fast-lp-gated-proof fast-lp power-split power-estimate \
  fast-lp-power-sources fast-lp-views fast-lp-views-check fast-lp-checks fast-lp-signoff-run fast-lp-pictures \
  fast-lp-crosstalk fast-lp-ci fast-lp-ci-steps ci-levels eco-ci layout-md5 layout-md5-bad \
  spare-source spare-synth spare spare-bench spare-metal1-source spare-metal1-bench spare-power-sources \
  spare-views spare-views-check spare-check spare-checks spare-signoff-run spare-pictures spare-crosstalk \
  spare-ci spare-ci-steps spare-keep spare-tests

all: place timing

# Synthesize, then build the flow's database
synth:
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "Synthesizing cubeb_trk with LANES=$(LANES)"
	set -o pipefail; RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) NUM_CORES=$(THREADS) \
	  DESIGN_NAME=cubeb_trk SYNTH_SDC=$(FLOW_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(PINNED) $(SYNTH_CMD) 2>&1 | tee $(LOGS)/1_2_synth.log
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Lay out pins, scan flops, macros and the power grid
floorplan:
	$(ORFS) do-floorplan
	$(MAKE) --no-print-directory $(RESULTS)/2_1_floorplan.def $(RESULTS)/2_2_floorplan_macro.def \
	  $(RESULTS)/2_floorplan.def

# Place through detailed placement
place:
	$(ORFS) do-place
	$(MAKE) --no-print-directory $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_4_place_resized.def \
	  $(RESULTS)/3_place.def

# Redo one step of the flow, such as STEP=3_4_place_resized
step:
	$(ORFS) do-$(STEP)
	$(MAKE) --no-print-directory $(RESULTS)/$(STEP).def

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$*.def.log 2>&1

# Build the clock trees and repair timing after them
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk $(FLOW_CONFIG) | tail -1)
CTS_CLUSTER_SIZE ?= $(call flow_setting,CTS_CLUSTER_SIZE)
CTS_CLUSTER_DIAMETER ?= $(call flow_setting,CTS_CLUSTER_DIAMETER)
CTS_MAX_WIRE_LENGTH ?= $(call flow_setting,CTS_MAX_WIRE_LENGTH)
ROUTE_RECOVER_POWER ?= $(call flow_setting,ROUTE_RECOVER_POWER)
cts:
	set -o pipefail; RESULTS_DIR=$(RESULTS) PROJECT_SDC=$(PROJECT)/$(FLOW_SDC) \
	  CTS_CLUSTER_SIZE="$(CTS_CLUSTER_SIZE)" CTS_CLUSTER_DIAMETER="$(CTS_CLUSTER_DIAMETER)" \
	  CTS_MAX_WIRE_LENGTH="$(CTS_MAX_WIRE_LENGTH)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" SETUP_SLACK_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) \
	  HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) RESET_TREE_BUFFER="$(call flow_setting,RESET_TREE_BUFFER)" \
	  $(PINNED) $(PNR_CMD) -threads $(THREADS) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.def

# Route globally, then in detail with antenna repair and fill
grt:
	$(ORFS) do-5_1_grt
	$(MAKE) --no-print-directory $(RESULTS)/5_1_grt.def

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair the routed design on the sign-off's extraction, with crosstalk
# counted, and with the net rules of CROSSTALK_PLAN_TCL where a level has them.
# It reads the router's 5_route.odb and writes its own database, which
# the finishing stage reads.
route-repair:
	set -o pipefail; RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PROJECT_SDC=$(PROJECT)/$(FLOW_SDC) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" SETUP_SLACK_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) \
	  HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
	  MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal1 CROSSTALK_PLAN_TCL="$(CROSSTALK_PLAN_TCL)" \
	  ROUTE_RECOVER_POWER="$(ROUTE_RECOVER_POWER)" \
	  $(PINNED) $(PNR_CMD) -threads $(THREADS) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_4_route_repair.log

# Write the final database, DEF and netlist from the routed repair, then merge
# the GDS. The flow's own fill step would copy 5_route.odb, so the repaired
# database takes its place.
finish:
	cp $(RESULTS)/5_4_route_repair.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_route_repair.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_4_route_repair.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds

# Measure the clock arrivals at both corners, on the sign-off's extracted wires
# when SKEW_SPEF_DIR names its parasitics folder
SKEW_ODB ?= $(RESULTS)/4_cts.odb
SKEW_SPEF_DIR ?=
skew:
	@for corner in slow fast; do \
	  spef=""; if [ -n "$(SKEW_SPEF_DIR)" ]; then spef=$$(ls $(SKEW_SPEF_DIR)/$${corner}_*.spef) || exit 1; fi; \
	  SKEW_ODB=$(SKEW_ODB) SKEW_CORNER=$$corner SKEW_SPEF=$$spef \
	  $(PINNED) $(PNR_CMD) scripts/clock_skew.tcl \
	    > $(REPORTS)/skew_$$corner.rpt 2>&1 || exit 1; \
	  grep -E '^(core|host)_clk' $(REPORTS)/skew_$$corner.rpt || exit 1; \
	done

# Write the hand-off views of the routed design, each corner's extraction and
# each model in a session of its own, at a fixed thread count
VIEW_DIR := $(PROJECT)/build/views
VIEW_THREADS := 4
VIEW_SESSION = VIEW_ODB=$(RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) $(PINNED) $(PNR_CMD) -threads $(VIEW_THREADS)
views: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	mkdir -p $(VIEW_DIR) $(LOGS)
	rm -f $(VIEW_DIR)/cubeb_trk*
	cp $(RESULTS)/6_final.gds $(VIEW_DIR)/cubeb_trk.gds
	@for corner in slow fast; do \
	  echo "Extracting the $$corner corner"; \
	  VIEW_CORNER=$$corner $(VIEW_SESSION) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/views_$$corner.log; exit 1; }; \
	  for mode in $(MODES); do \
	    echo "Writing the $$mode model at the $$corner corner"; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEW_SESSION) flow/views_model.tcl \
	      > $(LOGS)/views_$${mode}_$$corner.log 2>&1 || { tail -5 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@if grep -l "$(notdir $(PNR_TOOL))" $(VIEW_DIR)/*.lef $(VIEW_DIR)/*.lib $(VIEW_DIR)/*.sdc $(VIEW_DIR)/*.v; then \
	  echo "FAIL  these views still name the layout tool"; exit 1; fi
	ls -l $(VIEW_DIR)

# Check the views as a chip would read them, and compare the models' port
# timing with the flat block on sign-off's parasitics
VIEWS_CHECK_DIR ?= $(PROJECT)/build/views-check
VIEWS_COMPARE_ARGS ?=
VIEWS_CHECK_LEF ?= $(VIEW_DIR)/cubeb_trk.lef
SIGNOFF_PARASITICS ?= $(PROJECT)/build/signoff/full/parasitics
views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in slow fast; do \
	  for mode in $(MODES); do \
	    echo "Reading the $$mode model at the $$corner corner into a chip"; \
	    CHECK_LEF=$(VIEWS_CHECK_LEF) CHECK_LIB=$(VIEW_DIR)/cubeb_trk_$${mode}_$$corner.lib CHECK_CORNER=$$corner \
	      CHECK_MODE=$$mode CHECK_DIR=$(VIEWS_CHECK_DIR) $(PINNED) $(PNR_CMD) scripts/views_check.tcl \
	      > $(VIEWS_CHECK_DIR)/check_$${mode}_$$corner.log 2>&1; \
	    [ $$? -eq 0 ] || status=1; \
	    grep -E '^(FAIL|views check)' $(VIEWS_CHECK_DIR)/check_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	for corner in slow fast; do \
	  for mode in $(MODES); do \
	    echo "Timing the ports of $$mode at the $$corner corner, flat and by model"; \
	    COMPARE_SIDE=flat COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_OUT=$(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.tsv \
	      COMPARE_NETLIST=$(RESULTS)/6_final.v COMPARE_PARASITICS=$(SIGNOFF_PARASITICS) \
	      $(PINNED) sta -no_splash -exit -threads $(VIEW_THREADS) scripts/views_compare.tcl \
	      > $(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.log 2>&1 || { tail -3 $(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.log; status=1; }; \
	    COMPARE_SIDE=model COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_OUT=$(VIEWS_CHECK_DIR)/model_$${mode}_$$corner.tsv \
	      COMPARE_MODEL=$(VIEW_DIR)/cubeb_trk_$${mode}_$$corner.lib COMPARE_TOP=$(VIEWS_CHECK_DIR)/chip_top_$${mode}_$$corner.v \
	      $(PINNED) sta -no_splash -exit scripts/views_compare.tcl \
	      > $(VIEWS_CHECK_DIR)/model_$${mode}_$$corner.log 2>&1 || { tail -3 $(VIEWS_CHECK_DIR)/model_$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	python3 scripts/views_compare.py $(VIEWS_COMPARE_ARGS) $(VIEWS_CHECK_DIR)/flat_*.tsv $(VIEWS_CHECK_DIR)/model_*.tsv \
	  | tee $(VIEWS_CHECK_DIR)/compare.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# Rebuild release 1.0 from the RTL to the GDS, apply ECO 1 to it, lay out the
# compact derivative, the speed grade, the low-power speed grade and its
# spare-cell base, apply the two metal-only ECOs in turn to the base, prove
# the low-power grade's gated copy against the 1.1 RTL, and run the eight
# sign-offs and the project's own checks on the eight layouts, with the
# crosstalk timing of the last six. Every step runs, and any failure fails the
# target at the end.
SIGNOFF_OUT := build/signoff/full
signoff:
	$(MAKE) --no-print-directory synth floorplan place cts grt route route-repair finish views
	$(MAKE) --no-print-directory eco1-synth eco1 eco1-views
	$(MAKE) --no-print-directory compact-synth compact compact-views
	$(MAKE) --no-print-directory fast-synth fast fast-views
	$(MAKE) --no-print-directory fast-lp-synth fast-lp fast-lp-views
	$(MAKE) --no-print-directory spare-synth spare spare-views spare-map
	$(MAKE) --no-print-directory spare-metal1-synth spare-metal1 spare-metal1-views
	$(MAKE) --no-print-directory spare-metal2-synth spare-metal2 spare-metal2-views
	@status=0; \
	for target in final-checks fourstate scan-shift signoff-run eco1-checks eco1-signoff-run \
	  compact-checks compact-signoff-run compact-crosstalk fast-signoff-run fast-checks fast-crosstalk \
	  fast-lp-gated-proof fast-lp-signoff-run fast-lp-checks fast-lp-crosstalk \
	  spare-signoff-run spare-checks spare-views-check spare-metal1-signoff-run spare-metal1-checks \
	  spare-metal1-views-check spare-metal1-crosstalk spare-metal2-signoff-run spare-metal2-checks \
	  spare-metal2-views-check spare-metal2-crosstalk spare-metal1-bench-on-base fast-lp-p1-bench \
	  spare-code-hold-bench mutant-proofs mutant-proofs-spare-metal2; do \
	  echo "Running make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL  make $$target"; status=1; }; \
	done; \
	python3 scripts/signoff_figures.py $(SIGNOFF_OUT)/report.json update_overhead_cycles || status=1; \
	python3 scripts/signoff_figures.py $(ECO1_SIGNOFF_OUT)/report.json update_overhead_cycles || status=1; \
	python3 scripts/signoff_figures.py $(COMPACT_SIGNOFF_OUT)/report.json update_overhead_cycles || status=1; \
	python3 scripts/signoff_figures.py $(FAST_SIGNOFF_OUT)/report.json update_overhead_cycles || status=1; \
	python3 scripts/signoff_figures.py $(LP_SIGNOFF_OUT)/report.json update_overhead_cycles power_mw || status=1; \
	python3 scripts/signoff_figures.py $(SPARE_SIGNOFF_OUT)/report.json update_overhead_cycles power_mw || status=1; \
	python3 scripts/signoff_figures.py $(SPARE_METAL1_SIGNOFF_OUT)/report.json update_overhead_cycles power_mw || status=1; \
	python3 scripts/signoff_figures.py $(SPARE_METAL2_SIGNOFF_OUT)/report.json update_overhead_cycles power_mw || status=1; \
	git diff --exit-code -- $(SPARE_MAP) || { echo "FAIL  the spare map differs from the committed one"; status=1; }; \
	exit $$status

# Check the floorplan and the scan chains on the final layout, each chain at
# its stated length
CHAIN_LENGTHS := 737 737 737 737 737 737 736 144
final-checks:
	$(MAKE) --no-print-directory floorplan-check CHECK_DEF=$(RESULTS)/6_final.def
	$(MAKE) --no-print-directory chain-check CHECK_ODB=$(RESULTS)/6_final.odb CHECK_CHAIN_LENGTHS="$(CHAIN_LENGTHS)"

# Run the kit's antenna deck in its stricter form on the final GDS (about 15 minutes)
ANTENNA_GDS ?= $(RESULTS)/6_final.gds
antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) cubeb_trk build/antenna 4

# Fill a copy of the final GDS and run the kit's density rules before and after
# (about an hour); the signed-off GDS is never filled
FILL_OUT ?= build/fill
fill-check: $(RESULTS)/6_final.gds
	$(PINNED) scripts/fill_density.sh $< $(FILL_OUT) 4

# Pass --record or --release in SIGNOFF_ARGS
SIGNOFF_ARGS ?=
signoff-run:
	$(PINNED) signoff run signoff/cubeb_trk.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Time each mode at the slow corner on the placed design
TIMING_ODB ?= $(RESULTS)/3_place.odb
timing:
	@for mode in $(MODES); do \
	  echo "Timing $$mode on $(notdir $(TIMING_ODB))"; \
	  TIMING_ODB=$(TIMING_ODB) MODE=$$mode $(PINNED) $(PNR_CMD) flow/mode_timing.tcl \
	    > $(REPORTS)/timing_$$mode.rpt 2>&1 || exit 1; \
	  grep '^MODE' $(REPORTS)/timing_$$mode.rpt || exit 1; \
	done

# Route the placed design globally to measure congestion
congestion:
	CONGESTION_ODB=$(RESULTS)/3_place.odb CONGESTION_REPORT=$(REPORTS)/congestion.rpt \
	  MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal1 \
	  $(PINNED) $(PNR_CMD) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log

# Draw the placed design
picture: $(RESULTS)/3_place.def
	PICTURE_DEF=$< PICTURE_FILE=runs/placed.png $(VIEW_CMD) flow/picture.tcl > $(LOGS)/picture.log 2>&1

# Size the outline from the synthesized netlist, with scan flops
outline:
	python3 scripts/outline.py $(RESULTS)/1_2_yosys.v --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(SRAM_LEFS))

# Draw the routed design and the congestion map of its global route
routed-picture: $(RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_FILE=runs/routed.png PICTURE_ROUTES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(LOGS)/routed_picture.log 2>&1

congestion-picture: $(RESULTS)/5_1_grt.def
	PICTURE_DEF=$< PICTURE_FILE=runs/congestion.png MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal1 \
	  $(VIEW_GUI_CMD) flow/congestion_picture.tcl > $(LOGS)/congestion_picture.log 2>&1

# Check the floorplan targets, on the placed design by default
CHECK_DEF ?= $(RESULTS)/3_place.def
floorplan-check:
	python3 scripts/floorplan_check.py $(CHECK_DEF) --config $(FLOW_CONFIG) $(CHECK_ARGS) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(SRAM_LEFS))

# Check the scan chains
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_CHAIN_LENGTHS ?=
chain-check:
	CHECK_ODB=$(CHECK_ODB) CHECK_CHAIN_LENGTHS="$(CHECK_CHAIN_LENGTHS)" $(PINNED) $(PNR_CMD) scripts/chain_check.tcl > $(REPORTS)/chain_check.rpt 2>&1; \
	  status=$$?; grep -E '^(FAIL|chain check)' $(REPORTS)/chain_check.rpt; exit $$status

# Lay out through global placement and check it, for CI
ci-flow: synth floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory $(RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory ci-checks

# Check the floorplan with the layout constraints that the level's flow reads
# and the sign-off's constraints of each mode
ci-checks:
	@for sdc in $(FLOW_SDC) $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc); do \
	  name=$$(basename $$sdc .sdc); \
	  echo "Checking the floorplan with $$sdc"; \
	  CHECK_ODB=$(RESULTS)/2_floorplan.odb CHECK_SDC=$$sdc \
	    $(PNR_CMD) scripts/flow_check.tcl > $(REPORTS)/check_$$name.rpt 2>&1; \
	  status=$$?; grep -E '^(FAIL|flow check)' $(REPORTS)/check_$$name.rpt; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	$(MAKE) --no-print-directory chain-check CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory floorplan-check CHECK_DEF=$(RESULTS)/3_3_place_gp.def \
	  CHECK_ARGS="--global-placement $(CHECK_FLOORPLAN_ARGS)"
	$(MAKE) --no-print-directory timing TIMING_ODB=$(RESULTS)/3_3_place_gp.odb

# Check the last netlist of CI against the RTL
include tools/equivalence.mk

# Check constraints and taps before routing
EARLY_DEF ?= $(RESULTS)/3_3_place_gp.def
EARLY_CONFIG ?= signoff/cubeb_trk.toml
EARLY_OUT ?= build/signoff/early
early:
	signoff run $(EARLY_CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT)

# Four-state reset run of the control outputs
include tools/fourstate/fourstate.mk

# Scan shift simulation of the stitched netlist
-include scripts/scan_shift/scan_shift.mk

# Short core and host resets, simulated and timed at the reset pins
-include scripts/reset_pulse/reset_pulse.mk

# Model, unit tests and the top-level smoke test
unit:
	python3 model/test_model.py
	bash tests/fft/run.sh
	python3 tests/front/run.py
	python3 tests/back/run.py --quick
	bash tests/port/run.sh
	bash tests/top/run.sh

# Lock, design, testbench, coverage and mutants by the sign-off command
bench:
	signoff run signoff/cubeb_trk.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Functional ECO 1, the power sum of the update. The patches in eco/ apply to a
# copy of the RTL, model, tests and testbench, which gets its own cases and
# design file; rtl/, tb/, model/ and tests/ stay those of release 1.0.
ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model tests design.json $(ECO1_SOURCE)/
	@for patch in eco/*.patch; do \
	  echo "Applying $$patch"; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ECO1_SOURCE)/model/gen_cases.py
	python3 scripts/eco_design.py $(ECO1_SOURCE) > $(ECO1_DIR)/design.json

# Synthesize the patched copy, for the sign-off's equivalence check, and the
# ECO's own logic, which the layout step joins to the released design
ECO1_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/eco1
ECO1_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/cubeb_trk/eco1
ECO1_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/cubeb_trk/eco1
eco1-synth: eco1-source
	$(MAKE) --no-print-directory synth FLOW_VARIANT=eco1 \
	  DESIGN_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DIR)/design.json)"
	$(call ECO_SYNTH,cubeb_eco1_logic,constraints/eco1_logic.sdc,$(ECO1_DIR)/logic.v,eco/cubeb_eco1_logic.sv) \
	  > $(ECO1_LOGS)/eco1_logic_synth.log 2>&1 || { tail -5 $(ECO1_LOGS)/eco1_logic_synth.log; exit 1; }
	python3 scripts/eco_import.py $(ECO1_DIR)/logic.v --registers $(ECO1_RESULTS)/1_2_yosys.v u_peak.power_sum \
	  > $(ECO1_DIR)/logic.tcl

# Apply the ECO to the released database, then write its final database, DEF,
# netlist and GDS as the flow's finishing stage does
eco1: $(RESULTS)/6_final.odb
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	set -o pipefail; RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS) START_ODB=$(RESULTS)/6_final.odb \
	  ECO_LOGIC_TCL=$(ECO1_DIR)/logic.tcl PROJECT_SDC=$(PROJECT)/$(FLOW_SDC) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" SETUP_SLACK_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) \
	  HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
	  MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal1 \
	  $(PINNED) $(PNR_CMD) -threads $(THREADS) flow/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/6_0_eco1.log
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory FLOW_VARIANT=eco1 eco1-finish

eco1-finish:
	$(ORFS) do-6_report do-gds

# Write the ECO's hand-off views into a folder of their own
ECO1_VIEW_DIR := $(PROJECT)/build/views-eco1
eco1-views:
	$(MAKE) --no-print-directory views FLOW_VARIANT=eco1 VIEW_DIR=$(ECO1_VIEW_DIR)

# Draw the ECO's layout with its added cells marked
eco1-picture: $(ECO1_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_FILE=runs/eco1.png PICTURE_HIGHLIGHT="eco1_* u_peak.power_sum*" \
	  $(VIEW_GUI_CMD) flow/eco1_picture.tcl > $(ECO1_LOGS)/eco1_picture.log 2>&1

# Run the project's own checks on the ECO layout: floorplan, chains at their
# stated lengths (the ECO's 28 flops join chain 5), the four-state reset run
# and the scan shift on its final netlist
ECO1_CHAIN_LENGTHS := 737 737 737 737 737 765 736 144
eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory floorplan-check CHECK_DEF=$(ECO1_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory chain-check FLOW_VARIANT=eco1 CHECK_ODB=$(ECO1_RESULTS)/6_final.odb \
	  CHECK_CHAIN_LENGTHS="$(ECO1_CHAIN_LENGTHS)" || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(ECO1_RESULTS)/6_final.v \
	  FOURSTATE_BUILD=$(PROJECT)/build/fourstate-eco1 FOURSTATE_RTL=$(PROJECT)/$(ECO1_SOURCE)/rtl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(ECO1_RESULTS)/6_final.v \
	  SCAN_SHIFT_BUILD=build/scan_shift-eco1 || status=1; \
	exit $$status

# Run the ECO's sign-off; pass --record or --release in ECO1_SIGNOFF_ARGS
ECO1_SIGNOFF_OUT := build/signoff/eco1
ECO1_SIGNOFF_ARGS ?=
eco1-signoff-run:
	$(PINNED) signoff run signoff/cubeb_trk_eco1.toml -j $(THREADS) --out $(ECO1_SIGNOFF_OUT) $(ECO1_SIGNOFF_ARGS)

# Lock, design, testbench, coverage and mutants of the patched copy, and its
# model's tests
eco1-bench: eco1-source
	signoff run signoff/cubeb_trk_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco1-bench

eco1-unit: eco1-source
	python3 $(ECO1_SOURCE)/model/test_model.py

# Compact derivative, release 2.0: the patched copy of release 1.1, laid out
# again in three quarters of the die by its own floorplan and pin scripts
COMPACT_DIR := build/compact
COMPACT_VARIANT ?= compact
COMPACT_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/$(COMPACT_VARIANT)
COMPACT_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/cubeb_trk/$(COMPACT_VARIANT)
COMPACT_LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/cubeb_trk/$(COMPACT_VARIANT)
COMPACT = $(MAKE) --no-print-directory FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_CONFIG=flow/compact.mk \
  DESIGN_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(COMPACT_DIR)/design.json)"
compact-source: eco1-source
	mkdir -p $(COMPACT_DIR)
	python3 scripts/eco_design.py $(ECO1_SOURCE) --flow-config flow/compact.mk > $(COMPACT_DIR)/design.json

compact-synth: compact-source
	$(COMPACT) synth

# Lay out the derivative from its netlist to the GDS, each stage saving its
# database; COMPACT_STAGES restarts from a later stage
COMPACT_STAGES ?= floorplan place cts grt route route-repair finish
compact:
	$(COMPACT) $(COMPACT_STAGES)

# Write the feed points of the derivative's static drop check from its routed
# DEF, under the chip straps' assumption of release 1.0
compact-power-sources:
	python3 scripts/power_sources.py $(COMPACT_RESULTS)/6_final.def signoff/compact_power_sources.toml

# Write the derivative's hand-off views into a folder of their own
COMPACT_VIEW_DIR := $(PROJECT)/build/views-compact
compact-views:
	$(MAKE) --no-print-directory views FLOW_VARIANT=compact VIEW_DIR=$(COMPACT_VIEW_DIR)

# Run the project's own checks on the derivative's layout: the floorplan with
# pin sides and order against the released DEF of release 1.0, chains at their
# stated lengths, the four-state reset run and the scan shift
COMPACT_CHAIN_LENGTHS := 741 741 741 741 741 741 740 144
COMPACT_PIN_REFERENCE ?= $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/base/6_final.def
compact-checks:
	@status=0; \
	$(MAKE) --no-print-directory floorplan-check FLOW_CONFIG=flow/compact.mk CHECK_DEF=$(COMPACT_RESULTS)/6_final.def \
	  CHECK_ARGS="--layout compact --pin-order $(COMPACT_PIN_REFERENCE)" || status=1; \
	$(MAKE) --no-print-directory chain-check FLOW_VARIANT=compact CHECK_ODB=$(COMPACT_RESULTS)/6_final.odb \
	  CHECK_CHAIN_LENGTHS="$(COMPACT_CHAIN_LENGTHS)" || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(COMPACT_RESULTS)/6_final.v \
	  FOURSTATE_BUILD=$(PROJECT)/build/fourstate-compact FOURSTATE_RTL=$(PROJECT)/$(ECO1_SOURCE)/rtl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(COMPACT_RESULTS)/6_final.v \
	  SCAN_SHIFT_BUILD=build/scan_shift-compact || status=1; \
	exit $$status

# Run the derivative's sign-off; pass --record or --release in COMPACT_SIGNOFF_ARGS
COMPACT_SIGNOFF_OUT := build/signoff/compact
COMPACT_SIGNOFF_ARGS ?=
compact-signoff-run:
	$(PINNED) signoff run signoff/cubeb_trk_compact.toml -j $(THREADS) --out $(COMPACT_SIGNOFF_OUT) $(COMPACT_SIGNOFF_ARGS)

# Draw the derivative's routed layout and the congestion map of its global route
compact-pictures: $(COMPACT_RESULTS)/6_final.def $(COMPACT_RESULTS)/5_1_grt.def
	PICTURE_DEF=$(COMPACT_RESULTS)/6_final.def PICTURE_FILE=runs/compact.png PICTURE_ROUTES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(COMPACT_LOGS)/routed_picture.log 2>&1
	PICTURE_DEF=$(COMPACT_RESULTS)/5_1_grt.def PICTURE_FILE=runs/compact-congestion.png MIN_ROUTING_LAYER=Metal1 \
	  MAX_ROUTING_LAYER=TopMetal1 $(VIEW_GUI_CMD) flow/congestion_picture.tcl > $(COMPACT_LOGS)/congestion_picture.log 2>&1

# Time the derivative with and without the router's crosstalk, on its
# sign-off parasitics
compact-crosstalk:
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=compact XTALK_DIR=$(PROJECT)/build/crosstalk-compact \
	  XTALK_SPEF_DIR=$(PROJECT)/$(COMPACT_SIGNOFF_OUT)/parasitics

# Lay out the derivative through global placement and check it, prove its
# netlist against the 1.1 RTL and run the early sign-off check on it, for CI.
# It works in a variant of its own, which leaves a routed layout alone.
compact-ci: compact-source
	$(MAKE) --no-print-directory compact-ci-steps COMPACT_VARIANT=compact-ci

compact-ci-steps:
	$(COMPACT) ci-flow CHECK_FLOORPLAN_ARGS="--layout compact --pin-order flow/pin_order.txt"
	$(COMPACT) equivalence EQUIV_DIR=build/flow/equivalence-compact
	$(MAKE) --no-print-directory early EARLY_CONFIG=signoff/cubeb_trk_compact.toml \
	  EARLY_DEF=$(COMPACT_RESULTS)/3_3_place_gp.def EARLY_OUT=build/signoff/early-compact

# Speed grade, release 3.0: the patched copy of release 1.1 synthesised again
# for the 7.636 ns core clock and laid out in the compact derivative's outline,
# with the constraints of constraints/fast/
FAST_DIR := build/fast
FAST_VARIANT ?= fast
FAST_SDC_DIR := constraints/fast
FAST_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/$(FAST_VARIANT)
FAST_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/cubeb_trk/$(FAST_VARIANT)
FAST_LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/cubeb_trk/$(FAST_VARIANT)
# FAST_CROSSTALK_PLAN=1 gives the net rules of the crosstalk plan in global
# routing and the routed repair, as the trials fast-t2a to fast-t2e did; the
# released layout is routed without them
FAST_CROSSTALK_PLAN ?= 0
FAST_PLAN_ARGS = $(if $(filter 1,$(FAST_CROSSTALK_PLAN)),CROSSTALK_PLAN_TCL=$(PROJECT)/flow/fast_net_rules.tcl FAST_PLAN_GRT=1)
FAST = $(MAKE) --no-print-directory FLOW_VARIANT=$(FAST_VARIANT) FLOW_CONFIG=flow/fast.mk SDC_DIR=$(FAST_SDC_DIR) $(FAST_PLAN_ARGS) \
  DESIGN_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FAST_DIR)/design.json)"
fast-source: eco1-source
	mkdir -p $(FAST_DIR)
	python3 scripts/eco_design.py $(ECO1_SOURCE) --flow-config flow/fast.mk --flow-sdc $(FAST_SDC_DIR)/flow.sdc \
	  --core-period 7.636 > $(FAST_DIR)/design.json

fast-synth: fast-source
	$(FAST) synth

# Lay out the speed grade from its netlist to the GDS, each stage saving its
# database; FAST_STAGES restarts from a later stage
FAST_STAGES ?= floorplan place cts grt route route-repair finish
fast:
	$(FAST) $(FAST_STAGES)

# Write the feed points of the speed grade's static drop check from its routed
# DEF, under the chip straps' assumption of release 1.0
fast-power-sources:
	python3 scripts/power_sources.py $(FAST_RESULTS)/6_final.def signoff/fast_power_sources.toml

# Write the speed grade's hand-off views into a folder of their own
FAST_VIEW_DIR := $(PROJECT)/build/views-fast
fast-views:
	$(MAKE) --no-print-directory views FLOW_VARIANT=fast SDC_DIR=$(FAST_SDC_DIR) VIEW_DIR=$(FAST_VIEW_DIR)

# Check the speed grade's views as a chip would read them, and compare their
# port timing with the flat block on its sign-off parasitics
fast-views-check:
	$(MAKE) --no-print-directory views-check FLOW_VARIANT=fast SDC_DIR=$(FAST_SDC_DIR) VIEW_DIR=$(FAST_VIEW_DIR) \
	  VIEWS_CHECK_DIR=$(PROJECT)/build/views-check-fast SIGNOFF_PARASITICS=$(PROJECT)/$(FAST_SIGNOFF_OUT)/parasitics \
	  VIEWS_COMPARE_ARGS="--core-period 7.636"

# Run the project's own checks on the speed grade's layout: the floorplan with
# pin sides and order against the released DEF of release 1.0, chains at their
# stated lengths, the four-state reset run, the scan shift and the reset pin
# widths on its sign-off parasitics
FAST_CHAIN_LENGTHS ?= $(COMPACT_CHAIN_LENGTHS)
FAST_PIN_REFERENCE ?= $(COMPACT_PIN_REFERENCE)
FAST_SIGNOFF_OUT := build/signoff/fast
fast-checks:
	@status=0; \
	$(MAKE) --no-print-directory floorplan-check FLOW_CONFIG=flow/fast.mk CHECK_DEF=$(FAST_RESULTS)/6_final.def \
	  CHECK_ARGS="--layout compact --pin-order $(FAST_PIN_REFERENCE)" || status=1; \
	$(MAKE) --no-print-directory chain-check FLOW_VARIANT=fast CHECK_ODB=$(FAST_RESULTS)/6_final.odb \
	  CHECK_CHAIN_LENGTHS="$(FAST_CHAIN_LENGTHS)" || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(FAST_RESULTS)/6_final.v \
	  FOURSTATE_BUILD=$(PROJECT)/build/fourstate-fast FOURSTATE_RTL=$(PROJECT)/$(ECO1_SOURCE)/rtl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(FAST_RESULTS)/6_final.v \
	  SCAN_SHIFT_BUILD=build/scan_shift-fast || status=1; \
	$(MAKE) --no-print-directory reset-width SDC_DIR=$(FAST_SDC_DIR) RESET_PULSE_NETLIST=$(FAST_RESULTS)/6_final.v \
	  RESET_PULSE_PARASITICS=$(PROJECT)/$(FAST_SIGNOFF_OUT)/parasitics RESET_PULSE_BUILD=build/reset_pulse-fast \
	  RESET_WIDTH_ARGS="--core-period 7.636" || status=1; \
	exit $$status

# Run the speed grade's sign-off; pass --record or --release in FAST_SIGNOFF_ARGS
FAST_SIGNOFF_ARGS ?=
fast-signoff-run:
	$(PINNED) signoff run signoff/cubeb_trk_fast.toml -j $(THREADS) --out $(FAST_SIGNOFF_OUT) $(FAST_SIGNOFF_ARGS)

# Draw the speed grade's routed layout and the congestion map of its global route
fast-pictures: $(FAST_RESULTS)/6_final.def $(FAST_RESULTS)/5_1_grt.def
	PICTURE_DEF=$(FAST_RESULTS)/6_final.def PICTURE_FILE=runs/fast.png PICTURE_ROUTES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(FAST_LOGS)/routed_picture.log 2>&1
	PICTURE_DEF=$(FAST_RESULTS)/5_1_grt.def PICTURE_FILE=runs/fast-congestion.png MIN_ROUTING_LAYER=Metal1 \
	  MAX_ROUTING_LAYER=TopMetal1 $(VIEW_GUI_CMD) flow/congestion_picture.tcl > $(FAST_LOGS)/congestion_picture.log 2>&1

# Time the speed grade with and without the router's crosstalk, on its
# sign-off parasitics and its own constraints
fast-crosstalk:
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=fast SDC_DIR=$(FAST_SDC_DIR) XTALK_DIR=$(PROJECT)/build/crosstalk-fast \
	  XTALK_SPEF_DIR=$(PROJECT)/$(FAST_SIGNOFF_OUT)/parasitics

# Extract a trial layout of the speed grade as the sign-off does, from a copy
# of its configuration that names the trial's variant, and time it with and
# without crosstalk
fast-trial-crosstalk:
	mkdir -p $(FAST_DIR)
	sed 's|cubeb_trk/fast/|cubeb_trk/$(FAST_VARIANT)/|' signoff/cubeb_trk_fast.toml > $(FAST_DIR)/$(FAST_VARIANT).toml
	$(PINNED) signoff run $(FAST_DIR)/$(FAST_VARIANT).toml -j $(THREADS) --only parasitics --out build/signoff/$(FAST_VARIANT)
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=$(FAST_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  XTALK_DIR=$(PROJECT)/build/crosstalk-$(FAST_VARIANT) XTALK_SPEF_DIR=$(PROJECT)/build/signoff/$(FAST_VARIANT)/parasitics

# Lay out the speed grade through global placement and check it, prove its
# netlist against the 1.1 RTL and run the early sign-off check on it, for CI.
# It works in a variant of its own, which leaves a routed layout alone.
fast-ci: fast-source
	$(MAKE) --no-print-directory fast-ci-steps FAST_VARIANT=fast-ci

fast-ci-steps:
	$(FAST) ci-flow CHECK_FLOORPLAN_ARGS="--layout compact --pin-order flow/pin_order.txt"
	$(FAST) equivalence EQUIV_DIR=build/flow/equivalence-fast
	$(MAKE) --no-print-directory early EARLY_CONFIG=signoff/cubeb_trk_fast.toml \
	  EARLY_DEF=$(FAST_RESULTS)/3_3_place_gp.def EARLY_OUT=build/signoff/early-fast

# Low-power speed grade, release 3.1: the speed grade with clock gates in
# front of the registers that hold their value and read registers that load
# only after a read. The patches in eco/lp/ apply to a copy of the patched
# copy of release 1.1; the first of them adds the clock gates alone and is
# also built by itself, as the gated copy, to be proved against the 1.1 RTL.
LP_DIR := build/fast_lp
LP_SOURCE := $(LP_DIR)/source
LP_GATED := $(LP_DIR)/gated
LP_VARIANT ?= fast_lp
LP_SDC := constraints/fast_lp/flow.sdc
LP_GATE_PATCHES := eco/lp/05-clock-gates-rtl.patch
LP_PATCHES = $(sort $(wildcard eco/lp/*.patch))
LP_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/$(LP_VARIANT)
LP_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/cubeb_trk/$(LP_VARIANT)
LP_LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/cubeb_trk/$(LP_VARIANT)
LP_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LP = $(MAKE) --no-print-directory FLOW_VARIANT=$(LP_VARIANT) FLOW_CONFIG=flow/fast_lp.mk SDC_DIR=$(FAST_SDC_DIR) \
  FLOW_SDC=$(LP_SDC) DESIGN_FILES="$(call LP_FILES,$(LP_DIR)/design.json)"
fast-lp-source: eco1-source
	rm -rf $(LP_SOURCE) $(LP_GATED)
	mkdir -p $(LP_DIR)
	cp -r $(ECO1_SOURCE) $(LP_SOURCE)
	cp -r $(ECO1_SOURCE) $(LP_GATED)
	@for patch in $(LP_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	@for patch in $(LP_GATED_PATCHES); do \
	  echo "Applying $$patch to the gated copy"; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(LP_GATED) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(LP_SOURCE) --flow-config flow/fast_lp.mk --flow-sdc $(LP_SDC) \
	  --core-period 7.636 > $(LP_DIR)/design.json
	python3 scripts/eco_design.py $(LP_GATED) --flow-config flow/fast_lp.mk --flow-sdc $(LP_SDC) \
	  --core-period 7.636 > $(LP_DIR)/gated.json

fast-lp-synth: fast-lp-source
	$(LP) synth

# Synthesise the gated copy and prove its netlist against the unchanged RTL of
# release 1.1, where the clock gates are the only change, so that a gate that
# lets a register load where 1.1 does not is found although it stands on both
# sides of the sign-off's own checks. The proof runs against the speed grade's
# synthesised netlist, which the sign-off of release 3.0 proves equal to the
# 1.1 RTL and make signoff rebuilds, so that the arithmetic is compared cell
# for cell; against the 1.1 RTL itself the checker found no answer within its
# budget on the multipliers of the wipe-off, whose hints came from the gated
# copy.
LP_GATED_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/fast_lp_gated
LP_GATED_PATCHES ?= $(LP_GATE_PATCHES)
fast-lp-gated-proof: fast-lp-source
	$(MAKE) --no-print-directory FLOW_VARIANT=fast_lp_gated FLOW_CONFIG=flow/fast_lp.mk SDC_DIR=$(FAST_SDC_DIR) \
	  FLOW_SDC=$(LP_SDC) DESIGN_FILES="$(call LP_FILES,$(LP_DIR)/gated.json)" synth
	$(MAKE) --no-print-directory netlist-equivalence NETLIST_GOLDEN=$(FAST_RESULTS)/1_2_yosys.v \
	  NETLIST_CANDIDATE=$(LP_GATED_RESULTS)/1_2_yosys.v EQUIV_DIR=build/flow/equivalence-fast-lp-gated

# Lay out the low-power speed grade from its netlist to the GDS, each stage
# saving its database; LP_STAGES restarts from a later stage
LP_STAGES ?= floorplan place cts grt route route-repair finish
fast-lp:
	$(LP) $(LP_STAGES)

# Write the feed points of the low-power speed grade's static drop check from
# its routed DEF, under the chip straps' assumption of release 1.0
fast-lp-power-sources:
	python3 scripts/power_sources.py $(LP_RESULTS)/6_final.def signoff/fast_lp_power_sources.toml

# Write the low-power speed grade's hand-off views into a folder of their own
LP_VIEW_DIR := $(PROJECT)/build/views-fast-lp
fast-lp-views:
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(LP_VARIANT) SDC_DIR=$(FAST_SDC_DIR) VIEW_DIR=$(LP_VIEW_DIR)

# Check its views as a chip would read them, and compare their port timing
# with the flat block on its sign-off parasitics
LP_SIGNOFF_OUT := build/signoff/fast-lp
fast-lp-views-check:
	$(MAKE) --no-print-directory views-check FLOW_VARIANT=$(LP_VARIANT) SDC_DIR=$(FAST_SDC_DIR) VIEW_DIR=$(LP_VIEW_DIR) \
	  VIEWS_CHECK_DIR=$(PROJECT)/build/views-check-fast-lp SIGNOFF_PARASITICS=$(PROJECT)/$(LP_SIGNOFF_OUT)/parasitics \
	  VIEWS_COMPARE_ARGS="--core-period 7.636"

# Run the project's own checks on its layout: the floorplan with pin sides
# and order against the released DEF of release 1.0, chains at their stated
# lengths (the seven core chains share the eight load flags of the read
# registers, 742 flops each), the four-state reset run, the scan shift and the
# reset pin widths on its sign-off parasitics
LP_CHAIN_LENGTHS ?= 742 742 742 742 742 742 742 144
LP_PIN_REFERENCE ?= $(COMPACT_PIN_REFERENCE)
fast-lp-checks:
	@status=0; \
	$(MAKE) --no-print-directory floorplan-check FLOW_CONFIG=flow/fast_lp.mk CHECK_DEF=$(LP_RESULTS)/6_final.def \
	  CHECK_ARGS="--layout compact --pin-order $(LP_PIN_REFERENCE)" || status=1; \
	$(MAKE) --no-print-directory chain-check FLOW_VARIANT=$(LP_VARIANT) CHECK_ODB=$(LP_RESULTS)/6_final.odb \
	  CHECK_CHAIN_LENGTHS="$(LP_CHAIN_LENGTHS)" || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(LP_RESULTS)/6_final.v \
	  FOURSTATE_BUILD=$(PROJECT)/build/fourstate-fast-lp FOURSTATE_RTL=$(PROJECT)/$(LP_SOURCE)/rtl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(LP_RESULTS)/6_final.v \
	  SCAN_SHIFT_BUILD=build/scan_shift-fast-lp || status=1; \
	$(MAKE) --no-print-directory reset-width SDC_DIR=$(FAST_SDC_DIR) RESET_PULSE_NETLIST=$(LP_RESULTS)/6_final.v \
	  RESET_PULSE_PARASITICS=$(PROJECT)/$(LP_SIGNOFF_OUT)/parasitics RESET_PULSE_BUILD=build/reset_pulse-fast-lp \
	  RESET_WIDTH_ARGS="--core-period 7.636" || status=1; \
	exit $$status

# Run its sign-off; pass --record or --release in LP_SIGNOFF_ARGS
LP_SIGNOFF_ARGS ?=
fast-lp-signoff-run:
	$(PINNED) signoff run signoff/cubeb_trk_fast_lp.toml -j $(THREADS) --out $(LP_SIGNOFF_OUT) $(LP_SIGNOFF_ARGS)

# Draw its routed layout and the congestion map of its global route
fast-lp-pictures: $(LP_RESULTS)/6_final.def $(LP_RESULTS)/5_1_grt.def
	PICTURE_DEF=$(LP_RESULTS)/6_final.def PICTURE_FILE=runs/fast-lp.png PICTURE_ROUTES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(LP_LOGS)/routed_picture.log 2>&1
	PICTURE_DEF=$(LP_RESULTS)/5_1_grt.def PICTURE_FILE=runs/fast-lp-congestion.png MIN_ROUTING_LAYER=Metal1 \
	  MAX_ROUTING_LAYER=TopMetal1 $(VIEW_GUI_CMD) flow/congestion_picture.tcl > $(LP_LOGS)/congestion_picture.log 2>&1

# Time it with and without the router's crosstalk, on its sign-off
# parasitics and the speed grade's constraints
fast-lp-crosstalk:
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=$(LP_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  XTALK_DIR=$(PROJECT)/build/crosstalk-fast-lp XTALK_SPEF_DIR=$(PROJECT)/$(LP_SIGNOFF_OUT)/parasitics

# Lay it out through global placement and check it, prove its netlist against
# its RTL and run the early sign-off check on it, for CI. It works in a
# variant of its own, which leaves a routed layout alone.
fast-lp-ci: fast-lp-source
	$(MAKE) --no-print-directory fast-lp-ci-steps LP_VARIANT=fast-lp-ci

fast-lp-ci-steps:
	$(LP) ci-flow CHECK_FLOORPLAN_ARGS="--layout compact --pin-order flow/pin_order.txt"
	$(LP) equivalence EQUIV_DIR=build/flow/equivalence-fast-lp
	$(MAKE) --no-print-directory early EARLY_CONFIG=signoff/cubeb_trk_fast_lp.toml \
	  EARLY_DEF=$(LP_RESULTS)/3_3_place_gp.def EARLY_OUT=build/signoff/early-fast-lp

# Review item P1 in the bench
include tests/lp/p1.mk

# Spare-cell base of the low-power speed grade, release 3.2: the patched copy
# of release 3.1 with the revision field (eco/spare), laid out again in the
# compact outline with spare-cell clusters placed at the end of the floorplan
SPARE_DIR := build/spare
SPARE_SOURCE := $(SPARE_DIR)/source
SPARE_VARIANT ?= spare
SPARE_PATCHES = $(sort $(wildcard eco/spare/*.patch))
SPARE_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/$(SPARE_VARIANT)
SPARE_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/cubeb_trk/$(SPARE_VARIANT)
SPARE_LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/cubeb_trk/$(SPARE_VARIANT)
SPARE = $(MAKE) --no-print-directory FLOW_VARIANT=$(SPARE_VARIANT) FLOW_CONFIG=flow/spare.mk SDC_DIR=$(FAST_SDC_DIR) \
  FLOW_SDC=$(LP_SDC) DESIGN_FILES="$(call LP_FILES,$(SPARE_DIR)/design.json)"
spare-source: fast-lp-source
	rm -rf $(SPARE_SOURCE)
	mkdir -p $(SPARE_DIR)
	cp -r $(LP_SOURCE) $(SPARE_SOURCE)
	@for patch in $(SPARE_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(SPARE_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(SPARE_SOURCE) --flow-config flow/spare.mk --flow-sdc $(LP_SDC) \
	  --core-period 7.636 > $(SPARE_DIR)/design.json

spare-synth: spare-source
	$(SPARE) synth

# Lay out the base from its netlist to the GDS, each stage saving its
# database; SPARE_STAGES restarts from a later stage
SPARE_STAGES ?= floorplan place cts grt route route-repair finish
spare:
	$(SPARE) $(SPARE_STAGES)

# Write the feed points of the base's static drop check from its routed DEF,
# under the chip straps' assumption of release 1.0
spare-power-sources:
	python3 scripts/power_sources.py $(SPARE_RESULTS)/6_final.def signoff/spare_power_sources.toml

# Write the base's hand-off views into a folder of their own
SPARE_VIEW_DIR := $(PROJECT)/build/views-spare
spare-views:
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(SPARE_VARIANT) SDC_DIR=$(FAST_SDC_DIR) VIEW_DIR=$(SPARE_VIEW_DIR)

# Check its views as a chip would read them, and compare their port timing
# with the flat block on its sign-off parasitics
SPARE_SIGNOFF_OUT := build/signoff/spare
spare-views-check:
	$(MAKE) --no-print-directory views-check FLOW_VARIANT=$(SPARE_VARIANT) SDC_DIR=$(FAST_SDC_DIR) VIEW_DIR=$(SPARE_VIEW_DIR) \
	  VIEWS_CHECK_DIR=$(PROJECT)/build/views-check-spare SIGNOFF_PARASITICS=$(PROJECT)/$(SPARE_SIGNOFF_OUT)/parasitics \
	  VIEWS_COMPARE_ARGS="--core-period 7.636"

# Check the spare-cell clusters and the revision field of a layout: the
# clusters, their cells and spread on a placement or later DEF, and each
# revision bit's one connection on the netlist and every stage's DEF
SPARE_CHECK_DEF ?= $(SPARE_RESULTS)/3_3_place_gp.def
SPARE_CHECK_ARGS ?=
REVISION ?= 0x01
REVISION_RESULTS ?= $(SPARE_RESULTS)
REVISION_STAGES ?= 1_2_yosys.v 2_floorplan.def 3_3_place_gp.def 3_place.def 4_cts.def 5_1_grt.def 6_final.def 6_final.v
spare-check:
	python3 scripts/spare_check.py $(SPARE_CHECK_DEF) $(SPARE_CHECK_ARGS)
	@for stage in $(REVISION_STAGES); do \
	  python3 scripts/revision_check.py $(REVISION_RESULTS)/$$stage --revision $(REVISION) || exit 1; \
	done

# Check the base's spares and revision cells are kept in its database
SPARE_KEEP_ODB ?= $(SPARE_RESULTS)/6_final.odb
spare-keep:
	CHECK_ODB=$(SPARE_KEEP_ODB) $(PNR_CMD) scripts/keep_check.tcl > $(SPARE_REPORTS)/keep_check.rpt 2>&1; \
	  status=$$?; grep -E '^(FAIL|keep check)' $(SPARE_REPORTS)/keep_check.rpt; exit $$status

# Run the checks of the spares and revision field on bad inputs, which they
# must fail, and on the base's layout
SPARE_TEST_ODB ?= $(SPARE_RESULTS)/6_final.odb
SPARE_TEST_DEF ?= $(SPARE_RESULTS)/6_final.def
SPARE_TEST_BUILD ?= build/spare-check-tests
spare-tests:
	RESULTS=$(SPARE_RESULTS) DEF=$(SPARE_TEST_DEF) BUILD_DIR=$(PROJECT)/$(SPARE_TEST_BUILD) bash tests/spare/run.sh
	PNR="$(PNR_CMD)" ODB=$(SPARE_TEST_ODB) BUILD_DIR=$(SPARE_TEST_BUILD) bash tests/spare/keep.sh

# Run the project's own checks on the base's layout: the floorplan with pin
# sides and order against the released DEF of release 1.0, the spares and the
# revision field, chains at 3.1's lengths, the four-state reset run, the scan
# shift and the reset pin widths on its sign-off parasitics
SPARE_CHAIN_LENGTHS ?= $(LP_CHAIN_LENGTHS)
spare-checks:
	@status=0; \
	$(MAKE) --no-print-directory floorplan-check FLOW_CONFIG=flow/spare.mk CHECK_DEF=$(SPARE_RESULTS)/6_final.def \
	  CHECK_ARGS="--layout compact --pin-order $(LP_PIN_REFERENCE)" || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(SPARE_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory spare-keep || status=1; \
	$(MAKE) --no-print-directory chain-check FLOW_VARIANT=$(SPARE_VARIANT) CHECK_ODB=$(SPARE_RESULTS)/6_final.odb \
	  CHECK_CHAIN_LENGTHS="$(SPARE_CHAIN_LENGTHS)" || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(SPARE_RESULTS)/6_final.v \
	  FOURSTATE_BUILD=$(PROJECT)/build/fourstate-spare FOURSTATE_RTL=$(PROJECT)/$(SPARE_SOURCE)/rtl \
	  FOURSTATE_DESIGN=$(PROJECT)/$(SPARE_DIR)/design.json || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(SPARE_RESULTS)/6_final.v \
	  SCAN_SHIFT_BUILD=build/scan_shift-spare || status=1; \
	$(MAKE) --no-print-directory reset-width SDC_DIR=$(FAST_SDC_DIR) RESET_PULSE_NETLIST=$(SPARE_RESULTS)/6_final.v \
	  RESET_PULSE_PARASITICS=$(PROJECT)/$(SPARE_SIGNOFF_OUT)/parasitics RESET_PULSE_BUILD=build/reset_pulse-spare \
	  RESET_WIDTH_ARGS="--core-period 7.636" || status=1; \
	exit $$status

# Run its sign-off; pass --record or --release in SPARE_SIGNOFF_ARGS
SPARE_SIGNOFF_ARGS ?=
spare-signoff-run:
	$(PINNED) signoff run signoff/cubeb_trk_spare.toml -j $(THREADS) --out $(SPARE_SIGNOFF_OUT) $(SPARE_SIGNOFF_ARGS)

# Draw its routed layout, the congestion map of its global route and its
# cells with the spares and revision cells marked
spare-pictures: $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/5_1_grt.def
	PICTURE_DEF=$(SPARE_RESULTS)/6_final.def PICTURE_FILE=runs/spare.png PICTURE_ROUTES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(SPARE_LOGS)/routed_picture.log 2>&1
	PICTURE_DEF=$(SPARE_RESULTS)/5_1_grt.def PICTURE_FILE=runs/spare-congestion.png MIN_ROUTING_LAYER=Metal1 \
	  MAX_ROUTING_LAYER=TopMetal1 $(VIEW_GUI_CMD) flow/congestion_picture.tcl > $(SPARE_LOGS)/congestion_picture.log 2>&1

	PICTURE_DEF=$(SPARE_RESULTS)/6_final.def PICTURE_FILE=runs/spare-clusters.png PICTURE_HIGHLIGHT="spare_* u_registers.u_revision*" \
	  $(VIEW_GUI_CMD) flow/eco1_picture.tcl > $(SPARE_LOGS)/clusters_picture.log 2>&1

# Time it with and without the router's crosstalk, on its sign-off
# parasitics and the speed grade's constraints
spare-crosstalk:
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=$(SPARE_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  XTALK_DIR=$(PROJECT)/build/crosstalk-spare XTALK_SPEF_DIR=$(PROJECT)/$(SPARE_SIGNOFF_OUT)/parasitics

# Lay it out through global placement and check it, with its spares and
# revision field, prove its netlist against its RTL and run the early
# sign-off check on it, for CI. It works in a variant of its own, which leaves
# a routed layout alone.
spare-ci: spare-source
	$(MAKE) --no-print-directory spare-ci-steps SPARE_VARIANT=spare-ci

spare-ci-steps:
	$(SPARE) ci-flow CHECK_FLOORPLAN_ARGS="--layout compact --pin-order flow/pin_order.txt"
	$(MAKE) --no-print-directory spare-check REVISION_STAGES="1_2_yosys.v 2_floorplan.def 3_3_place_gp.def"
	$(MAKE) --no-print-directory spare-keep SPARE_KEEP_ODB=$(SPARE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory spare-tests SPARE_TEST_ODB=$(SPARE_RESULTS)/3_3_place_gp.odb \
	  SPARE_TEST_DEF=$(SPARE_RESULTS)/3_3_place_gp.def SPARE_TEST_BUILD=build/spare-check-tests-ci
	$(SPARE) equivalence EQUIV_DIR=build/flow/equivalence-spare
	$(MAKE) --no-print-directory early EARLY_CONFIG=signoff/cubeb_trk_spare.toml \
	  EARLY_DEF=$(SPARE_RESULTS)/3_3_place_gp.def EARLY_OUT=build/signoff/early-spare

# Lock, design, testbench, coverage and mutants of the base's copy
spare-bench: spare-source
	signoff run signoff/cubeb_trk_spare.toml --only lock,design,bench,coverage,mutants --out build/signoff/spare-bench

# Metal-only ECO 1 on the base, release 3.2: its patches (eco/spare-metal1)
# apply to a copy of the base's copy, which synthesis takes for the sign-off's
# equivalence check; the layout is a script on the base's routed database
SPARE_METAL1_DIR := build/spare_metal1
SPARE_METAL1_SOURCE := $(SPARE_METAL1_DIR)/source
SPARE_METAL1_PATCHES = $(sort $(wildcard eco/spare-metal1/*.patch))
spare-metal1-source: spare-source
	rm -rf $(SPARE_METAL1_SOURCE)
	mkdir -p $(SPARE_METAL1_DIR)
	cp -r $(SPARE_SOURCE) $(SPARE_METAL1_SOURCE)
	@for patch in $(SPARE_METAL1_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(SPARE_METAL1_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(SPARE_METAL1_SOURCE) --flow-config flow/spare.mk --flow-sdc $(LP_SDC) \
	  --core-period 7.636 > $(SPARE_METAL1_DIR)/design.json

spare-metal1-bench: spare-metal1-source
	signoff run signoff/cubeb_trk_spare_metal1.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/spare-metal1-bench

# Metal-only ECO 1's layout stage and mask comparison
include flow/eco_spare_metal1.mk

# Synthesize ECO 1's copy, the netlist that the sign-off proves its RTL by
spare-metal1-synth: spare-metal1-source
	$(MAKE) --no-print-directory FLOW_VARIANT=spare_metal1 FLOW_CONFIG=flow/spare.mk SDC_DIR=$(FAST_SDC_DIR) \
	  FLOW_SDC=$(LP_SDC) DESIGN_FILES="$(call LP_FILES,$(SPARE_METAL1_DIR)/design.json)" synth

# Write the spare map of the base from its routed DEF: every spare's name,
# type and place, for the next metal fix
SPARE_MAP := doc/spare_map.csv
spare-map: $(SPARE_RESULTS)/6_final.def
	python3 scripts/spare_check.py $(SPARE_RESULTS)/6_final.def --map $(SPARE_MAP)

# Write ECO 1's hand-off views, check them as a chip reads them and compare
# their port timing with the flat block on its sign-off parasitics
SPARE_METAL1_VIEW_DIR := $(PROJECT)/build/views-spare-metal1
SPARE_METAL1_SIGNOFF_OUT := build/signoff/spare-metal1
spare-metal1-views:
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(SPARE_METAL1_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  VIEW_DIR=$(SPARE_METAL1_VIEW_DIR)

spare-metal1-views-check:
	$(MAKE) --no-print-directory views-check FLOW_VARIANT=$(SPARE_METAL1_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  VIEW_DIR=$(SPARE_METAL1_VIEW_DIR) VIEWS_CHECK_DIR=$(PROJECT)/build/views-check-spare-metal1 \
	  SIGNOFF_PARASITICS=$(PROJECT)/$(SPARE_METAL1_SIGNOFF_OUT)/parasitics VIEWS_COMPARE_ARGS="--core-period 7.636"

# Compare the port timing of the base's models with release 3.1's committed
# models, which take the place of the flat block; run after spare-views-check
RELEASE_COMPARE_DIR := $(PROJECT)/build/views-compare-31
spare-views-compare:
	mkdir -p $(RELEASE_COMPARE_DIR)
	@status=0; \
	for corner in slow fast; do \
	  for mode in $(MODES); do \
	    echo "Timing the ports of $$mode at the $$corner corner by release 3.1's model"; \
	    COMPARE_SIDE=model COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_OUT=$(RELEASE_COMPARE_DIR)/model_$${mode}_$$corner.tsv \
	      COMPARE_MODEL=$(PROJECT)/views-fast-lp/cubeb_trk_$${mode}_$$corner.lib \
	      COMPARE_TOP=$(PROJECT)/build/views-check-spare/chip_top_$${mode}_$$corner.v \
	      $(PINNED) sta -no_splash -exit scripts/views_compare.tcl \
	      > $(RELEASE_COMPARE_DIR)/model_$${mode}_$$corner.log 2>&1 || { tail -3 $(RELEASE_COMPARE_DIR)/model_$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	python3 scripts/views_compare.py --core-period 7.636 $(PROJECT)/build/views-check-spare/model_*.tsv \
	  --reference $(RELEASE_COMPARE_DIR)/model_*.tsv | tee $(RELEASE_COMPARE_DIR)/compare.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# Run the project's own checks on ECO 1's layout, as on the base's, with the
# revision 0x02 and the used spare allowed off its tie net
spare-metal1-checks:
	@status=0; \
	$(MAKE) --no-print-directory floorplan-check FLOW_CONFIG=flow/spare.mk CHECK_DEF=$(SPARE_METAL1_RESULTS)/6_final.def \
	  CHECK_ARGS="--layout compact --pin-order $(LP_PIN_REFERENCE)" || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(SPARE_METAL1_RESULTS)/6_final.def SPARE_CHECK_ARGS=--eco \
	  REVISION=0x02 REVISION_RESULTS=$(SPARE_METAL1_RESULTS) REVISION_STAGES="1_2_yosys.v 6_final.def 6_final.v" || status=1; \
	$(MAKE) --no-print-directory spare-keep SPARE_KEEP_ODB=$(SPARE_METAL1_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory chain-check FLOW_VARIANT=$(SPARE_METAL1_VARIANT) CHECK_ODB=$(SPARE_METAL1_RESULTS)/6_final.odb \
	  CHECK_CHAIN_LENGTHS="$(SPARE_CHAIN_LENGTHS)" || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(SPARE_METAL1_RESULTS)/6_final.v \
	  FOURSTATE_BUILD=$(PROJECT)/build/fourstate-spare-metal1 FOURSTATE_RTL=$(PROJECT)/$(SPARE_METAL1_SOURCE)/rtl \
	  FOURSTATE_DESIGN=$(PROJECT)/$(SPARE_METAL1_DIR)/design.json || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(SPARE_METAL1_RESULTS)/6_final.v \
	  SCAN_SHIFT_BUILD=build/scan_shift-spare-metal1 || status=1; \
	$(MAKE) --no-print-directory reset-width SDC_DIR=$(FAST_SDC_DIR) RESET_PULSE_NETLIST=$(SPARE_METAL1_RESULTS)/6_final.v \
	  RESET_PULSE_PARASITICS=$(PROJECT)/$(SPARE_METAL1_SIGNOFF_OUT)/parasitics RESET_PULSE_BUILD=build/reset_pulse-spare-metal1 \
	  RESET_WIDTH_ARGS="--core-period 7.636" || status=1; \
	$(MAKE) --no-print-directory spare-metal1-masks || status=1; \
	exit $$status

# Run its sign-off; pass --record or --release in SPARE_METAL1_SIGNOFF_ARGS
SPARE_METAL1_SIGNOFF_ARGS ?=
spare-metal1-signoff-run:
	$(PINNED) signoff run signoff/cubeb_trk_spare_metal1.toml -j $(THREADS) --out $(SPARE_METAL1_SIGNOFF_OUT) \
	  $(SPARE_METAL1_SIGNOFF_ARGS)

# Time setup and hold with crosstalk through the pins that ECO 1 moved, on
# the base and on the ECO, each on its own sign-off parasitics
SPARE_METAL1_PINS = $(SPARE_METAL1_RESULTS)/eco_pins.txt
spare-metal1-crosstalk:
	@test -s $(SPARE_METAL1_PINS) || { echo "FAIL no list of the ECO's pins in $(SPARE_METAL1_PINS)"; exit 1; }
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=$(SPARE_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  XTALK_DIR=$(PROJECT)/build/crosstalk-spare-through XTALK_SPEF_DIR=$(PROJECT)/$(SPARE_SIGNOFF_OUT)/parasitics \
	  XTALK_THROUGH="$$(tr '\n' ' ' < $(SPARE_METAL1_PINS))"
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=$(SPARE_METAL1_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  XTALK_DIR=$(PROJECT)/build/crosstalk-spare-metal1 XTALK_SPEF_DIR=$(PROJECT)/$(SPARE_METAL1_SIGNOFF_OUT)/parasitics \
	  XTALK_THROUGH="$$(tr '\n' ' ' < $(SPARE_METAL1_PINS))"

.PHONY: spare-metal1-synth spare-map spare-metal1-views spare-metal1-views-check spare-views-compare \
  spare-metal1-checks spare-metal1-signoff-run spare-metal1-crosstalk

# Metal-only ECO 2 on ECO 1: the code SRAMs' enables, address and data, the
# active code bank and the register port's pin registers of write flag,
# address and data lose their asynchronous clear. Its patches (eco/spare-metal2)
# apply to a copy of ECO 1's copy; the layout is a script on ECO 1's routed
# database.
SPARE_METAL2_DIR := build/spare_metal2
SPARE_METAL2_SOURCE := $(SPARE_METAL2_DIR)/source
SPARE_METAL2_PATCHES = $(sort $(wildcard eco/spare-metal2/*.patch))
spare-metal2-source: spare-metal1-source
	rm -rf $(SPARE_METAL2_SOURCE)
	mkdir -p $(SPARE_METAL2_DIR)
	cp -r $(SPARE_METAL1_SOURCE) $(SPARE_METAL2_SOURCE)
	@for patch in $(SPARE_METAL2_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(SPARE_METAL2_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(SPARE_METAL2_SOURCE) --flow-config flow/spare.mk --flow-sdc $(LP_SDC) \
	  --core-period 7.636 > $(SPARE_METAL2_DIR)/design.json

spare-metal2-bench: spare-metal2-source
	signoff run signoff/cubeb_trk_spare_metal2.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/spare-metal2-bench

# Metal-only ECO 2's layout stage and mask comparison
include flow/eco_spare_metal2.mk

# Synthesize ECO 2's copy, the netlist that the sign-off proves its RTL by
spare-metal2-synth: spare-metal2-source
	$(MAKE) --no-print-directory FLOW_VARIANT=spare_metal2 FLOW_CONFIG=flow/spare.mk SDC_DIR=$(FAST_SDC_DIR) \
	  FLOW_SDC=$(LP_SDC) DESIGN_FILES="$(call LP_FILES,$(SPARE_METAL2_DIR)/design.json)" synth

# Write ECO 2's hand-off views, check them as a chip reads them and compare
# their port timing with the flat block on its sign-off parasitics
SPARE_METAL2_VIEW_DIR := $(PROJECT)/build/views-spare-metal2
SPARE_METAL2_SIGNOFF_OUT := build/signoff/spare-metal2
spare-metal2-views:
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(SPARE_METAL2_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  VIEW_DIR=$(SPARE_METAL2_VIEW_DIR)

spare-metal2-views-check:
	$(MAKE) --no-print-directory views-check FLOW_VARIANT=$(SPARE_METAL2_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  VIEW_DIR=$(SPARE_METAL2_VIEW_DIR) VIEWS_CHECK_DIR=$(PROJECT)/build/views-check-spare-metal2 \
	  SIGNOFF_PARASITICS=$(PROJECT)/$(SPARE_METAL2_SIGNOFF_OUT)/parasitics VIEWS_COMPARE_ARGS="--core-period 7.636"

# Check that no register in front of a code SRAM's enable, address or data
# pins, and none in front of the register port's hold registers, is cleared
# by a reset, on a netlist; RESET_CLEAR_NETLIST names it
RESET_CLEAR_NETLIST ?= $(SPARE_METAL2_RESULTS)/6_final.v
reset-clear-check:
	python3 scripts/reset_clear_check.py $(RESET_CLEAR_NETLIST)

# Run the project's own checks on ECO 2's layout, as on ECO 1's, with the
# reset clear check on its synthesised and final netlists
spare-metal2-checks:
	@status=0; \
	$(MAKE) --no-print-directory floorplan-check FLOW_CONFIG=flow/spare.mk CHECK_DEF=$(SPARE_METAL2_RESULTS)/6_final.def \
	  CHECK_ARGS="--layout compact --pin-order $(LP_PIN_REFERENCE)" || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(SPARE_METAL2_RESULTS)/6_final.def SPARE_CHECK_ARGS=--eco \
	  REVISION=0x02 REVISION_RESULTS=$(SPARE_METAL2_RESULTS) REVISION_STAGES="1_2_yosys.v 6_final.def 6_final.v" || status=1; \
	$(MAKE) --no-print-directory spare-keep SPARE_KEEP_ODB=$(SPARE_METAL2_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory chain-check FLOW_VARIANT=$(SPARE_METAL2_VARIANT) CHECK_ODB=$(SPARE_METAL2_RESULTS)/6_final.odb \
	  CHECK_CHAIN_LENGTHS="$(SPARE_CHAIN_LENGTHS)" || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(SPARE_METAL2_RESULTS)/6_final.v \
	  FOURSTATE_BUILD=$(PROJECT)/build/fourstate-spare-metal2 FOURSTATE_RTL=$(PROJECT)/$(SPARE_METAL2_SOURCE)/rtl \
	  FOURSTATE_DESIGN=$(PROJECT)/$(SPARE_METAL2_DIR)/design.json || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(SPARE_METAL2_RESULTS)/6_final.v \
	  SCAN_SHIFT_BUILD=build/scan_shift-spare-metal2 || status=1; \
	$(MAKE) --no-print-directory reset-width SDC_DIR=$(FAST_SDC_DIR) RESET_PULSE_NETLIST=$(SPARE_METAL2_RESULTS)/6_final.v \
	  RESET_PULSE_PARASITICS=$(PROJECT)/$(SPARE_METAL2_SIGNOFF_OUT)/parasitics RESET_PULSE_BUILD=build/reset_pulse-spare-metal2 \
	  RESET_WIDTH_ARGS="--core-period 7.636" || status=1; \
	$(MAKE) --no-print-directory reset-clear-check RESET_CLEAR_NETLIST=$(SPARE_METAL2_RESULTS)/1_2_yosys.v || status=1; \
	$(MAKE) --no-print-directory reset-clear-check RESET_CLEAR_NETLIST=$(SPARE_METAL2_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-clear-check-bad || status=1; \
	$(MAKE) --no-print-directory spare-metal2-masks || status=1; \
	exit $$status

# See the reset clear check fail on ECO 1's final netlist, which has both
# races, and on a copy of ECO 2's with one pin register's clear put back
reset-clear-check-bad:
	RESET_CLEAR_BAD=$(SPARE_METAL1_RESULTS)/6_final.v RESET_CLEAR_GOOD=$(SPARE_METAL2_RESULTS)/6_final.v \
	  BUILD_DIR=build/reset-clear-tests bash tests/spare/reset_clear.sh

# For CI: synthesise ECO 2's copy and run the reset clear tests with its
# netlist as the mended one and the base's netlist of CI, which has both
# races, as the unmended one
reset-clear-ci: spare-metal2-synth
	RESET_CLEAR_BAD=$(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk/spare-ci/1_2_yosys.v \
	  RESET_CLEAR_GOOD=$(SPARE_METAL2_RESULTS)/1_2_yosys.v BUILD_DIR=build/reset-clear-tests-ci bash tests/spare/reset_clear.sh

# Run its sign-off; pass --record or --release in SPARE_METAL2_SIGNOFF_ARGS
SPARE_METAL2_SIGNOFF_ARGS ?=
spare-metal2-signoff-run:
	$(PINNED) signoff run signoff/cubeb_trk_spare_metal2.toml -j $(THREADS) --out $(SPARE_METAL2_SIGNOFF_OUT) \
	  $(SPARE_METAL2_SIGNOFF_ARGS)

# Time setup and hold with crosstalk through the pins that ECO 2 moved, on
# ECO 1 and on ECO 2, each on its own sign-off parasitics
SPARE_METAL2_PINS = $(SPARE_METAL2_RESULTS)/eco_pins.txt
spare-metal2-crosstalk:
	@test -s $(SPARE_METAL2_PINS) || { echo "FAIL no list of the ECO's pins in $(SPARE_METAL2_PINS)"; exit 1; }
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=$(SPARE_METAL1_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  XTALK_DIR=$(PROJECT)/build/crosstalk-spare-metal1-through XTALK_SPEF_DIR=$(PROJECT)/$(SPARE_METAL1_SIGNOFF_OUT)/parasitics \
	  XTALK_THROUGH="$$(tr '\n' ' ' < $(SPARE_METAL2_PINS))"
	$(MAKE) --no-print-directory crosstalk FLOW_VARIANT=$(SPARE_METAL2_VARIANT) SDC_DIR=$(FAST_SDC_DIR) \
	  XTALK_DIR=$(PROJECT)/build/crosstalk-spare-metal2 XTALK_SPEF_DIR=$(PROJECT)/$(SPARE_METAL2_SIGNOFF_OUT)/parasitics \
	  XTALK_THROUGH="$$(tr '\n' ' ' < $(SPARE_METAL2_PINS))"

.PHONY: spare-metal2-source spare-metal2-bench spare-metal2-synth spare-metal2-views spare-metal2-views-check \
  reset-clear-check reset-clear-check-bad reset-clear-ci spare-metal2-checks spare-metal2-signoff-run spare-metal2-crosstalk

# ECO 1's status test on the base
include tests/spare/status.mk
include tests/spare/code_hold.mk
include tests/formal/formal.mk

# Split a layout's sign-off power by group and unit: the power check alone on
# the layout (POWER_CONFIG into POWER_RUN), the clock groups of its database,
# and the tables of scripts/power_split.py
POWER_CONFIG ?= signoff/cubeb_trk_fast.toml
POWER_RUN ?= build/signoff/fast-power
POWER_ODB ?= $(FAST_RESULTS)/6_final.odb
POWER_LABEL ?= fast-1
power-split:
	$(PINNED) signoff run $(POWER_CONFIG) -j $(THREADS) --only power --out $(POWER_RUN)
	CLOCK_GROUPS_ODB=$(POWER_ODB) CLOCK_GROUPS_TSV=$(POWER_RUN)/clock_groups.tsv $(PINNED) $(PNR_CMD) \
	  scripts/clock_groups.tcl > $(POWER_RUN)/clock_groups.log 2>&1 || { tail -3 $(POWER_RUN)/clock_groups.log; exit 1; }
	python3 scripts/power_split.py $(POWER_RUN) $(POWER_RUN)/clock_groups.tsv --label $(POWER_LABEL) \
	  > $(POWER_RUN)/power_split.rst
	cat $(POWER_RUN)/power_split.rst

# Estimate a trial's power with the workload's activity, at placement
# (ESTIMATE_TREE=0, ideal clocks, no tree), after the tree or at global route,
# from its DEF; ESTIMATE_SCALE holds the calibration's factors for the
# sequential, clock and combinational groups: the sign-off's figures of trial
# fast-lp-3 over the estimate of its global route (runs/fast-lp-trials.rst)
ESTIMATE_DEF ?= $(LP_RESULTS)/5_1_grt.def
ESTIMATE_TREE ?= 1
ESTIMATE_ACTIVITY ?= build/signoff/fast-power/activity/activity.tcl
ESTIMATE_SCALE ?= 0.849 0.931 0.430
ESTIMATE_LOG ?= $(basename $(ESTIMATE_DEF))_power_estimate.log
power-estimate:
	ESTIMATE_DEF=$(ESTIMATE_DEF) ESTIMATE_TREE=$(ESTIMATE_TREE) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
	  ESTIMATE_SDC_DIR=$(FAST_SDC_DIR) ESTIMATE_SCALE="$(ESTIMATE_SCALE)" \
	  $(PINNED) $(VIEW_TOOL) -exit -no_splash -threads $(THREADS) scripts/power_estimate.tcl > $(ESTIMATE_LOG) 2>&1; \
	  status=$$?; grep -E '^(power estimate|FAIL)' $(ESTIMATE_LOG); exit $$status

ci: bench unit eco1-bench eco1-unit ci-flow equivalence early fourstate ci-levels reset-clear-ci spare-code-hold-bench \
  mutant-proofs mutant-proofs-spare-metal2 eco-ci

# The final DEF of each 3.2 layout as released: the base and ECO 1 (run
# release-8) and ECO 2 (runs spare-metal2-signoff-2 and release-9)
LAYOUT_MD5 := spare:9fe5ee4278a6d540cbc79c87bcb46bb0 spare_metal1:97c3ef4c5069daf129bb6b164191aebc \
  spare_metal2:e85b75fc51acd3d5d6e642ae09a9302b
LAYOUT_MD5_RESULTS ?= $(FLOW_DIR)/results/ihp-sg13g2/cubeb_trk
layout-md5:
	@status=0; \
	for entry in $(LAYOUT_MD5); do \
	  variant=$${entry%%:*}; released=$${entry#*:}; def=$(LAYOUT_MD5_RESULTS)/$$variant/6_final.def; \
	  if [ ! -r $$def ]; then echo "FAIL  $$variant: no DEF at $$def"; status=1; continue; fi; \
	  built=$$(md5sum $$def | cut -d' ' -f1); \
	  if [ "$$built" = "$$released" ]; then echo "PASS  $$variant DEF $$built, as released"; \
	  else echo "FAIL  $$variant DEF $$built, released $$released"; status=1; fi; \
	done; \
	exit $$status

# See the comparison fail on copies of the three DEFs with ECO 2's die 1 nm wider
LAYOUT_MD5_BAD := build/layout-md5-bad
layout-md5-bad:
	rm -rf $(LAYOUT_MD5_BAD)
	@for variant in spare spare_metal1 spare_metal2; do \
	  mkdir -p $(LAYOUT_MD5_BAD)/$$variant && cp $(LAYOUT_MD5_RESULTS)/$$variant/6_final.def $(LAYOUT_MD5_BAD)/$$variant/ || exit 1; \
	done
	sed -i 's/^DIEAREA ( 0 0 ) ( \([0-9]*\)0 /DIEAREA ( 0 0 ) ( \11 /' $(LAYOUT_MD5_BAD)/spare_metal2/6_final.def
	@if $(MAKE) --no-print-directory layout-md5 LAYOUT_MD5_RESULTS=$(LAYOUT_MD5_BAD); then \
	  echo "FAIL  the DEF comparison passed on a changed copy"; exit 1; \
	else echo "PASS  the DEF comparison failed, as it must, on a copy of ECO 2's DEF with its die 1 nm wider"; fi

# For CI: lay out the spare-cell base in full, apply ECO 1 and ECO 2 to it,
# compare the three DEFs with the released ones, extract both ECOs as the
# sign-off does, each in a folder of its own, and run their checks side by
# side, with the pin order of release 1.0 from its committed list
ECO_CI_LOGS := build/eco-ci
ECO_CI_CPUS_1 ?= 0-6
ECO_CI_CPUS_2 ?= 7-14
eco-ci: spare-source
	mkdir -p $(ECO_CI_LOGS)
	$(MAKE) --no-print-directory spare-synth spare spare-metal1-synth spare-metal1 spare-metal2-synth spare-metal2 \
	  > $(ECO_CI_LOGS)/layouts.log 2>&1 || { tail -20 $(ECO_CI_LOGS)/layouts.log; exit 1; }
	$(MAKE) --no-print-directory layout-md5
	$(MAKE) --no-print-directory layout-md5-bad
	@status=0; \
	taskset -c $(ECO_CI_CPUS_1) signoff run signoff/cubeb_trk_spare_metal1.toml -j 4 --only parasitics \
	  --out build/signoff/spare-metal1-ci > $(ECO_CI_LOGS)/parasitics-metal1.log 2>&1 & one=$$!; \
	taskset -c $(ECO_CI_CPUS_2) signoff run signoff/cubeb_trk_spare_metal2.toml -j 4 --only parasitics \
	  --out build/signoff/spare-metal2-ci > $(ECO_CI_LOGS)/parasitics-metal2.log 2>&1 & two=$$!; \
	wait $$one || status=1; wait $$two || status=1; \
	tail -1 $(ECO_CI_LOGS)/parasitics-metal1.log $(ECO_CI_LOGS)/parasitics-metal2.log; \
	[ $$status -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory spare-metal1-checks CPUS=$(ECO_CI_CPUS_1) LP_PIN_REFERENCE=flow/pin_order.txt \
	  SPARE_METAL1_SIGNOFF_OUT=build/signoff/spare-metal1-ci > $(ECO_CI_LOGS)/checks-metal1.log 2>&1 & one=$$!; \
	$(MAKE) --no-print-directory spare-metal2-checks CPUS=$(ECO_CI_CPUS_2) LP_PIN_REFERENCE=flow/pin_order.txt \
	  SPARE_METAL2_SIGNOFF_OUT=build/signoff/spare-metal2-ci > $(ECO_CI_LOGS)/checks-metal2.log 2>&1 & two=$$!; \
	wait $$one || { echo "FAIL  make spare-metal1-checks"; status=1; }; \
	wait $$two || { echo "FAIL  make spare-metal2-checks"; status=1; }; \
	echo "== make spare-metal1-checks"; cat $(ECO_CI_LOGS)/checks-metal1.log; \
	echo "== make spare-metal2-checks"; cat $(ECO_CI_LOGS)/checks-metal2.log; \
	exit $$status

# The derived levels' CI steps side by side, each on cores of its own: the
# compact derivative, the speed grade, the low-power speed grade and the
# spare-cell base through global placement with their checks, then the gated
# copy's proof against the speed grade's netlist of CI
CI_LOGS := build/ci-levels
CI_LEVELS := compact fast fast-lp spare
CI_SOURCES := -o eco1-source -o fast-lp-source -o spare-source
ci-levels: spare-source
	mkdir -p $(CI_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory $(CI_SOURCES) compact-ci CPUS=0-3 > $(CI_LOGS)/compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory $(CI_SOURCES) fast-ci CPUS=4-7 > $(CI_LOGS)/fast.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory $(CI_SOURCES) fast-lp-ci CPUS=8-11 > $(CI_LOGS)/fast-lp.log 2>&1 & lp=$$!; \
	$(MAKE) --no-print-directory $(CI_SOURCES) spare-ci CPUS=12-14 > $(CI_LOGS)/spare.log 2>&1 & spare=$$!; \
	wait $$compact || { echo "FAIL  make compact-ci"; status=1; }; \
	wait $$fast || { echo "FAIL  make fast-ci"; status=1; }; \
	wait $$lp || { echo "FAIL  make fast-lp-ci"; status=1; }; \
	wait $$spare || { echo "FAIL  make spare-ci"; status=1; }; \
	for level in $(CI_LEVELS); do echo "== make $$level-ci"; cat $(CI_LOGS)/$$level.log; done; \
	[ $$status -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory $(CI_SOURCES) fast-lp-gated-proof FAST_VARIANT=fast-ci

# Time both stages of the twiddle multiply at the slow corner with OCV, on the
# synthesised netlist or, with TWIDDLE_ODB and TWIDDLE_WIRES=placement, a placement
TWIDDLE_ODB ?= $(RESULTS)/1_synth.odb
TWIDDLE_WIRES ?= none
TWIDDLE_LOGIC_LIMIT ?= 6.2
twiddle-timing:
	TIMING_ODB=$(TWIDDLE_ODB) TIMING_WIRES=$(TWIDDLE_WIRES) TWIDDLE_LOGIC_LIMIT=$(TWIDDLE_LOGIC_LIMIT) \
	  $(PINNED) $(PNR_CMD) scripts/twiddle_timing.tcl > $(REPORTS)/twiddle_$(notdir $(basename $(TWIDDLE_ODB))).rpt 2>&1; \
	  status=$$?; grep -E '^(TWIDDLE|FAIL|period|no wire|wires|twiddle stages)' $(REPORTS)/twiddle_$(notdir $(basename $(TWIDDLE_ODB))).rpt; exit $$status
.PHONY: twiddle-timing
