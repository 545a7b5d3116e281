# Physical flow of cre_bank and cre_top on OpenROAD-flow-scripts
#
# Each stage reruns when the content of one of its inputs changes. A stage's
# inputs are listed in a digest file (STAGE.sum, written by flow/stamp.py only
# when it differs), and the stage's marker (STAGE.done) depends on that file.

FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv rtl/*.svh))

# The bank is built from its own file list only, so that edits to the top's
# units leave the bank's stages alone.
BANK_DESIGN := designs/cre_bank.json
BANK_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN))

# The top takes the bank from its views, not its RTL: the front end would
# otherwise still elaborate the bank and clash with the views' black box.
TOP_RTL ?= $(filter-out %/cre_bank.sv,$(RTL_FILES))

# The platform overwrites DONT_USE_CELLS from a design's config, so it goes on
# the command line. DFFHQx4 has no scan twin: flops must map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BANK_BUILD := $(FLOW_BUILD)/cre_bank
TOP_BUILD := $(FLOW_BUILD)/cre_top
BANK_RESULTS := $(BANK_BUILD)/results/asap7/cre_bank/base
TOP_RESULTS := $(TOP_BUILD)/results/asap7/cre_top/base
TOP_VIEWS := $(TOP_BUILD)/views
BANK_VIEWS := $(BANK_BUILD)/views

# Stage the bank's views are written from: the final database, or the tree
# (4_cts) for an early start of the top. Before the tree, the view would
# carry the unbuffered clock gates' delays as clock latency.
BANK_VIEW_STAGE ?= 6_final
BANK_VIEW_FROM := $(if $(filter 4_cts,$(BANK_VIEW_STAGE)),cts,final)

FLOW_COMMON := flow/common.mk

# Sourced by both SDCs and by the top's clock scripts
SIGNOFF_SDC_PROCS := /opt/signoff/sdc.tcl
FLOW_SETTINGS := --var 'FLOW_DONT_USE=$(FLOW_DONT_USE)'

# $(call orfs,LEVEL,TARGETS,RTL): make's own log goes to LEVEL/STAGE.log
# The stages named on one call depend on each other, so the call runs them one
# at a time (-j1) even when the caller runs with -j.
define orfs
$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(3),VERILOG_FILES='$(abspath $(3))') \
	BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
	BANK_GDS=$(abspath $(BANK_RESULTS)/6_final.gds) \
	POST_DETAIL_PLACE_TCL=$(abspath flow/scripts/supply_connect.tcl) \
	$(2) > $(FLOW_BUILD)/$(1)/$(notdir $(basename $@)).log 2>&1 || \
	{ tail -40 $(FLOW_BUILD)/$(1)/$(notdir $(basename $@)).log; exit 1; }
endef

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-views
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-views
.PHONY: bank-report bank-pictures top-report flow-check flow-clean
.PHONY: FORCE
FORCE:

bank-synth: $(BANK_BUILD)/synth.done
bank-floorplan: $(BANK_BUILD)/floorplan.done
bank-place: $(BANK_BUILD)/place.done
bank-cts: $(BANK_BUILD)/cts.done
bank-grt: $(BANK_BUILD)/grt.done
bank-route: $(BANK_BUILD)/final.done
bank-views: $(BANK_BUILD)/views.done
top-synth: $(TOP_BUILD)/synth.done
top-floorplan: $(TOP_BUILD)/floorplan.done
top-place: $(TOP_BUILD)/place.done
top-cts: $(TOP_BUILD)/cts.done
top-grt: $(TOP_BUILD)/grt.done
top-route: $(TOP_BUILD)/final.done
top-views: $(TOP_BUILD)/views.done

# Bank synthesis
$(BANK_BUILD)/synth.sum: FORCE
	@python3 flow/stamp.py $@ $(BANK_RTL) $(FLOW_COMMON) flow/cre_bank/config.mk \
		constraints/cre_bank.sdc $(FLOW_SETTINGS)

$(BANK_BUILD)/synth.done: $(BANK_BUILD)/synth.sum
	$(call orfs,cre_bank,do-yosys-canonicalize do-yosys do-1_synth,$(BANK_RTL))
	touch $@

# Bank floorplan: die, register files, pins, scan flops, taps and grid
$(BANK_BUILD)/floorplan.sum: $(BANK_BUILD)/synth.done FORCE
	@python3 flow/stamp.py $@ $(BANK_RESULTS)/1_2_yosys.v $(FLOW_COMMON) flow/cre_bank/config.mk \
		constraints/cre_bank.sdc $(SIGNOFF_SDC_PROCS) flow/scripts/bank_floorplan.tcl flow/scripts/scan_replace.tcl \
		flow/scripts/bank_pdn.tcl $(FLOW_SETTINGS)

$(BANK_BUILD)/floorplan.done: $(BANK_BUILD)/floorplan.sum
	$(call orfs,cre_bank,do-floorplan)
	touch $@

# Bank placement through detailed placement
$(BANK_BUILD)/place.sum: $(BANK_BUILD)/floorplan.done FORCE
	@python3 flow/stamp.py $@ $(BANK_BUILD)/floorplan.sum $(FLOW_COMMON) flow/cre_bank/config.mk \
		flow/scripts/scan_stitch.tcl flow/scripts/supply_connect.tcl $(FLOW_SETTINGS)

$(BANK_BUILD)/place.done: $(BANK_BUILD)/place.sum
	$(call orfs,cre_bank,do-place)
	touch $@

# Bank clock tree, with repair against the budgets that follow it
$(BANK_BUILD)/cts.sum: $(BANK_BUILD)/place.done FORCE
	@python3 flow/stamp.py $@ $(BANK_BUILD)/place.sum $(FLOW_COMMON) flow/cre_bank/config.mk \
		flow/scripts/bank_pre_cts.tcl flow/scripts/bank_post_cts.tcl flow/scripts/post_cts.tcl $(FLOW_SETTINGS)

$(BANK_BUILD)/cts.done: $(BANK_BUILD)/cts.sum
	$(call orfs,cre_bank,do-cts)
	touch $@

# Bank global route, with repair on its parasitics; it stops on overflow
$(BANK_BUILD)/grt.sum: $(BANK_BUILD)/cts.done FORCE
	@python3 flow/stamp.py $@ $(BANK_BUILD)/cts.sum $(FLOW_COMMON) flow/cre_bank/config.mk \
		flow/scripts/bank_post_grt.tcl $(FLOW_SETTINGS)

$(BANK_BUILD)/grt.done: $(BANK_BUILD)/grt.sum
	$(call orfs,cre_bank,do-5_1_grt)
	touch $@

# Bank detailed route and fillers, only from a global route without overflow
# and with timing nearly met
$(BANK_BUILD)/droute.sum: $(BANK_BUILD)/grt.done FORCE
	@python3 flow/stamp.py $@ $(BANK_BUILD)/grt.sum $(FLOW_COMMON) flow/cre_bank/config.mk \
		flow/route_gate.py $(FLOW_SETTINGS)

$(BANK_BUILD)/droute.done: $(BANK_BUILD)/droute.sum
	python3 flow/route_gate.py $(BANK_BUILD)/logs/asap7/cre_bank/base/5_1_grt.log \
		$(BANK_BUILD)/reports/asap7/cre_bank/base/5_1_grt_timing.rpt
	$(call orfs,cre_bank,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# Bank final database, extraction, report and GDS
$(BANK_BUILD)/final.sum: $(BANK_BUILD)/droute.done FORCE
	@python3 flow/stamp.py $@ $(BANK_BUILD)/droute.sum $(FLOW_COMMON) flow/cre_bank/config.mk \
		constraints/cre_bank.sdc flow/scripts/bank_final_report.tcl $(FLOW_SETTINGS)

$(BANK_BUILD)/final.done: $(BANK_BUILD)/final.sum
	$(call orfs,cre_bank,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	touch $@

# Bank views for the top, one session a corner
$(BANK_BUILD)/views.sum: $(BANK_BUILD)/$(BANK_VIEW_FROM).done FORCE
	@python3 flow/stamp.py $@ $(BANK_BUILD)/$(BANK_VIEW_FROM).sum $(FLOW_COMMON) constraints/cre_bank.sdc \
		flow/scripts/write_views.tcl --var 'BANK_VIEW_STAGE=$(BANK_VIEW_STAGE)'

$(BANK_BUILD)/views.done: $(BANK_BUILD)/views.sum
	$(foreach corner,slow typical fast,$(call orfs,cre_bank,run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
		RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_STAGE=$(BANK_VIEW_STAGE) \
		VIEW_DIR=$(abspath $(BANK_VIEWS))) &&) true
	touch $@

# Top synthesis, with the bank as a black box from its views
$(TOP_BUILD)/synth.sum: $(BANK_BUILD)/views.done FORCE
	@python3 flow/stamp.py $@ $(TOP_RTL) $(FLOW_COMMON) flow/cre_top/config.mk \
		constraints/cre_top.sdc $(BANK_VIEWS)/cre_bank_slow.lib $(FLOW_SETTINGS)

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.sum
	$(call orfs,cre_top,do-yosys-canonicalize do-yosys do-1_synth,$(TOP_RTL))
	touch $@

# Top floorplan: the L, bank rows, pins, scan flops, taps and grid
$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.done FORCE
	@python3 flow/stamp.py $@ $(TOP_RESULTS)/1_2_yosys.v $(FLOW_COMMON) flow/cre_top/config.mk \
		constraints/cre_top.sdc $(SIGNOFF_SDC_PROCS) flow/scripts/top_floorplan.tcl flow/scripts/scan_replace.tcl \
		flow/scripts/top_pdn.tcl flow/scripts/top_post_pdn.tcl flow/top_outline.py flow/cre_top/layer_rc.tcl \
		$(BANK_VIEWS)/cre_bank.lef $(BANK_VIEWS)/cre_bank_slow.lib \
		$(BANK_VIEWS)/cre_bank_fast.lib $(BANK_VIEWS)/cre_bank_slow_budget.lib \
		$(BANK_VIEWS)/cre_bank_fast_budget.lib $(FLOW_SETTINGS)

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.sum
	$(call orfs,cre_top,do-floorplan)
	touch $@

# Top placement through detailed placement
$(TOP_BUILD)/place.sum: $(TOP_BUILD)/floorplan.done FORCE
	@python3 flow/stamp.py $@ $(TOP_BUILD)/floorplan.sum $(FLOW_COMMON) flow/cre_top/config.mk \
		flow/scripts/scan_stitch.tcl flow/scripts/supply_connect.tcl flow/scripts/top_register_place.tcl \
		flow/scripts/top_post_gpl.tcl $(FLOW_SETTINGS)

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.sum
	$(call orfs,cre_top,do-place)
	touch $@

# Top clock tree, balanced to each bank's insertion delay, then repair
$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.done FORCE
	@python3 flow/stamp.py $@ $(TOP_BUILD)/place.sum $(FLOW_COMMON) flow/cre_top/config.mk \
		flow/scripts/top_pre_cts.tcl flow/scripts/top_clock_plan.tcl flow/scripts/top_post_cts.tcl flow/scripts/top_clock_balance.tcl \
		flow/scripts/top_clock_balance_procs.tcl flow/scripts/scan_leaf_order.tcl \
		flow/scripts/post_cts.tcl $(BANK_VIEWS)/cre_bank_clk_slow.txt $(BANK_VIEWS)/cre_bank_clk_fast.txt $(FLOW_SETTINGS)

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.sum
	$(call orfs,cre_top,do-cts)
	touch $@

# Top global route; it stops on overflow
$(TOP_BUILD)/grt.sum: $(TOP_BUILD)/cts.done FORCE
	@python3 flow/stamp.py $@ $(TOP_BUILD)/cts.sum $(FLOW_COMMON) flow/cre_top/config.mk \
		flow/scripts/top_pre_grt.tcl flow/scripts/top_post_grt.tcl flow/scripts/top_clock_balance_procs.tcl \
		flow/scripts/top_slew_repair.tcl $(FLOW_SETTINGS)

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.sum
	$(call orfs,cre_top,do-5_1_grt)
	touch $@

# Top detailed route and fillers, behind the same gate as the bank's
$(TOP_BUILD)/droute.sum: $(TOP_BUILD)/grt.done FORCE
	@python3 flow/stamp.py $@ $(TOP_BUILD)/grt.sum $(FLOW_COMMON) flow/cre_top/config.mk \
		flow/route_gate.py $(FLOW_SETTINGS)

$(TOP_BUILD)/droute.done: $(TOP_BUILD)/droute.sum
	python3 flow/route_gate.py $(TOP_BUILD)/logs/asap7/cre_top/base/5_1_grt.log \
		$(TOP_BUILD)/reports/asap7/cre_top/base/5_1_grt_timing.rpt
	$(call orfs,cre_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# Top route repair of any net that detailed routing left with violations,
# then the Vt swap of the last setup misses, a session a step. Its margins,
# the release's targets on the routed layout: setup at SS to 15 ps, and no
# swap that takes hold at FF under 4 ps or under what it was.
TOP_VT_ECO := VT_ECO_SETUP_MARGIN=15 VT_ECO_HOLD_FLOOR=4
$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/droute.done FORCE
	@python3 flow/stamp.py $@ $(TOP_BUILD)/droute.sum flow/scripts/top_route_eco.tcl flow/scripts/top_vt_eco.tcl \
		constraints/cre_top.sdc --var 'TOP_VT_ECO=$(TOP_VT_ECO)'

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.sum
	$(call orfs,cre_top,run RUN_SCRIPT=$(abspath flow/scripts/top_route_eco.tcl) RUN_LOG_NAME_STEM=5_4_route_eco)
	$(foreach step,extract setup hold_func setup_check hold_shift,$(call orfs,cre_top,run RUN_SCRIPT=$(abspath flow/scripts/top_vt_eco.tcl) \
		RUN_LOG_NAME_STEM=5_5_vt_eco_$(step) ECO_STEP=$(step) $(TOP_VT_ECO)) &&) true
	grep -h "top_vt_eco:" $(TOP_BUILD)/reports/asap7/cre_top/base/5_5_vt_eco_*.rpt
	touch $@

# Top final database, extraction, report and GDS with the banks' GDS merged
$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.done $(BANK_BUILD)/final.done FORCE
	@python3 flow/stamp.py $@ $(TOP_BUILD)/eco.sum $(FLOW_COMMON) flow/cre_top/config.mk \
		constraints/cre_top.sdc flow/scripts/top_pre_final_report.tcl flow/scripts/top_final_report.tcl \
		$(BANK_RESULTS)/6_final.gds $(FLOW_SETTINGS)

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.sum
	$(call orfs,cre_top,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
		PRE_FINAL_REPORT_TCL=$(abspath flow/scripts/top_pre_final_report.tcl))
	touch $@

# Top hand-off views, one session a corner
$(TOP_BUILD)/views.sum: $(TOP_BUILD)/final.done FORCE
	@python3 flow/stamp.py $@ $(TOP_BUILD)/final.sum $(FLOW_COMMON) constraints/cre_top.sdc \
		flow/scripts/top_views.tcl

$(TOP_BUILD)/views.done: $(TOP_BUILD)/views.sum
	$(foreach corner,slow typical fast,$(call orfs,cre_top,run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl) \
		RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_DIR=$(abspath $(TOP_VIEWS))) &&) true
	touch $@

# Timing of a level's stage in one sign-off mode, at both corners
REPORT_MODE ?= func
REPORT_STAGE ?= 3_place
bank-report: $(BANK_BUILD)/place.done
	$(call orfs,cre_bank,run RUN_SCRIPT=$(abspath flow/scripts/report_timing.tcl) \
		RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$(REPORT_MODE) REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$(REPORT_MODE))
	grep -A2 "^== " $(BANK_BUILD)/logs/asap7/cre_bank/base/report_$(REPORT_STAGE)_$(REPORT_MODE).log

top-report: $(TOP_BUILD)/place.done
	$(call orfs,cre_top,run RUN_SCRIPT=$(abspath flow/scripts/report_timing.tcl) \
		RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$(REPORT_MODE) REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$(REPORT_MODE))
	grep -A2 "^== " $(TOP_BUILD)/logs/asap7/cre_top/base/report_$(REPORT_STAGE)_$(REPORT_MODE).log

# Layout pictures of the bank's placed and final databases
BANK_PICTURES := $(BANK_BUILD)/pictures
PICTURE_WIDTH ?= 1200
bank-pictures: $(BANK_BUILD)/place.done $(BANK_BUILD)/final.done
	mkdir -p $(BANK_PICTURES)
	$(foreach stage,3_place 6_final,openroad -python -no_init -exit flow/scripts/layout_picture.py \
		$(BANK_RESULTS)/$(stage).odb $(BANK_PICTURES)/$(stage).png $(PICTURE_WIDTH) &&) true

# Floorplan and scan targets on the placed levels
flow-check: $(BANK_BUILD)/place.done $(TOP_BUILD)/place.done
	openroad -no_init -python -exit flow/check_floorplan.py cre_bank $(BANK_RESULTS)/3_place.odb
	openroad -no_init -python -exit flow/check_floorplan.py cre_top $(TOP_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/cre_bank $(FLOW_BUILD)/cre_top
