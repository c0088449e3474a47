include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
LEVELS := mre_slice mre_top

.PHONY: all synth floorplan place check check-test early versions clean FORCE
all: place

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
VIEWS := views

# Synthesis keeps the platform's bar on the weak cells and also bars the
# flip-flop without a scan twin (DFFHQx4), the negative-edge flops and the
# delay cells, which only hold repair uses. Clock gates and scan flops come
# from the RTL and the scan swap.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* SDFL*

# Layout names each weak family apart from the HB delay cells, which hold
# repair needs at the SRAM inputs. It leaves scan flops and clock gates
# free for sizing.
LAYOUT_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFL* SDFL*

# levels, with the RTL files that the design descriptions list
design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)

mre_slice_RTL := $(call design_files,mre_slice)
mre_slice_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(VIEWS)/ram_1r1w_64x256.lib
mre_slice_MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x128.lef $(VIEWS)/ram_1r1w_64x256.lef
mre_slice_BLACKBOXES :=

mre_top_RTL := $(call design_files,mre_top)
mre_top_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib
mre_top_MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeram7_64x256.lef
mre_top_BLACKBOXES := mre_slice

# a level's own rules beyond the common ones
include $(filter-out %/config.mk,$(wildcard flow/*/*.mk))

# A stamp holds the checksums of a stage's inputs and its settings. It is
# rewritten only when they change, so a stage reruns only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# the stock flow, on one level's configuration and build folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)) \
  FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(pnr_flow_args) $($(1)_FLOW_ARGS)

check_floorplan = openroad -python -exit scripts/check_floorplan.py -- --level $(1) --def $(2) \
  --config flow/$(1)/config.mk --lef $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
logs = $(BUILD)/$(1)/logs/asap7/$(1)/base

# a level is placed once it has a flow configuration, else judged on its netlist
placed = $(if $(wildcard flow/$(1)/config.mk),$(BUILD)/$(1)/placed.def,$(BUILD)/$(1)/synth/$(1).v)

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-early
synth: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(call results,$(1))/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/placed.def

# synthesis
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS) constraints/$(1).sdc \
	  tools/synth.tcl tools/tools.mk,$$(SYNTH_THREADS) $$(SYNTH_DONT_USE) \
	  $$($(1)_BLACKBOXES) $$(SLOW_CELL_LIBS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $$(@D)
	@echo "synthesis of $(1), log in $$(@D)/synth.log"
	@SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_LIBS='$$(SLOW_CELL_LIBS) $$($(1)_MACRO_LIBS)' \
	SYNTH_TECH_LEF=$$(TECH_LEF) \
	SYNTH_LEFS='$$(CELL_LEFS) $$($(1)_MACRO_LEFS)' \
	SYNTH_DONT_USE='$$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' \
	SYNTH_RTL='$$($(1)_RTL)' \
	SYNTH_SDC=constraints/$(1).sdc \
	$$(call synth_run,$(1),$$(@D)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@$$(call synth_summary,$$(@D)/synth.log)

# floorplan: the netlist into the stock flow, outline, pins, scan swap,
# macros, taps and grid
$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$$< $$(filter-out %/report_timing.tcl $$($(1)_LATER_FILES),$$(wildcard flow/$(1)/*)) flow/grid.tcl \
	  constraints/$(1).sdc $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS),$$(LAYOUT_DONT_USE) $$(pnr_flow_args))

$(call results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call orfs,$(1)) do-yosys do-1_synth do-floorplan

# placement, then a DEF for the checks and a timing report
$(BUILD)/$(1)/place.sum: $(call results,$(1))/2_floorplan.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk flow/$(1)/report_timing.tcl $$($(1)_PLACE_FILES),$$(LAYOUT_DONT_USE) $$(pnr_flow_args))

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/place.sum
	rm -f $(call results,$(1))/3_place.odb.def
	$$(call orfs,$(1)) do-place
	$$(call orfs,$(1)) 3_place.odb.def
	$$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/$(1)/report_timing.tcl) RUN_LOG_NAME_STEM=3_report_timing
	cp $(call results,$(1))/3_place.odb.def $$@

# floorplan and scan rules on the placed design
$(1)-check: $(BUILD)/$(1)/placed.def
	$$(call check_floorplan,$(1),$$<) > $(BUILD)/$(1)/check_floorplan.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL)' $(BUILD)/$(1)/check_floorplan.log; exit $$$$status

# sign-off's early checks
$(1)-early: $(call placed,$(1))
	signoff run signoff/$(1).toml --early $$< -j $$(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(1).early
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# stages after placement
LAYOUT_LEVELS := mre_slice mre_top
include flow/layout.mk
include flow/equiv.mk
include flow/checks.mk
include eco/eco.mk

floorplan: $(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/config.mk),$(level)-floorplan))
place: $(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/config.mk),$(level)-place))
check: $(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/config.mk),$(level)-check))
early: $(foreach level,$(LEVELS),$(if $(wildcard signoff/$(level).toml),$(level)-early))

# The check must also fail on a damaged layout.
check-test:
	@mkdir -p $(BUILD)
	$(call check_floorplan,mre_slice,tests/cases/check_floorplan_bad.def) > $(BUILD)/check_floorplan_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q '^FAIL  mre_slice' $(BUILD)/check_floorplan_bad.log
	@grep '^FAIL  mre_slice' $(BUILD)/check_floorplan_bad.log

versions:
	@$(tool_versions)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

# checks that every landing runs
SIGNOFF_THREADS := 8
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-tests ci-function ci-flow ci-checks ci-early slvt-share placed-timing routed equiv
# Each part is a make of its own, so that the parts after the slice's flow
# find its views when the top's file lists are read.
# The function checks read only the RTL, so they run beside the flow.
ci:
	$(MAKE) ci-tests
	@mkdir -p $(BUILD)
	{ $(MAKE) ci-function > $(BUILD)/ci-function.log 2>&1; echo $$? > $(BUILD)/ci-function.status; } & \
	  $(MAKE) ci-flow; flow=$$?; wait; cat $(BUILD)/ci-function.log; \
	  test $$flow -eq 0 && test "$$(cat $(BUILD)/ci-function.status)" = 0
	$(MAKE) ci-checks
	$(MAKE) ci-early

ci-tests:
	python3 -m pytest -q tests
	$(reset_sim)
	$(reset_sim) --selftest

ci-function:
	signoff run signoff/mre_slice.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/mre_slice.function
	signoff run signoff/mre_top.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/mre_top.function
	signoff run signoff/mre_top_eco1.toml --only lock,design -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/mre_top_eco1.function
	$(MAKE) mutant-proofs

# Some surviving mutants change no port of the design in any run that the
# interface allows, which a proof of each shows. The control task of each
# proof drops an assumption, or the slice around the claim, and must fail.
.PHONY: mutant-proofs
mutant-proofs:
	cd tests/cases/mutant_proofs/vni_hit && sby -f --prefix $(abspath $(BUILD))/mutant_proofs/vni_hit vni_hit.sby
	cd tests/cases/mutant_proofs/context_meta && sby -f --prefix $(abspath $(BUILD))/mutant_proofs/meta meta.sby
	cd tests/cases/mutant_proofs/walk_count && sby -f --prefix $(abspath $(BUILD))/mutant_proofs/walk_count walk_count.sby
	cd tests/cases/mutant_proofs/flood_done && sby -f --prefix $(abspath $(BUILD))/mutant_proofs/flood_done flood_done.sby
	cd tests/cases/mutant_proofs/context_order && sby -f --prefix $(abspath $(BUILD))/mutant_proofs/order order.sby
	cd tests/cases/mutant_proofs/node_slot && sby -f --prefix $(abspath $(BUILD))/mutant_proofs/node_slot node_slot.sby
	cd tests/cases/mutant_proofs/header_write && sby -f --prefix $(abspath $(BUILD))/mutant_proofs/header_write header_write.sby

# Both levels to their routed, final databases; the top is made by a second
# make, which then finds the slice's views.
ci-flow:
	$(MAKE) mre_slice-views
	$(MAKE) mre_top-final
	$(MAKE) mre_top_eco1-final

ci-checks: check check-test mre_top-grid-check slvt-share placed-timing routed scan-shift equiv equiv-selftest \
  utilization mre_top_eco1-straps mre_top_eco1-straps-base mre_top_eco1-netlist mre_top_eco1-routed

ci-early: early

slvt-share: $(BUILD)/mre_slice/final/mre_slice.def $(BUILD)/mre_top/final/mre_top.def
	python3 scripts/slvt_share.py $(BUILD)/mre_top/final/mre_top.v $(BUILD)/mre_slice/final/mre_slice.v

placed-timing: $(BUILD)/mre_slice/placed.def $(BUILD)/mre_top/placed.def
	python3 scripts/check_placed_timing.py --level mre_slice --report $(call reports,mre_slice)/3_timing.rpt
	python3 scripts/check_placed_timing.py --level mre_top --report $(call reports,mre_top)/3_timing.rpt

equiv: $(foreach level,$(LAYOUT_LEVELS),$(level)-equiv)

# final slack and router DRC of each routed level, against the pending list;
# the ECO's route is the last one where the ECO ran
routed: $(foreach level,$(LAYOUT_LEVELS),$(level)-routed)

define routed_rule
.PHONY: $(1)-routed
$(1)-routed: $(BUILD)/$(1)/final/$(1).def
	python3 scripts/check_routed.py --level $(1) --summary $(call reports,$(1))/6_final_summary.rpt \
	  --drc $$(if $$(wildcard $(call reports,$(1))/5_2_eco_summary.rpt),$(call reports,$(1))/5_2_eco_drc.rpt,$(call reports,$(1))/5_route_drc.rpt)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call routed_rule,$(level))))

# every chain of a routed level shifts its pattern, and a broken copy fails
.PHONY: scan-shift mre_slice-scan-shift mre_top-scan-shift
scan-shift: mre_slice-scan-shift mre_top-scan-shift

mre_slice-scan-shift: $(BUILD)/mre_slice/final/mre_slice.def
	$(scan_shift) mre_slice
	$(scan_shift) --selftest mre_slice

mre_top-scan-shift: $(BUILD)/mre_top/final/mre_top.def $(BUILD)/mre_slice/final/mre_slice.def
	$(scan_shift) mre_top
	$(scan_shift) --selftest mre_top

# The whole sign-off: both levels rebuilt to GDS and views as released,
# the top's M9 ECO applied, the sign-off command on the slice and on the
# ECO's top, one at a time, and the project's own target scripts on both
# tops. The released top's own sign-off is not run, since the ECO's top
# replaces it and its frozen check compares the two. It takes hours and
# runs outside CI.
.PHONY: signoff targets
signoff:
	$(MAKE) mre_slice-views
	$(MAKE) mre_top-views mre_top_eco1-views mre_top-image mre_top_eco1-image mre_slice-image
	signoff run signoff/mre_slice.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/mre_slice
	signoff run signoff/mre_top_eco1.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/mre_top_eco1
	$(MAKE) targets
	$(MAKE) mre_top_eco1-targets

targets: check routed scan-shift slvt-share mre_top-grid-check equiv utilization flat-timing slice-clock-offset ir-maps \
  mutant-proofs
	$(reset_sim)
