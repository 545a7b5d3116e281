# Sycorax-CRE build, bench and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
# SIGNOFF_FLAGS=--release: the sign-off of both levels at the release bars (nothing may be open)
SIGNOFF_FLAGS ?=
LEVELS := cre_bank cre_top

.PHONY: help vectors bench bench-bank bench-top mutants coverage coverage-bank coverage-top model early early-bank early-top floorplan-check four-state ci ci-function ci-bench ci-coverage ci-mutants ci-flow clean
.PHONY: signoff signoff-bank signoff-top handoff flat-timing latency-report slvt-share scan-shift ir-sum ir-peak ir-top-cells
.PHONY: port-budgets clock-report pin-order hold-buffers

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

coverage: coverage-bank coverage-top

coverage-bank:
	$(SIGNOFF) run signoff/cre_bank.toml -j $(JOBS) --only coverage --out build/signoff/cre_bank.coverage

coverage-top:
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

# What CI runs: the function checks beside the flow through placement. The
# bench, coverage and mutants run side by side, each in its own output
# folder. One after another they took 36 minutes on a loaded machine
# (bench 9.5, coverage 14.6, mutants 12.1 minutes).
ci:
	$(MAKE) -j 4 ci-bench ci-coverage ci-mutants ci-flow

ci-function: ci-bench ci-coverage ci-mutants

ci-bench:
	$(MAKE) JOBS=3 bench

ci-coverage:
	$(MAKE) JOBS=3 coverage

ci-mutants:
	$(MAKE) JOBS=3 mutants

# The top starts from the bank's views at its clock tree, so CI does not
# route the bank.
ci-flow:
	$(MAKE) JOBS=4 FLOW_CORES=8 BANK_VIEW_STAGE=4_cts early floorplan-check four-state

