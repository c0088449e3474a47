# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2)
synth_summary = grep -h 'FLOW-040' $(1)

# place and route: the stock flow with this program in OpenROAD's place
PNR := /usr/local/bin/laypnr
PNR_THREADS := 8
pnr_flow_args = OPENROAD_EXE=$(PNR) NUM_CORES=$(PNR_THREADS)

# The tree builder spends skew on timing unless it is bounded (ps).
PNR_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 40

# The ECO pads only the ends that miss its hold margin, and aims 2 ps past it.
PNR_ECO_HOLD_ARGS := -hold_missed_only -hold_beyond 2

# overflow in tracks after the last global route of a log
pnr_route_overflow = awk '/^Total / {overflow = $$NF} END {print overflow}' $(1)

# simulation
SIM := poppy

# equivalence
EQUIV := eqcheck

tool_versions = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version

# four-state reset simulation
reset_sim = tools/reset_sim.sh

# scan shift simulation of a routed level
scan_shift = tools/scan_shift.sh

# equivalence of a level's final netlist with its RTL
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_MEMORY_GB := 12
equiv_check = tools/equiv.sh
