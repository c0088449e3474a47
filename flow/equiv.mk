# This file reads the levels' lists and LAYOUT_LEVELS, so it must be
# included after flow/layout.mk.

design_clocks = $(shell python3 -c 'import json, sys; print(*(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

# physical-only cells, should the final netlist hold any
EQUIV_PHYSICAL_CELLS := TAPCELL_ASAP7_* FILLER*_ASAP7_* DECAP*_ASAP7_*

equiv_env = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_MEMORY_GB=$(EQUIV_MEMORY_GB) \
  EQUIV_LIBS='$(SLOW_CELL_LIBS) $($(1)_MACRO_LIBS)' EQUIV_RTL='$($(1)_RTL)' \
  EQUIV_BLACKBOXES='$($(1)_BLACKBOXES)' EQUIV_CLOCKS='$(call design_clocks,$(1))' \
  EQUIV_PHYSICAL_CELLS='$(EQUIV_PHYSICAL_CELLS)'

# final netlist against the RTL, with the synthesis stages as hints
define equiv_rules
.PHONY: $(1)-equiv
$(1)-equiv: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/synth/$(1).v
	$$(call equiv_env,$(1)) $$(equiv_check) $(1) $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/synth/stages \
	  $(BUILD)/equiv/$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call equiv_rules,$(level))))

# a copy of the slice with one gate changed must fail
.PHONY: equiv-selftest
equiv-selftest: $(BUILD)/mre_slice/final/mre_slice.def $(BUILD)/mre_slice/synth/mre_slice.v
	$(call equiv_env,mre_slice) $(equiv_check) --selftest mre_slice $(BUILD)/mre_slice/final/mre_slice.v \
	  $(BUILD)/mre_slice/synth/stages $(BUILD)/equiv/mre_slice-selftest