# Sign-off of each level on its final layout. The top reads the bank's report.
signoff-bank: bank-route
	$(SIGNOFF) run signoff/cre_bank.toml -j $(JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-route
	$(SIGNOFF) run signoff/cre_top.toml -j $(JOBS) $(SIGNOFF_FLAGS)

# Hand-off of both levels, assembled from the databases that sign-off read.
# Nothing is rebuilt here, so run it after make signoff. The manifest fails
# when a layout, view or parasitics file is not the one that sign-off recorded.
HANDOFF := build/handoff
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(ASAP7_NLDM)/fakeregfile_128x64.lib

# $(call handoff_level,LEVEL,RESULTS,VIEWS,EXTRA_LIBRARY)
# Constraints are written out by sta once per mode, so that they load without
# our mode variables and without sign-off's helper procedures.
define handoff_level
mkdir -p $(HANDOFF)/$(1) $(HANDOFF).logs
for kind in odb gds v; do cp $(2)/6_final.$$kind $(HANDOFF)/$(1)/$(1).$$kind; done
cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
cp build/signoff/$(1)/parasitics/SS.spef $(HANDOFF)/$(1)/$(1)_slow.spef
cp build/signoff/$(1)/parasitics/TT.spef $(HANDOFF)/$(1)/$(1)_typical.spef
cp build/signoff/$(1)/parasitics/FF.spef $(HANDOFF)/$(1)/$(1)_fast.spef
for mode in func shift; do \
	printf '%s\n' 'foreach library {$(HANDOFF_LIBS) $(4)} { read_liberty $$library }' \
		'read_verilog $(HANDOFF)/$(1)/$(1).v' 'link_design $(1)' "set ::SIGNOFF_MODE $$mode" \
		'set ::clock_tree_built 1' 'read_sdc constraints/$(1).sdc' \
		"write_sdc -no_timestamp $(HANDOFF)/$(1)/$(1)_$$mode.sdc" | \
	env -u SDC_MODE sta -no_splash -exit /dev/stdin > $(HANDOFF).logs/$(1)_$$mode.sdc.log 2>&1 || \
	{ tail -5 $(HANDOFF).logs/$(1)_$$mode.sdc.log; exit 1; }; \
done
PIN_ORDER_DB=$(HANDOFF)/$(1)/$(1).odb PIN_ORDER_FILE=$(HANDOFF)/$(1)/$(1).pins \
	openroad -no_init -exit flow/pin_order.tcl > $(HANDOFF).logs/$(1)_pins.log 2>&1
diff <(grep -v '^#' doc/pins/$(1).pins) <(grep -v '^#' $(HANDOFF)/$(1)/$(1).pins) > /dev/null || \
	{ echo "handoff: doc/pins/$(1).pins is not the pin order of the layout; run make pin-order"; exit 1; }
endef

handoff:
	rm -rf $(HANDOFF) $(HANDOFF).logs
	$(call handoff_level,cre_bank,$(BANK_RESULTS),$(BANK_VIEWS))
	$(call handoff_level,cre_top,$(TOP_RESULTS),$(TOP_VIEWS),$(BANK_VIEWS)/cre_bank_slow.lib)
	mkdir -p $(HANDOFF)/reports/flat_timing $(HANDOFF)/reports/latency_report
	cp build/checks/flat_timing/*.result $(HANDOFF)/reports/flat_timing/
	cp build/checks/latency_report/report.result $(HANDOFF)/reports/latency_report/
	$(PYTHON) flow/handoff_manifest.py $(HANDOFF) --signoff build/signoff

# Own checks
four-state:
	$(PYTHON) checks/four_state.py

# Flat timing reads the netlists and parasitics that sign-off exported from
# each level's final layout, so run signoff-bank and signoff-top first.
FINAL_LEVELS := FLAT_TOP_NETLIST=build/signoff/cre_top/layout/final.v \
	FLAT_TOP_SPEF=build/signoff/cre_top/parasitics/SS.spef \
	FLAT_BANK_NETLIST=build/signoff/cre_bank/layout/final.v \
	FLAT_BANK_SPEF=build/signoff/cre_bank/parasitics/SS.spef

flat-timing: bank-views
	$(FINAL_LEVELS) FLAT_JOBS=4 sta -no_splash -exit checks/flat_timing.tcl

latency-report: bank-views
	$(FINAL_LEVELS) sta -no_splash -exit checks/latency_report.tcl

# Bank port budgets at all eight placements, and clock arrival per level,
# on the same flat design
port-budgets:
	$(FINAL_LEVELS) sta -no_splash -exit checks/port_budgets.tcl

clock-report:
	$(FINAL_LEVELS) sta -no_splash -exit checks/clock_report.tcl

# Pin order of each level, written from its floorplan into doc/pins
PIN_STAGE ?= 2_floorplan
pin-order:
	$(foreach level,$(LEVELS),PIN_ORDER_DB=$(FLOW_BUILD)/$(level)/results/asap7/$(level)/base/$(PIN_STAGE).odb \
		PIN_ORDER_FILE=doc/pins/$(level).pins openroad -no_init -exit flow/pin_order.tcl &&) true

slvt-share: bank-route top-route
	$(PYTHON) checks/slvt_share.py $(BANK_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

# Hold buffers of the top by cause, after the tree and at global route, at
# most 3,000 in all (T7: 6,785; T8: 1,512)
hold-buffers: top-grt
	$(PYTHON) checks/hold_buffers.py --limit 3000 $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_1_grt.odb

scan-shift: bank-route top-route
	$(PYTHON) checks/scan_shift.py --level cre_bank --netlist $(BANK_RESULTS)/6_final.v
	$(PYTHON) checks/scan_shift.py --level cre_top --netlist $(TOP_RESULTS)/6_final.v --bank-netlist $(BANK_RESULTS)/6_final.v

# Sum of both levels' drop per rail, from their sign-off reports. The top's
# share is its drop over its own cells, since sign-off's solver takes each
# bank's whole current at one terminal in the bank's middle.
ir-sum:
	$(PYTHON) checks/ir_drop_sum.py build/signoff/cre_bank/report.json build/signoff/cre_top/report.json \
		--top-cells build/signoff/cre_top/ir

# The top's drop at its own cells, from sign-off's solution, which takes each
# bank's current at one terminal in the bank's middle
ir-top-cells:
	$(PYTHON) checks/ir_top_cells.py build/signoff/cre_top/ir

# The bank's power and drop in the bench window with the most SRAM activity
# at u_bank0 (about 90% of writes, 56% of reads), from a copy of the bank's
# configuration with that window as its workload. Then the top's drop on
# each net with that bank at each of the eight placements in turn, and the
# sum of both levels per rail.
# The two nets' sessions run side by side, each about 8 GB and 20 minutes.
IR_PEAK := build/checks/ir_peak
IR_PEAK_SESSION := IR_PEAK_OUT=$(IR_PEAK) IR_PEAK_ODB=$(TOP_RESULTS)/6_final.odb \
	openroad -no_init -no_splash -threads 2 -exit checks/ir_peak.tcl
ir-peak: bank-route top-route
	mkdir -p build/ir $(IR_PEAK)
	{ cat signoff/cre_bank.toml; printf '\n[power]\nworkload = "test=resets"\nfrom_ns = 3190\nto_ns = 3222\n'; } > build/ir/cre_bank_peak.toml
	$(SIGNOFF) run build/ir/cre_bank_peak.toml -j $(JOBS) --only power,ir --out build/signoff/cre_bank.peak
	$(PYTHON) checks/ir_peak.py prepare --out $(IR_PEAK) --bank-peak build/signoff/cre_bank.peak
	IR_PEAK_NET=VDD $(IR_PEAK_SESSION) > $(IR_PEAK)/VDD.log 2>&1 & power=$$!; \
	IR_PEAK_NET=VSS $(IR_PEAK_SESSION) > $(IR_PEAK)/VSS.log 2>&1; ground=$$?; \
	wait $$power && [ $$ground = 0 ] || { tail -n 3 $(IR_PEAK)/VDD.log $(IR_PEAK)/VSS.log; exit 1; }
	$(PYTHON) checks/ir_peak.py report --out $(IR_PEAK)

# Every level to GDS, then sign-off and the project's own checks. The bank's
# sign-off runs beside the top's flow, and the own checks in three groups
# side by side once the top is signed off (the IR group holds two sessions
# of about 8 GB; the flat group one sta session at a time, four threads).
# A failing check does not stop the others, and fails the target at the end,
# as does a group that did not run to its end. Each group's output goes to build/signoff-logs/GROUP.out and is printed
# when the group ends.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_GROUP_IR := ir-sum ir-top-cells ir-peak
SIGNOFF_GROUP_FLAT := flat-timing latency-report port-budgets clock-report
SIGNOFF_GROUP_NETLIST := scan-shift slvt-share four-state hold-buffers
SIGNOFF_STEPS := signoff-bank signoff-top $(SIGNOFF_GROUP_IR) $(SIGNOFF_GROUP_FLAT) $(SIGNOFF_GROUP_NETLIST) handoff

# $(call signoff_group,NAME,STEPS): run the steps in order, note each one
# that fails in $(SIGNOFF_LOGS)/NAME.failed
define signoff_group
{ : > $(SIGNOFF_LOGS)/$(1).failed; for step in $(2); do \
	$(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_LOGS)/$(1).failed; \
done > $(SIGNOFF_LOGS)/$(1).out 2>&1; echo $(2) > $(SIGNOFF_LOGS)/$(1).ended; }
endef

signoff:
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) bank-route bank-views
	$(call signoff_group,bank,signoff-bank) & bank=$$!; \
	$(MAKE) top-route top-views; flow=$$?; \
	wait $$bank; cat $(SIGNOFF_LOGS)/bank.out; [ $$flow = 0 ] || { echo "make signoff: the top's flow failed"; exit 1; }
	$(call signoff_group,top,signoff-top); cat $(SIGNOFF_LOGS)/top.out
	$(call signoff_group,ir,$(SIGNOFF_GROUP_IR)) & ir=$$!; \
	$(call signoff_group,flat,$(SIGNOFF_GROUP_FLAT)) & flat=$$!; \
	$(call signoff_group,netlist,$(SIGNOFF_GROUP_NETLIST)); wait $$ir $$flat; \
	for group in ir flat netlist; do cat $(SIGNOFF_LOGS)/$$group.out; done
	$(call signoff_group,handoff,handoff); cat $(SIGNOFF_LOGS)/handoff.out
	@failed=$$(cat $(SIGNOFF_LOGS)/*.failed); \
	for group in bank top ir flat netlist handoff; do \
		[ -f $(SIGNOFF_LOGS)/$$group.ended ] || failed="$$failed $$group(did-not-end)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:" $$failed; exit 1; fi; \
	echo "make signoff: every step passed: $(SIGNOFF_STEPS)"

clean:
	rm -rf build/signoff build/model build/flow
