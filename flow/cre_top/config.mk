# cre_top: alignment control, crossbar, egress and APB around eight banks

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME = cre_top
export DESIGN_NICKNAME = cre_top
export VERILOG_FILES ?= $(sort $(wildcard $(CRE_ROOT)/rtl/*.sv))
export SDC_FILE = $(CRE_ROOT)/constraints/cre_top.sdc
export CRE_SDC = $(SDC_FILE)

# Bank views, one Liberty file a corner
BANK_VIEWS ?= $(CRE_ROOT)/build/flow/cre_bank/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/cre_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/cre_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/cre_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/cre_bank_fast.lib

# Floorplan
# The L follows from the bank's size and the crossbar band's height: a 4:3
# box whose south arm (row A, band, row B) is 0.55 of its height, less the
# sequencer's notch over 0.4 of its width (flow/top_outline.py).
export BAND_HEIGHT = 50
TOP_OUTLINE := $(if $(wildcard $(BANK_VIEWS)/cre_bank.lef),$(shell python3 $(CRE_ROOT)/flow/top_outline.py $(BANK_VIEWS)/cre_bank.lef $(BAND_HEIGHT)))
export DIE_AREA = $(wordlist 1,12,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 13,24,$(TOP_OUTLINE))
export FOOTPRINT_TCL = $(CRE_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(CRE_SCRIPTS)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(CRE_SCRIPTS)/top_pdn.tcl

# Routing
# M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
