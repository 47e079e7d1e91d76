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

# Prove the same properties on ECO 2's copy, which takes the reset off
# code_bank and off the registers in front of the code SRAMs and the hold
# registers
mutant-proofs-spare-metal2: spare-metal2-source
	taskset -c $(FORMAL_CPUS) tests/formal/run.sh prove $(SPARE_METAL2_SOURCE)/rtl $(SRAM_DIR)/verilog \
	  $(FORMAL_CELL_MODEL) $(FORMAL_DIR)/proofs-spare-metal2

.PHONY: mutant-proofs-spare-metal2
