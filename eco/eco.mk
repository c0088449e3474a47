# Metal-only ECO of the released top: the M9 straps that the grid generator
# dropped, restored on a copy of the top's final database. The top's own
# stages stay as released, so the base database rebuilds unchanged, and the
# ECO's database, reports and views go to a variant of their own.

eco1_base = $(call results,mre_top)
eco1_results = $(BUILD)/mre_top/results/asap7/mre_top/eco1
eco1_reports = $(BUILD)/mre_top/reports/asap7/mre_top/eco1
eco1 = $(BUILD)/mre_top_eco1
eco1_final = $(eco1)/final/mre_top
eco1_orfs = $(call orfs,mre_top) FLOW_VARIANT=eco1

.PHONY: mre_top_eco1-final mre_top_eco1-views mre_top_eco1-handoff mre_top_eco1-image mre_top_eco1-targets \
  mre_top_eco1-straps mre_top_eco1-straps-base mre_top_eco1-routed mre_top_eco1-grid-check mre_top_eco1-netlist \
  mre_top_eco1-equiv mre_top_eco1-scan-shift mre_top_eco1-flat-timing mre_top_eco1-ir
mre_top_eco1-final: $(eco1_final).def
mre_top_eco1-views: $(eco1)/views/mre_top.lef

# the ECO on the released database
$(eco1)/eco.sum: $(BUILD)/mre_top/final/mre_top.def FORCE
	$(call stamp,$(eco1_base)/6_final.odb $(eco1_base)/6_final.sdc eco/mre_top_eco1.tcl,$(pnr_flow_args))

