# The routed tree runs later than its placement estimate, and the top's
# registers, on the longer branches, moved most. The slices' clock pins
# are balanced once more on the global route's wires before the last route.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
namespace eval slice_clocks {
  variable estimate -global_routing
}
source $::env(CTS_BALANCE_TCL)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

source [file join $::env(FLOW_DIR) common grt_post.tcl]
