# Sycorax-CRE build, bench and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := cre_bank cre_top

.PHONY: help vectors bench bench-bank bench-top mutants coverage model early early-bank early-top floorplan-check four-state ci ci-function ci-flow clean

help:
	@echo "make bench      lock, design and bench checks at both levels"
	@echo "make mutants    mutation runs of the bench"
	@echo "make model      rumur models of the protocol and the alignment pipeline"
	@echo "make ci         what CI runs on every landing"
	@echo "make signoff    every level to GDS, then signoff and the project's own checks"

# Reference vectors
vectors:
	$(PYTHON) model/cre_model.py vectors tests/cases/reduce_vectors.hex

# Function checks on the RTL, one output folder per level
bench: bench-bank bench-top

bench-bank:
	$(SIGNOFF) run signoff/cre_bank.toml -j $(JOBS) --only lock,design,bench --out build/signoff/cre_bank.bench

bench-top:
	$(SIGNOFF) run signoff/cre_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/cre_top.bench

mutants:
	$(SIGNOFF) run signoff/cre_top.toml -j $(JOBS) --only mutants --out build/signoff/cre_top.mutants

coverage:
	$(SIGNOFF) run signoff/cre_top.toml -j $(JOBS) --only coverage --out build/signoff/cre_top.coverage

# Protocol models, outside CI
model:
	bash model/run_models.sh

include flow/flow.mk

# Constraints and taps before routing, on each level's placed database
early: early-bank early-top

early-bank: bank-place
	$(SIGNOFF) run signoff/cre_bank.toml -j $(JOBS) --early $(BANK_RESULTS)/3_place.odb --out build/signoff/cre_bank.early

early-top: top-place
	$(SIGNOFF) run signoff/cre_top.toml -j $(JOBS) --early $(TOP_RESULTS)/3_place.odb --out build/signoff/cre_top.early

# Floorplan and scan targets on both placed levels
floorplan-check: flow-check

# What CI runs: the function checks beside the flow through placement
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	$(MAKE) JOBS=6 bench
	$(MAKE) JOBS=6 mutants

# The top starts from the bank's views at its clock tree, so CI does not
# route the bank.
ci-flow:
	$(MAKE) JOBS=4 FLOW_CORES=8 BANK_VIEW_STAGE=4_cts early floorplan-check four-state

# Own checks
four-state:
	$(PYTHON) checks/four_state.py

clean:
	rm -rf build/signoff build/model build/flow
