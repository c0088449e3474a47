# This file extends the Makefile's mre_top_* lists, so it must be included
# after them.

mre_top_SLICE_VIEWS := $(BUILD)/mre_slice/views
mre_top_PROVISIONAL := $(BUILD)/mre_top/slice
mre_top_DEF := $(BUILD)/mre_top/placed.def

# The slice's own views stand in once its flow has written them. Until
# then synthesis and layout read provisional ones of the same pins.
ifeq ($(wildcard $(mre_top_SLICE_VIEWS)/mre_slice.lef),)
mre_top_MACRO_LIBS += $(mre_top_PROVISIONAL)/mre_slice.lib
mre_top_MACRO_LEFS += $(mre_top_PROVISIONAL)/mre_slice.lef
$(BUILD)/mre_top/synth.sum $(BUILD)/mre_top/floorplan.sum: $(mre_top_PROVISIONAL)/mre_slice.lef
endif

$(mre_top_PROVISIONAL)/mre_slice.lef $(mre_top_PROVISIONAL)/mre_slice.lib &: scripts/top_slice_abstract.py flow/grid.tcl
	python3 scripts/top_slice_abstract.py --out $(mre_top_PROVISIONAL)

mre_top_SLICE_LEF = $(firstword $(wildcard $(mre_top_SLICE_VIEWS)/mre_slice.lef) $(mre_top_PROVISIONAL)/mre_slice.lef)

.PHONY: mre_top-outline mre_top-bank-row mre_top-route mre_top-sources mre_top-grid-check

# outline, slice origins and the wires past the bank row
mre_top-outline: $(mre_top_SLICE_LEF)
	python3 scripts/top_floorplan.py --slice-lef $< report

mre_top-bank-row: $(mre_top_SLICE_LEF)
	python3 scripts/top_bank_row_tracks.py --slice-lef $<

# global routing of the placed top, with its overflow at the bank row
mre_top-route: $(mre_top_DEF)
	$(call orfs,mre_top) run RUN_SCRIPT=$(abspath flow/mre_top/global_route.tcl) \
	  RUN_LOG_NAME_STEM=3_global_route

# bump pads as sign-off power sources, in TOML
mre_top-sources: $(mre_top_DEF)
	python3 scripts/top_power_sources.py --def $<

# every slice strap continues a top strap in each placement
mre_top-grid-check: $(mre_top_DEF)
	python3 scripts/check_grid_alignment.py --top-def $< \
	  --slice $(firstword $(wildcard $(BUILD)/mre_slice/placed.def) $(mre_top_SLICE_LEF))
