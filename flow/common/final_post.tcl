source [file join $::env(FLOW_DIR) common summary.tcl]

# each corner on the extracted wires, and the constraints read afresh
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
write_summary 6_final
