source $::env(SCRIPTS_DIR)/load.tcl

# the final database at every corner of the flow
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The mode file sources the level's constraints, and they source sign-off's
# port budget procedures. The timer writes back what they resolve to, with
# the budgets counted from the register that those procedures chose, so the
# written file needs neither.
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
