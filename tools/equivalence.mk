# Equivalence of the layout's netlist with the RTL

EQUIV_ODB ?= $(RESULTS)/3_3_place_gp.odb
EQUIV_STAGES ?= $(RESULTS)/1_2_stages
EQUIV_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Work folder, emptied on each run
# The checker refuses inputs behind a symbolic link, so the recipe resolves this folder first.
EQUIV_DIR ?= build/flow/equivalence

# Bound a failing proof
# The checker gives up after EQUIV_BUDGET seconds and timeout kills it a minute later, so that a
# proof that can't end fails well inside CI's 20 minutes. A good netlist is proved in about 10 s.
EQUIV_BUDGET ?= 240
EQUIV_TIMEOUT ?= 300
EQUIV_THREADS ?= 4

equivalence:
	@echo "Checking $(notdir $(EQUIV_ODB)) against the RTL"
	@set -e; \
	work=$$(realpath -m $(EQUIV_DIR)); rm -rf $$work; mkdir -p $$work/in; \
	echo "Writing the netlist into $$work"; \
	ODB_FILE=$(EQUIV_ODB) VERILOG_FILE=$$work/in/layout.v $(PINNED) $(PNR_CMD) tools/write_netlist.tcl \
	  > $$work/write_netlist.log 2>&1 || { echo "equivalence: FAIL, no netlist, see $$work/write_netlist.log"; exit 5; }; \
	python3 scripts/remove_ports.py $$work/in/layout.v $$work/in/net.v scan_out; \
	echo "Writing the reference"; \
	$(PINNED) $(SYNTH_TOOL) ref --top cubeb_trk -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --remove-port scan_out --findings $$work/in/ref.findings -o $$work/in/ref.v $(DESIGN_FILES) \
	  > $$work/ref.log 2>&1 || { echo "equivalence: FAIL, no reference, see $$work/ref.log"; exit 5; }; \
	cp -r $(EQUIV_STAGES) $$work/in/stages; \
	libs=$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//'); \
	sed -e "s|@LIBERTY@|$$libs|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  tools/eqcheck.yaml > $$work/job.yaml; \
	echo "Proving, $(EQUIV_THREADS) threads, given up after $(EQUIV_BUDGET) s, stopped at $(EQUIV_TIMEOUT) s"; \
	cd $$work; start=$$SECONDS; set +e; \
	timeout --kill-after=10 $(EQUIV_TIMEOUT) $(PINNED) $(EQUIV_CMD) job.yaml 2>&1 | tee run.log; \
	status=$${PIPESTATUS[0]}; set -e; \
	took=$$((SECONDS - start)); \
	grep -m1 'Verdict:' eqcheck.log 2>/dev/null || echo "No verdict in $$work/eqcheck.log"; \
	case $$status in \
	  0) echo "equivalence: PASS, proved in $$took s";; \
	  1) echo "equivalence: FAIL, the netlist differs from the RTL ($$took s)";; \
	  2) echo "equivalence: FAIL, no answer after $$took s of $(EQUIV_BUDGET) s, and an undecided proof fails";; \
	  3) echo "equivalence: FAIL, the netlist was refused ($$took s)";; \
	  4) echo "equivalence: FAIL, the job, a library or the reference was refused ($$took s)";; \
	  5) echo "equivalence: FAIL, the checker could not run ($$took s)";; \
	  124|137) echo "equivalence: FAIL, stopped after $(EQUIV_TIMEOUT) s without a verdict";; \
	  *) echo "equivalence: FAIL, the checker ended with status $$status ($$took s)";; \
	esac; \
	exit $$status

# Equivalence of two synthesised netlists of the same ports, such as a gated
# netlist against one that the sign-off has proved equal to the RTL
NETLIST_GOLDEN ?=
NETLIST_CANDIDATE ?=
netlist-equivalence:
	@echo "Checking $(NETLIST_CANDIDATE) against $(NETLIST_GOLDEN)"
	@set -e; \
	for file in $(NETLIST_GOLDEN) $(NETLIST_CANDIDATE); do \
	  [ -f "$$file" ] || { echo "netlist equivalence: FAIL, no netlist $$file"; exit 5; }; \
	done; \
	work=$$(realpath -m $(EQUIV_DIR)); rm -rf $$work; mkdir -p $$work/in; \
	cp $(NETLIST_GOLDEN) $$work/in/golden.v; cp $(NETLIST_CANDIDATE) $$work/in/net.v; \
	libs=$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//'); \
	sed -e "s|@LIBERTY@|$$libs|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  tools/eqcheck_netlists.yaml > $$work/job.yaml; \
	echo "Proving, $(EQUIV_THREADS) threads, given up after $(EQUIV_BUDGET) s, stopped at $(EQUIV_TIMEOUT) s"; \
	cd $$work; start=$$SECONDS; set +e; \
	timeout --kill-after=10 $(EQUIV_TIMEOUT) $(PINNED) $(EQUIV_CMD) job.yaml 2>&1 | tee run.log; \
	status=$${PIPESTATUS[0]}; set -e; \
	took=$$((SECONDS - start)); \
	grep -m1 'Verdict:' eqcheck.log 2>/dev/null || echo "No verdict in $$work/eqcheck.log"; \
	case $$status in \
	  0) echo "netlist equivalence: PASS, proved in $$took s";; \
	  1) echo "netlist equivalence: FAIL, the netlists differ ($$took s)";; \
	  2) echo "netlist equivalence: FAIL, no answer after $$took s of $(EQUIV_BUDGET) s, and an undecided proof fails";; \
	  *) echo "netlist equivalence: FAIL, the checker ended with status $$status ($$took s)";; \
	esac; \
	exit $$status
.PHONY: netlist-equivalence
