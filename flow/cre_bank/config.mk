# cre_bank: hardened bank partition

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME = cre_bank
export DESIGN_NICKNAME = cre_bank
BANK_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CRE_ROOT)/designs/cre_bank.json)
export VERILOG_FILES ?= $(addprefix $(CRE_ROOT)/,$(BANK_FILES))
export SDC_FILE = $(CRE_ROOT)/constraints/cre_bank.sdc
export CRE_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB)

# Floorplan
# The core is sized from the synthesized cells and the eight register files.
# Its margin keeps the rails inside the die, and the wider one on the north
# edge keeps the M5 straps clear of the pins.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 0.54 1.08 0.54 0.54
export FOOTPRINT_TCL = $(CRE_SCRIPTS)/bank_floorplan.tcl
export POST_FLOORPLAN_TCL = $(CRE_SCRIPTS)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(CRE_SCRIPTS)/bank_pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20

# Repair
# Extracted slews came out up to 14% over the global route's estimate (an
# AND4x1 into 100 um of wire: 320 ps estimated, 363 ps extracted against the
# 320 ps limit), so repair keeps a 20% margin to the slew limit.
export SLEW_MARGIN = 20

# Clock tree
# The write clock gates leave the tree builder's macro tree and are hung on
# the register tree, each where its SRAM meets hold at its write pins.
export PRE_CTS_TCL = $(CRE_SCRIPTS)/bank_pre_cts.tcl
export POST_CTS_TCL = $(CRE_SCRIPTS)/bank_post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(CRE_SCRIPTS)/bank_post_grt.tcl

# ASAP7's technology LEF states no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill
# Fillers only: decap cells placed after routing can break spacing to the
# wires beside them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report
export POST_FINAL_REPORT_TCL = $(CRE_SCRIPTS)/bank_final_report.tcl
