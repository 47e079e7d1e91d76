# ECO 1's status test on the base

STATUS_BASE_DIR := build/bench32/status_on_base
STATUS_BENCH_PATCH := eco/spare-metal1/10-status-read-bench.patch
STATUS_RTL_PATCH := eco/spare-metal1/09-status-running-rtl.patch
STATUS_FAILURE := taken in the cycle of the done pulse: RUNNING and DONE both clear

include tools/bench_copy/bench_copy.mk

# Run ECO 1's status test on copies of the base's copy: with the bench patch
# alone it must fail, first at the ID check and, with the bench's revision set
# back to the base's 0x01, at a status read in the cycle of the done pulse; with
# the RTL patch as well it must pass, so that the RTL change alone makes the
# difference.
spare-metal1-bench-on-base: spare-source
	rm -rf $(STATUS_BASE_DIR)
	mkdir -p $(STATUS_BASE_DIR)
	@set -e; \
	for copy in bench revision eco; do \
	  echo "Copying the base's copy to $(STATUS_BASE_DIR)/$$copy"; \
	  cp -r $(SPARE_SOURCE) $(STATUS_BASE_DIR)/$$copy; \
	done; \
	patch -p1 -F0 --no-backup-if-mismatch -d $(STATUS_BASE_DIR)/eco < $(STATUS_RTL_PATCH); \
	for copy in bench revision eco; do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(STATUS_BASE_DIR)/$$copy < $(STATUS_BENCH_PATCH); \
	done
	@# Set the bench's expected revision back to 0x01 in one copy, so that its
	@# status run gets past the ID check to the status reads
	sed -i "s/ID_BASE = 32'hCB7B0002;/ID_BASE = 32'hCB7B0001;/" $(STATUS_BASE_DIR)/revision/tb/cubeb_trk_bench.sv
	@grep -q "ID_BASE = 32'hCB7B0001;" $(STATUS_BASE_DIR)/revision/tb/cubeb_trk_bench.sv \
	  || { echo "FAIL the bench's revision was not set back to 0x01"; exit 1; }
	@set -e; \
	for copy in bench revision eco; do \
	  python3 scripts/eco_design.py $(STATUS_BASE_DIR)/$$copy --flow-config flow/spare.mk --flow-sdc $(LP_SDC) \
	    --core-period 7.636 > $(STATUS_BASE_DIR)/$$copy.json; \
	done; \
	grep -o '+test=status[^"]*' $(STATUS_BASE_DIR)/bench.json > $(STATUS_BASE_DIR)/runs.txt \
	  || { echo "FAIL the bench patch adds no status run"; exit 1; }; \
	echo "Status run: $$(cat $(STATUS_BASE_DIR)/runs.txt)"

	@# Run it with the bench patch alone, where the ID check must stop it
	@status=0; $(BENCH_COPY_CMD) $(STATUS_BASE_DIR)/bench.json $(STATUS_BASE_DIR)/bench-logs $(STATUS_BASE_DIR)/runs.txt \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL the status run did not fail with a verdict on the base with $(STATUS_BENCH_PATCH) (exit $$status)"; exit 1; fi; \
	grep -h '^BENCH FAIL: ID reads 0xcb7b0c01' $(STATUS_BASE_DIR)/bench-logs/*.log > $(STATUS_BASE_DIR)/id.txt \
	  || { echo "FAIL the status run did not fail at the ID check"; exit 1; }

	@# Run it with the base's revision, where a read in the done pulse must see both bits clear
	@status=0; $(BENCH_COPY_CMD) $(STATUS_BASE_DIR)/revision.json $(STATUS_BASE_DIR)/revision-logs $(STATUS_BASE_DIR)/runs.txt \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL the status run did not fail with a verdict on the base with revision 0x01 (exit $$status)"; exit 1; fi; \
	grep -h '^BENCH FAIL: STATUS .*$(STATUS_FAILURE)' $(STATUS_BASE_DIR)/revision-logs/*.log > $(STATUS_BASE_DIR)/status.txt \
	  || { echo "FAIL the status run did not fail by a read with RUNNING and DONE both clear in the done pulse"; \
	       grep -h '^BENCH FAIL' $(STATUS_BASE_DIR)/revision-logs/*.log; exit 1; }

	@# Run it with both patches, as ECO 1 has them, where it must pass
	@$(BENCH_COPY_CMD) $(STATUS_BASE_DIR)/eco.json $(STATUS_BASE_DIR)/eco-logs $(STATUS_BASE_DIR)/runs.txt \
	  || { echo "FAIL the status run does not pass with $(STATUS_RTL_PATCH) and $(STATUS_BENCH_PATCH)"; exit 1; }
	@echo "PASS the status run fails on the base with $(STATUS_BENCH_PATCH) alone, at the ID check:"
	@sed 's/^/  /' $(STATUS_BASE_DIR)/id.txt
	@echo "and, with the bench's revision set back to 0x01, at a status read in the cycle of the done pulse:"
	@sed 's/^/  /' $(STATUS_BASE_DIR)/status.txt
	@echo "and passes with $(STATUS_RTL_PATCH) as well"
.PHONY: spare-metal1-bench-on-base
