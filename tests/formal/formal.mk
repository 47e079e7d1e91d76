# Proofs behind the surviving mutants

FORMAL_DIR ?= build/formal
FORMAL_CPUS ?= $(CPUS)
FORMAL_CELL_MODEL := scripts/scan_shift/sg13g2_slgcp_1.v

# Prove each property on a fresh copy of the spare-cell base's RTL
mutant-proofs: spare-source
	taskset -c $(FORMAL_CPUS) tests/formal/run.sh prove $(SPARE_SOURCE)/rtl $(SRAM_DIR)/verilog \
	  $(FORMAL_CELL_MODEL) $(FORMAL_DIR)/proofs

# Search a copy with a small edit for each property, which must fail there
mutant-proofs-bad: spare-source
	taskset -c $(FORMAL_CPUS) tests/formal/run.sh refute $(SPARE_SOURCE)/rtl $(SRAM_DIR)/verilog \
	  $(FORMAL_CELL_MODEL) $(FORMAL_DIR)/bad

.PHONY: mutant-proofs mutant-proofs-bad
