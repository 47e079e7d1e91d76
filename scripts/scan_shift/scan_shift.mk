# Scan shift simulation

SCAN_SHIFT_BUILD := build/scan_shift

# Take the newest netlist that the flow wrote after stitching, or one written here from a database
SCAN_SHIFT_ODB ?=
SCAN_SHIFT_STITCHED = $(wildcard $(RESULTS)/[3-6]_*.v)
SCAN_SHIFT_NETLIST ?= $(if $(SCAN_SHIFT_ODB),$(SCAN_SHIFT_BUILD)/$(basename $(notdir $(SCAN_SHIFT_ODB))).v,$(if \
  $(SCAN_SHIFT_STITCHED),$(firstword $(shell ls -t $(SCAN_SHIFT_STITCHED)))))

scan-shift:
	@mkdir -p $(SCAN_SHIFT_BUILD)
ifneq ($(SCAN_SHIFT_ODB),)
	@echo "Writing $(SCAN_SHIFT_NETLIST) from $(SCAN_SHIFT_ODB)"
	@ODB_FILE=$(SCAN_SHIFT_ODB) VERILOG_FILE=$(SCAN_SHIFT_NETLIST) $(PNR_CMD) tools/write_netlist.tcl \
	  > $(SCAN_SHIFT_BUILD)/write_netlist.log 2>&1 || \
	  { echo "FAIL no netlist written, see $(SCAN_SHIFT_BUILD)/write_netlist.log"; echo "0 passed, 1 failed"; exit 1; }
endif
	@if [ -z "$(SCAN_SHIFT_NETLIST)" ]; then \
	  echo "FAIL no stitched netlist in $(RESULTS): route the design, or set SCAN_SHIFT_NETLIST or SCAN_SHIFT_ODB"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi
	python3 scripts/scan_shift/scan_shift.py $(SCAN_SHIFT_NETLIST) --build $(SCAN_SHIFT_BUILD)

.PHONY: scan-shift
