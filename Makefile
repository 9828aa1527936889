# Garrya-HSU build

SHELL := /bin/bash
export PYTHONDONTWRITEBYTECODE := 1

CONFIG := signoff/garrya_hsu.toml
SIGNOFF_CORES ?= 4

.PHONY: ci ci-function ci-layout model-test cases fourstate fourstate-bad bench signoff-function early layouts

include flow/flow.mk

# model and its replay cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# testbench and mutants
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_bench

signoff-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_function

# four-state reset check on the synthesized netlist
fourstate: $(SYNTH_NETLIST)
	tests/fourstate/run.sh $(SYNTH_NETLIST) build/fourstate

# show the four-state check failing on a bad netlist
fourstate-bad:
	! tests/fourstate/run.sh tests/cases/fourstate_bad.v build/fourstate_bad

# constraints and taps on the placed base
early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff_early

# both revisions placed side by side from the one scan-inserted netlist
layouts: $(HSU_SCAN_V)
	$(MAKE) -j2 place place-narrow

# continuous integration
ci-function:
	$(MAKE) model-test
	$(MAKE) fourstate-bad
	$(MAKE) signoff-function

ci-layout:
	$(MAKE) scan
	$(MAKE) fourstate
	$(MAKE) layouts
	$(MAKE) check-floorplan
	$(MAKE) early

ci:
	$(MAKE) -j2 --output-sync=line ci-function ci-layout
