source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_timing.rpt w]

# cells by kind and threshold
set counts [dict create cells 0 scan_flops 0 plain_flops 0 reset_flops 0 clock_gates 0 SL 0 L 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  }
  switch -glob $name {
    SDFH* { dict incr counts scan_flops }
    DFFHQN* { dict incr counts plain_flops }
    DFFASRHQN* { dict incr counts reset_flops }
    ICG* { dict incr counts clock_gates }
  }
}
dict for {key value} $counts {
  puts $report [format "%-12s %d" $key $value]
}
puts $report [format "%-12s %.1f%%" slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]

# setup at the slow corner, ideal clocks
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -slack_max 0]
set tns 0.0
foreach end $ends {
  set tns [expr {$tns + [get_property $end slack]}]
}
set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
puts $report [format "setup_wns    %.1f ps" [get_property $worst slack]]
puts $report [format "setup_tns    %.1f ps" $tns]
puts $report [format "failing      %d endpoints" [llength $ends]]

# worst paths, with the logic levels between their registers
puts $report "\nslack  levels  startpoint -> endpoint"
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  set inputs 0
  foreach point [get_property $end points] {
    if {[get_property [get_property $point pin] direction] eq "input"} {
      incr inputs
    }
  }
  puts $report [format "%6.1f  %6d  %s -> %s" [get_property $end slack] [expr {$inputs - 1}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/3_timing_paths.rpt
