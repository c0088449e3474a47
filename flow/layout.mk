# Stages of a level after placement: clock tree, global and detailed
# routing, ECO, final database with GDS, and the hand-off views. Included by
# the Makefile after the common rules; $(1) is the level.

layout_scripts = $(addprefix flow/common/,$(1))
stage_slack = sed -n '/^corner check/,/^$$/p' $(call reports,$(1))/$(2)_summary.rpt

# a level's hand-off folder and the files in it
handoff = $(BUILD)/$(1)/handoff
handoff_corners := slow typical fast
handoff_modes := func shift
handoff_copies = $(1).odb $(1).def $(1).gds $(1).v $(1).lef $(1)_scan_chains.tsv \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib $(1)_$(corner).spef)
handoff_files = $(call handoff_copies,$(1)) $(foreach mode,$(handoff_modes),$(1).$(mode).sdc)

# commit of the checkout, and whether it holds changes
checkout_state = $(shell git rev-parse HEAD) $(if $(shell git status --porcelain),modified,clean)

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
	  $$(call layout_scripts,eco.tcl summary.tcl) $$($(1)_ECO_FILES),$$(LAYOUT_DONT_USE) $$(pnr_flow_args) $$(PNR_ECO_HOLD_ARGS))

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
	  flow/grid.tcl $$(call layout_scripts,views.tcl abstract.tcl),$$(pnr_flow_args))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.sum
	rm -f $$@
	@mkdir -p $$(@D)
	$$(foreach corner,slow typical fast,$$(call orfs,$(1)) run RUN_SCRIPT=$$(abspath flow/common/views.tcl) \
	  RUN_LOG_NAME_STEM=7_views_$$(corner) CORNERS=$$(corner) LEVEL_VIEWS=$$(abspath $$(@D)) &&) true
	$$(call orfs,$(1)) run RUN_SCRIPT=$$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract \
	  LEVEL_VIEWS=$$(abspath $$(@D))
endef

# The hand-off folder, with every view of the level. The top's file lists
# are read before any rule runs, so the hardened blocks' views are made by
# a make of their own first.
define handoff_rules
.PHONY: $(1)-handoff
$(1)-handoff:
	$$(foreach block,$$($(1)_BLACKBOXES),$$(MAKE) $$(block)-views &&) \
	  $$(MAKE) $(call handoff,$(1))/manifest.json

# Database, GDS, netlist, abstract and models as the final and views stages
# wrote them. The kit's extraction rules hold one corner, and the flow times
# every corner on that one extraction, so each corner's SPEF is a copy of it.
$(BUILD)/$(1)/handoff.sum: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/views/$(1).lef FORCE
	$$(call stamp,$(addprefix $(BUILD)/$(1)/final/,$(1).odb $(1).def $(1).gds $(1).v $(1).spef scan_chains.tsv) \
	  $(addprefix $(BUILD)/$(1)/views/,$(1).lef $(foreach corner,$(handoff_corners),$(1)_$(corner).lib)),)

$(addprefix $(call handoff,$(1))/,$(call handoff_copies,$(1))) &: $(BUILD)/$(1)/handoff.sum
	@mkdir -p $(call handoff,$(1))
	$$(foreach name,$(1).odb $(1).def $(1).gds $(1).v,cp $(BUILD)/$(1)/final/$$(name) $(call handoff,$(1))/$$(name) &&) true
	cp $(BUILD)/$(1)/final/scan_chains.tsv $(call handoff,$(1))/$(1)_scan_chains.tsv
	cp $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(handoff_corners),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
	  $(call handoff,$(1))
	$$(foreach corner,$(handoff_corners),cp $(BUILD)/$(1)/final/$(1).spef $(call handoff,$(1))/$(1)_$$(corner).spef &&) true

# each mode's constraints, written by the timer after it has read them on
# the final database, so the file stands alone
$(BUILD)/$(1)/handoff_sdc.sum: $(BUILD)/$(1)/final/$(1).def FORCE
	$$(call stamp,$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef constraints/$(1).sdc \
	  $(foreach mode,$(handoff_modes),constraints/$(1).$(mode).sdc) /opt/signoff/sdc.tcl $$($(1)_MACRO_LIBS) \
	  $$(call layout_scripts,mode_sdc.tcl),$$(pnr_flow_args))

$(foreach mode,$(handoff_modes),$(call handoff,$(1))/$(1).$(mode).sdc) &: $(BUILD)/$(1)/handoff_sdc.sum
	@mkdir -p $(call handoff,$(1))
	$$(foreach mode,$(handoff_modes),$$(call orfs,$(1)) run RUN_SCRIPT=$$(abspath flow/common/mode_sdc.tcl) \
	  RUN_LOG_NAME_STEM=7_sdc_$$(mode) MODE_SDC=$$(abspath constraints/$(1).$$(mode).sdc) \
	  MODE_SDC_OUT=$$(abspath $(call handoff,$(1))/$(1).$$(mode).sdc) &&) true

# manifest, rewritten when a file of the folder, the script or the
# checkout's commit or state changes
$(BUILD)/$(1)/manifest.sum: $(addprefix $(call handoff,$(1))/,$(call handoff_files,$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) scripts/view_manifest.py,$$(checkout_state))

$(call handoff,$(1))/manifest.json: $(BUILD)/$(1)/manifest.sum
	python3 scripts/view_manifest.py --level $(1) --out $$@ $(addprefix $(call handoff,$(1))/,$(call handoff_files,$(1)))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_rules,$(level))))
