# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2)
synth_summary = grep -h 'FLOW-040' $(1)

# place and route: the stock flow with this program in OpenROAD's place
PNR := /usr/local/bin/laypnr
PNR_THREADS := 8
pnr_flow_args = OPENROAD_EXE=$(PNR) NUM_CORES=$(PNR_THREADS)

# simulation
SIM := poppy

# equivalence
EQUIV := eqcheck

tool_versions = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
