export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export REPO_DIR := $(abspath $(FLOW_DIR)/..)
export SLICE_DIR := $(FLOW_DIR)/mre_slice

export DESIGN_NAME = mre_slice
export PLATFORM = asap7

# synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mre_slice.v
export SDC_FILE = $(REPO_DIR)/constraints/mre_slice.sdc
export ASAP7_USE_VT = RVT LVT SLVT

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(REPO_DIR)/views/ram_1r1w_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(REPO_DIR)/views/ram_1r1w_64x256.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan from the first full synthesis (CONTEXTS 16): 5,103 um2 of
# cells, 776 um2 more once 10,638 flops become scan flops, and 11,539 um2
# of macros by their outlines (six fakeram_256x128, two ram_1r1w_64x256).
# At 62% that asks 28,093 um2 of core. The width stays 150 um, set by the
# 1,796 south pins and the top's row of four slices, so the core is
# 145.692 um (2,698 sites) by 192.78 um (714 rows). The flood list column
# on the east edge needs 187.1 um of that height.
export DIE_AREA = 0 0 150.012 197.1
export CORE_AREA = 2.16 2.16 147.852 194.94
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
