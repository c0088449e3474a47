# Rules of the slice after placement. Included by the Makefile ahead of the
# common rules, so the stock flow's folders are named here.

mre_slice_RESULTS := $(BUILD)/mre_slice/results/asap7/mre_slice/base
mre_slice_LOGS := $(BUILD)/mre_slice/logs/asap7/mre_slice/base
mre_slice_REPORTS := $(BUILD)/mre_slice/reports/asap7/mre_slice/base
mre_slice_FINAL := $(BUILD)/mre_slice/final
mre_slice_VIEWS := $(BUILD)/mre_slice/views
mre_slice_CONFIG := flow/mre_slice/config.mk
slice_scripts = $(addprefix flow/mre_slice/,$(1))

# Placement also stitches the scan chains and settles the port buffers.
# The later stages' scripts stay out of the floorplan's stamp.
mre_slice_PLACE_FILES := $(call slice_scripts,place_post.tcl scan_chains.tcl ports.tcl)
mre_slice_LATER_FILES := $(call slice_scripts,place_post.tcl scan_chains.tcl ports.tcl summary.tcl \
  cts_pre.tcl cts_post.tcl grt_pre.tcl grt_post.tcl eco.tcl final_post.tcl views.tcl abstract.tcl \
  image.tcl slice.mk)

# slack at each corner from a stage's summary
slice_slack = sed -n '/^corner check/,/^$$/p' $(mre_slice_REPORTS)/$(1)_summary.rpt

.PHONY: mre_slice-cts mre_slice-grt mre_slice-route mre_slice-final mre_slice-views mre_slice-image
mre_slice-cts: $(mre_slice_RESULTS)/4_cts.odb
mre_slice-grt: $(mre_slice_RESULTS)/5_1_grt.odb
mre_slice-route: $(mre_slice_RESULTS)/5_route.odb
mre_slice-final: $(mre_slice_FINAL)/mre_slice.def
mre_slice-views: $(mre_slice_VIEWS)/mre_slice.lef
mre_slice-image: doc/images/mre_slice_routed.png

# clock tree, then timing repair against the tree's mean arrival
$(BUILD)/mre_slice/cts.sum: $(BUILD)/mre_slice/placed.def FORCE
	$(call stamp,$(mre_slice_RESULTS)/3_place.odb $(mre_slice_CONFIG) constraints/mre_slice.sdc \
	  $(call slice_scripts,cts_pre.tcl cts_post.tcl summary.tcl parasitics.tcl),$(LAYOUT_DONT_USE) $(pnr_flow_args) $(PNR_CTS_ARGS))

$(mre_slice_RESULTS)/4_cts.odb: $(BUILD)/mre_slice/cts.sum
	$(call orfs,mre_slice) do-cts CTS_ARGS='$(PNR_CTS_ARGS)'
	@$(call slice_slack,4_cts)

# global routing, which must leave no overflow
$(BUILD)/mre_slice/grt.sum: $(mre_slice_RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(mre_slice_CONFIG) \
	  $(call slice_scripts,grt_pre.tcl grt_post.tcl summary.tcl),$(LAYOUT_DONT_USE) $(pnr_flow_args))

$(mre_slice_RESULTS)/5_1_grt.odb: $(BUILD)/mre_slice/grt.sum
	rm -f $(@:.odb=-overflow.odb)
	$(call orfs,mre_slice) do-5_1_grt
	@$(call slice_slack,5_1_grt)
	@overflow=$$($(call pnr_route_overflow,$(mre_slice_LOGS)/5_1_grt.log)); \
	  echo "global route overflow: $$overflow tracks"; \
	  test "$$overflow" = 0 || { mv $@ $(@:.odb=-overflow.odb); exit 1; }

# detailed routing
$(BUILD)/mre_slice/drt.sum: $(mre_slice_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$< $(mre_slice_CONFIG),$(LAYOUT_DONT_USE) $(pnr_flow_args))

$(mre_slice_RESULTS)/5_2_route.odb: $(BUILD)/mre_slice/drt.sum
	$(call orfs,mre_slice) do-5_2_route

