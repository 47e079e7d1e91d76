# Code bank 1's read register under stalls

CODE_HOLD_DIR := build/bench32/code_hold
CODE_HOLD_PATCH := tests/spare/code-hold-bank1.patch
CODE_HOLD_RUN := +test=stall +case=bank1

include tools/bench_copy/bench_copy.mk

# Run the base's bench on a copy whose code bank 1 read register also loads in
# held cycles. Only the stall run on bank 1 may fail, by a mismatch, and it must
# pass on the base's copy itself, so that the fault alone makes the difference.
spare-code-hold-bench: spare-source
	rm -rf $(CODE_HOLD_DIR)
	mkdir -p $(CODE_HOLD_DIR)
	cp -r $(SPARE_SOURCE) $(CODE_HOLD_DIR)/source
	patch -p1 -F0 --no-backup-if-mismatch -d $(CODE_HOLD_DIR)/source < $(CODE_HOLD_PATCH)
	python3 scripts/eco_design.py $(CODE_HOLD_DIR)/source --flow-config flow/spare.mk --flow-sdc $(LP_SDC) \
	  --core-period 7.636 > $(CODE_HOLD_DIR)/design.json
	@grep -o '$(CODE_HOLD_RUN)[^"]*' $(CODE_HOLD_DIR)/design.json > $(CODE_HOLD_DIR)/bank1.txt \
	  || { echo "FAIL the bench has no run '$(CODE_HOLD_RUN)'"; exit 1; }; \
	echo "Stall run on bank 1: $$(cat $(CODE_HOLD_DIR)/bank1.txt)"
	@status=0; $(BENCH_COPY_CMD) $(CODE_HOLD_DIR)/design.json $(CODE_HOLD_DIR)/bench || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL every run passes on the copy with $(CODE_HOLD_PATCH)"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL the bench did not reach a verdict in every run on the copy"; exit 1; fi; \
	if ! cmp -s $(CODE_HOLD_DIR)/bench/failed.txt $(CODE_HOLD_DIR)/bank1.txt; then \
	  echo "FAIL the failed runs are not the stall run on bank 1 alone:"; cat $(CODE_HOLD_DIR)/bench/failed.txt; exit 1; fi; \
	grep -h '^BENCH FAIL: .*: read 0x[0-9a-f]*, expected 0x[0-9a-f]*' $(CODE_HOLD_DIR)/bench/*.log \
	  > $(CODE_HOLD_DIR)/mismatches.txt || { echo "FAIL the run did not fail by a mismatch"; exit 1; }; \
	echo "Running the stall run on bank 1 on the base's copy"; \
	$(BENCH_COPY_CMD) $(SPARE_DIR)/design.json $(CODE_HOLD_DIR)/control $(CODE_HOLD_DIR)/bank1.txt \
	  || { echo "FAIL the stall run on bank 1 does not pass on the base's copy"; exit 1; }; \
	echo "PASS only the stall run on bank 1 fails, by a mismatch, on the copy with $(CODE_HOLD_PATCH):"; \
	sed 's/^/  /' $(CODE_HOLD_DIR)/mismatches.txt
.PHONY: spare-code-hold-bench
