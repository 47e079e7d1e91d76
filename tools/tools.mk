# Cubeb-TRK tools

# Synthesize
SYNTH_TOOL := gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# Place and route, in the stock flow and in own scripts
PNR_TOOL := /usr/local/bin/laypnr
PNR_CMD = $(PNR_TOOL) -exit -no_splash

# Check equivalence
EQUIV_TOOL := eqcheck
EQUIV_CMD = $(EQUIV_TOOL) --config

# Draw pictures from DEF, since the viewer can't read the router's own database
VIEW_TOOL := openroad
VIEW_CMD = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash
# Heat maps are filled in only with the viewer's window open, off screen
VIEW_GUI_CMD = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -gui -no_splash

# Print the tool versions
tool-versions:
	@$(SYNTH_TOOL) --version | head -1
	@echo exit | $(PNR_TOOL) -no_splash 2>&1 | head -1
	@$(EQUIV_TOOL) --version | head -1
	@$(VIEW_TOOL) -version
.PHONY: tool-versions

# Settings of the place-and-route tool itself, sourced by the layout scripts
export PNR_SETUP_TCL := $(CURDIR)/tools/laypnr_setup.tcl
export PNR_ECO_TCL := $(CURDIR)/tools/laypnr_eco.tcl

# Crosstalk settings of the repair on the routed design
export PNR_CROSSTALK_TCL := $(CURDIR)/tools/laypnr_crosstalk.tcl
export PNR_CROSSTALK_END_TCL := $(CURDIR)/tools/laypnr_crosstalk_end.tcl

# Bound the tree builder's skew, which it would otherwise spend on timing
export CTS_TOOL_ARGS := -max_skew 0.15

# Time the final layout with and without the router's crosstalk terms, each
# mode at the slow corner for setup and the fast corner for hold
XTALK_DIR ?= $(PROJECT)/build/crosstalk
XTALK_ODB ?= $(RESULTS)/6_final.odb
XTALK_SPEF_DIR ?= $(PROJECT)/build/signoff/full/parasitics
# Keep its four threads off the cores that the flow's jobs are pinned to
XTALK_CPUS ?= 8-11
crosstalk:
	mkdir -p $(XTALK_DIR)
	@status=0; \
	for mode in $(MODES); do \
	  for corner in slow fast; do \
	    echo "Timing crosstalk of $$mode at the $$corner corner"; \
	    XTALK_MODE=$$mode XTALK_CORNER=$$corner XTALK_DIR=$(XTALK_DIR) XTALK_ODB=$(XTALK_ODB) \
	      XTALK_SPEF_DIR=$(XTALK_SPEF_DIR) XTALK_THROUGH="$(XTALK_THROUGH)" taskset -c $(XTALK_CPUS) $(PNR_CMD) -threads 4 \
	      tools/crosstalk.tcl > $(XTALK_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { echo "FAIL  crosstalk of $$mode at the $$corner corner"; tail -3 $(XTALK_DIR)/$${mode}_$$corner.log; status=1; continue; }; \
	    grep -E '^(XTALK|SQUARERS|REGREAD|READ|THROUGH)' $(XTALK_DIR)/$${mode}_$$corner.log || status=1; \
	    awk '/^XTALK/ && $$10 < 0 { print "FAIL  slack with crosstalk " $$10 " ns"; bad = 1 } END { exit bad }' \
	      $(XTALK_DIR)/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status
.PHONY: crosstalk

# Show the annotation check of the crosstalk timing failing on a bad input:
# ECO 2's slow extraction without the parasitics of one reset net that the ECO
# trimmed and that still has loads (net9903, from rebuffer9911). The check
# counts a driver whose net has no load, as ECO 2 leaves some reset buffers, as
# an open output; a loaded net without parasitics must still stop the run.
XTALK_BAD_DIR ?= $(PROJECT)/build/crosstalk-bad
XTALK_BAD_SPEF_DIR ?= $(PROJECT)/$(SPARE_METAL2_SIGNOFF_OUT)/parasitics
XTALK_BAD_NET ?= net9903
crosstalk-bad:
	rm -rf $(XTALK_BAD_DIR)
	mkdir -p $(XTALK_BAD_DIR)
	python3 scripts/spef_drop_net.py $(XTALK_BAD_SPEF_DIR)/slow_1p08V_125C.spef $(XTALK_BAD_NET) \
	  $(XTALK_BAD_DIR)/slow_1p08V_125C.spef
	@XTALK_MODE=func XTALK_CORNER=slow XTALK_DIR=$(XTALK_BAD_DIR) XTALK_ODB=$(SPARE_METAL2_RESULTS)/6_final.odb \
	  XTALK_SPEF_DIR=$(XTALK_BAD_DIR) SDC_DIR=$(FAST_SDC_DIR) XTALK_THROUGH= taskset -c $(XTALK_CPUS) \
	  $(PNR_CMD) -threads 4 tools/crosstalk.tcl > $(XTALK_BAD_DIR)/func_slow.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL  the crosstalk timing passed without the parasitics of $(XTALK_BAD_NET)"; exit 1; fi; \
	if ! grep -q '1 drivers without parasitics and 0 with only some' $(XTALK_BAD_DIR)/func_slow.log; then \
	  echo "FAIL  the crosstalk timing stopped, but not at its annotation check:"; tail -3 $(XTALK_BAD_DIR)/func_slow.log; exit 1; fi; \
	echo "PASS  the crosstalk timing stopped (exit $$status) on 1 loaded driver without parasitics, $(XTALK_BAD_NET)"
.PHONY: crosstalk-bad

# Synthesize the own logic of a functional ECO on its own: $(1) top, $(2) SDC,
# $(3) netlist, $(4) sources
ECO_SYNTH = $(PINNED) $(SYNTH_TOOL) --threads $(THREADS) \
  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(addprefix --dont-use ,$(DONT_USE_CELLS) 'sg13g2_sdf*') --same-polarity --top $(1) --sdc $(2) -o $(3) $(4)

# Layers of the nets that the speed grade's crosstalk plan names
export PNR_NET_ROUTING_TCL := $(CURDIR)/tools/laypnr_net_routing.tcl
