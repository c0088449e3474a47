# the slices' clock balance on the global route's wires, for the log
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
namespace eval slice_clocks {
  variable stage global_route
  variable moves_per_slice 0
}
source [file join $::env(TOP_DIR) slice_clocks.tcl]
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

source [file join $::env(FLOW_DIR) common grt_post.tcl]

# A track or two over on M4 at the bank pins' escapes has been left after
# both passes. It is routed once more with half the M4 reserve and more
# passes; the detailed router has room there, since the tightest gcells
# stay under 120% of what it can fill.
if {[overflowed $congestion]} {
  set_global_routing_layer_adjustment M4 0.05
  file delete -force $congestion
  global_route -congestion_iterations 100 -critical_nets_percentage 0 \
    -congestion_report_file $congestion -verbose
  estimate_parasitics -global_routing
  write_summary 5_1_grt
}
