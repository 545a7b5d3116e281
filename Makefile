# Sycorax-CRE build, bench and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := cre_bank cre_top

.PHONY: help vectors bench mutants coverage model early ci ci-flow signoff clean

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
bench:
	$(SIGNOFF) run signoff/cre_bank.toml -j $(JOBS) --only lock,design,bench --out build/signoff/cre_bank.bench
	$(SIGNOFF) run signoff/cre_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/cre_top.bench

mutants:
	$(SIGNOFF) run signoff/cre_top.toml -j $(JOBS) --only mutants --out build/signoff/cre_top.mutants

coverage:
	$(SIGNOFF) run signoff/cre_top.toml -j $(JOBS) --only coverage --out build/signoff/cre_top.coverage

# Protocol models, outside CI
model:
	bash model/run_models.sh

include flow/flow.mk

clean:
	rm -rf build/signoff build/model build/flow
