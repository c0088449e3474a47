# gatesyn tools/synth.tcl LEVEL OUT_DIR, with the lists from the Makefile in the environment
lassign $argv level out_dir

set_thread_count $env(SYNTH_THREADS)

# libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef -library $lef
}

# cells
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# A leaky twin counts as a quarter larger, so that SLVT goes only where time
# is short and stays well under a third of the cells.
set_layout_estimate -figures {leak_price 0.25}

# Registers keep their names and are never joined, dropped as constant or
# stored inverted, so that the RTL check can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level -ignore_assertions {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the clock
# tree must not be charged to the port paths.
set_clock_latency 0 [all_clocks]

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v
