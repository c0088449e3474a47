# Stages of a level after placement: clock tree, global and detailed
# routing, ECO, final database with GDS, and the hand-off views. Included by
# the Makefile after the common rules; $(1) is the level.

layout_scripts = $(addprefix flow/common/,$(1))
stage_slack = sed -n '/^corner check/,/^$$/p' $(call reports,$(1))/$(2)_summary.rpt

define layout_rules
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-views
$(1)-cts: $(call results,$(1))/4_cts.odb
$(1)-grt: $(call results,$(1))/5_1_grt.odb
$(1)-route: $(call results,$(1))/5_route.odb
$(1)-final: $(BUILD)/$(1)/final/$(1).def
$(1)-views: $(BUILD)/$(1)/views/$(1).lef

# clock tree, then timing repair against the tree's mean arrival
$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/placed.def FORCE
	$$(call stamp,$(call results,$(1))/3_place.odb flow/$(1)/config.mk constraints/$(1).sdc \
	  $$(call layout_scripts,cts_pre.tcl cts_post.tcl clock_cells.tcl summary.tcl parasitics.tcl) \
	  $$($(1)_CTS_FILES),$$(LAYOUT_DONT_USE) $$(pnr_flow_args) $$(PNR_CTS_ARGS))

$(call results,$(1))/4_cts.odb: $(BUILD)/$(1)/cts.sum
	$$(call orfs,$(1)) do-cts CTS_ARGS='$$(PNR_CTS_ARGS)'
	@$$(call stage_slack,$(1),4_cts)

# global routing, which must leave no overflow
$(BUILD)/$(1)/grt.sum: $(call results,$(1))/4_cts.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk $$(call layout_scripts,grt_post.tcl summary.tcl) \
	  $$($(1)_GRT_FILES),$$(LAYOUT_DONT_USE) $$(pnr_flow_args))

$(call results,$(1))/5_1_grt.odb: $(BUILD)/$(1)/grt.sum
	rm -f $$(@:.odb=-overflow.odb)
	$$(call orfs,$(1)) do-5_1_grt
	@$$(call stage_slack,$(1),5_1_grt)
	@overflow=$$$$($$(call pnr_route_overflow,$(call logs,$(1))/5_1_grt.log)); \
	  echo "global route overflow: $$$$overflow tracks"; \
	  test "$$$$overflow" = 0 || { mv $$@ $$(@:.odb=-overflow.odb); exit 1; }

# detailed routing
$(BUILD)/$(1)/drt.sum: $(call results,$(1))/5_1_grt.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk,$$(LAYOUT_DONT_USE) $$(pnr_flow_args))

$(call results,$(1))/5_2_route.odb: $(BUILD)/$(1)/drt.sum
	$$(call orfs,$(1)) do-5_2_route

# ECO on the routed database for the last timing misses, then the fillers
$(BUILD)/$(1)/eco.sum: $(call results,$(1))/5_2_route.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk constraints/$(1).sdc \
	  $$(call layout_scripts,eco.tcl summary.tcl),$$(LAYOUT_DONT_USE) $$(pnr_flow_args) $$(PNR_ECO_HOLD_ARGS))

$(call results,$(1))/5_route.odb: $(BUILD)/$(1)/eco.sum
	rm -f $(call results,$(1))/5_3_fillcell.odb $(call reports,$(1))/5_2_eco_summary.rpt $(call reports,$(1))/5_2_eco_drc.rpt
	$$(call orfs,$(1)) run RUN_SCRIPT=$$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_HOLD_ARGS='$$(PNR_ECO_HOLD_ARGS)'
	$$(call orfs,$(1)) do-5_route do-5_route.sdc
	@for stage in 5_2_route 5_2_eco; do \
	  test ! -f $(call reports,$(1))/$$$${stage}_summary.rpt || { echo $$$$stage; $$(call stage_slack,$(1),$$$${stage}); }; \
	done

# final database with its DEF, netlist and GDS
$(BUILD)/$(1)/final.sum: $(call results,$(1))/5_route.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk $$(call layout_scripts,final_post.tcl summary.tcl),$$(LAYOUT_DONT_USE) $$(pnr_flow_args))

# The GDS merge streams the DEF in the results folder, because the .lyt
# names the LEF files relative to it. A DEF streamed from another folder
# loses its vias with no more than a warning.
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final.sum
	$$(call orfs,$(1)) do-finish
	$$(call orfs,$(1)) do-gds
	@$$(call stage_slack,$(1),6_final)
	@mkdir -p $$(@D)
	cp $(call results,$(1))/6_final.odb $$(@D)/$(1).odb
	cp $(call results,$(1))/6_final.gds $$(@D)/$(1).gds
	cp $(call results,$(1))/6_final.v $$(@D)/$(1).v
	cp $(call results,$(1))/6_final.sdc $$(@D)/$(1).sdc
	cp $(call results,$(1))/6_final.spef $$(@D)/$(1).spef
	cp $(call results,$(1))/scan_chains.tsv $$(@D)/scan_chains.tsv
	cp $(call results,$(1))/6_final.def $$@

# LEF abstract and one timing model for each corner, each model written in
# a session with its corner alone loaded
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final/$(1).def FORCE
	$$(call stamp,$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef constraints/$(1).sdc \
	  $$(call layout_scripts,views.tcl abstract.tcl),$$(pnr_flow_args))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.sum
	rm -f $$@
	@mkdir -p $$(@D)
	$$(foreach corner,slow typical fast,$$(call orfs,$(1)) run RUN_SCRIPT=$$(abspath flow/common/views.tcl) \
	  RUN_LOG_NAME_STEM=7_views_$$(corner) CORNERS=$$(corner) LEVEL_VIEWS=$$(abspath $$(@D)) &&) true
	$$(call orfs,$(1)) run RUN_SCRIPT=$$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract \
	  LEVEL_VIEWS=$$(abspath $$(@D))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))
