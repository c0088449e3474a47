.PHONY: flat-timing slice-clock-offset ir-maps mre_slice-ir mre_top-ir utilization

FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
CHECK_THREADS := 4

slice_final = $(BUILD)/mre_slice/final/mre_slice
top_final = $(BUILD)/mre_top/final/mre_top
top_def = $(firstword $(wildcard $(top_final).def) $(BUILD)/mre_top/placed.def)

# SRAM views of both levels, without the slice's own models
level_macro_libs = $(mre_slice_MACRO_LIBS) $(filter-out $(BUILD)/%,$(mre_top_MACRO_LIBS))

# flat timing of the top with the slice netlist in all four placements, one
# process for each mode and corner
flat-timing: $(top_final).def $(slice_final).def
	python3 scripts/flat_timing.py --top-netlist $(top_final).v --top-spef $(top_final).spef \
	  --slice-netlist $(slice_final).v --slice-spef $(slice_final).spef \
	  --slow-libs $(SLOW_CELL_LIBS) --fast-libs $(FAST_CELL_LIBS) --macro-libs $(level_macro_libs) \
	  --jobs $(CHECK_THREADS) --out $(BUILD)/flat_timing

# the layout flow's estimate of each slice's register clock arrival against
# flat timing's reading, split into the pin's arrival and the insertion delay
slice-clock-offset: flat-timing
	python3 scripts/slice_clock_offset.py --top-netlist $(top_final).v --top-spef $(top_final).spef \
	  --sdc constraints/mre_top.func.sdc --model $(BUILD)/mre_slice/views/mre_slice_slow.lib \
	  --flat-report $(BUILD)/flat_timing/func_slow.rpt --libs $(SLOW_CELL_LIBS) $(filter-out $(BUILD)/%,$(mre_top_MACRO_LIBS)) \
	  --out $(BUILD)/slice_clock_offset

# The slice's peak power is its workload power at the typical corner (Slice,
# first power and drop analysis). Each kit SRAM draws 0.1 mW beyond its view.
SLICE_PEAK_MW := 47.857
KIT_SRAM_MW := 0.1

ir-maps: mre_slice-ir mre_top-ir
	python3 scripts/ir_combined.py --top $(BUILD)/ir/mre_top/summary.txt --slice $(BUILD)/ir/mre_slice/summary.txt

# The 3% at 1.25 times peak power is shared out as 0.5% inside a slice and
# 2.5% at the top (Kittiwake-MRE Specification, Drop budget).
SLICE_IR_LIMIT_PCT := 0.5
TOP_IR_LIMIT_PCT := 2.5

# A source square is as wide as an M7 strap where it lands on a slice, and
# at the top as wide as a pad bar, nine of them along each of a pad's five
# north-south bars, since the bump contacts the whole bar. Sign-off feeds
# one square on each bar, which alone reads 11 to 14% more drop.

# slice, fed only where the top's M7 straps land on its M6 pins
mre_slice-ir: $(slice_final).def $(BUILD)/mre_top/placed.def
	@mkdir -p $(BUILD)/ir
	python3 scripts/slice_feed_points.py --top-def $(top_def) --slice-def $(slice_final).def \
	  > $(BUILD)/ir/mre_slice_sources.toml
	python3 scripts/ir_map.py --level mre_slice --db $(slice_final).odb --spef $(slice_final).spef \
	  --libs $(TYPICAL_CELL_LIBS) $(mre_slice_MACRO_LIBS) --sdc constraints/mre_slice.func.sdc \
	  --rc $(PLATFORM_DIR)/setRC.tcl \
	  --sources $(BUILD)/ir/mre_slice_sources.toml --source-size 0.544 \
	  --added-mw fakeram_256x128=$(KIT_SRAM_MW) --power-mw $(SLICE_PEAK_MW) \
	  --limit-pct $(SLICE_IR_LIMIT_PCT) --out $(BUILD)/ir/mre_slice --pnr $(PNR) --threads $(CHECK_THREADS)

# The solver draws a slice's current evenly from all its landing pins, and
# sign-off's joins the pins into one node. So only this map sees how far
# the VSS bumps lie from u_slice0's south-west and the VDD bumps from
# u_slice3's south-east, and its worst lies there rather than at the banks.

# top, fed at its bump pads, with each slice a macro drawing its peak power
mre_top-ir: $(top_final).def $(BUILD)/mre_slice/views/mre_slice.lef
	@mkdir -p $(BUILD)/ir
	python3 scripts/top_power_sources.py --def $(top_final).def --along-bars > $(BUILD)/ir/mre_top_sources.toml
	python3 scripts/ir_map.py --level mre_top --db $(top_final).odb --spef $(top_final).spef \
	  --libs $(TYPICAL_CELL_LIBS) $(filter-out $(BUILD)/%,$(mre_top_MACRO_LIBS)) \
	  $(BUILD)/mre_slice/views/mre_slice_typical.lib --sdc constraints/mre_top.func.sdc \
	  --rc $(PLATFORM_DIR)/setRC.tcl \
	  --sources $(BUILD)/ir/mre_top_sources.toml --source-size 1.8 \
	  --added-mw fakeram_256x64=$(KIT_SRAM_MW) fakeram7_64x256=$(KIT_SRAM_MW) mre_slice=$(SLICE_PEAK_MW) \
	  --limit-pct $(TOP_IR_LIMIT_PCT) --out $(BUILD)/ir/mre_top --pnr $(PNR) --threads $(CHECK_THREADS)

# standard-cell utilization of each level
utilization: $(slice_final).def $(BUILD)/mre_top/placed.def
	python3 scripts/utilization.py --def $(slice_final).def $(top_def) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(mre_slice_MACRO_LEFS) $(mre_top_MACRO_LEFS)