$(eco1_results)/6_1_fill.odb: $(eco1)/eco.sum
	@mkdir -p $(eco1_results)
	rm -f $@ $(eco1_results)/6_final.*
	cp $(eco1_base)/6_final.sdc $(eco1_results)/6_1_fill.sdc
	cp $(eco1_base)/6_final.sdc $(eco1_results)/6_final.sdc
	cp $(eco1_base)/scan_chains.tsv $(eco1_results)/scan_chains.tsv
	$(eco1_orfs) run RUN_SCRIPT=$(abspath eco/mre_top_eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco_straps \
	  ECO_START_DB=$(abspath $(eco1_base)/6_final.odb)
	test -f $@

# final report, extraction and GDS of the ECO's database, as the top's own
# final stage makes them
$(eco1_final).def: $(eco1_results)/6_1_fill.odb
	$(eco1_orfs) do-6_report
	$(eco1_orfs) do-gds
	@sed -n '/^corner check/,/^$$/p' $(eco1_reports)/6_final_summary.rpt
	@mkdir -p $(@D)
	$(foreach suffix,odb gds v sdc spef def,cp $(eco1_results)/6_final.$(suffix) $(eco1_final).$(suffix) &&) true
	cp $(eco1_results)/scan_chains.tsv $(@D)/scan_chains.tsv

# LEF abstract and timing models, one corner a session
$(eco1)/views.sum: $(eco1_final).def FORCE
	$(call stamp,$(eco1_results)/6_final.odb $(eco1_results)/6_final.spef constraints/mre_top.sdc \
	  flow/grid.tcl $(call layout_scripts,views.tcl abstract.tcl),$(pnr_flow_args))

$(eco1)/views/mre_top.lef: $(eco1)/views.sum
	rm -f $@
	@mkdir -p $(@D)
	$(foreach corner,slow typical fast,$(eco1_orfs) run RUN_SCRIPT=$(abspath flow/common/views.tcl) \
	  RUN_LOG_NAME_STEM=7_views_$(corner) CORNERS=$(corner) LEVEL_VIEWS=$(abspath $(@D)) &&) true
	$(eco1_orfs) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract \
	  LEVEL_VIEWS=$(abspath $(@D))

# hand-off folder of the ECO's top, with the same files as the top's own
eco1_handoff = $(eco1)/handoff

mre_top_eco1-handoff:
	$(MAKE) mre_slice-views
	$(MAKE) $(eco1_handoff)/manifest.json

$(eco1)/handoff.sum: $(eco1_final).def $(eco1)/views/mre_top.lef FORCE
	$(call stamp,$(addprefix $(eco1_final).,odb def gds v spef) $(eco1)/final/scan_chains.tsv \
	  $(eco1)/views/mre_top.lef $(foreach corner,$(handoff_corners),$(eco1)/views/mre_top_$(corner).lib),)

$(addprefix $(eco1_handoff)/,$(call handoff_copies,mre_top)) &: $(eco1)/handoff.sum
	@mkdir -p $(eco1_handoff)
	$(foreach suffix,odb def gds v,cp $(eco1_final).$(suffix) $(eco1_handoff)/mre_top.$(suffix) &&) true
	cp $(eco1)/final/scan_chains.tsv $(eco1_handoff)/mre_top_scan_chains.tsv
	cp $(eco1)/views/mre_top.lef $(foreach corner,$(handoff_corners),$(eco1)/views/mre_top_$(corner).lib) $(eco1_handoff)
	$(foreach corner,$(handoff_corners),cp $(eco1_final).spef $(eco1_handoff)/mre_top_$(corner).spef &&) true

$(eco1)/handoff_sdc.sum: $(eco1_final).def FORCE
	$(call stamp,$(eco1_results)/6_final.odb $(eco1_results)/6_final.spef constraints/mre_top.sdc \
	  $(foreach mode,$(handoff_modes),constraints/mre_top.$(mode).sdc) /opt/signoff/sdc.tcl $(mre_top_MACRO_LIBS) \
	  $(call layout_scripts,mode_sdc.tcl),$(pnr_flow_args))

$(foreach mode,$(handoff_modes),$(eco1_handoff)/mre_top.$(mode).sdc) &: $(eco1)/handoff_sdc.sum
	@mkdir -p $(eco1_handoff)
	$(foreach mode,$(handoff_modes),$(eco1_orfs) run RUN_SCRIPT=$(abspath flow/common/mode_sdc.tcl) \
	  RUN_LOG_NAME_STEM=7_sdc_$(mode) MODE_SDC=$(abspath constraints/mre_top.$(mode).sdc) \
	  MODE_SDC_OUT=$(abspath $(eco1_handoff)/mre_top.$(mode).sdc) &&) true

$(eco1)/manifest.sum: $(addprefix $(eco1_handoff)/,$(call handoff_files,mre_top)) FORCE
	$(call stamp,$(filter-out FORCE,$^) scripts/view_manifest.py,$(checkout_state))

$(eco1_handoff)/manifest.json: $(eco1)/manifest.sum
	python3 scripts/view_manifest.py --level mre_top --out $@ $(addprefix $(eco1_handoff)/,$(call handoff_files,mre_top))

# pictures of the ECO's routed top, and of M9 before and after the ECO
mre_top_eco1-image: doc/images/mre_top_eco1_routed.png doc/images/mre_top_m9.png doc/images/mre_top_eco1_m9.png

doc/images/mre_top_m9.png: $(BUILD)/mre_top/final/mre_top.def eco/image_m9.tcl
doc/images/mre_top_eco1_m9.png: $(eco1_final).def eco/image_m9.tcl
doc/images/mre_top_m9.png doc/images/mre_top_eco1_m9.png:
	@mkdir -p $(@D)
	IMAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(mre_top_MACRO_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/image_m9.tcl
	convert $@ -resize '800x>' -colors 16 $@

doc/images/mre_top_eco1_routed.png: $(eco1_final).def flow/mre_top/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(mre_top_MACRO_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/mre_top/image.tcl
	convert $@ -resize '800x>' -colors 32 $@

# Three M9 straps of each net beside every bump column, each reached by a
# pad of its own net. The released top, which lacks them, must fail.
mre_top_eco1-straps: $(eco1_final).def
	python3 scripts/check_top_straps.py --def $<

mre_top_eco1-straps-base: $(BUILD)/mre_top/final/mre_top.def
	@mkdir -p $(eco1)
	python3 scripts/check_top_straps.py --def $< > $(eco1)/straps_base.log; status=$$?; \
	  tail -1 $(eco1)/straps_base.log; grep -c -E '^(missing|unreached)' $(eco1)/straps_base.log; \
	  test $$status -eq 1 && echo "PASS: the released top fails the strap check"

# the top's own checks, on the ECO's database
mre_top_eco1-routed: $(eco1_final).def
	python3 scripts/check_routed.py --level mre_top --summary $(eco1_reports)/6_final_summary.rpt \
	  --drc $(if $(wildcard $(call reports,mre_top)/5_2_eco_summary.rpt),$(call reports,mre_top)/5_2_eco_drc.rpt,$(call reports,mre_top)/5_route_drc.rpt)

mre_top_eco1-grid-check: $(eco1_final).def
	python3 scripts/check_grid_alignment.py --top-def $< \
	  --slice $(firstword $(wildcard $(mre_top_SLICE_DEF)) $(mre_top_SLICE_LEF))

# The ECO changes no cell or signal wire, so its netlist must equal the
# released one byte for byte.
mre_top_eco1-netlist: $(eco1_final).def
	cmp $(eco1_final).v $(BUILD)/mre_top/final/mre_top.v && echo "PASS: the ECO's netlist equals the released one"

mre_top_eco1-equiv: $(eco1_final).def $(BUILD)/mre_top/synth/mre_top.v
	$(call equiv_env,mre_top) $(equiv_check) mre_top $(eco1_final).v $(BUILD)/mre_top/synth/stages \
	  $(BUILD)/equiv/mre_top_eco1

mre_top_eco1-scan-shift: $(eco1_final).def $(BUILD)/mre_slice/final/mre_slice.def
	SCAN_SHIFT_FINAL=$(abspath $(eco1)/final) $(scan_shift) mre_top
	SCAN_SHIFT_FINAL=$(abspath $(eco1)/final) $(scan_shift) --selftest mre_top

mre_top_eco1-flat-timing: $(eco1_final).def $(slice_final).def
	python3 scripts/flat_timing.py --top-netlist $(eco1_final).v --top-spef $(eco1_final).spef \
	  --slice-netlist $(slice_final).v --slice-spef $(slice_final).spef \
	  --slow-libs $(SLOW_CELL_LIBS) --fast-libs $(FAST_CELL_LIBS) --macro-libs $(level_macro_libs) \
	  --jobs $(CHECK_THREADS) --out $(eco1)/flat_timing
	python3 scripts/slice_clock_offset.py --top-netlist $(eco1_final).v --top-spef $(eco1_final).spef \
	  --sdc constraints/mre_top.func.sdc --model $(BUILD)/mre_slice/views/mre_slice_slow.lib \
	  --flat-report $(eco1)/flat_timing/func_slow.rpt --libs $(SLOW_CELL_LIBS) $(filter-out $(BUILD)/%,$(mre_top_MACRO_LIBS)) \
	  --out $(eco1)/slice_clock_offset

# drop map of the ECO's top at 1.25 times peak, and the combined drop with
# the slice's own map
mre_top_eco1-ir: $(eco1_final).def $(BUILD)/mre_slice/views/mre_slice.lef mre_slice-ir
	@mkdir -p $(eco1)/ir
	python3 scripts/top_power_sources.py --def $(eco1_final).def --along-bars > $(eco1)/ir/mre_top_sources.toml
	python3 scripts/ir_map.py --level mre_top --db $(eco1_final).odb --spef $(eco1_final).spef \
	  --libs $(TYPICAL_CELL_LIBS) $(filter-out $(BUILD)/%,$(mre_top_MACRO_LIBS)) \
	  $(BUILD)/mre_slice/views/mre_slice_typical.lib --sdc constraints/mre_top.func.sdc \
	  --rc $(PLATFORM_DIR)/setRC.tcl \
	  --sources $(eco1)/ir/mre_top_sources.toml --source-size 1.8 \
	  --added-mw fakeram_256x64=$(KIT_SRAM_MW) fakeram7_64x256=$(KIT_SRAM_MW) mre_slice=$(SLICE_PEAK_MW) \
	  --limit-pct $(TOP_IR_LIMIT_PCT) --out $(eco1)/ir/mre_top --pnr $(PNR) --threads $(CHECK_THREADS)
	python3 scripts/ir_combined.py --top $(eco1)/ir/mre_top/summary.txt --slice $(BUILD)/ir/mre_slice/summary.txt

mre_top_eco1-targets: mre_top_eco1-straps mre_top_eco1-straps-base mre_top_eco1-netlist mre_top_eco1-routed \
  mre_top_eco1-grid-check mre_top_eco1-equiv mre_top_eco1-scan-shift mre_top_eco1-flat-timing mre_top_eco1-ir \
  mre_top_eco1-handoff
	python3 scripts/slvt_share.py $(eco1_final).v $(slice_final).v
