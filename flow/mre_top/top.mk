# This file extends the Makefile's mre_top_* lists, so it must be included
# after them.

mre_top_SLICE_VIEWS := $(BUILD)/mre_slice/views
mre_top_SLICE_DEF := $(BUILD)/mre_slice/placed.def
mre_top_PROVISIONAL := $(BUILD)/mre_top/slice
mre_top_DEF := $(BUILD)/mre_top/placed.def
mre_top_RESULTS := $(BUILD)/mre_top/results/asap7/mre_top/base
mre_top_REPORTS := $(BUILD)/mre_top/reports/asap7/mre_top/base

# The slice's own views stand in once its flow has written them. Until
# then synthesis and layout read provisional ones, with the outline and
# pins of the placed slice. Both lists feed the stamps, so a slice of
# another size reruns the top from synthesis on.
ifneq ($(wildcard $(mre_top_SLICE_VIEWS)/mre_slice.lef),)
mre_top_SLICE_LEF := $(mre_top_SLICE_VIEWS)/mre_slice.lef
mre_top_SLICE_LIB := $(mre_top_SLICE_VIEWS)/mre_slice_slow.lib
mre_top_PLACE_FILES += $(wildcard $(mre_top_SLICE_VIEWS)/mre_slice_fast.lib)
else
mre_top_SLICE_LEF := $(mre_top_PROVISIONAL)/mre_slice.lef
mre_top_SLICE_LIB := $(mre_top_PROVISIONAL)/mre_slice.lib
endif
mre_top_MACRO_LEFS += $(mre_top_SLICE_LEF)
mre_top_MACRO_LIBS += $(mre_top_SLICE_LIB)

# The flow's configuration looks for the slice under the checkout's build
# folder, so a build elsewhere names its own slice views and GDS.
mre_top_FLOW_ARGS = SLICE_VIEWS=$(abspath $(mre_top_SLICE_VIEWS)) \
  ADDITIONAL_GDS=$(abspath $(BUILD)/mre_slice/final/mre_slice.gds)

$(mre_top_PROVISIONAL)/mre_slice.lef $(mre_top_PROVISIONAL)/mre_slice.lib &: scripts/top_slice_abstract.py \
    flow/grid.tcl $(mre_top_SLICE_DEF)
	python3 scripts/top_slice_abstract.py --def $(mre_top_SLICE_DEF) --out $(mre_top_PROVISIONAL)

# The outline and slice origins come from scripts/top_floorplan.py through
# config.mk, so the floorplan reruns when that script changes as well.
$(BUILD)/mre_top/outline.sum: FORCE
	$(call stamp,scripts/top_floorplan.py $(mre_top_SLICE_LEF) flow/grid.tcl,)

$(mre_top_RESULTS)/2_floorplan.odb: $(BUILD)/mre_top/outline.sum

# Placement hooks rerun placement alone, and the later scripts nothing
# before their own step.
mre_top_PLACE_FILES += $(addprefix flow/mre_top/,port_buffers.tcl place_post.tcl scan_chains.tcl)
mre_top_LATER_FILES += $(addprefix flow/mre_top/,port_buffers.tcl place_post.tcl scan_chains.tcl grt_pre.tcl grt_post.tcl slice_clocks.tcl clock_stubs.tcl tree_clocks.tcl eco_margins.sdc image.tcl top.mk)
mre_top_GRT_FILES := flow/mre_top/grt_pre.tcl flow/mre_top/grt_post.tcl flow/mre_top/slice_clocks.tcl
mre_top_CTS_FILES := flow/mre_top/slice_clocks.tcl flow/mre_top/clock_stubs.tcl flow/mre_top/tree_clocks.tcl
mre_top_ECO_FILES := flow/mre_top/slice_clocks.tcl flow/mre_top/eco_margins.sdc

.PHONY: mre_top-outline mre_top-bank-row mre_top-sources mre_top-grid-check mre_top-images mre_top-image

# outline, slice origins and the wires past the bank row
mre_top-outline: $(mre_top_SLICE_LEF)
	python3 scripts/top_floorplan.py --slice-lef $< report

mre_top-bank-row: $(mre_top_SLICE_LEF)
	python3 scripts/top_bank_row_tracks.py --slice-lef $<

# bump pads as sign-off power sources, in TOML
mre_top-sources: $(mre_top_DEF)
	python3 scripts/top_power_sources.py --def $<

# every slice strap continues a top strap in each placement
mre_top-grid-check: $(mre_top_DEF)
	python3 scripts/check_grid_alignment.py --top-def $< \
	  --slice $(firstword $(wildcard $(mre_top_SLICE_DEF)) $(mre_top_SLICE_LEF))

# pictures of both placed levels, drawn by OpenROAD from their DEFs
mre_top-images: doc/images/mre_top_placed.png doc/images/mre_slice_placed.png

doc/images/mre_top_placed.png: $(mre_top_DEF) flow/mre_top/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(mre_top_MACRO_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/mre_top/image.tcl
	convert $@ -resize '800x>' -colors 32 $@

doc/images/mre_slice_placed.png: $(mre_top_SLICE_DEF) flow/mre_top/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(mre_slice_MACRO_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/mre_top/image.tcl
	convert $@ -resize '800x>' -colors 32 $@

# picture of the routed top, with the slices as their abstracts
mre_top-image: doc/images/mre_top_routed.png

doc/images/mre_top_routed.png: $(BUILD)/mre_top/final/mre_top.def flow/mre_top/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(mre_top_MACRO_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/mre_top/image.tcl
	convert $@ -resize '800x>' -colors 32 $@
