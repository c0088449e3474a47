export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export REPO_DIR := $(abspath $(FLOW_DIR)/..)
export TOP_DIR := $(FLOW_DIR)/mre_top

export DESIGN_NAME = mre_top
export PLATFORM = asap7

# synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mre_top.v
export SDC_FILE = $(REPO_DIR)/constraints/mre_top.sdc
export ASAP7_USE_VT = RVT LVT SLVT

# The slice is a hard macro. Its own flow's views are taken once they
# exist, and until then the provisional ones of scripts/top_slice_abstract.py.
SLICE_VIEWS ?= $(REPO_DIR)/build/mre_slice/views
ifneq ($(wildcard $(SLICE_VIEWS)/mre_slice.lef),)
  export SLICE_LEF = $(SLICE_VIEWS)/mre_slice.lef
  SLICE_SLOW_LIB = $(SLICE_VIEWS)/mre_slice_slow.lib
  SLICE_FAST_LIB = $(firstword $(wildcard $(SLICE_VIEWS)/mre_slice_fast.lib) $(SLICE_SLOW_LIB))
  SLICE_TYPICAL_LIB = $(firstword $(wildcard $(SLICE_VIEWS)/mre_slice_typical.lib) $(SLICE_SLOW_LIB))
else
  export SLICE_LEF = $(WORK_HOME)/slice/mre_slice.lef
  SLICE_SLOW_LIB = $(WORK_HOME)/slice/mre_slice.lib
  SLICE_FAST_LIB = $(SLICE_SLOW_LIB)
  SLICE_TYPICAL_LIB = $(SLICE_SLOW_LIB)
endif

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SLICE_LEF)
BANK_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LIBS = $(BANK_LIBS) $(SLICE_SLOW_LIB)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIBS) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIBS) $(SLICE_FAST_LIB)

# outline and slice origins, derived from the slice's size and the grid
TOP_FLOORPLAN = python3 $(REPO_DIR)/scripts/top_floorplan.py --slice-lef $(SLICE_LEF) \
  --grid $(FLOW_DIR)/grid.tcl
export DIE_AREA := $(shell $(TOP_FLOORPLAN) die)
export CORE_AREA := $(shell $(TOP_FLOORPLAN) core)
export SLICE_ORIGINS := $(shell $(TOP_FLOORPLAN) slices)

# floorplan hooks
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/mre_slice/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pads.tcl

# Rows stop 2.16 um beside a macro and 1.08 um above and below it. The
# narrow halo keeps 14 rows under the slices for the port buffers and more
# rows over and under the bank row, where the crossbar wires pass.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# routing layers; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: the port buffers go in before global placement, the south
# ones under their pins, and setup repair follows global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/place_post.tcl
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The north band is mostly empty, but the displacement multiplexers and the
# crossbars draw their cells together at the die centre and at the slices'
# pins. A low density and a routing target of 90% spread them enough for
# the global router.
export PLACE_DENSITY = 0.40
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# clock tree: the banks' clock pins hang on the register tree, while the
# slices stay on the root, so that the tree allows for their insertion
# delay; timing repair follows against the registers' mean arrival
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl
export TREE_BLOCKS = mre_slice
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_post.tcl
export LEVEL_SDC = $(REPO_DIR)/constraints/mre_top.sdc

# The clock buffers stay where the tree builder put them, but for those on
# rail stubs at the rows' ends (flow/mre_top/clock_stubs.tcl). Moved under
# the straps here, some went 10 um or more and stretched the tree's wires
# by far more than the slices' drop fix is worth at the top.
export CLOCK_CELLS_UNDER_STRAPS = 0

# Each slice's clock is then brought to the top registers' mean arrival,
# by the insertion delay that its timing model gives, after the tree and
# again on the routed wires.
export CTS_BALANCE_TCL = $(TOP_DIR)/tree_clocks.tcl
export ECO_BALANCE_TCL = $(TOP_DIR)/slice_clocks.tcl
export SLICE_SLOW_LIB
export SKIP_REPORT_METRICS = 1

# repair margins in ps
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN = 5

# the routed top's repair keeps more setup on the paths into the slices'
# north link pins, which read worse flat than with the slice's model
export ECO_MARGIN_SDC = $(TOP_DIR)/eco_margins.sdc

# hold buffers on paths with less than 10 ps of setup come out where hold
# has room
export ECO_UNPAD_SETUP_MARGIN = 10

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_post.tcl

# final database and GDS, with the slice's own GDS merged in; the SRAMs of
# both levels have no layout of their own
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_post.tcl
export ADDITIONAL_GDS = $(REPO_DIR)/build/mre_slice/final/mre_slice.gds
export GDS_ALLOW_EMPTY = fakeram.*|ram_1r1w_64x256

# timing models, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_LIBS) $(SLICE_TYPICAL_LIB)
