source [file join $::env(FLOW_DIR) common summary.tcl]

# gcell edges whose usage a congestion report puts over their capacity
# The router writes the report only when some edge is over capacity, so a
# report left from an earlier run is removed before each route.
proc overflowed {report} {
  if {![file exists $report]} {
    return 0
  }
  set source [open $report]
  set text [read $source]
  close $source
  set count 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    if {$usage > $capacity} {
      incr count
    }
  }
  return $count
}

# The incremental routes after timing repair can leave a few gcell edges
# over capacity, so the whole design is routed once more. Where the late
# nets held to their layers still leave a track or two over, as at the
# header buffer's corners, it is routed again without timing.
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $congestion
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose
if {[overflowed $congestion]} {
  file delete -force $congestion
  global_route -congestion_iterations 30 -critical_nets_percentage 0 \
    -congestion_report_file $congestion -verbose
}
estimate_parasitics -global_routing
write_summary 5_1_grt
