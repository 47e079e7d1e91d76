# Equivalence of the layout's netlist with the RTL

# The checker refuses inputs behind a symbolic link, so it runs in the real folder
EQUIV_ODB ?= $(RESULTS)/3_3_place_gp.odb
EQUIV_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

equivalence:
	@echo "Checking $(notdir $(EQUIV_ODB)) against the RTL"
	set -e; work=$$(realpath -m build)/flow/equivalence; rm -rf $$work; mkdir -p $$work/in; \
	ODB_FILE=$(EQUIV_ODB) VERILOG_FILE=$$work/in/layout.v $(PNR_CMD) tools/write_netlist.tcl \
	  > $$work/write_netlist.log 2>&1; \
	python3 scripts/remove_ports.py $$work/in/layout.v $$work/in/net.v scan_out; \
	$(SYNTH_TOOL) ref --top cubeb_trk -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --remove-port scan_out --findings $$work/in/ref.findings -o $$work/in/ref.v $(DESIGN_FILES) \
	  > $$work/ref.log 2>&1; \
	cp -r $(RESULTS)/1_2_stages $$work/in/stages; \
	libs=$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//'); \
	sed "s|@LIBERTY@|$$libs|" tools/eqcheck.yaml > $$work/job.yaml; \
	cd $$work && $(PINNED) $(EQUIV_CMD) job.yaml
