# Settings shared by both levels, included from each level's config.mk

CRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CRE_SCRIPTS := $(CRE_ROOT)/flow/scripts

export PLATFORM = asap7

# Synthesis
# The first Vt gives the flops, ties, taps and clock buffers. SLVT stays
# available to synthesis and repair, and its share is checked after placement.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) and the coarse-grain ABC pass of 'synth'
# give slow arithmetic here, so both are left out. ABC's speed script meets
# the clock with SLVT well under its cap; the area script, which maps for
# delay, spends far more SLVT.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat synthesis keeps each register's module path in its name
# (g_lane[1].u_lane.unpack_largest_q), which tells a path's stage.
export SYNTH_HIERARCHICAL = 0

# Timing corners
# Every macro view goes into both lists. The register file has only a
# typical view, which the SDC derates.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_MODE = flow

# Repair
# Hold inside a bank times a few ps worse in the flat design than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Scan
# Flops become scan flops after the floorplan (each level's config), and the
# chains are stitched by location once cells are placed.
export POST_GLOBAL_PLACE_TCL = $(CRE_SCRIPTS)/scan_stitch.tcl

# Clock tree
# Port budgets count from the mean register arrival, which exists only once
# the tree is built: repair after the tree runs in our own hook instead.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CRE_SCRIPTS)/post_cts.tcl

# Layout
export REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
