# cre_bank: hardened bank partition

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME = cre_bank
export DESIGN_NICKNAME = cre_bank
export VERILOG_FILES ?= $(sort $(wildcard $(CRE_ROOT)/rtl/*.sv))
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

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
