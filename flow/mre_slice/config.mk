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
# 1,796 south pins and the top's row of four slices. The first routed run
# added about 1,100 um2 of hold and repair buffers, and global routing
# overflowed where the header pins under the header buffer turn west, so
# the core has 56 rows more than 62% asks and the header buffer stands
# higher: 145.692 um (2,698 sites) by 207.9 um (770 rows).
export DIE_AREA = 0 0 150.012 212.22
export CORE_AREA = 2.16 2.16 147.852 210.06
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement, with the scan chains stitched and the port buffers settled
# once the cells have places
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/place_post.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# clock tree, then timing repair against the register tree's mean arrival
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SRAM clock buffers stay 5.4 um inside the core's north and south
# edges. Beside their leaf buffers, the VNI ways 2 and 3 put their two
# BUFx16f side by side in the top row at x = 87 um, sign-off's worst drop
# on both rails (0.434% and 0.454% against 0.4%, Release 1.3, first slice
# run); standing at the ways' clock pins, on the north edge, they read
# twice the drop in the project's map.
export SRAM_CLOCK_BUFFER_EDGE_UM = 5.4
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_post.tcl
export LEVEL_SDC = $(REPO_DIR)/constraints/mre_slice.sdc
export SKIP_REPORT_METRICS = 1

# repair margins in ps; the ECO keeps more hold, since the slice read flat
# in the top loses a few picoseconds of it
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN = 8

# After the routed repair, hold buffers on paths with less than 30 ps of
# setup come out while their fast-corner delay fits in the hold slack above
# the ECO's margin. The header inputs are padded for hold before routing,
# and the routed repair's smallest delay cell leaves some with 15 ps more
# hold than they need, while their setup sets the top's link slack: the
# top's link reads about 23 ps less than the slice's input.
export ECO_UNPAD_FAST_SETUP_MARGIN = 30

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/grt_post.tcl

# final database and GDS, where the SRAMs have no layout of their own
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_post.tcl
export GDS_ALLOW_EMPTY = fakeram.*|ram_1r1w_64x256

# timing models, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