# ECO on the routed database for the last timing misses, then the fillers
$(BUILD)/mre_slice/eco.sum: $(mre_slice_RESULTS)/5_2_route.odb FORCE
	$(call stamp,$< $(mre_slice_CONFIG) constraints/mre_slice.sdc \
	  $(call slice_scripts,eco.tcl summary.tcl),$(LAYOUT_DONT_USE) $(pnr_flow_args) $(PNR_ECO_HOLD_ARGS))

$(mre_slice_RESULTS)/5_route.odb: $(BUILD)/mre_slice/eco.sum
	rm -f $(mre_slice_RESULTS)/5_3_fillcell.odb $(mre_slice_REPORTS)/5_2_eco_summary.rpt
	$(call orfs,mre_slice) run RUN_SCRIPT=$(abspath flow/mre_slice/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_HOLD_ARGS='$(PNR_ECO_HOLD_ARGS)'
	$(call orfs,mre_slice) do-5_route do-5_route.sdc
	@for stage in 5_2_route 5_2_eco; do \
	  test ! -f $(mre_slice_REPORTS)/$${stage}_summary.rpt || { echo $$stage; $(call slice_slack,$${stage}); }; \
	done

# final database with its DEF, netlist and GDS
$(BUILD)/mre_slice/final.sum: $(mre_slice_RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(mre_slice_CONFIG) \
	  $(call slice_scripts,final_post.tcl summary.tcl),$(LAYOUT_DONT_USE) $(pnr_flow_args))

# The GDS merge streams the DEF in the results folder, because the .lyt
# names the LEF files relative to it. A DEF streamed from another folder
# loses its vias with no more than a warning.
$(mre_slice_FINAL)/mre_slice.def: $(BUILD)/mre_slice/final.sum
	$(call orfs,mre_slice) do-finish
	$(call orfs,mre_slice) do-gds
	@$(call slice_slack,6_final)
	@mkdir -p $(@D)
	cp $(mre_slice_RESULTS)/6_final.odb $(@D)/mre_slice.odb
	cp $(mre_slice_RESULTS)/6_final.gds $(@D)/mre_slice.gds
	cp $(mre_slice_RESULTS)/6_final.v $(@D)/mre_slice.v
	cp $(mre_slice_RESULTS)/6_final.sdc $(@D)/mre_slice.sdc
	cp $(mre_slice_RESULTS)/6_final.spef $(@D)/mre_slice.spef
	cp $(mre_slice_RESULTS)/scan_chains.tsv $(@D)/scan_chains.tsv
	cp $(mre_slice_RESULTS)/6_final.def $@

# LEF abstract and one timing model for each corner, each model written in
# a session with its corner alone loaded
$(BUILD)/mre_slice/views.sum: $(mre_slice_FINAL)/mre_slice.def FORCE
	$(call stamp,$(mre_slice_RESULTS)/6_final.odb $(mre_slice_RESULTS)/6_final.spef constraints/mre_slice.sdc \
	  $(call slice_scripts,views.tcl abstract.tcl),$(pnr_flow_args))

$(mre_slice_VIEWS)/mre_slice.lef: $(BUILD)/mre_slice/views.sum
	rm -f $@
	@mkdir -p $(@D)
	$(call orfs,mre_slice) run RUN_SCRIPT=$(abspath flow/mre_slice/views.tcl) RUN_LOG_NAME_STEM=7_views_slow \
	  CORNERS=slow SLICE_VIEWS=$(abspath $(@D))
	$(call orfs,mre_slice) run RUN_SCRIPT=$(abspath flow/mre_slice/views.tcl) RUN_LOG_NAME_STEM=7_views_typical \
	  CORNERS=typical SLICE_VIEWS=$(abspath $(@D))
	$(call orfs,mre_slice) run RUN_SCRIPT=$(abspath flow/mre_slice/views.tcl) RUN_LOG_NAME_STEM=7_views_fast \
	  CORNERS=fast SLICE_VIEWS=$(abspath $(@D))
	$(call orfs,mre_slice) run RUN_SCRIPT=$(abspath flow/mre_slice/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract \
	  SLICE_VIEWS=$(abspath $(@D))

# picture of the routed slice
doc/images/mre_slice_routed.png: $(mre_slice_FINAL)/mre_slice.def flow/mre_slice/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(mre_slice_MACRO_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/mre_slice/image.tcl
