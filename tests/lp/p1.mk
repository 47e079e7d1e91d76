# Review item P1 in the bench

P1_DIR := build/fast_lp_p1
P1_SOURCE := $(P1_DIR)/source
P1_PATCH := tests/lp/p1-free-clock-gate.patch

include tools/bench_copy/bench_copy.mk

# Run the bench on release 3.1's copy with the pass steps' gate on the free
# clock. It must fail by a mismatch, and every run that fails there must pass
# on release 3.1 itself, so that the gate alone makes the difference.
fast-lp-p1-bench: fast-lp-source
	rm -rf $(P1_DIR)
	mkdir -p $(P1_DIR)
	cp -r $(LP_SOURCE) $(P1_SOURCE)
	patch -p1 -F0 --no-backup-if-mismatch -d $(P1_SOURCE) < $(P1_PATCH)
	python3 scripts/eco_design.py $(P1_SOURCE) --flow-config flow/fast_lp.mk --flow-sdc $(LP_SDC) \
	  --core-period 7.636 > $(P1_DIR)/design.json
	@status=0; $(BENCH_COPY_CMD) $(P1_DIR)/design.json $(P1_DIR)/bench || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL every run passes on the copy with $(P1_PATCH)"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL the bench did not reach a verdict in every run on the copy with $(P1_PATCH)"; exit 1; fi; \
	grep -h '^BENCH FAIL: .*: read 0x[0-9a-f]*, expected 0x[0-9a-f]*' $(P1_DIR)/bench/*.log \
	  > $(P1_DIR)/mismatches.txt || { echo "FAIL no run failed by a mismatch"; exit 1; }; \
	echo "Running the failed runs on release 3.1"; \
	$(BENCH_COPY_CMD) $(LP_DIR)/design.json $(P1_DIR)/control $(P1_DIR)/bench/failed.txt \
	  || { echo "FAIL a run that failed on the copy with $(P1_PATCH) does not pass on release 3.1"; exit 1; }; \
	echo "PASS the bench fails by a mismatch on the copy with $(P1_PATCH):"; \
	sed 's/^/  /' $(P1_DIR)/mismatches.txt
.PHONY: fast-lp-p1-bench
