source [file join $::env(SLICE_DIR) summary.tcl]

# each corner on the extracted wires, and the constraints read afresh
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(SLICE_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_summary 6_final
