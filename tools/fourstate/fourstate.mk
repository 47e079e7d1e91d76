# Four-state reset test

FOURSTATE_SEED ?= 1

fourstate:
	SEED=$(FOURSTATE_SEED) tools/fourstate/run.sh

.PHONY: fourstate
